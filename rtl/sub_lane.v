// Subtraction lane

module sub_lane (
  input            clk,
  input     [11:0] density,
  input     [13:0] density_triple,
  input     [9:0]  modulation,
  input     [9:0]  raw,
  output reg [9:0] subtracted
);

  // Select the multiple of the density for each pair of modulation bits
  wire [13:0] multiple [0:4];

  genvar d;
  generate
    for (d = 0; d < 5; d = d + 1) begin : digit
      wire [1:0] value = modulation[2*d +: 2];

      assign multiple[d] = value == 2'd3 ? density_triple
                         : value == 2'd2 ? {1'b0, density, 1'b0}
                         : value == 2'd1 ? {2'b00, density}
                         : 14'd0;
    end
  endgenerate

  // Add neighbouring multiples
  reg [15:0] low_pair;
  reg [15:0] high_pair;
  reg [13:0] top_multiple;

  always @(posedge clk) begin
    low_pair <= {2'b00, multiple[0]} + {multiple[1], 2'b00};
    high_pair <= {2'b00, multiple[2]} + {multiple[3], 2'b00};
    top_multiple <= multiple[4];
  end

  // Combine and round half up
  wire [21:0] product = {6'd0, low_pair} + {2'd0, high_pair, 4'd0} + {top_multiple, 8'd0} + 22'd1024;
  reg  [10:0] background;

  always @(posedge clk)
    background <= product[21:11];

  // Take the raw tower beside the lane
  reg [9:0] raw_tower;

  always @(posedge clk)
    raw_tower <= raw;

  // Subtract and floor at zero
  wire [11:0] difference = {2'b00, raw_tower} - {1'b0, background};

  always @(posedge clk)
    subtracted <= difference[11] ? 10'd0 : difference[9:0];

endmodule
