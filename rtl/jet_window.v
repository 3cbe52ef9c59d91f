// Jet window sums

module jet_window (
  input                  clk,
  input                  rst_n,
  input                  test_enable,
  input                  start,
  input      [359:0]     subtracted,
  input      [35:0]      seed,
  input                  seed_valid,
  input                  seed_pass3,
  input      [5:0]       seed_index,
  output                 line_write_enable,
  output     [6:0]       line_write_address,
  output     [359:0]     line_write_row,
  output                 line_read_enable,
  output     [6:0]       line_read_address,
  input      [359:0]     line_read_row,
  output reg [17:0]      candidate_valid,
  output reg [18*26-1:0] candidate
);

  // Read the row that leaves the five-ring window three cycles ahead of its step
  reg       read_active;
  reg [6:0] read_step;

  always @(posedge clk)
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= 7'd0;
    end else if (start) begin
      read_active <= 1'b1;
      read_step <= 7'd0;
    end else if (read_active) begin
      read_active <= read_step != 7'd67;
      read_step <= read_step + 7'd1;
    end

  assign line_read_enable = read_active & read_step >= 7'd10;
  assign line_read_address = read_step - 7'd10;

  // Step through rows 0 to 63 and four zero rows, with the step decodes registered
  reg       step_active;
  reg [6:0] step;
  reg       step_adds_row;
  reg       step_removes_row;
  reg       step_first_pair;

  always @(posedge clk)
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= 7'd0;
      step_adds_row <= 1'b0;
      step_removes_row <= 1'b0;
      step_first_pair <= 1'b0;
    end else if (read_active && read_step == 7'd2) begin
      step_active <= 1'b1;
      step <= 7'd0;
      step_adds_row <= 1'b1;
      step_removes_row <= 1'b0;
      step_first_pair <= 1'b1;
    end else if (step_active) begin
      step_active <= step != 7'd67;
      step <= step + 7'd1;
      step_adds_row <= step < 7'd63;
      step_removes_row <= step >= 7'd9;
      step_first_pair <= step == 7'd0;
    end

  assign line_write_enable = step_active & step_adds_row;
  assign line_write_address = step;
  assign line_write_row = subtracted;

  // Form each column's change from the row coming in and the row leaving the window
  // The restart flag is kept in one copy per column to keep its load small.
  reg [36*11-1:0] change;
  reg             change_active;
  reg             change_odd;
  reg [35:0]      change_first_pair;

  genvar l;
  generate
    for (l = 0; l < 36; l = l + 1) begin : lane_change
      wire [9:0] new_tower = step_adds_row ? subtracted[10*l +: 10] : 10'd0;
      wire [9:0] old_tower = step_removes_row ? line_read_row[10*l +: 10] : 10'd0;

      always @(posedge clk)
        change[11*l +: 11] <= {1'b0, new_tower} - {1'b0, old_tower};
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      change_active <= 1'b0;
      change_odd <= 1'b0;
      change_first_pair <= 36'd0;
    end else begin
      change_active <= step_active;
      change_odd <= step[0];
      change_first_pair <= {36{step_first_pair}};
    end

  // Running five-ring column sums, one bank per half
  wire even_clock;
  wire odd_clock;

  clock_gate even_gate (
    .clk         (clk),
    .enable      (change_active & ~change_odd),
    .test_enable (test_enable),
    .gated_clk   (even_clock)
  );

  clock_gate odd_gate (
    .clk         (clk),
    .enable      (change_active & change_odd),
    .test_enable (test_enable),
    .gated_clk   (odd_clock)
  );

  reg [36*13-1:0] even_sums;
  reg [36*13-1:0] odd_sums;

  generate
    for (l = 0; l < 36; l = l + 1) begin : column
      wire [10:0] column_change = change[11*l +: 11];
      wire [12:0] widened_change = {{2{column_change[10]}}, column_change};

      always @(posedge even_clock)
        even_sums[13*l +: 13] <= change_first_pair[l] ? widened_change : even_sums[13*l +: 13] + widened_change;

      always @(posedge odd_clock)
        odd_sums[13*l +: 13] <= change_first_pair[l] ? widened_change : odd_sums[13*l +: 13] + widened_change;
    end
  endgenerate

  // Keep the even seam sums for the odd half, judged one cycle later
  reg [12:0] held_even_first;
  reg [12:0] held_even_second;
  reg [12:0] held_even_before_last;
  reg [12:0] held_even_last;

  always @(posedge clk) begin
    held_even_first <= even_sums[12:0];
    held_even_second <= even_sums[25:13];
    held_even_before_last <= even_sums[454:442];
    held_even_last <= even_sums[467:455];
  end

  // Take the seeds of pass 3 on the cycle their window is complete
  reg [35:0] delayed_seed;
  reg        delayed_odd;
  reg [4:0]  delayed_ring;
  reg [35:0] judge_seed;
  reg        judge_odd;
  reg [39:0] judge_odd_column;
  reg [4:0]  judge_ring;

  always @(posedge clk)
    if (!rst_n) begin
      delayed_seed <= 36'd0;
      delayed_odd <= 1'b0;
      delayed_ring <= 5'd0;
      judge_seed <= 36'd0;
      judge_odd <= 1'b0;
      judge_odd_column <= 40'd0;
      judge_ring <= 5'd0;
    end else begin
      delayed_seed <= (seed_valid & seed_pass3) ? seed : 36'd0;
      delayed_odd <= seed_index[0];
      delayed_ring <= seed_index[5:1];
      judge_seed <= delayed_seed;
      judge_odd <= delayed_odd;
      judge_odd_column <= {40{delayed_odd}};
      judge_ring <= delayed_ring;
    end

  // Line up the judged half with its neighbours across the seam
  // The half select is kept in one copy per column to keep its load small.
  wire [40*13-1:0] even_columns = {odd_sums[25:0], even_sums, odd_sums[467:442]};
  wire [40*13-1:0] odd_columns = {held_even_second, held_even_first, odd_sums, held_even_last, held_even_before_last};
  wire [40*13-1:0] columns;

  generate
    for (l = 0; l < 40; l = l + 1) begin : judged_column
      assign columns[13*l +: 13] = judge_odd_column[l] ? odd_columns[13*l +: 13] : even_columns[13*l +: 13];
    end
  endgenerate

  // Adjacent towers are never both seeds, so each lane pair gives at most one candidate
  // Sum the four columns that both lanes of a pair share, and the fifth column of the seed's side.
  reg [17:0] pair_valid;
  reg [17:0] pair_odd_lane;
  reg [14:0] shared_sum [0:17];
  reg [12:0] side_column [0:17];
  reg        pair_half_odd;
  reg [4:0]  pair_ring;

  genvar m;
  generate
    for (m = 0; m < 18; m = m + 1) begin : pair
      always @(posedge clk) begin
        shared_sum[m] <= {2'd0, columns[26*m+13 +: 13]} + {2'd0, columns[26*m+26 +: 13]}
                       + {2'd0, columns[26*m+39 +: 13]} + {2'd0, columns[26*m+52 +: 13]};
        side_column[m] <= judge_seed[2*m] ? columns[26*m +: 13] : columns[26*m+65 +: 13];
      end

      always @(posedge clk)
        if (!rst_n) begin
          pair_valid[m] <= 1'b0;
          pair_odd_lane[m] <= 1'b0;
        end else begin
          pair_valid[m] <= judge_seed[2*m] | judge_seed[2*m+1];
          pair_odd_lane[m] <= ~judge_seed[2*m];
        end
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      pair_half_odd <= 1'b0;
      pair_ring <= 5'd0;
    end else begin
      pair_half_odd <= judge_odd;
      pair_ring <= judge_ring;
    end

  // Add the fifth column, saturate and label each candidate
  generate
    for (m = 0; m < 18; m = m + 1) begin : candidate_pair
      localparam [6:0] EVEN_PHI = 2 * m;
      localparam [6:0] ODD_PHI = 2 * m + 1;

      wire [14:0] exact = shared_sum[m] + {2'd0, side_column[m]};
      wire [13:0] et = exact > 15'd16383 ? 14'd16383 : exact[13:0];
      wire [6:0]  phi = (pair_odd_lane[m] ? ODD_PHI : EVEN_PHI) + (pair_half_odd ? 7'd36 : 7'd0);

      always @(posedge clk)
        if (!rst_n) begin
          candidate_valid[m] <= 1'b0;
          candidate[26*m +: 26] <= 26'd0;
        end else begin
          candidate_valid[m] <= pair_valid[m];
          candidate[26*m +: 26] <= {et, pair_ring, phi};
        end
    end
  endgenerate

endmodule
