// One-instance top for the hand-off timing model

module handoff_top (
    input          core_clk,
    input          core_rst_n,
    input          cfg_clk,
    input          cfg_rst_n,
    input          tower_start,
    input          tower_valid,
    input  [359:0] tower_et,
    output         jet_valid,
    output         jet_start,
    output [103:0] jet_data,
    input          cfg_req,
    input          cfg_write,
    input  [7:0]   cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output [31:0]  cfg_rdata,
    input          scan_en,
    input  [39:0]  scan_in,
    output [39:0]  scan_out
);

    gambrel_jf u_jet_finder (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .tower_start (tower_start),
        .tower_valid (tower_valid),
        .tower_et    (tower_et),
        .jet_valid   (jet_valid),
        .jet_start   (jet_start),
        .jet_data    (jet_data),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
