// Fit accumulators

module fit_accumulator (
  input              clk,
  input              rst_n,
  input              test_enable,
  input              row_valid,
  input      [5:0]   row_index,
  input      [359:0] row,
  output [72*15-1:0] column_sum,
  output [32*17-1:0] ring_sum,
  output [32*7-1:0]  ring_count,
  output     [21:0]  event_total
);

  // Gate each column bank to its half of the rows
  wire even_clock;
  wire odd_clock;

  clock_gate even_gate (
    .clk         (clk),
    .enable      (row_valid & ~row_index[0]),
    .test_enable (test_enable),
    .gated_clk   (even_clock)
  );

  clock_gate odd_gate (
    .clk         (clk),
    .enable      (row_valid & row_index[0]),
    .test_enable (test_enable),
    .gated_clk   (odd_clock)
  );

  // Column sums, restarted by rows 0 and 1
  wire first_pair = row_index[5:1] == 5'd0;

  genvar l;
  generate
    for (l = 0; l < 36; l = l + 1) begin : column
      reg  [14:0] even_sum;
      reg  [14:0] odd_sum;
      wire [9:0]  tower = row[10*l +: 10];

      always @(posedge even_clock)
        even_sum <= first_pair ? {5'd0, tower} : even_sum + {5'd0, tower};

      always @(posedge odd_clock)
        odd_sum <= first_pair ? {5'd0, tower} : odd_sum + {5'd0, tower};

      assign column_sum[15*l +: 15] = even_sum;
      assign column_sum[15*(l+36) +: 15] = odd_sum;
    end
  endgenerate

  // Fold each lane group into a partial sum
  reg [12:0] group_sum [0:5];
  reg        group_valid;
  reg [5:0]  group_index;

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : group
      always @(posedge clk)
        group_sum[g] <= {3'd0, row[60*g +: 10]} + {3'd0, row[60*g+10 +: 10]} + {3'd0, row[60*g+20 +: 10]}
                      + {3'd0, row[60*g+30 +: 10]} + {3'd0, row[60*g+40 +: 10]} + {3'd0, row[60*g+50 +: 10]};
    end
  endgenerate

  // Add neighbouring groups in pairs
  reg [13:0] pair_sum [0:2];
  reg        pair_valid;
  reg [5:0]  pair_index;

  always @(posedge clk) begin
    pair_sum[0] <= {1'b0, group_sum[0]} + {1'b0, group_sum[1]};
    pair_sum[1] <= {1'b0, group_sum[2]} + {1'b0, group_sum[3]};
    pair_sum[2] <= {1'b0, group_sum[4]} + {1'b0, group_sum[5]};
  end

  // Add the pairs into the row total
  reg [15:0] row_total;
  reg        total_valid;
  reg [5:0]  total_index;

  always @(posedge clk)
    row_total <= {2'd0, pair_sum[0]} + {2'd0, pair_sum[1]} + {2'd0, pair_sum[2]};

  always @(posedge clk)
    if (!rst_n) begin
      group_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      group_valid <= row_valid;
      pair_valid <= group_valid;
      total_valid <= pair_valid;
    end

  always @(posedge clk) begin
    group_index <= row_index;
    pair_index <= group_index;
    total_index <= pair_index;
  end

  // Ring totals and event total
  wire ring_clock;

  clock_gate ring_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (test_enable),
    .gated_clk   (ring_clock)
  );

  reg [15:0] even_total;
  reg [21:0] total;

  always @(posedge ring_clock) begin
    if (!total_index[0])
      even_total <= row_total;
    total <= total_index == 6'd0 ? {6'd0, row_total} : total + {6'd0, row_total};
  end

  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : ring
      localparam [5:0] ODD_ROW = 2 * k + 1;

      reg [16:0] sum;

      always @(posedge ring_clock)
        if (total_index == ODD_ROW)
          sum <= {1'b0, even_total} + {1'b0, row_total};

      assign ring_sum[17*k +: 17] = sum;
      assign ring_count[7*k +: 7] = 7'd72;
    end
  endgenerate

  assign event_total = total;

endmodule
