// Jet sorter

module jet_sorter (
  input          clk,
  input          rst_n,
  input          test_enable,
  input          clear,
  input          finish_ahead,
  input  [17:0]  candidate_valid,
  input  [467:0] candidate,
  input          finish,
  output         done,
  output [311:0] jets
);

  localparam SORT_CYCLES = 12;
  localparam FIRST_FINAL = 6;
  localparam SECOND_FINAL = 9;

  genvar x;
  genvar layer;

  // Layer geometry of the odd-even merge sort of 16
  function integer layer_span;
    input integer level;
    begin
      case (level)
        1: layer_span = 1;
        2: layer_span = 2;
        3: layer_span = 1;
        4: layer_span = 4;
        5: layer_span = 2;
        6: layer_span = 1;
        7: layer_span = 8;
        8: layer_span = 4;
        9: layer_span = 2;
        default: layer_span = 1;
      endcase
    end
  endfunction

  function integer layer_block;
    input integer level;
    begin
      if (level == 1)
        layer_block = 1;
      else if (level <= 3)
        layer_block = 2;
      else if (level <= 6)
        layer_block = 4;
      else
        layer_block = 8;
    end
  endfunction

  function lower_end;
    input integer level;
    input integer position;
    integer span;
    integer block;
    integer offset;
    begin
      span = layer_span(level);
      block = layer_block(level);
      offset = span % block;
      lower_end = (position >= offset) && (((position - offset) % (2 * span)) < span) &&
                  (position + span < 16) && ((position / (2 * block)) == ((position + span) / (2 * block)));
    end
  endfunction

  function integer sort_kind;
    input integer level;
    input integer position;
    begin
      if (lower_end(level, position))
        sort_kind = 1;
      else if (position >= layer_span(level) && lower_end(level, position - layer_span(level)))
        sort_kind = 2;
      else
        sort_kind = 0;
    end
  endfunction

  function integer sort_partner;
    input integer level;
    input integer position;
    begin
      case (sort_kind(level, position))
        1: sort_partner = position + layer_span(level);
        2: sort_partner = position - layer_span(level);
        default: sort_partner = position;
      endcase
    end
  endfunction

  // Layer geometry of the bitonic merge over places 4 to 15
  function integer merge_kind;
    input integer level;
    input integer position;
    integer span;
    begin
      span = 8 >> (level - 1);
      if ((position & span) == 0 && position + span < 16)
        merge_kind = 1;
      else if ((position & span) != 0 && position - span >= 4)
        merge_kind = 2;
      else
        merge_kind = 0;
    end
  endfunction

  function integer merge_partner;
    input integer level;
    input integer position;
    integer span;
    begin
      span = 8 >> (level - 1);
      case (merge_kind(level, position))
        1: merge_partner = position + span;
        2: merge_partner = position - span;
        default: merge_partner = position;
      endcase
    end
  endfunction

  // Accept candidates from clear to finish
  // The accept flag is decoded a cycle ahead from the early finish and kept in one copy per
  // input lane, so that each key sees it straight from a lightly loaded register.
  reg        taking;
  reg [17:0] taking_lane;
  reg        working;
  reg [3:0]  tail;

  always @(posedge clk)
    if (!rst_n) begin
      taking <= 1'b0;
      taking_lane <= 18'd0;
      working <= 1'b0;
      tail <= 4'd0;
    end else begin
      taking <= (clear || taking) && !finish_ahead;
      taking_lane <= {18{(clear || taking) && !finish_ahead}};
      if (clear)
        working <= 1'b1;
      else if (tail == SORT_CYCLES)
        working <= 1'b0;
      if (finish)
        tail <= 4'd1;
      else if (tail == SORT_CYCLES)
        tail <= 4'd0;
      else if (tail != 4'd0)
        tail <= tail + 4'd1;
    end

  assign done = (tail == SORT_CYCLES);

  // Lists and the list that a final merge takes next cycle
  reg  [1:0]  turn;
  reg  [2:0]  list_empty;
  wire [26:0] list [0:2][0:11];
  reg         final_load;
  reg  [2:0]  load_select;

  wire pipeline_clk;

  clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (working || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // Sort keys, larger first: valid, ET, then lower ring and lower phi
  wire [26:0] key [0:17];

  generate
    for (x = 0; x < 18; x = x + 1) begin : input_key
      wire [25:0] word = candidate[26*x+25:26*x];

      assign key[x] = (taking_lane[x] && candidate_valid[x]) ? {1'b1, word[25:12], ~word[11:0]} : 27'd0;
    end
  endgenerate

  // Sort lanes 0 to 15 in ten layers, two layers a cycle
  // The second layer of a cycle compares the registered inputs of the first
  // layer, which keeps one compare on each path: a key beats the larger of two
  // keys when it beats both, and the smaller when it beats either.
  wire [26:0] layer_in [1:10][0:15];
  wire [26:0] layer_out [1:10][0:15];
  wire        swap [1:10][0:15];
  reg  [26:0] held [1:4][0:15];

  generate
    for (x = 0; x < 16; x = x + 1) begin : sort_input
      assign layer_in[1][x] = key[x];
    end
    for (layer = 1; layer <= 10; layer = layer + 1) begin : sort_layer
      for (x = 0; x < 16; x = x + 1) begin : position
        if (layer > 1 && layer % 2 == 1) begin : from_register
          assign layer_in[layer][x] = held[(layer - 1) / 2][x];
        end else if (layer > 1) begin : from_layer
          assign layer_in[layer][x] = layer_out[layer-1][x];
        end
        if (sort_kind(layer, x) == 1) begin : larger
          localparam UPPER = x + layer_span(layer);

          if (layer % 2 == 1) begin : direct
            assign swap[layer][x] = layer_in[layer][UPPER] > layer_in[layer][x];
          end else begin : ahead
            localparam LOW_KIND = sort_kind(layer - 1, x);
            localparam LOW_PARTNER = sort_partner(layer - 1, x);
            localparam HIGH_KIND = sort_kind(layer - 1, UPPER);
            localparam HIGH_PARTNER = sort_partner(layer - 1, UPPER);

            wire [26:0] low_first = layer_in[layer-1][x];
            wire [26:0] low_second = layer_in[layer-1][LOW_PARTNER];
            wire [26:0] high_first = layer_in[layer-1][UPPER];
            wire [26:0] high_second = layer_in[layer-1][HIGH_PARTNER];
            wire first_beats = (LOW_KIND == 1) ? (high_first > low_first) && (high_first > low_second) :
                               (LOW_KIND == 2) ? (high_first > low_first) || (high_first > low_second) :
                               (high_first > low_first);
            wire second_beats = (LOW_KIND == 1) ? (high_second > low_first) && (high_second > low_second) :
                                (LOW_KIND == 2) ? (high_second > low_first) || (high_second > low_second) :
                                (high_second > low_first);

            assign swap[layer][x] = (HIGH_KIND == 1) ? first_beats || second_beats :
                                    (HIGH_KIND == 2) ? first_beats && second_beats :
                                    first_beats;
          end

          assign layer_out[layer][x] = swap[layer][x] ? layer_in[layer][UPPER] : layer_in[layer][x];
        end else if (sort_kind(layer, x) == 2) begin : smaller
          localparam LOWER = x - layer_span(layer);

          assign swap[layer][x] = 1'b0;
          assign layer_out[layer][x] = swap[layer][LOWER] ? layer_in[layer][LOWER] : layer_in[layer][x];
        end else begin : through
          assign swap[layer][x] = 1'b0;
          assign layer_out[layer][x] = layer_in[layer][x];
        end
      end
    end
    for (layer = 1; layer <= 4; layer = layer + 1) begin : sort_stage
      for (x = 0; x < 16; x = x + 1) begin : position
        always @(posedge pipeline_clk)
          held[layer][x] <= layer_out[2*layer][x];
      end
    end
  endgenerate

  // Order lanes 16 and 17 and carry them along
  reg [26:0] pair_high [1:5];
  reg [26:0] pair_low [1:5];
  reg        batch_valid [1:5];
  integer    s;

  always @(posedge pipeline_clk) begin
    pair_high[1] <= (key[17] > key[16]) ? key[17] : key[16];
    pair_low[1] <= (key[17] > key[16]) ? key[16] : key[17];
    for (s = 2; s <= 4; s = s + 1) begin
      pair_high[s] <= pair_high[s-1];
      pair_low[s] <= pair_low[s-1];
    end
    pair_high[5] <= final_load ? 27'd0 : pair_high[4];
    pair_low[5] <= final_load ? 27'd0 : pair_low[4];
  end

  always @(posedge clk)
    if (!rst_n) begin
      for (s = 1; s <= 5; s = s + 1)
        batch_valid[s] <= 1'b0;
    end else begin
      batch_valid[1] <= taking;
      for (s = 2; s <= 5; s = s + 1)
        batch_valid[s] <= batch_valid[s-1];
    end

  // Compare the pair with the sorted lanes
  // The pair is compared with the inputs of layer 7 and the results follow
  // the last four layers: a key beats the larger of two keys when it beats
  // both, and the smaller when it beats either.
  wire        high_in [7:10][0:15];
  wire        low_in [7:10][0:15];
  wire        high_out [7:10][0:15];
  wire        low_out [7:10][0:15];
  reg         high_held [0:15];
  reg         low_held [0:15];
  reg  [26:0] sorted [0:11];
  reg  [4:0]  insert_select [0:11];

  generate
    for (x = 0; x < 16; x = x + 1) begin : pair_compare
      assign high_in[7][x] = pair_high[3] > layer_in[7][x];
      assign low_in[7][x] = pair_low[3] > layer_in[7][x];
      assign high_in[8][x] = high_out[7][x];
      assign low_in[8][x] = low_out[7][x];
      assign high_in[9][x] = high_held[x];
      assign low_in[9][x] = low_held[x];
      assign high_in[10][x] = high_out[9][x];
      assign low_in[10][x] = low_out[9][x];

      always @(posedge pipeline_clk) begin
        high_held[x] <= high_out[8][x];
        low_held[x] <= low_out[8][x];
      end
    end
    for (layer = 7; layer <= 10; layer = layer + 1) begin : compare_layer
      for (x = 0; x < 16; x = x + 1) begin : position
        if (sort_kind(layer, x) == 1) begin : larger
          assign high_out[layer][x] = high_in[layer][x] && high_in[layer][x+layer_span(layer)];
          assign low_out[layer][x] = low_in[layer][x] && low_in[layer][x+layer_span(layer)];
        end else if (sort_kind(layer, x) == 2) begin : smaller
          assign high_out[layer][x] = high_in[layer][x] || high_in[layer][x-layer_span(layer)];
          assign low_out[layer][x] = low_in[layer][x] || low_in[layer][x-layer_span(layer)];
        end else begin : through
          assign high_out[layer][x] = high_in[layer][x];
          assign low_out[layer][x] = low_in[layer][x];
        end
      end
    end
    for (x = 0; x < 12; x = x + 1) begin : sorted_keep
      wire [26:0] final_entry = ({27{load_select[0]}} & list[0][x]) |
                                ({27{load_select[1]}} & list[1][x]) |
                                ({27{load_select[2]}} & list[2][x]);
      wire        high_here = high_out[10][x];
      wire        high_before = (x >= 1) ? high_out[10][x-1] : 1'b0;
      wire        low_before = (x >= 1) ? low_out[10][x-1] : 1'b0;
      wire        low_two_before = (x >= 2) ? low_out[10][x-2] : 1'b0;
      wire [4:0]  choice;

      // Choose the source of the batch entry one-hot
      assign choice[0] = !high_here;
      assign choice[1] = high_here && !high_before;
      assign choice[2] = high_before && !low_before;
      assign choice[3] = low_before && !low_two_before;
      assign choice[4] = low_two_before;

      always @(posedge pipeline_clk) begin
        sorted[x] <= final_load ? final_entry : layer_out[10][x];
        insert_select[x] <= final_load ? 5'b00001 : choice;
      end
    end
  endgenerate

  // Three interleaved lists, each merged every third cycle
  wire [2:0]  list_write;
  wire [26:0] merged [0:11];
  wire [1:0]  write_target;

  wire [1:0] next_turn = (turn == 2'd2) ? 2'd0 : turn + 2'd1;
  wire [1:0] next_back = (next_turn == 2'd0) ? 2'd2 : next_turn - 2'd1;
  wire [2:0] next_empty = list_empty & ~list_write;
  wire [1:0] next_load = (tail == FIRST_FINAL - 2) ? next_turn : next_back;
  reg  [2:0] read_select;

  // Decode the list reads a cycle ahead
  always @(posedge clk)
    if (!rst_n) begin
      final_load <= 1'b0;
      load_select <= 3'b000;
    end else begin
      final_load <= (tail == FIRST_FINAL - 2) || (tail == SECOND_FINAL - 2);
      load_select <= {next_load == 2'd2, next_load == 2'd1, next_load == 2'd0} & ~next_empty;
    end

  always @(posedge clk)
    if (!rst_n || clear) begin
      turn <= 2'd0;
      read_select <= 3'b000;
    end else begin
      turn <= next_turn;
      read_select <= {next_turn == 2'd2, next_turn == 2'd1, next_turn == 2'd0} & ~next_empty;
    end

  // Choose the merge of this cycle
  // After the last batch, the list two turns ahead is merged into the list
  // of this turn, and three cycles later the list one turn ahead is merged
  // into that result, which goes to list 0. The other list enters through
  // the batch register, loaded the cycle before with an empty pair.
  reg        first_final;
  reg        second_final;
  wire       final_merge = first_final || second_final;
  wire       merge_valid = batch_valid[5] || final_merge;
  wire [1:0] merge_target = second_final ? 2'd0 : turn;

  always @(posedge clk)
    if (!rst_n) begin
      first_final <= 1'b0;
      second_final <= 1'b0;
    end else begin
      first_final <= (tail == FIRST_FINAL - 1);
      second_final <= (tail == SECOND_FINAL - 1);
    end

  // Insert the pair into the sorted batch
  wire [26:0] incoming [0:11];

  generate
    for (x = 0; x < 12; x = x + 1) begin : insert
      wire [26:0] above = (x >= 1) ? sorted[x-1] : 27'd0;
      wire [26:0] two_above = (x >= 2) ? sorted[x-2] : 27'd0;

      assign incoming[x] = ({27{insert_select[x][0]}} & sorted[x]) |
                           ({27{insert_select[x][1]}} & pair_high[5]) |
                           ({27{insert_select[x][2]}} & above) |
                           ({27{insert_select[x][3]}} & pair_low[5]) |
                           ({27{insert_select[x][4]}} & two_above);
    end
  endgenerate

  // Keep the larger of each list entry and the opposite batch entry
  reg [26:0] bitonic [0:11];
  reg        stage_valid [1:2];
  reg [1:0]  stage_target [1:2];

  generate
    for (x = 0; x < 12; x = x + 1) begin : top_half
      wire [26:0] own = ({27{read_select[0]}} & list[0][x]) |
                        ({27{read_select[1]}} & list[1][x]) |
                        ({27{read_select[2]}} & list[2][x]);
      wire [26:0] other = incoming[11-x];

      always @(posedge pipeline_clk)
        bitonic[x] <= (other > own) ? other : own;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
    end else begin
      stage_valid[1] <= merge_valid;
      stage_valid[2] <= stage_valid[1];
    end

  always @(posedge pipeline_clk) begin
    stage_target[1] <= merge_target;
    stage_target[2] <= stage_target[1];
  end

  // Sort the bitonic sequence
  // Its twelve keys sit in places 4 to 15 of a 16-place bitonic merge whose
  // places 0 to 3 hold keys above every other, so those places never move.
  wire [26:0] merge_before [1:4][4:15];
  wire [26:0] merge_after [1:4][4:15];
  wire        merge_swap [1:4][4:15];
  reg  [26:0] merge_held [4:15];

  generate
    for (x = 4; x < 16; x = x + 1) begin : merge_input
      assign merge_before[1][x] = bitonic[x-4];
      assign merge_before[2][x] = merge_after[1][x];
      assign merge_before[3][x] = merge_held[x];
      assign merge_before[4][x] = merge_after[3][x];

      always @(posedge pipeline_clk)
        merge_held[x] <= merge_after[2][x];
    end
    for (layer = 1; layer <= 4; layer = layer + 1) begin : merge_layer
      for (x = 4; x < 16; x = x + 1) begin : position
        if (merge_kind(layer, x) == 1) begin : larger
          localparam UPPER = merge_partner(layer, x);

          if (layer % 2 == 1) begin : direct
            assign merge_swap[layer][x] = merge_before[layer][UPPER] > merge_before[layer][x];
          end else begin : ahead
            localparam LOW_KIND = merge_kind(layer - 1, x);
            localparam LOW_PARTNER = merge_partner(layer - 1, x);
            localparam HIGH_KIND = merge_kind(layer - 1, UPPER);
            localparam HIGH_PARTNER = merge_partner(layer - 1, UPPER);

            wire [26:0] low_first = merge_before[layer-1][x];
            wire [26:0] low_second = merge_before[layer-1][LOW_PARTNER];
            wire [26:0] high_first = merge_before[layer-1][UPPER];
            wire [26:0] high_second = merge_before[layer-1][HIGH_PARTNER];
            wire first_beats = (LOW_KIND == 1) ? (high_first > low_first) && (high_first > low_second) :
                               (LOW_KIND == 2) ? (high_first > low_first) || (high_first > low_second) :
                               (high_first > low_first);
            wire second_beats = (LOW_KIND == 1) ? (high_second > low_first) && (high_second > low_second) :
                                (LOW_KIND == 2) ? (high_second > low_first) || (high_second > low_second) :
                                (high_second > low_first);

            assign merge_swap[layer][x] = (HIGH_KIND == 1) ? first_beats || second_beats :
                                          (HIGH_KIND == 2) ? first_beats && second_beats :
                                          first_beats;
          end

          assign merge_after[layer][x] = merge_swap[layer][x] ? merge_before[layer][UPPER] : merge_before[layer][x];
        end else if (merge_kind(layer, x) == 2) begin : smaller
          localparam LOWER = merge_partner(layer, x);

          assign merge_swap[layer][x] = 1'b0;
          assign merge_after[layer][x] = merge_swap[layer][LOWER] ? merge_before[layer][LOWER] : merge_before[layer][x];
        end else begin : through
          assign merge_swap[layer][x] = 1'b0;
          assign merge_after[layer][x] = merge_before[layer][x];
        end
      end
    end
  endgenerate

  assign write_target = stage_target[2];

  generate
    for (x = 0; x < 12; x = x + 1) begin : merge_output
      assign merged[x] = merge_after[4][x+4];
    end
  endgenerate

  // Lists
  // A cleared list is marked empty and reads as zero until its first write,
  // so the clear does not reach the list registers themselves.
  genvar l;

  always @(posedge clk)
    if (!rst_n || clear)
      list_empty <= 3'b111;
    else
      list_empty <= next_empty;

  generate
    for (l = 0; l < 3; l = l + 1) begin : list_bank
      wire list_clk;

      assign list_write[l] = stage_valid[2] && (write_target == l);

      clock_gate list_gate (
        .clk         (clk),
        .enable      (list_write[l]),
        .test_enable (test_enable),
        .gated_clk   (list_clk)
      );

      for (x = 0; x < 12; x = x + 1) begin : entry
        reg [26:0] value;

        always @(posedge list_clk)
          value <= merged[x];

        assign list[l][x] = value;
      end
    end
  endgenerate

  // Jet words, zero for empty entries
  generate
    for (x = 0; x < 12; x = x + 1) begin : jet_word
      wire [26:0] entry = list[0][x];

      assign jets[26*x+25:26*x] = (entry[26] && !list_empty[0]) ? {entry[25:12], ~entry[11:0]} : 26'd0;
    end
  endgenerate

endmodule
