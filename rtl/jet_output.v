// Jet output stage

module jet_output (
  input          clk,
  input          rst_n,
  input          test_enable,
  input          send,
  input  [311:0] jets,
  output         jet_valid,
  output         jet_start,
  output [103:0] jet_data
);

  // Count the three words
  reg [1:0] word;

  always @(posedge clk)
    if (!rst_n)
      word <= 2'd0;
    else if (send)
      word <= 2'd1;
    else if (word == 2'd2)
      word <= 2'd0;
    else if (word != 2'd0)
      word <= word + 2'd1;

  // Hold words 1 and 2 after the send cycle
  wire held_clk;
  reg [207:0] held;

  clock_gate held_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk)
    held <= jets[311:104];

  // Registered outputs
  wire output_clk;
  reg         valid;
  reg         start;
  reg [103:0] data;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (send || valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    if (!rst_n) begin
      valid <= 1'b0;
      start <= 1'b0;
      data <= 104'd0;
    end else if (send) begin
      valid <= 1'b1;
      start <= 1'b1;
      data <= jets[103:0];
    end else if (word == 2'd1) begin
      valid <= 1'b1;
      start <= 1'b0;
      data <= held[103:0];
    end else if (word == 2'd2) begin
      valid <= 1'b1;
      start <= 1'b0;
      data <= held[207:104];
    end else begin
      valid <= 1'b0;
      start <= 1'b0;
      data <= 104'd0;
    end

  assign jet_valid = valid;
  assign jet_start = start;
  assign jet_data = data;

endmodule
