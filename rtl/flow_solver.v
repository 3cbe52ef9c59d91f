// Flow solver

module flow_solver (
  input           clk,
  input           rst_n,
  input           test_enable,
  input           start,
  input  [3:0]    start_ring,
  input           flow_enable,
  input  [1079:0] column_sum,
  input  [543:0]  ring_sum,
  input  [223:0]  ring_count,
  input  [21:0]   event_total,
  output          done,
  output [383:0]  density,
  output [719:0]  modulation
);

  localparam SOLVE_CYCLES = 24;

  genvar i;

  // Count the solve cycles
  reg [4:0] cycle;
  reg       finished;

  always @(posedge clk)
    if (!rst_n) begin
      cycle <= 5'd0;
      finished <= 1'b0;
    end else begin
      if (start)
        cycle <= 5'd1;
      else if (cycle == SOLVE_CYCLES)
        cycle <= 5'd0;
      else if (cycle != 5'd0)
        cycle <= cycle + 5'd1;
      finished <= (cycle == SOLVE_CYCLES - 1);
    end

  assign done = finished;

  // Mark Fourier steps 1 to 8 and the three bin groups one-hot
  reg [8:1] step_mark;
  reg [2:0] group_mark;

  always @(posedge clk)
    if (!rst_n) begin
      step_mark <= 8'd0;
      group_mark <= 3'd0;
    end else begin
      step_mark <= {step_mark[7:1], start};
      group_mark <= {group_mark[1:0], cycle == 5'd20};
    end

  // Schedule
  // Fourier steps 0 to 8 enter in cycles 0 to 8 and are summed three cycles
  // later. The coefficients are divided in cycles 13 to 18, their terms are
  // accumulated two cycles behind, and 24 bins a cycle are finished in cycles
  // 21 to 23. The densities are divided in cycles 0 to 11.
  wire       fold_load = start || ((cycle != 5'd0) && (cycle <= 5'd8));
  wire       mirror_load = (cycle >= 5'd1) && (cycle <= 5'd9);
  wire       product_load = (cycle >= 5'd2) && (cycle <= 5'd10);
  wire       sum_load = start || ((cycle >= 5'd3) && (cycle <= 5'd11));
  wire       divide_load = (cycle == 5'd12);
  wire       divide_step = (cycle >= 5'd13) && (cycle <= 5'd18);
  wire       digit_load = (cycle >= 5'd14) && (cycle <= 5'd19);
  wire       term_step = (cycle >= 5'd15) && (cycle <= 5'd20);
  wire       density_step = start || ((cycle != 5'd0) && (cycle <= 5'd11));

  // Decode the division and term loads a cycle ahead, in one copy per divider and per term
  reg [3:0]  divider_load;
  reg [29:0] term_clear;
  reg [29:0] term_update;

  always @(posedge clk)
    if (!rst_n) begin
      divider_load <= 4'd0;
      term_clear <= 30'd0;
      term_update <= 30'd0;
    end else begin
      divider_load <= {4{!start && cycle == 5'd11}};
      term_clear <= {30{!start && cycle == 5'd11}};
      term_update <= {30{!start && cycle >= 5'd14 && cycle <= 5'd19}};
    end

  // Fold the columns of one step by half periods
  // The second harmonic changes sign every 18 bins and the third every 12
  // bins, which the generated table keeps exactly. Step i takes bins i and
  // 17-i of the second harmonic and, below 6, bins i and 11-i of the third.
  wire [8:0] step_select = {step_mark, start};
  reg  [3:0] step;
  reg  [14:0] column2 [0:7];
  reg  [14:0] column3 [0:11];
  integer k;
  integer n;

  always @(*) begin
    step = 4'd0;
    for (n = 0; n < 8; n = n + 1)
      column2[n] = 15'd0;
    for (n = 0; n < 12; n = n + 1)
      column3[n] = 15'd0;
    for (k = 0; k < 9; k = k + 1)
      if (step_select[k]) begin
        step = step | k[3:0];
        column2[0] = column2[0] | column_sum[15*k +: 15];
        column2[1] = column2[1] | column_sum[15*(k+36) +: 15];
        column2[2] = column2[2] | column_sum[15*(k+18) +: 15];
        column2[3] = column2[3] | column_sum[15*(k+54) +: 15];
        column2[4] = column2[4] | column_sum[15*(17-k) +: 15];
        column2[5] = column2[5] | column_sum[15*(53-k) +: 15];
        column2[6] = column2[6] | column_sum[15*(35-k) +: 15];
        column2[7] = column2[7] | column_sum[15*(71-k) +: 15];
      end
    for (k = 0; k < 6; k = k + 1)
      if (step_select[k]) begin
        column3[0] = column3[0] | column_sum[15*k +: 15];
        column3[1] = column3[1] | column_sum[15*(k+24) +: 15];
        column3[2] = column3[2] | column_sum[15*(k+48) +: 15];
        column3[3] = column3[3] | column_sum[15*(k+12) +: 15];
        column3[4] = column3[4] | column_sum[15*(k+36) +: 15];
        column3[5] = column3[5] | column_sum[15*(k+60) +: 15];
        column3[6] = column3[6] | column_sum[15*(11-k) +: 15];
        column3[7] = column3[7] | column_sum[15*(35-k) +: 15];
        column3[8] = column3[8] | column_sum[15*(59-k) +: 15];
        column3[9] = column3[9] | column_sum[15*(23-k) +: 15];
        column3[10] = column3[10] | column_sum[15*(47-k) +: 15];
        column3[11] = column3[11] | column_sum[15*(71-k) +: 15];
      end
  end

  wire signed [16:0] wide2 [0:7];
  wire signed [17:0] wide3 [0:11];

  generate
    for (i = 0; i < 8; i = i + 1) begin : widen2
      assign wide2[i] = {2'b00, column2[i]};
    end
    for (i = 0; i < 12; i = i + 1) begin : widen3
      assign wide3[i] = {3'b000, column3[i]};
    end
  endgenerate

  wire fold_clk;

  clock_gate fold_gate (
    .clk         (clk),
    .enable      (fold_load),
    .test_enable (test_enable),
    .gated_clk   (fold_clk)
  );

  reg signed [16:0] plus2 [0:1];
  reg signed [16:0] minus2 [0:1];
  reg signed [17:0] plus3 [0:1];
  reg signed [17:0] minus3 [0:1];
  reg        [3:0]  fold_step;

  always @(posedge fold_clk) begin
    plus2[0] <= wide2[0] + wide2[1];
    minus2[0] <= wide2[2] + wide2[3];
    plus2[1] <= wide2[4] + wide2[5];
    minus2[1] <= wide2[6] + wide2[7];
    plus3[0] <= wide3[0] + wide3[1] + wide3[2];
    minus3[0] <= wide3[3] + wide3[4] + wide3[5];
    plus3[1] <= wide3[6] + wide3[7] + wide3[8];
    minus3[1] <= wide3[9] + wide3[10] + wide3[11];
    fold_step <= step;
  end

  // Fold each half period about its centre
  wire mirror_clk;

  clock_gate mirror_gate (
    .clk         (clk),
    .enable      (mirror_load),
    .test_enable (test_enable),
    .gated_clk   (mirror_clk)
  );

  // Table entries of the step, all positive below bin 9 and bin 6
  wire signed [11:0] step_cos2;
  wire signed [11:0] step_sin2;
  wire signed [11:0] step_cos3;
  wire signed [11:0] step_sin3;

  trig_table step_entry (
    .phi  ({3'b000, fold_step}),
    .cos2 (step_cos2),
    .sin2 (step_sin2),
    .cos3 (step_cos3),
    .sin3 (step_sin3)
  );

  reg signed [18:0] folded [0:3];
  reg        [10:0] weight [0:3];

  wire signed [18:0] half2_low = {{2{plus2[0][16]}}, plus2[0]} - {{2{minus2[0][16]}}, minus2[0]};
  wire signed [18:0] half2_high = {{2{plus2[1][16]}}, plus2[1]} - {{2{minus2[1][16]}}, minus2[1]};
  wire signed [18:0] half3_low = {plus3[0][17], plus3[0]} - {minus3[0][17], minus3[0]};
  wire signed [18:0] half3_high = {plus3[1][17], plus3[1]} - {minus3[1][17], minus3[1]};

  always @(posedge mirror_clk) begin
    folded[0] <= half2_low - half2_high;
    folded[1] <= half2_low + half2_high;
    folded[2] <= half3_low - half3_high;
    folded[3] <= half3_low + half3_high;
    weight[0] <= step_cos2[10:0];
    weight[1] <= step_sin2[10:0];
    weight[2] <= step_cos3[10:0];
    weight[3] <= step_sin3[10:0];
  end


  // Multiply in three parts of the table entry
  wire product_clk;

  clock_gate product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  reg signed [23:0] product_low [0:3];
  reg signed [23:0] product_middle [0:3];
  reg signed [22:0] product_high [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : multiply
      wire signed [23:0] value = {{5{folded[i][18]}}, folded[i]};
      wire signed [22:0] value_high = {{4{folded[i][18]}}, folded[i]};

      always @(posedge product_clk) begin
        product_low[i] <= value * $signed({20'd0, weight[i][3:0]});
        product_middle[i] <= value * $signed({20'd0, weight[i][7:4]});
        product_high[i] <= value_high * $signed({20'd0, weight[i][10:8]});
      end
    end
  endgenerate

  // Accumulate the Fourier sums
  wire sum_clk;

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  reg signed [34:0] fourier [0:3];
  reg        [21:0] divisor;
  reg        [23:0] total_triple;
  reg               coefficient_enable;

  generate
    for (i = 0; i < 4; i = i + 1) begin : accumulate
      wire signed [34:0] low = {{11{product_low[i][23]}}, product_low[i]};
      wire signed [34:0] middle = {{7{product_middle[i][23]}}, product_middle[i], 4'd0};
      wire signed [34:0] high = {{4{product_high[i][22]}}, product_high[i], 8'd0};

      always @(posedge sum_clk)
        if (start)
          fourier[i] <= 35'sd0;
        else
          fourier[i] <= fourier[i] + high + middle + low;
    end
  endgenerate

  always @(posedge sum_clk)
    if (start) begin
      divisor <= event_total;
      total_triple <= {2'b00, event_total} + {1'b0, event_total, 1'b0};
      coefficient_enable <= flow_enable && (event_total != 22'd0);
    end

  // Divide each Fourier sum by the event total
  // Radix 4 restoring division of the magnitude, two quotient bits a cycle.
  // The magnitude is below 2^33 and the quotient below 2^11, so the top 22
  // bits start below the divisor.
  wire divide_clk;

  clock_gate divide_gate (
    .clk         (clk),
    .enable      (divide_load || divide_step),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  wire [23:0] total_double = {1'b0, divisor, 1'b0};
  wire [23:0] total_single = {2'b00, divisor};
  reg  [11:0] quotient [0:3];
  reg         negative [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : divider
      reg  [21:0] remainder;
      wire [33:0] magnitude = fourier[i][34] ? -fourier[i][33:0] : fourier[i][33:0];
      wire [23:0] partial = {remainder, quotient[i][11:10]};

      always @(posedge divide_clk)
        if (divider_load[i]) begin
          remainder <= magnitude[33:12];
          quotient[i] <= magnitude[11:0];
          negative[i] <= fourier[i][34];
        end else if (partial >= total_triple) begin
          remainder <= partial[21:0] - total_triple[21:0];
          quotient[i] <= {quotient[i][9:0], 2'd3};
        end else if (partial >= total_double) begin
          remainder <= partial[21:0] - total_double[21:0];
          quotient[i] <= {quotient[i][9:0], 2'd2};
        end else if (partial >= total_single) begin
          remainder <= partial[21:0] - total_single[21:0];
          quotient[i] <= {quotient[i][9:0], 2'd1};
        end else begin
          remainder <= partial[21:0];
          quotient[i] <= {quotient[i][9:0], 2'd0};
        end
    end
  endgenerate

  // Accumulate the harmonic terms from the quotient digits
  // Each term a_c T_c(p) + a_s T_s(p) of a half period builds up two bits a
  // cycle, two cycles behind the division. A coefficient is forced to zero when
  // the flow is disabled or the event total is zero, which makes every
  // modulation factor exactly 512.
  wire term_clk;

  clock_gate term_gate (
    .clk         (clk),
    .enable      (divide_load || digit_load || term_step),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  reg signed [2:0] digit [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : digit_sign
      wire signed [2:0] magnitude = coefficient_enable ? {1'b0, quotient[i][1:0]} : 3'sd0;

      always @(posedge term_clk)
        if (digit_load)
          digit[i] <= negative[i] ? -magnitude : magnitude;
    end
  endgenerate

  reg signed [24:0] harmonic2 [0:17];
  reg signed [24:0] harmonic3 [0:11];

  generate
    for (i = 0; i < 18; i = i + 1) begin : term2
      wire signed [11:0] entry_cos2;
      wire signed [11:0] entry_sin2;
      wire signed [11:0] unused_cos3;
      wire signed [11:0] unused_sin3;

      trig_table term_entry (
        .phi  (i[6:0]),
        .cos2 (entry_cos2),
        .sin2 (entry_sin2),
        .cos3 (unused_cos3),
        .sin3 (unused_sin3)
      );

      wire signed [24:0] cosine = digit[0] * entry_cos2;
      wire signed [24:0] sine = digit[1] * entry_sin2;

      always @(posedge term_clk)
        if (term_clear[i])
          harmonic2[i] <= 25'sd0;
        else if (term_update[i])
          harmonic2[i] <= (harmonic2[i] <<< 2) + cosine + sine;
    end
    for (i = 0; i < 12; i = i + 1) begin : term3
      wire signed [11:0] unused_cos2;
      wire signed [11:0] unused_sin2;
      wire signed [11:0] entry_cos3;
      wire signed [11:0] entry_sin3;

      trig_table term_entry (
        .phi  (i[6:0]),
        .cos2 (unused_cos2),
        .sin2 (unused_sin2),
        .cos3 (entry_cos3),
        .sin3 (entry_sin3)
      );

      wire signed [24:0] cosine = digit[2] * entry_cos3;
      wire signed [24:0] sine = digit[3] * entry_sin3;

      always @(posedge term_clk)
        if (term_clear[18+i])
          harmonic3[i] <= 25'sd0;
        else if (term_update[18+i])
          harmonic3[i] <= (harmonic3[i] <<< 2) + cosine + sine;
    end
  endgenerate

  // Modulation factors, 24 bins a cycle
  // Lane q takes bin 24c+q in cycle 21+c, for the early, middle and late
  // group. Its third harmonic term is always that of bin q mod 12, with a
  // fixed sign, and its second harmonic term is that of bin (q+6c) mod 18 with
  // the sign of its half period. A negated term is added inverted with a carry
  // in.
  // The group select is kept in one copy per lane to keep its load small.
  wire [9:0] factor [0:23];
  reg  [2:0] lane_group [0:23];
  integer    q;

  always @(posedge clk)
    for (q = 0; q < 24; q = q + 1)
      if (!rst_n)
        lane_group[q] <= 3'd0;
      else
        lane_group[q] <= {group_mark[1:0], cycle == 5'd20};

  generate
    for (i = 0; i < 24; i = i + 1) begin : lane
      localparam EARLY_NEGATIVE = (i / 18) % 2;
      localparam MIDDLE_NEGATIVE = ((24 + i) / 18) % 2;
      localparam LATE_NEGATIVE = ((48 + i) / 18) % 2;
      localparam THIRD_NEGATIVE = (i / 12) % 2;

      wire [2:0]         group = lane_group[i];
      wire signed [25:0] early_term = {harmonic2[i % 18][24], harmonic2[i % 18]} ^ {26{EARLY_NEGATIVE == 1}};
      wire signed [25:0] middle_term = {harmonic2[(i + 6) % 18][24], harmonic2[(i + 6) % 18]} ^ {26{MIDDLE_NEGATIVE == 1}};
      wire signed [25:0] late_term = {harmonic2[(i + 12) % 18][24], harmonic2[(i + 12) % 18]} ^ {26{LATE_NEGATIVE == 1}};
      wire signed [25:0] second = ({26{group[0]}} & early_term) |
                                  ({26{group[1]}} & middle_term) |
                                  ({26{group[2]}} & late_term);
      wire               second_negative = (group[0] && EARLY_NEGATIVE == 1) ||
                                           (group[1] && MIDDLE_NEGATIVE == 1) ||
                                           (group[2] && LATE_NEGATIVE == 1);
      wire signed [25:0] third = {harmonic3[i % 12][24], harmonic3[i % 12]} ^ {26{THIRD_NEGATIVE == 1}};
      wire signed [25:0] carry = {24'd0, second_negative && (THIRD_NEGATIVE == 1), second_negative ^ (THIRD_NEGATIVE == 1)};
      wire signed [25:0] rounded = second + third + carry + 26'sd2048;
      wire        [13:0] level = rounded[25:12];
      wire               in_range = (level[13:9] == 5'b00000) || (level[13:9] == 5'b11111);

      assign factor[i] = in_range ? {~level[9], level[8:0]} :
                         level[13] ? 10'd0 :
                         10'd1023;
    end
  endgenerate

  genvar g;

  generate
    for (g = 0; g < 3; g = g + 1) begin : bin_bank
      wire bank_clk;

      clock_gate bank_gate (
        .clk         (clk),
        .enable      (group_mark[g]),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      for (i = 0; i < 24; i = i + 1) begin : bin
        reg [9:0] value;

        always @(posedge bank_clk)
          value <= factor[i];

        assign modulation[10*(24*g+i)+9:10*(24*g+i)] = value;
      end
    end
  endgenerate

  // Ring densities
  // Radix 2 division of 4R by N, one bit a cycle in cycles 0 to 11. R is at
  // most 1023 N, so the top seven bits of 4R start below N.
  wire density_clk;

  clock_gate density_gate (
    .clk         (clk),
    .enable      (density_step),
    .test_enable (test_enable),
    .gated_clk   (density_clk)
  );

  // Mark the dividend bit of the next cycle one-hot, in one copy per eight rings
  reg [9:0] bit_mark [0:3];
  integer   r;

  always @(posedge clk)
    for (r = 0; r < 4; r = r + 1)
      if (!rst_n)
        bit_mark[r] <= 10'd0;
      else if (start_ring[r])
        bit_mark[r] <= 10'b0100000000;
      else
        bit_mark[r] <= bit_mark[r] >> 1;

  generate
    for (i = 0; i < 32; i = i + 1) begin : ring
      wire [16:0] ring_total = ring_sum[17*i+16:17*i];
      wire [6:0]  count = ring_count[7*i+6:7*i];
      reg  [6:0]  remainder;
      reg  [11:0] quotient_bits;
      wire [6:0]  high = start_ring[i / 8] ? ring_total[16:10] : remainder;
      wire        next_bit = start_ring[i / 8] ? ring_total[9] : |(ring_total[9:0] & bit_mark[i / 8]);
      wire [7:0]  partial = {high, next_bit};
      wire        fits = (partial >= {1'b0, count}) && (count != 7'd0);

      always @(posedge density_clk) begin
        remainder <= fits ? partial[6:0] - count : partial[6:0];
        quotient_bits <= {quotient_bits[10:0], fits};
      end

      assign density[12*i+11:12*i] = quotient_bits;
    end
  endgenerate

endmodule
