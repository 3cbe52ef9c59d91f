// Subtracted row buffer

module line_buffer (
  input          clk,
  input          test_enable,
  input          write_enable,
  input  [6:0]   write_address,
  input  [359:0] write_row,
  input          read_enable,
  input  [6:0]   read_address,
  output [359:0] read_row
);

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : lane_group
      sram_2port delayed_rows (
        .clk           (clk),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_row[60*k +: 60]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_row[60*k +: 60]),
        .test_enable   (test_enable)
      );
    end
  endgenerate

endmodule
