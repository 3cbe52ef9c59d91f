// Event sequencer

module sequencer #(
  parameter LANES = 36
) (
  input             clk,
  input             pass_clk,
  input             rst_n,

  input             start_row,
  input             event_broken,
  output            accept,
  output reg        event_accepted,
  output reg        start_dropped,
  output reg [1:0]  newest_slot,

  output reg        solve_start,
  output reg [3:0]  solve_start_ring,
  output reg [60:0] solve_select,
  output reg [1:0]  solve_slot,
  input             solve_done,
  output            load_fit,
  output            load_refit,

  output            select_refit,
  output            select_parity,
  output     [4:0]  select_ring,
  output            select_odd,

  output            lane_read_enable,
  output     [6:0]  lane_read_address,
  output            lane_read_odd,

  output reg        refit_read_enable,
  output     [6:0]  refit_read_address,
  output            refit_read_odd,

  output            row_valid,
  output            row_pass3,
  output     [1:0]  row_slot,
  output     [5:0]  row_index,

  output            refit_row_valid,
  output     [5:0]  refit_row_index,

  output reg        window_start,
  output reg        sort_clear,
  output reg        sort_finish,
  output            sort_finish_ahead,
  input             sort_done,
  input             jet_enable,
  output            send
);

  // Core cycles per lane row, and the period
  // With 18 lanes the pass steps run on a clock of every other edge. Each is decoded over the two
  // core cycles of an aligned age pair, so that exactly one pass clock edge takes it, and all pass
  // steps of an event lie an even number of cycles apart, so that they fall on the same edge.
  localparam ROW_CYCLES = 36 / LANES;
  localparam ROW_SHIFT = ROW_CYCLES - 1;
  localparam PERIOD = 140 * ROW_CYCLES;

  // Schedule, in cycles after the start row was sampled
  // The sums of the last row settle five cycles after it was sampled.
  localparam FIT_SOLVE_CYCLE = 63 + 5;

  // The solver raises done the whole budget after its start and the backgrounds load on that
  // cycle, so pass 2 starts one cycle later with no spare cycle.
  localparam SOLVE_BUDGET = 24;
  localparam PASS2_CYCLE = FIT_SOLVE_CYCLE + SOLVE_BUDGET + 1;

  // The mask of a row is final 16 cycles after its lane read and the re-read takes 3, so 13 is the
  // shortest delay. It must be odd so that the re-read uses the group that the lanes leave free.
  localparam REFIT_DELAY = 13;
  localparam REFIT_READ_CYCLE = PASS2_CYCLE + REFIT_DELAY * ROW_CYCLES;
  localparam REFIT_SOLVE_CYCLE = REFIT_READ_CYCLE + (63 + 3 + 5) * ROW_CYCLES + ROW_CYCLES - 1;

  // Pass 3 runs after the pass 2 of the event one period later.
  localparam PASS3_CYCLE = PASS2_CYCLE + PERIOD + 64 * ROW_CYCLES;
  localparam SUBTRACTED_CYCLE = PASS3_CYCLE + 5 * ROW_CYCLES;
  localparam WINDOW_CYCLE = SUBTRACTED_CYCLE - 4 * ROW_CYCLES;
  localparam SORT_CLEAR_CYCLE = SUBTRACTED_CYCLE;
  localparam SORT_FINISH_CYCLE = SUBTRACTED_CYCLE + (63 + 9 + 1) * ROW_CYCLES;

  // The sorter is done 12 pass clock cycles after the finish. With 18 lanes the words are sent
  // one core cycle later still, so that every event keeps the same latency whichever edge took it.
  localparam SEND_CYCLE = SORT_FINISH_CYCLE + 12 * ROW_CYCLES + ROW_CYCLES - 1;
  localparam RETIRE_CYCLE = (LANES == 36) ? SORT_FINISH_CYCLE : SEND_CYCLE;
  localparam AGE_BITS = $clog2(RETIRE_CYCLE + 1);
  localparam GAP_BITS = $clog2(2 * PERIOD + 1);

  // Spacing check
  reg                first_start;
  reg [GAP_BITS-1:0] start_gap;

  assign accept = start_row & (first_start | start_gap == PERIOD | start_gap >= 2 * PERIOD);

  always @(posedge clk)
    if (!rst_n) begin
      first_start <= 1'b1;
      start_gap <= 0;
    end else if (accept) begin
      first_start <= 1'b0;
      start_gap <= 1;
    end else if (start_gap < 2 * PERIOD) begin
      start_gap <= start_gap + 1'b1;
    end

  // Start counting
  reg [1:0] event_number;

  always @(posedge clk)
    if (!rst_n) begin
      event_accepted <= 1'b0;
      start_dropped <= 1'b0;
      event_number <= 2'd0;
      newest_slot <= 2'd0;
    end else begin
      event_accepted <= accept;
      start_dropped <= start_row & ~accept;
      if (accept) begin
        event_number <= event_number + 2'd1;
        newest_slot <= event_number;
      end
    end

  // Event contexts by slot
  wire [3:0] context_broken;
  wire [3:0] fit_solve_hit;
  wire [3:0] pass2_hit;
  wire [3:0] refit_read_hit;
  wire [3:0] refit_solve_hit;
  wire [3:0] pass3_hit;
  wire [3:0] window_hit;
  wire [3:0] sort_clear_hit;
  wire [3:0] sort_finish_hit;
  wire [3:0] retire_hit;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : event_context
      reg                active;
      reg                broken;
      reg [AGE_BITS-1:0] age;

      always @(posedge clk)
        if (!rst_n) begin
          active <= 1'b0;
          broken <= 1'b0;
          age <= 0;
        end else if (accept && event_number == s) begin
          active <= 1'b1;
          broken <= 1'b0;
          age <= 1;
        end else begin
          if (retire_hit[s])
            active <= 1'b0;
          if (event_broken && newest_slot == s)
            broken <= 1'b1;
          if (active)
            age <= age + 1'b1;
        end

      assign context_broken[s] = broken;

      // Decode each step one cycle early, pass steps over a whole pass clock cycle
      wire [AGE_BITS-1:ROW_SHIFT] pass_age = age[AGE_BITS-1:ROW_SHIFT];

      assign fit_solve_hit[s] = active & age == FIT_SOLVE_CYCLE - 1;
      assign pass2_hit[s] = active & pass_age == (PASS2_CYCLE - 1) >> ROW_SHIFT;
      assign refit_read_hit[s] = active & pass_age == (REFIT_READ_CYCLE - 1) >> ROW_SHIFT;
      assign refit_solve_hit[s] = active & age == REFIT_SOLVE_CYCLE - 1;
      assign pass3_hit[s] = active & pass_age == (PASS3_CYCLE - 1) >> ROW_SHIFT;
      assign window_hit[s] = active & pass_age == (WINDOW_CYCLE - 1) >> ROW_SHIFT;
      assign sort_clear_hit[s] = active & pass_age == (SORT_CLEAR_CYCLE - 1) >> ROW_SHIFT;
      assign sort_finish_hit[s] = active & pass_age == (SORT_FINISH_CYCLE - 1) >> ROW_SHIFT;
      assign retire_hit[s] = active & age == RETIRE_CYCLE - 1;
    end
  endgenerate

  // Encode the slot of a one-hot hit
  wire [3:0] solve_hit = fit_solve_hit | refit_solve_hit;
  wire [3:0] pass_hit = pass2_hit | pass3_hit;
  wire [1:0] solve_hit_slot = {solve_hit[2] | solve_hit[3], solve_hit[1] | solve_hit[3]};
  wire [1:0] pass_hit_slot = {pass_hit[2] | pass_hit[3], pass_hit[1] | pass_hit[3]};
  wire [1:0] refit_hit_slot = {refit_read_hit[2] | refit_read_hit[3], refit_read_hit[1] | refit_read_hit[3]};
  wire [1:0] finish_hit_slot = {sort_finish_hit[2] | sort_finish_hit[3], sort_finish_hit[1] | sort_finish_hit[3]};

  // Solver slots
  // The input select is kept in 61 copies, one per slice of the sums, so that no copy drives
  // more than 34 multiplexers. The start is kept in four more copies for the ring dividers.
  reg solve_refit;

  always @(posedge clk)
    if (!rst_n) begin
      solve_start <= 1'b0;
      solve_start_ring <= 4'd0;
      solve_refit <= 1'b0;
      solve_select <= 61'd0;
      solve_slot <= 2'd0;
    end else begin
      solve_start <= |solve_hit;
      solve_start_ring <= {4{|solve_hit}};
      if (|solve_hit) begin
        solve_refit <= |refit_solve_hit;
        solve_select <= {61{|refit_solve_hit}};
        solve_slot <= solve_hit_slot;
      end
    end

  // Load the backgrounds on done, held for a whole pass clock cycle with 18 lanes
  generate
    if (LANES == 36) begin : load_on_done
      assign load_fit = solve_done & ~solve_refit;
      assign load_refit = solve_done & solve_refit;
    end else begin : load_over_pass_cycle
      reg done_held;

      always @(posedge clk)
        if (!rst_n)
          done_held <= 1'b0;
        else
          done_held <= solve_done;

      assign load_fit = (solve_done | done_held) & ~solve_refit;
      assign load_refit = (solve_done | done_held) & solve_refit;
    end
  endgenerate

  // Lane pass rows
  reg       pass_active;
  reg       pass_refit;
  reg [1:0] pass_slot;
  reg [5:0] pass_row;

  always @(posedge pass_clk)
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_refit <= 1'b0;
      pass_slot <= 2'd0;
      pass_row <= 6'd0;
    end else if (|pass_hit) begin
      pass_active <= 1'b1;
      pass_refit <= |pass3_hit;
      pass_slot <= pass_hit_slot;
      pass_row <= 6'd0;
    end else if (pass_active) begin
      pass_active <= pass_row != 6'd63;
      pass_row <= pass_row + 6'd1;
    end

  assign select_refit = pass_refit;
  assign select_parity = pass_slot[0];
  assign select_ring = pass_row[5:1];
  assign select_odd = pass_row[0];

  // Read the raw rows with the background selection
  assign lane_read_enable = pass_active;
  assign lane_read_address = {pass_slot, pass_row[5:1]};
  assign lane_read_odd = pass_row[0];

  // Delay the pass rows to the seed finder
  reg [9:0] pass_delay [1:5];

  always @(posedge pass_clk)
    if (!rst_n) begin
      pass_delay[1] <= 10'd0;
      pass_delay[2] <= 10'd0;
      pass_delay[3] <= 10'd0;
      pass_delay[4] <= 10'd0;
      pass_delay[5] <= 10'd0;
    end else begin
      pass_delay[1] <= {pass_active, pass_refit, pass_slot, pass_row};
      pass_delay[2] <= pass_delay[1];
      pass_delay[3] <= pass_delay[2];
      pass_delay[4] <= pass_delay[3];
      pass_delay[5] <= pass_delay[4];
    end

  assign row_valid = pass_delay[5][9];
  assign row_pass3 = pass_delay[5][8];
  assign row_slot = pass_delay[5][7:6];
  assign row_index = pass_delay[5][5:0];

  // Refit re-read rows
  reg [1:0] refit_slot;
  reg [5:0] refit_row;

  always @(posedge pass_clk)
    if (!rst_n) begin
      refit_read_enable <= 1'b0;
      refit_slot <= 2'd0;
      refit_row <= 6'd0;
    end else if (|refit_read_hit) begin
      refit_read_enable <= 1'b1;
      refit_slot <= refit_hit_slot;
      refit_row <= 6'd0;
    end else if (refit_read_enable) begin
      refit_read_enable <= refit_row != 6'd63;
      refit_row <= refit_row + 6'd1;
    end

  assign refit_read_address = {refit_slot, refit_row[5:1]};
  assign refit_read_odd = refit_row[0];

  // Delay the refit rows to the read data
  reg [6:0] refit_delay [1:3];

  always @(posedge pass_clk)
    if (!rst_n) begin
      refit_delay[1] <= 7'd0;
      refit_delay[2] <= 7'd0;
      refit_delay[3] <= 7'd0;
    end else begin
      refit_delay[1] <= {refit_read_enable, refit_row};
      refit_delay[2] <= refit_delay[1];
      refit_delay[3] <= refit_delay[2];
    end

  assign refit_row_valid = refit_delay[3][6];
  assign refit_row_index = refit_delay[3][5:0];

  // Window and sorter steps
  reg send_allowed;

  always @(posedge pass_clk)
    if (!rst_n) begin
      window_start <= 1'b0;
      sort_clear <= 1'b0;
      sort_finish <= 1'b0;
      send_allowed <= 1'b0;
    end else begin
      window_start <= |window_hit;
      sort_clear <= |sort_clear_hit;
      sort_finish <= |sort_finish_hit;
      if (|sort_finish_hit)
        send_allowed <= ~context_broken[finish_hit_slot] & jet_enable;
    end

  assign sort_finish_ahead = |sort_finish_hit;

  // A broken event is sorted like any other but never sent
  generate
    if (LANES == 36) begin : send_when_sorted
      assign send = sort_done & send_allowed;
    end else begin : send_at_fixed_age
      reg send_due;

      always @(posedge clk)
        if (!rst_n)
          send_due <= 1'b0;
        else
          send_due <= |(retire_hit & ~context_broken) & jet_enable;

      assign send = send_due;
    end
  endgenerate

endmodule
