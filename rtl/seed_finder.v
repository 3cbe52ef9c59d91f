// Seed finder

module seed_finder (
  input              clk,
  input              rst_n,
  input      [359:0] subtracted,
  input              row_valid,
  input              row_pass3,
  input      [1:0]   row_slot,
  input      [5:0]   row_index,
  input      [4*22-1:0] settings,
  output reg [35:0]  seed,
  output reg         seed_valid,
  output reg         seed_pass3,
  output reg [1:0]   seed_slot,
  output reg [5:0]   seed_index
);

  // Row history, newest first, with the seam of the oldest row kept one cycle longer
  reg [359:0] history [0:5];
  reg [9:0]   held_first;
  reg [9:0]   held_last;

  always @(posedge clk) begin
    history[0] <= subtracted;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
    history[4] <= history[3];
    history[5] <= history[4];
    held_first <= history[5][9:0];
    held_last <= history[5][359:350];
  end

  // Row tags alongside the history
  reg [9:0] tag [0:2];

  always @(posedge clk)
    if (!rst_n) begin
      tag[0] <= 10'd0;
      tag[1] <= 10'd0;
      tag[2] <= 10'd0;
    end else begin
      tag[0] <= {row_valid, row_pass3, row_slot, row_index};
      tag[1] <= tag[0];
      tag[2] <= tag[1];
    end

  // Prepare the judgement of the centre row one cycle ahead
  wire [9:0]  mask_threshold = settings[22*tag[2][7:6]+2 +: 10];
  wire [9:0]  jet_threshold = settings[22*tag[2][7:6]+12 +: 10];
  reg  [9:0]  threshold;
  reg         judge_valid;
  reg         judge_pass3;
  reg  [1:0]  judge_slot;
  reg  [5:0]  judge_index;
  reg         lower_empty;
  reg         upper_empty;

  always @(posedge clk)
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_pass3 <= 1'b0;
      judge_slot <= 2'd0;
      judge_index <= 6'd0;
      threshold <= 10'd0;
      lower_empty <= 1'b0;
      upper_empty <= 1'b0;
    end else begin
      judge_valid <= tag[2][9];
      judge_pass3 <= tag[2][8];
      judge_slot <= tag[2][7:6];
      judge_index <= tag[2][5:0];
      threshold <= tag[2][8] ? jet_threshold : mask_threshold;
      lower_empty <= tag[2][5:1] == 5'd0;
      upper_empty <= tag[2][5:1] == 5'd31;
    end

  // Rings around the centre, with the other half taken from the seam of neighbouring rows
  wire        judge_odd = judge_index[0];
  wire [9:0]  lower_other_first = judge_odd ? held_first : history[4][9:0];
  wire [9:0]  lower_other_last = judge_odd ? held_last : history[4][359:350];
  wire [9:0]  centre_other_first = judge_odd ? history[4][9:0] : history[2][9:0];
  wire [9:0]  centre_other_last = judge_odd ? history[4][359:350] : history[2][359:350];
  wire [9:0]  upper_other_first = judge_odd ? history[2][9:0] : history[0][9:0];
  wire [9:0]  upper_other_last = judge_odd ? history[2][359:350] : history[0][359:350];

  wire [379:0] lower = {lower_other_first, history[5], lower_other_last};
  wire [379:0] centre = {centre_other_first, history[3], centre_other_last};
  wire [379:0] upper = {upper_other_first, history[1], upper_other_last};

  // Compare each tower with its eight neighbours
  wire [35:0] local_maximum;

  genvar l;
  generate
    for (l = 0; l < 36; l = l + 1) begin : lane
      wire [9:0] tower = centre[10*l+10 +: 10];
      wire       above_lower = (tower > lower[10*l +: 10]) & (tower > lower[10*l+10 +: 10]) & (tower > lower[10*l+20 +: 10]);
      wire       above_centre = (tower > centre[10*l +: 10]) & (tower >= centre[10*l+20 +: 10]);
      wire       above_upper = (tower >= upper[10*l +: 10]) & (tower >= upper[10*l+10 +: 10]) & (tower >= upper[10*l+20 +: 10]);

      assign local_maximum[l] = (tower > threshold) & above_centre & (above_lower | lower_empty) & (above_upper | upper_empty);
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      seed <= 36'd0;
      seed_valid <= 1'b0;
      seed_pass3 <= 1'b0;
      seed_slot <= 2'd0;
      seed_index <= 6'd0;
    end else begin
      seed <= judge_valid ? local_maximum : 36'd0;
      seed_valid <= judge_valid;
      seed_pass3 <= judge_pass3;
      seed_slot <= judge_slot;
      seed_index <= judge_index;
    end

endmodule
