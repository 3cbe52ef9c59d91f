// Register file wrapper: clock gates with the test pin low and high
//
// Two wrappers take the same random traffic on one clock. In the first the gates' test pin is low,
// as in function; in the second it is high, so both gates stay open. The bench requires:
// - the same read data from both wrappers on every cycle;
// - no edge at a file clock pin of the first wrapper on a cycle whose registered port enable is 0,
//   and one on every cycle whose enable is 1;
// - edges at the second wrapper's file clock pins on idle cycles, so that the open case is exercised.
// It prints BENCH PASS or BENCH FAIL as its last line.

`timescale 1ns/1ps

module regfile_gate_tb;

  localparam integer CYCLES = 20000;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg        read_enable = 1'b0;
  reg [6:0]  read_address = 7'd0;
  reg        write_enable = 1'b0;
  reg [6:0]  write_address = 7'd0;
  reg [59:0] write_data = 60'd0;

  wire [59:0] read_data_gated;
  wire [59:0] read_data_open;

  sram_2port gated (
    .clk           (clk),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_gated),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .test_enable   (1'b0)
  );

  sram_2port open (
    .clk           (clk),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_open),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .test_enable   (1'b1)
  );

  // Edges at the file clock pins, sorted by the registered enable of their port
  integer gated_read_idle = 0, gated_read_busy = 0, gated_write_idle = 0, gated_write_busy = 0;
  integer open_read_idle = 0, open_write_idle = 0;
  integer read_enabled_cycles = 0, write_enabled_cycles = 0;
  integer mismatches = 0;
  integer cycle;

  always @(posedge gated.gated_read_clk)
    if (gated.read_enable_q) gated_read_busy = gated_read_busy + 1;
    else gated_read_idle = gated_read_idle + 1;

  always @(posedge gated.gated_write_clk)
    if (gated.write_enable_q) gated_write_busy = gated_write_busy + 1;
    else gated_write_idle = gated_write_idle + 1;

  always @(posedge open.gated_read_clk)
    if (!open.read_enable_q) open_read_idle = open_read_idle + 1;

  always @(posedge open.gated_write_clk)
    if (!open.write_enable_q) open_write_idle = open_write_idle + 1;

  always @(posedge clk) begin
    if (gated.read_enable_q) read_enabled_cycles = read_enabled_cycles + 1;
    if (gated.write_enable_q) write_enabled_cycles = write_enabled_cycles + 1;
  end

  // Inputs change after the falling edge and are compared before the rising edge
  initial begin
    // Fill every address, so that no read returns an unwritten word
    for (cycle = 0; cycle < 128; cycle = cycle + 1) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = cycle[6:0];
      write_data = {$urandom, $urandom};
    end
    @(negedge clk);
    write_enable = 1'b0;
    repeat (4) @(negedge clk);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (read_data_gated !== read_data_open) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("cycle %0d: read data %h with the gates working, %h with them open",
                   cycle, read_data_gated, read_data_open);
      end
      // Each port is busy on about one cycle in three, in runs and gaps of random length
      read_enable = ($urandom % 3) == 0;
      read_address = $urandom;
      write_enable = ($urandom % 3) == 0;
      write_address = $urandom;
      write_data = {$urandom, $urandom};
    end

    $display("cycles %0d, read data mismatches %0d", CYCLES, mismatches);
    $display("gated wrapper: read edges %0d busy %0d idle (enabled cycles %0d), write edges %0d busy %0d idle (enabled cycles %0d)",
             gated_read_busy, gated_read_idle, read_enabled_cycles,
             gated_write_busy, gated_write_idle, write_enabled_cycles);
    $display("open wrapper: idle read edges %0d, idle write edges %0d", open_read_idle, open_write_idle);
    if (mismatches != 0)
      $display("BENCH FAIL: the read data differ with the gates open");
    else if (gated_read_idle != 0 || gated_write_idle != 0)
      $display("BENCH FAIL: a working gate passed an edge on an idle cycle");
    else if (gated_read_busy != read_enabled_cycles || gated_write_busy != write_enabled_cycles)
      $display("BENCH FAIL: a working gate missed an edge on an enabled cycle");
    else if (open_read_idle == 0 || open_write_idle == 0)
      $display("BENCH FAIL: the open gates gave no idle edge, so the case was not exercised");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
