// Two-port SRAM wrapper

module sram_2port (
  input         clk,
  input         read_clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [59:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [59:0] write_data,
  input         test_enable
);

  // Register inputs beside the macro
  reg        read_enable_q;
  reg [6:0]  read_address_q;
  reg        write_enable_q;
  reg [6:0]  write_address_q;
  reg [59:0] write_data_q;

  always @(posedge read_clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  always @(posedge clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Gate each macro clock pin by its port's registered enable
  // The enable registers stay on the free-running clocks, so that an enable can fall again, and
  // the address and data registers load from the request on the free-running clocks too. The
  // macro sees an edge exactly on the cycles on which its registered enable is 1, which are the
  // only edges on which it reads or writes.
  wire gated_write_clk;
  wire gated_read_clk;

  macro_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_write_clk)
  );

  macro_clock_gate read_gate (
    .clk         (read_clk),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_read_clk)
  );

  // Macro
  wire [59:0] macro_read_data;
  wire [3:0]  unused_read_data;

  fakeregfile_128x64 macro (
    .rclk      (gated_read_clk),
    .wclk      (gated_write_clk),
    .ren_in    (read_enable_q),
    .wen_in    (write_enable_q),
    .raddr_in  (read_address_q),
    .waddr_in  (write_address_q),
    .wdata_in  ({4'b0000, write_data_q}),
    .wmask_in  ({64{1'b1}}),
    .rdata_out ({unused_read_data, macro_read_data})
  );

  // Capture read data beside the macro
  // The macro holds its output between enabled reads, gated or not, so this register on the
  // free-running clock sees the data it saw with ungated macro clocks.
  reg [59:0] read_data_q;

  always @(posedge read_clk)
    read_data_q <= macro_read_data;

  assign read_data = read_data_q;

endmodule
