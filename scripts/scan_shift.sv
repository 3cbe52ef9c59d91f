// Scan shift testbench

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 2500;
  localparam int SHIFT_CYCLES = MAX_LENGTH + 2 * PROBE_CYCLES;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;

  gambrel_jf dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .tower_start  (1'b0),
    .tower_valid  (1'b0),
    .tower_et     ('0),
    .jet_valid    (),
    .jet_start    (),
    .jet_data     (),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Record what goes in and comes out of every chain
  logic [39:0] sent [SHIFT_CYCLES];
  logic [39:0] seen [SHIFT_CYCLES];
  int failures = 0;

  // Shift a random pattern through all chains at once
  // Inputs change and outputs are sampled half a period away from the rising edge.
  initial begin
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = {$urandom(), $urandom()};
      sent[cycle] = scan_in;
      #(HALF_PERIOD);
      seen[cycle] = scan_out;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      if (cycle % 1000 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, SHIFT_CYCLES);
    end
    check_chains();
    if (failures > 0) begin
      $display("scan shift: FAIL, %0d of 40 chains broken", failures);
      $fatal(1);
    end
    $display("scan shift: PASS, all 40 chains shift with their stated length and inversion");
    $finish;
  end

  // Find the delay and inversion that carry each chain's input to its output
  task automatic check_chains();
    for (int chain = 0; chain < 40; chain++) begin
      int found_length = -1;
      int found_inversion = -1;
      for (int length = 1; length <= MAX_LENGTH + PROBE_CYCLES; length++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          bit match = 1'b1;
          for (int cycle = length; cycle < length + PROBE_CYCLES; cycle++)
            if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inversion[0]))
              match = 1'b0;
          if (match && found_length < 0) begin
            found_length = length;
            found_inversion = inversion;
          end
        end
      end
      if (found_length == CHAIN_LENGTH[chain] && found_inversion == CHAIN_INVERSION[chain]) begin
        $display("scan shift: chain %0d length %0d inversion %0d ok", chain, found_length, found_inversion);
      end else begin
        $display("scan shift: chain %0d expected length %0d inversion %0d, found length %0d inversion %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSION[chain], found_length, found_inversion);
        failures++;
      end
    end
  endtask

endmodule
