// Raw event store

module raw_store (
  input          clk,
  input          test_enable,
  input          read_clk,
  input          write_enable,
  input  [6:0]   write_address,
  input          write_odd,
  input  [359:0] write_row,
  input          lane_read_enable,
  input  [6:0]   lane_read_address,
  input          lane_read_odd,
  input          refit_read_enable,
  input  [6:0]   refit_read_address,
  input          refit_read_odd,
  output [359:0] lane_row,
  output [359:0] refit_row
);

  // Share each group's read port between the lanes and the refit
  wire       even_lane_read = lane_read_enable & ~lane_read_odd;
  wire       odd_lane_read = lane_read_enable & lane_read_odd;
  wire       even_refit_read = refit_read_enable & ~refit_read_odd;
  wire       odd_refit_read = refit_read_enable & refit_read_odd;
  wire       even_read = even_lane_read | even_refit_read;
  wire       odd_read = odd_lane_read | odd_refit_read;
  wire [6:0] even_read_address = even_lane_read ? lane_read_address : refit_read_address;
  wire [6:0] odd_read_address = odd_lane_read ? lane_read_address : refit_read_address;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : lane_group
      wire [59:0] even_data;
      wire [59:0] odd_data;

      sram_2port even_rows (
        .clk           (clk),
        .read_clk      (read_clk),
        .read_enable   (even_read),
        .read_address  (even_read_address),
        .read_data     (even_data),
        .write_enable  (write_enable & ~write_odd),
        .write_address (write_address),
        .write_data    (write_row[60*k +: 60]),
        .test_enable   (test_enable)
      );

      sram_2port odd_rows (
        .clk           (clk),
        .read_clk      (read_clk),
        .read_enable   (odd_read),
        .read_address  (odd_read_address),
        .read_data     (odd_data),
        .write_enable  (write_enable & write_odd),
        .write_address (write_address),
        .write_data    (write_row[60*k +: 60]),
        .test_enable   (test_enable)
      );

      // Track which group each reader gets, beside the macros
      reg [2:0] lane_odd_delay;
      reg [2:0] refit_odd_delay;

      always @(posedge read_clk) begin
        lane_odd_delay <= {lane_odd_delay[1:0], lane_read_odd};
        refit_odd_delay <= {refit_odd_delay[1:0], refit_read_odd};
      end

      assign lane_row[60*k +: 60] = lane_odd_delay[2] ? odd_data : even_data;
      assign refit_row[60*k +: 60] = refit_odd_delay[2] ? odd_data : even_data;
    end
  endgenerate

endmodule
