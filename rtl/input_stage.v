// Tower input stage

module input_stage (
  input              clk,
  input              rst_n,
  input              tower_start,
  input              tower_valid,
  input      [359:0] tower_et,
  output             start_row,
  input              accept,
  output reg         row_valid,
  output reg [5:0]   row_index,
  output reg [359:0] row,
  output reg         event_broken
);

  // Port register at the notch corner
  reg         start_sampled;
  reg         valid_sampled;
  reg [359:0] tower_sampled;

  always @(posedge clk)
    if (!rst_n) begin
      start_sampled <= 1'b0;
      valid_sampled <= 1'b0;
    end else begin
      start_sampled <= tower_start;
      valid_sampled <= tower_valid;
    end

  always @(posedge clk)
    tower_sampled <= tower_et;

  assign start_row = start_sampled & valid_sampled;

  // Copy the row into each lane group
  always @(posedge clk)
    row <= tower_sampled;

  // Count the rows of the accepted event
  reg       receiving;
  reg [5:0] row_count;
  reg       broken_seen;

  // A missing row or a second start breaks the event
  wire breaks_event = receiving & (~valid_sampled | start_row);

  always @(posedge clk)
    if (!rst_n) begin
      receiving <= 1'b0;
      row_count <= 6'd0;
      broken_seen <= 1'b0;
      row_valid <= 1'b0;
      row_index <= 6'd0;
      event_broken <= 1'b0;
    end else begin
      event_broken <= breaks_event & ~broken_seen;
      if (accept) begin
        receiving <= 1'b1;
        row_count <= 6'd1;
        broken_seen <= 1'b0;
        row_valid <= 1'b1;
        row_index <= 6'd0;
      end else if (receiving) begin
        receiving <= row_count != 6'd63;
        row_count <= row_count + 6'd1;
        if (breaks_event)
          broken_seen <= 1'b1;
        row_valid <= 1'b1;
        row_index <= row_count;
      end else begin
        row_valid <= 1'b0;
      end
    end

endmodule
