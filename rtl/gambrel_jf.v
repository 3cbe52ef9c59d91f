// Gambrel-JF jet finder

module gambrel_jf #(
  parameter LANES = 36
) (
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

  // Resets
  wire core_reset_n;
  wire cfg_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_reset_n)
  );

  // Pass clock
  // With 18 lanes the passes run on every other core clock edge, and the lanes take the lower
  // half of each row in the first cycle of a pass clock cycle and the upper half in the second.
  // The gate runs on every edge during a core reset, so that the pass registers are reset too.
  wire pass_clk;
  wire pass_phase;

  generate
    if (LANES == 36) begin : full_rate
      assign pass_clk = core_clk;
      assign pass_phase = 1'b0;
    end else begin : half_rate
      reg phase;

      always @(posedge core_clk)
        if (!core_reset_n)
          phase <= 1'b0;
        else
          phase <= ~phase;

      clock_gate pass_gate (
        .clk         (core_clk),
        .enable      (phase | ~core_reset_n),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
      );

      assign pass_phase = phase;
    end
  endgenerate

  // Register port
  wire        bridge_req;
  wire        bridge_write;
  wire [7:0]  bridge_addr;
  wire [31:0] bridge_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire [4*22-1:0] settings;
  wire        accept;
  wire        event_accepted;
  wire        start_dropped;
  wire        event_broken;
  wire [1:0]  newest_slot;
  wire        jet_enable;

  cfg_bridge u_cfg_bridge (
    .clk          (cfg_clk),
    .rst_n        (cfg_reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bridge_rst_n  (cfg_rst_n),
    .test_enable   (scan_en),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .settings_load (event_accepted),
    .settings_slot (newest_slot),
    .settings      (settings),
    .count_event   (event_accepted),
    .count_drop    (start_dropped),
    .count_broken  (event_broken),
    .jet_enable    (jet_enable)
  );

  // Rows in
  wire         start_row;
  wire         row_valid;
  wire [5:0]   row_index;
  wire [359:0] row;

  input_stage u_input_stage (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .tower_start  (tower_start),
    .tower_valid  (tower_valid),
    .tower_et     (tower_et),
    .start_row    (start_row),
    .accept       (accept),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row          (row),
    .event_broken (event_broken)
  );

  // Schedule
  wire       solve_start;
  wire [3:0] solve_start_ring;
  wire [60:0] solve_select;
  wire [1:0] solve_slot;
  wire       solve_done;
  wire       load_fit;
  wire       load_refit;
  wire       select_refit;
  wire       select_parity;
  wire [4:0] select_ring;
  wire       select_odd;
  wire       lane_read_enable;
  wire [6:0] lane_read_address;
  wire       lane_read_odd;
  wire       refit_read_enable;
  wire [6:0] refit_read_address;
  wire       refit_read_odd;
  wire       pass_row_valid;
  wire       pass_row_pass3;
  wire [1:0] pass_row_slot;
  wire [5:0] pass_row_index;
  wire       refit_row_valid;
  wire [5:0] refit_row_index;
  wire       window_start;
  wire       sort_clear;
  wire       sort_finish;
  wire       sort_finish_ahead;
  wire       sort_done;
  wire       send;

  sequencer #(
    .LANES              (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .pass_clk           (pass_clk),
    .rst_n              (core_reset_n),
    .start_row          (start_row),
    .event_broken       (event_broken),
    .accept             (accept),
    .event_accepted     (event_accepted),
    .start_dropped      (start_dropped),
    .newest_slot        (newest_slot),
    .solve_start        (solve_start),
    .solve_start_ring   (solve_start_ring),
    .solve_select       (solve_select),
    .solve_slot         (solve_slot),
    .solve_done         (solve_done),
    .load_fit           (load_fit),
    .load_refit         (load_refit),
    .select_refit       (select_refit),
    .select_parity      (select_parity),
    .select_ring        (select_ring),
    .select_odd         (select_odd),
    .lane_read_enable   (lane_read_enable),
    .lane_read_address  (lane_read_address),
    .lane_read_odd      (lane_read_odd),
    .refit_read_enable  (refit_read_enable),
    .refit_read_address (refit_read_address),
    .refit_read_odd     (refit_read_odd),
    .row_valid          (pass_row_valid),
    .row_pass3          (pass_row_pass3),
    .row_slot           (pass_row_slot),
    .row_index          (pass_row_index),
    .refit_row_valid    (refit_row_valid),
    .refit_row_index    (refit_row_index),
    .window_start       (window_start),
    .sort_clear         (sort_clear),
    .sort_finish        (sort_finish),
    .sort_finish_ahead  (sort_finish_ahead),
    .sort_done          (sort_done),
    .jet_enable         (jet_enable),
    .send               (send)
  );

  // Raw store
  wire [359:0] lane_row;
  wire [359:0] refit_row;

  raw_store u_raw_store (
    .clk                (core_clk),
    .test_enable        (scan_en),
    .read_clk           (pass_clk),
    .write_enable       (row_valid),
    .write_address      ({newest_slot, row_index[5:1]}),
    .write_odd          (row_index[0]),
    .write_row          (row),
    .lane_read_enable   (lane_read_enable),
    .lane_read_address  (lane_read_address),
    .lane_read_odd      (lane_read_odd),
    .refit_read_enable  (refit_read_enable),
    .refit_read_address (refit_read_address),
    .refit_read_odd     (refit_read_odd),
    .lane_row           (lane_row),
    .refit_row          (refit_row)
  );

  // Fit and refit sums
  wire [72*15-1:0] fit_column_sum;
  wire [32*17-1:0] fit_ring_sum;
  wire [32*7-1:0]  fit_ring_count;
  wire [21:0]      fit_event_total;
  wire [72*15-1:0] refit_column_sum;
  wire [32*17-1:0] refit_ring_sum;
  wire [32*7-1:0]  refit_ring_count;
  wire [21:0]      refit_event_total;
  wire [35:0]      mask;

  fit_accumulator u_fit_accumulator (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row         (row),
    .column_sum  (fit_column_sum),
    .ring_sum    (fit_ring_sum),
    .ring_count  (fit_ring_count),
    .event_total (fit_event_total)
  );

  refit_accumulator u_refit_accumulator (
    .clk         (pass_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .mask        (mask),
    .row_valid   (refit_row_valid),
    .row_index   (refit_row_index),
    .row         (refit_row),
    .column_sum  (refit_column_sum),
    .ring_sum    (refit_ring_sum),
    .ring_count  (refit_ring_count),
    .event_total (refit_event_total)
  );

  // Steer the fit or refit sums to the solver, one select copy per slice
  wire [72*15-1:0] solve_column_sum;
  wire [32*17-1:0] solve_ring_sum;
  wire [32*7-1:0]  solve_ring_count;
  wire [21:0]      solve_event_total;

  genvar c;
  generate
    for (c = 0; c < 36; c = c + 1) begin : column_slice
      assign solve_column_sum[30*c +: 30] = solve_select[c] ? refit_column_sum[30*c +: 30] : fit_column_sum[30*c +: 30];
    end

    for (c = 0; c < 16; c = c + 1) begin : ring_slice
      assign solve_ring_sum[34*c +: 34] = solve_select[36+c] ? refit_ring_sum[34*c +: 34] : fit_ring_sum[34*c +: 34];
    end

    for (c = 0; c < 8; c = c + 1) begin : count_slice
      assign solve_ring_count[28*c +: 28] = solve_select[52+c] ? refit_ring_count[28*c +: 28] : fit_ring_count[28*c +: 28];
    end
  endgenerate

  assign solve_event_total = solve_select[60] ? refit_event_total : fit_event_total;

  // Flow solver, shared by the fit and the refit
  wire [32*12-1:0] density;
  wire [72*10-1:0] modulation;
  wire             solve_flow_enable = settings[22*solve_slot];

  flow_solver u_flow_solver (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .start       (solve_start),
    .start_ring  (solve_start_ring),
    .flow_enable (solve_flow_enable),
    .column_sum  (solve_column_sum),
    .ring_sum    (solve_ring_sum),
    .ring_count  (solve_ring_count),
    .event_total (solve_event_total),
    .done        (solve_done),
    .density     (density),
    .modulation  (modulation)
  );

  // Background sets
  wire [6*12-1:0]  group_density;
  wire [6*14-1:0]  group_density_triple;
  wire [36*10-1:0] lane_modulation;

  background_regs u_background_regs (
    .clk             (pass_clk),
    .test_enable     (scan_en),
    .load_fit        (load_fit),
    .load_refit      (load_refit),
    .load_parity     (solve_slot[0]),
    .density         (density),
    .modulation      (modulation),
    .select_refit    (select_refit),
    .select_parity   (select_parity),
    .select_ring     (select_ring),
    .select_odd      (select_odd),
    .group_density   (group_density),
    .group_density_triple (group_density_triple),
    .lane_modulation (lane_modulation)
  );

  // Subtraction lanes
  wire [359:0]               subtracted;
  wire [12*(LANES/6)-1:0]    lane_density;
  wire [14*(LANES/6)-1:0]    lane_density_triple;
  wire [10*LANES-1:0]        lane_modulation_in;
  wire [10*LANES-1:0]        lane_raw;
  wire [10*LANES-1:0]        lane_subtracted;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      sub_lane u_sub_lane (
        .clk        (core_clk),
        .density    (lane_density[12*(l/6) +: 12]),
        .density_triple (lane_density_triple[14*(l/6) +: 14]),
        .modulation (lane_modulation_in[10*l +: 10]),
        .raw        (lane_raw[10*l +: 10]),
        .subtracted (lane_subtracted[10*l +: 10])
      );
    end

    if (LANES == 36) begin : whole_rows
      assign lane_density = group_density;
      assign lane_density_triple = group_density_triple;
      assign lane_modulation_in = lane_modulation;
      assign lane_raw = lane_row;
      assign subtracted = lane_subtracted;
    end else begin : half_rows
      // Stage the background of each half a cycle ahead of its raw towers
      reg [12*(LANES/6)-1:0] density_stage;
      reg [14*(LANES/6)-1:0] triple_stage;
      reg [10*LANES-1:0]     modulation_stage;

      always @(posedge core_clk) begin
        density_stage <= group_density[12*(LANES/6)*pass_phase +: 12*(LANES/6)];
        triple_stage <= group_density_triple[14*(LANES/6)*pass_phase +: 14*(LANES/6)];
        modulation_stage <= lane_modulation[10*LANES*pass_phase +: 10*LANES];
      end

      assign lane_density = density_stage;
      assign lane_density_triple = triple_stage;
      assign lane_modulation_in = modulation_stage;
      assign lane_raw = lane_row[10*LANES*pass_phase +: 10*LANES];

      // Join the two halves for the pass clock
      reg [10*LANES-1:0] lower_half;
      reg [359:0]        whole_row;

      always @(posedge core_clk)
        lower_half <= lane_subtracted;

      always @(posedge pass_clk)
        whole_row <= {lane_subtracted, lower_half};

      assign subtracted = whole_row;
    end
  endgenerate

  // Seeds and exclusion mask
  wire [35:0] seed;
  wire        seed_valid;
  wire        seed_pass3;
  wire [1:0]  seed_slot;
  wire [5:0]  seed_index;

  seed_finder u_seed_finder (
    .clk        (pass_clk),
    .rst_n      (core_reset_n),
    .subtracted (subtracted),
    .row_valid  (pass_row_valid),
    .row_pass3  (pass_row_pass3),
    .row_slot   (pass_row_slot),
    .row_index  (pass_row_index),
    .settings   (settings),
    .seed       (seed),
    .seed_valid (seed_valid),
    .seed_pass3 (seed_pass3),
    .seed_slot  (seed_slot),
    .seed_index (seed_index)
  );

  exclusion_mask u_exclusion_mask (
    .clk        (pass_clk),
    .rst_n      (core_reset_n),
    .seed       (seed),
    .seed_valid (seed_valid),
    .seed_slot  (seed_slot),
    .seed_index (seed_index),
    .settings   (settings),
    .mask       (mask)
  );

  // Jet windows
  wire         line_write_enable;
  wire [6:0]   line_write_address;
  wire [359:0] line_write_row;
  wire         line_read_enable;
  wire [6:0]   line_read_address;
  wire [359:0] line_read_row;
  wire [17:0]  candidate_valid;
  wire [18*26-1:0] candidate;

  line_buffer u_line_buffer (
    .clk           (pass_clk),
    .test_enable   (scan_en),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_row     (line_write_row),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .read_row      (line_read_row)
  );

  jet_window u_jet_window (
    .clk                (pass_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .start              (window_start),
    .subtracted         (subtracted),
    .seed               (seed),
    .seed_valid         (seed_valid),
    .seed_pass3         (seed_pass3),
    .seed_index         (seed_index),
    .line_write_enable  (line_write_enable),
    .line_write_address (line_write_address),
    .line_write_row     (line_write_row),
    .line_read_enable   (line_read_enable),
    .line_read_address  (line_read_address),
    .line_read_row      (line_read_row),
    .candidate_valid    (candidate_valid),
    .candidate          (candidate)
  );

  // Sort and send
  wire [12*26-1:0] jets;

  jet_sorter u_jet_sorter (
    .clk             (pass_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .clear           (sort_clear),
    .finish_ahead    (sort_finish_ahead),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .finish          (sort_finish),
    .done            (sort_done),
    .jets            (jets)
  );

  jet_output u_jet_output (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .send        (send),
    .jets        (jets),
    .jet_valid   (jet_valid),
    .jet_start   (jet_start),
    .jet_data    (jet_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 40'd0;

endmodule
