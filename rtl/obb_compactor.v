module obb_compactor (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  input  wire         beat_valid,
  output wire         beat_ready,
  input  wire         beat_marker,
  input  wire         beat_close_before,
  input  wire         beat_close_after,
  input  wire [511:0] beat_data,
  input  wire [7:0]   beat_keep,
  input  wire         beat_last,
  input  wire [43:0]  beat_user,
  input  wire [31:0]  beat_run,

  output wire         packed_valid,
  input  wire         packed_ready,
  output wire [511:0] packed_data,
  output wire         packed_last,
  output wire         packed_marker,
  output wire [31:0]  packed_orbit,
  output wire [31:0]  packed_run,
  output wire [31:0]  packed_crossings,

  output wire         idle
);

  localparam [7:0] CROSSING_TYPE = 8'hC5;

  genvar w;

  reg          ready_q;

  reg          skid_valid;
  reg          skid_marker;
  reg          skid_close_before;
  reg          skid_close_after;
  reg  [511:0] skid_data;
  reg  [7:0]   skid_keep;
  reg          skid_last;
  reg  [43:0]  skid_user;
  reg  [31:0]  skid_run;
  reg  [3:0]   skid_count;
  reg  [6:0]   skid_move_one;
  reg  [5:0]   skid_move_two;
  reg  [3:0]   skid_move_four;
  reg          skid_orbit_change;

  reg          stream_open;
  reg  [31:0]  stream_orbit;

  reg          ranked_valid;
  reg          ranked_marker;
  reg          ranked_close_before;
  reg          ranked_close_after;
  reg  [511:0] ranked_data;
  reg  [7:0]   ranked_keep;
  reg          ranked_last;
  reg  [43:0]  ranked_user;
  reg  [31:0]  ranked_run;
  reg  [3:0]   ranked_count;
  reg  [6:0]   ranked_move_one;
  reg  [5:0]   ranked_move_two;
  reg  [3:0]   ranked_move_four;

  reg          group_valid;
  reg          group_marker;
  reg          group_close_before;
  reg          group_close_after;
  reg  [511:0] group_objects;
  reg  [7:0]   group_keep;
  reg          group_last;
  reg  [11:0]  group_bunch;
  reg  [31:0]  group_orbit;
  reg  [31:0]  group_run;
  reg  [3:0]   group_count;

  reg  [4:0]   word_count;
  reg          close_pending;
  reg          block_open;
  reg  [31:0]  block_orbit;
  reg  [31:0]  block_run;
  reg  [31:0]  block_crossings;
  reg          packed_valid_q;
  reg          packed_last_q;
  reg          packed_marker_q;

  wire [1023:0] accumulator;

  // input skid buffer
  wire fire = beat_valid && ready_q;
  wire current_valid = skid_valid || fire;
  wire current_marker = skid_valid ? skid_marker : beat_marker;
  wire [31:0] current_orbit = skid_valid ? skid_user[43:12] : beat_user[43:12];

  // orbit change
  // the beat in the skid was compared on arrival, against the beat ahead of it
  // that had already entered the ranking stage
  wire orbit_change = !beat_marker && stream_open && beat_user[43:12] != stream_orbit;
  wire current_close_before = skid_valid ? skid_close_before || skid_orbit_change : beat_close_before || orbit_change;
  wire current_close_after = skid_valid ? skid_close_after : beat_close_after;

  wire group_advance;
  wire ranked_advance = !ranked_valid || group_advance;
  wire skid_load = fire && !ranked_advance;
  wire ranked_load = ranked_advance && current_valid;
  wire skid_valid_next = skid_valid ? !ranked_advance : skid_load;

  // lane ranking
  // each valid lane moves down by the number of empty lanes below it, in steps of
  // one, two and four words, and in that order no two lanes meet. The ranks come
  // from the incoming beat and wait in the skid with it, off the skid select's tree.
  reg [2:0] gap [0:7];
  reg [7:0] present_one;
  reg [7:0] present_two;
  reg [2:0] gap_one [0:7];
  reg [2:0] gap_two [0:7];
  reg [6:0] move_one;
  reg [5:0] move_two;
  reg [3:0] move_four;
  reg [3:0] object_count;

  always @(*) begin : ranking
    integer i;
    gap[0] = 3'd0;
    for (i = 1; i < 8; i = i + 1) begin
      gap[i] = gap[i - 1] + {2'b00, !beat_keep[i - 1]};
    end

    for (i = 0; i < 7; i = i + 1) begin
      move_one[i] = beat_keep[i + 1] && gap[i + 1][0];
    end
    for (i = 0; i < 8; i = i + 1) begin
      present_one[i] = beat_keep[i] && !gap[i][0];
      gap_one[i] = gap[i];
    end
    for (i = 0; i < 7; i = i + 1) begin
      if (move_one[i]) begin
        present_one[i] = 1'b1;
        gap_one[i] = gap[i + 1];
      end
    end

    for (i = 0; i < 6; i = i + 1) begin
      move_two[i] = present_one[i + 2] && gap_one[i + 2][1];
    end
    for (i = 0; i < 8; i = i + 1) begin
      present_two[i] = present_one[i] && !gap_one[i][1];
      gap_two[i] = gap_one[i];
    end
    for (i = 0; i < 6; i = i + 1) begin
      if (move_two[i]) begin
        present_two[i] = 1'b1;
        gap_two[i] = gap_one[i + 2];
      end
    end

    for (i = 0; i < 4; i = i + 1) begin
      move_four[i] = present_two[i + 4] && gap_two[i + 4][2];
    end

    object_count = 4'd1;
    for (i = 0; i < 8; i = i + 1) begin
      object_count = object_count + {3'b000, beat_keep[i]};
    end
  end

  // ranking stage
  wire ranked_clk;

  obb_clock_gate u_ranked_gate (
    .clk(clk),
    .enable(ranked_load | rst),
    .test_enable(test_mode),
    .gated_clk(ranked_clk)
  );

  always @(posedge ranked_clk) begin
    ranked_marker <= current_marker;
    ranked_close_before <= current_close_before;
    ranked_close_after <= current_close_after;
    ranked_data <= skid_valid ? skid_data : beat_data;
    ranked_keep <= skid_valid ? skid_keep : beat_keep;
    ranked_last <= skid_valid ? skid_last : beat_last;
    ranked_user <= skid_valid ? skid_user : beat_user;
    ranked_run <= skid_valid ? skid_run : beat_run;
    ranked_count <= skid_valid ? skid_count : object_count;
    ranked_move_one <= skid_valid ? skid_move_one : move_one;
    ranked_move_two <= skid_valid ? skid_move_two : move_two;
    ranked_move_four <= skid_valid ? skid_move_four : move_four;
  end

  wire skid_clk;

  obb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | rst),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_marker <= beat_marker;
    skid_close_before <= beat_close_before;
    skid_close_after <= beat_close_after;
    skid_orbit_change <= orbit_change;
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
    skid_user <= beat_user;
    skid_run <= beat_run;
    skid_count <= object_count;
    skid_move_one <= move_one;
    skid_move_two <= move_two;
    skid_move_four <= move_four;
  end

  // compaction
  reg [511:0] step_one;
  reg [511:0] step_two;
  reg [511:0] step_four;

  always @(*) begin : compaction
    integer i;
    step_one = ranked_data;
    for (i = 0; i < 7; i = i + 1) begin
      if (ranked_move_one[i]) begin
        step_one[64 * i +: 64] = ranked_data[64 * (i + 1) +: 64];
      end
    end
    step_two = step_one;
    for (i = 0; i < 6; i = i + 1) begin
      if (ranked_move_two[i]) begin
        step_two[64 * i +: 64] = step_one[64 * (i + 2) +: 64];
      end
    end
    step_four = step_two;
    for (i = 0; i < 4; i = i + 1) begin
      if (ranked_move_four[i]) begin
        step_four[64 * i +: 64] = step_two[64 * (i + 4) +: 64];
      end
    end
  end

  // group stage
  wire group_load = group_advance && ranked_valid;
  wire group_clk;

  obb_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_load | rst),
    .test_enable(test_mode),
    .gated_clk(group_clk)
  );

  always @(posedge group_clk) begin
    group_marker <= ranked_marker;
    group_close_after <= ranked_close_after;
    group_objects <= step_four;
    group_keep <= ranked_keep;
    group_last <= ranked_last;
    group_bunch <= ranked_user[11:0];
    group_orbit <= ranked_user[43:12];
    group_run <= ranked_run;
    group_count <= ranked_count;
  end

  // accumulator control
  // words stay in place until eight can leave as one beat, and a group is written
  // at the count modulo eight, which is the same before and after a beat leaves.
  // Both outcomes of the output handshake are worked out from registers, and
  // packed_ready, which comes late from the framer, only picks one of them.
  wire emit = packed_valid_q && packed_ready;
  wire emit_words = emit && !packed_marker_q;

  // word positions of the waiting group, decoded a cycle ahead
  reg  [15:0] group_span;
  reg  [15:0] pad_after_group;
  reg  [7:0]  pad_from_shift;
  reg  [63:0] rotate_select;

  genvar outcome;

  generate
    for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : g_outcome
      wire [4:0] remaining = (outcome == 1 && !packed_marker_q) ? word_count - 5'd8 : word_count;
      wire pending_after = outcome == 1 ? close_pending && !packed_last_q : close_pending;
      wire close_first = group_valid && group_close_before && !pending_after;
      wire insert = group_valid && !group_marker && !group_close_before && !pending_after && remaining <= 5'd7;
      wire close_marker = group_valid && group_marker && !pending_after;
      wire closing = close_first || close_marker || (insert && group_close_after);
      wire [4:0] end_count = insert ? remaining + {1'b0, group_count} : remaining;
      wire [4:0] rounded_count = end_count == 5'd0 ? 5'd0 : (end_count <= 5'd8 ? 5'd8 : 5'd16);
      wire [4:0] count_next = closing ? rounded_count : end_count;
      wire pending_next = closing || pending_after;
      wire pad_low = closing && !insert && remaining <= 5'd7;
      wire pad_high = closing && !insert && remaining >= 5'd8;
      wire [15:0] insert_word = {16{insert}} & group_span;
      wire [15:0] fill_word = ({16{closing && insert}} & pad_after_group) | {{8{pad_high}} & pad_from_shift, {8{pad_low}} & pad_from_shift};

      // next group's positions
      wire group_load_next = ranked_valid && (!group_valid || insert || close_marker);
      wire [2:0] shift_next = rst ? 3'd0 : count_next[2:0];
      wire [3:0] size_next = group_load_next ? ranked_count : group_count;
      wire [4:0] span_end = {2'b00, shift_next} + {1'b0, size_next};
      wire [4:0] span_round = span_end <= 5'd8 ? 5'd8 : 5'd16;
      reg  [15:0] span_next;
      reg  [15:0] pad_after_next;
      reg  [7:0]  pad_from_shift_next;
      reg  [63:0] rotate_next;

      always @(*) begin : position_decode
        integer i;
        integer k;
        for (i = 0; i < 16; i = i + 1) begin
          span_next[i] = i >= shift_next && i < span_end;
          pad_after_next[i] = i >= span_end && i < span_round;
        end
        for (i = 0; i < 8; i = i + 1) begin
          pad_from_shift_next[i] = shift_next != 3'd0 && i >= shift_next;
          for (k = 0; k < 8; k = k + 1) begin
            rotate_next[8 * i + k] = shift_next == ((i - k) & 7) && k < size_next;
          end
        end
      end
    end
  endgenerate

  wire close_first = emit ? g_outcome[1].close_first : g_outcome[0].close_first;
  wire insert = emit ? g_outcome[1].insert : g_outcome[0].insert;
  wire close_marker = emit ? g_outcome[1].close_marker : g_outcome[0].close_marker;
  wire closing = emit ? g_outcome[1].closing : g_outcome[0].closing;
  wire [4:0] count_next = emit ? g_outcome[1].count_next : g_outcome[0].count_next;
  wire pending_next = emit ? g_outcome[1].pending_next : g_outcome[0].pending_next;
  wire [15:0] insert_word = emit ? g_outcome[1].insert_word : g_outcome[0].insert_word;
  wire [15:0] fill_word = emit ? g_outcome[1].fill_word : g_outcome[0].fill_word;

  assign group_advance = !group_valid || insert || close_marker;

  // the rotation select of each destination word also holds whether its source
  // word exists, which keeps the 64 selects distinct so that synthesis cannot
  // merge them back into one high-fanout register per shift
  always @(posedge clk) begin
    group_span <= emit ? g_outcome[1].span_next : g_outcome[0].span_next;
    pad_after_group <= emit ? g_outcome[1].pad_after_next : g_outcome[0].pad_after_next;
    pad_from_shift <= emit ? g_outcome[1].pad_from_shift_next : g_outcome[0].pad_from_shift_next;
    rotate_select <= emit ? g_outcome[1].rotate_next : g_outcome[0].rotate_next;
  end

  // group rotated to the write position
  wire [575:0] group_words = {group_objects, CROSSING_TYPE, 35'd0, group_last, group_keep, group_bunch};
  reg  [511:0] rotated_low;
  reg  [511:0] rotated_high;

  always @(*) begin : rotation
    integer i;
    integer k;
    for (i = 0; i < 8; i = i + 1) begin
      rotated_low[64 * i +: 64] = 64'd0;
      rotated_high[64 * i +: 64] = {64{rotate_select[8 * i]}} & group_words[512 +: 64];
      for (k = 0; k < 8; k = k + 1) begin
        rotated_low[64 * i +: 64] = rotated_low[64 * i +: 64] | ({64{rotate_select[8 * i + k]}} & group_words[64 * k +: 64]);
        if (k > 0) begin
          rotated_high[64 * i +: 64] = rotated_high[64 * i +: 64] | ({64{rotate_select[8 * i + k]}} & group_words[64 * k +: 64]);
        end
      end
    end
  end

  // accumulator words
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_low
      wire load = insert_word[w] || fill_word[w] || emit_words;
      wire word_clk;
      reg [63:0] word;

      obb_clock_gate u_gate (
        .clk(clk),
        .enable(load | rst),
        .test_enable(test_mode),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk) begin
        word <= insert_word[w] ? rotated_low[64 * w +: 64] : (accumulator[64 * (w + 8) +: 64] | {64{fill_word[w]}});
      end

      assign accumulator[64 * w +: 64] = word;
    end

    for (w = 0; w < 8; w = w + 1) begin : g_high
      wire load = insert_word[w + 8] || fill_word[w + 8];
      wire word_clk;
      reg [63:0] word;

      obb_clock_gate u_gate (
        .clk(clk),
        .enable(load | rst),
        .test_enable(test_mode),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk) begin
        word <= insert_word[w + 8] ? rotated_high[64 * w +: 64] : {64{1'b1}};
      end

      assign accumulator[64 * (w + 8) +: 64] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      stream_open <= 1'b0;
      ranked_valid <= 1'b0;
      group_valid <= 1'b0;
      group_close_before <= 1'b0;
      word_count <= 5'd0;
      close_pending <= 1'b0;
      block_open <= 1'b0;
      packed_valid_q <= 1'b0;
      packed_last_q <= 1'b0;
      packed_marker_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (ranked_load) begin
        stream_open <= !current_marker && !current_close_after;
      end
      if (ranked_advance) begin
        ranked_valid <= current_valid;
      end
      if (group_advance) begin
        group_valid <= ranked_valid;
        group_close_before <= ranked_close_before;
      end else if (close_first) begin
        group_close_before <= 1'b0;
      end
      word_count <= count_next;
      close_pending <= pending_next;
      if (closing) begin
        block_open <= 1'b0;
      end else if (insert) begin
        block_open <= 1'b1;
      end
      packed_valid_q <= count_next[4] || count_next[3] || (pending_next && count_next == 5'd0);
      packed_last_q <= pending_next && (count_next == 5'd8 || count_next == 5'd0);
      packed_marker_q <= count_next == 5'd0;
    end
  end

  always @(posedge clk) begin
    if (ranked_load && !current_marker) begin
      stream_orbit <= current_orbit;
    end
  end

  // block fields, taken from the first beat of a block
  always @(posedge clk) begin
    if (insert && !block_open) begin
      block_orbit <= group_orbit;
      block_run <= group_run;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      block_crossings <= 32'd0;
    end else if (insert) begin
      block_crossings <= (block_open ? block_crossings : 32'd0) + {31'd0, group_last};
    end
  end

  // decoded positions against the count
  reg [15:0] span_check;

  always @(*) begin : span_reference
    integer i;
    for (i = 0; i < 16; i = i + 1) begin
      span_check[i] = i >= word_count[2:0] && i < word_count[2:0] + group_count;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (word_count <= 5'd16);
      assert (!(insert && word_count[2:0] + group_count > 5'd16));
      // a close marker carries the idle beat's lane mask, which is unknown in simulation
      assert (!group_valid || group_marker || group_span == span_check);
      assert (!((close_first || close_marker) && !block_open));
      assert (!(fire && skid_valid));
    end
  end

  assign beat_ready = ready_q;

  assign packed_valid = packed_valid_q;
  assign packed_data = accumulator[511:0];
  assign packed_last = packed_last_q;
  assign packed_marker = packed_marker_q;
  assign packed_orbit = block_orbit;
  assign packed_run = block_run;
  assign packed_crossings = block_crossings;

  assign idle = !skid_valid && !stream_open && !ranked_valid && !group_valid && word_count == 5'd0 && !close_pending && !block_open;

endmodule
