// Exclusion mask

module exclusion_mask (
  input             clk,
  input             rst_n,
  input      [35:0] seed,
  input             seed_valid,
  input      [1:0]  seed_slot,
  input      [5:0]  seed_index,
  input  [4*22-1:0] settings,
  output reg [35:0] mask
);

  // Seed history, newest first, with the seam of the oldest row only
  reg [35:0] history [1:9];
  reg [3:0]  held_seam;

  always @(posedge clk) begin
    history[1] <= seed;
    history[2] <= history[1];
    history[3] <= history[2];
    history[4] <= history[3];
    history[5] <= history[4];
    history[6] <= history[5];
    history[7] <= history[6];
    history[8] <= history[7];
    history[9] <= history[8];
    held_seam <= {history[9][35:34], history[9][1:0]};
  end

  // Tags down to the centre row
  reg [8:0] tag [1:5];

  always @(posedge clk)
    if (!rst_n) begin
      tag[1] <= 9'd0;
      tag[2] <= 9'd0;
      tag[3] <= 9'd0;
      tag[4] <= 9'd0;
      tag[5] <= 9'd0;
    end else begin
      tag[1] <= {seed_valid, seed_slot, seed_index};
      tag[2] <= tag[1];
      tag[3] <= tag[2];
      tag[4] <= tag[3];
      tag[5] <= tag[4];
    end

  // Rings inside the map
  wire       centre_valid = tag[5][8];
  wire [1:0] centre_slot = tag[5][7:6];
  wire [4:0] centre_ring = tag[5][5:1];
  wire       centre_odd = tag[5][0];
  wire       mask_enable = settings[22*centre_slot+1];
  wire       ring_below_2 = centre_ring >= 5'd2;
  wire       ring_below_1 = centre_ring >= 5'd1;
  wire       ring_above_1 = centre_ring <= 5'd30;
  wire       ring_above_2 = centre_ring <= 5'd29;

  // Merge the five rings of the centre half
  wire [35:0] same_half = (ring_below_2 ? history[9] : 36'd0)
                        | (ring_below_1 ? history[7] : 36'd0)
                        | history[5]
                        | (ring_above_1 ? history[3] : 36'd0)
                        | (ring_above_2 ? history[1] : 36'd0);

  // Merge the five rings of the other half, seam lanes only
  wire [3:0] seam_8 = {history[8][35:34], history[8][1:0]};
  wire [3:0] seam_6 = {history[6][35:34], history[6][1:0]};
  wire [3:0] seam_4 = {history[4][35:34], history[4][1:0]};
  wire [3:0] seam_2 = {history[2][35:34], history[2][1:0]};
  wire [3:0] seam_0 = {seed[35:34], seed[1:0]};
  wire [3:0] other_below_2 = centre_odd ? held_seam : seam_8;
  wire [3:0] other_below_1 = centre_odd ? seam_8 : seam_6;
  wire [3:0] other_centre = centre_odd ? seam_6 : seam_4;
  wire [3:0] other_above_1 = centre_odd ? seam_4 : seam_2;
  wire [3:0] other_above_2 = centre_odd ? seam_2 : seam_0;
  wire [3:0] other_half = (ring_below_2 ? other_below_2 : 4'd0)
                        | (ring_below_1 ? other_below_1 : 4'd0)
                        | other_centre
                        | (ring_above_1 ? other_above_1 : 4'd0)
                        | (ring_above_2 ? other_above_2 : 4'd0);

  // Spread five bins across the seam
  wire [39:0] column = {other_half[1:0], same_half, other_half[3:2]};
  wire [35:0] spread;

  genvar l;
  generate
    for (l = 0; l < 36; l = l + 1) begin : lane
      assign spread[l] = |column[l +: 5];
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n)
      mask <= 36'd0;
    else
      mask <= (centre_valid & mask_enable) ? spread : 36'd0;

endmodule
