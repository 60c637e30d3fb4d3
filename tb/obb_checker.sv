`timescale 1ns/1ps

module obb_checker (
  input wire         clk,
  input wire [511:0] agg_tdata,
  input wire [7:0]   agg_tkeep,
  input wire         agg_tlast,
  input wire [43:0]  agg_tuser,
  input wire         agg_tvalid,
  input wire         agg_tready
);

  localparam logic [63:0] HEAD_MAGIC = 64'h4F42_425F_4845_4144;
  localparam logic [63:0] TAIL_MAGIC = 64'h4F42_425F_5441_494C;
  localparam logic [63:0] FILL_WORD = 64'hFFFF_FFFF_FFFF_FFFF;

  int errors = 0;
  bit armed = 0;

  // accepted aggregator beats of the current epoch
  logic [511:0] accepted_data [$];
  logic [7:0]   accepted_keep [$];
  logic         accepted_last [$];
  logic [43:0]  accepted_user [$];
  real          accepted_time [$];
  bit           opens_block [$];

  // closing requests written over apb
  real close_time [$];
  bit  close_used [$];
  real close_window = 120.0;
  real close_latency = 0.0;

  // RUN as written over apb, and the writes that set ENABLE
  real         run_time [$];
  logic [31:0] run_value [$];
  real         enable_rise [$];
  real         run_window = 120.0;
  int          runs_checked = 0;
  int          runs_exact = 0;

  // block decoder
  bit          in_block = 0;
  bit          entry_lost = 0;
  logic [31:0] block_orbit = 0;
  logic [31:0] block_run = 0;
  logic [31:0] crc = 0;
  int          data_beats = 0;
  int          crossings = 0;
  int          objects_left = 0;
  int          lane_next = 0;
  int          current_beat = 0;
  int          next_beat = 0;
  bit          fill_seen = 0;
  bit          block_has_entry = 0;
  int          blocks_closed = 0;
  int          orbit_splits = 0;
  int          requested_splits = 0;
  int          epoch_orbit_splits = 0;
  int          epoch_requested_splits = 0;
  int          pages_checked = 0;
  bit          crc_demo = 0;
  bit          crc_demo_done = 0;

  // current page
  int          page_slot = 0;
  int          page_beats = 0;
  bit          page_first = 0;
  bit          page_last = 0;
  logic [31:0] page_orbit = 0;

  logic [31:0] crc_table [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = i;
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[i] = value;
    end
    if (crc_of_text("123456789") != 32'hCBF4_3926) begin
      fail("bench crc of the check string is wrong");
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns checker: %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [511:0] beat, input int count);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < count; i++) begin
      value = (value >> 8) ^ crc_table[(value[7:0] ^ beat[8*i +: 8])];
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_of_text(input string text);
    logic [31:0] value;
    logic [511:0] beat;
    value = 32'hFFFF_FFFF;
    beat = '0;
    for (int i = 0; i < text.len(); i++) begin
      beat[8*i +: 8] = text[i];
    end
    value = crc_bytes(value, beat, text.len());
    return ~value;
  endfunction

  function automatic int lane_count(input logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += keep[i];
    end
    return count;
  endfunction

  // accepted beat monitor
  always @(posedge clk) begin
    if (armed && agg_tvalid && agg_tready) begin
      accepted_data.push_back(agg_tdata);
      accepted_keep.push_back(agg_tkeep);
      accepted_last.push_back(agg_tlast);
      accepted_user.push_back(agg_tuser);
      accepted_time.push_back($realtime);
      opens_block.push_back(1'b0);
    end
  end

  function automatic void note_run(input logic [31:0] value, input real when);
    run_time.push_back(when);
    run_value.push_back(value);
  endfunction

  function automatic void note_enable(input real when);
    enable_rise.push_back(when);
  endfunction

  // a block takes RUN when it opens. Writes older than the crossing's latency, or made before the
  // ENABLE write that let the block open, have reached the core; a later one may or may not have.
  function automatic void check_run(input int beat);
    real opened;
    real settled;
    logic [31:0] expected;
    bit allowed;
    bit exact;
    opened = accepted_time[beat];
    settled = opened - run_window;
    for (int i = 0; i < enable_rise.size(); i++) begin
      if (enable_rise[i] <= opened && enable_rise[i] > settled) begin
        settled = enable_rise[i];
      end
    end
    expected = 0;
    allowed = 0;
    exact = 1;
    for (int i = 0; i < run_time.size(); i++) begin
      if (run_time[i] <= settled) begin
        expected = run_value[i];
      end else if (run_time[i] <= opened) begin
        exact = 0;
        if (block_run == run_value[i]) begin
          allowed = 1;
        end
      end
    end
    runs_checked++;
    if (exact) begin
      runs_exact++;
    end
    if (block_run != expected && !allowed) begin
      fail($sformatf("slot %0d: header run %h for a block opened at %0.1f ns, expected %h", page_slot, block_run,
                     opened, expected));
    end
  endfunction

  function automatic void note_close(input real when);
    close_time.push_back(when);
    close_used.push_back(1'b0);
  endfunction

  function automatic void new_epoch();
    orbit_splits += epoch_orbit_splits;
    requested_splits += epoch_requested_splits;
    epoch_orbit_splits = 0;
    epoch_requested_splits = 0;
    accepted_data.delete();
    accepted_keep.delete();
    accepted_last.delete();
    accepted_user.delete();
    accepted_time.delete();
    opens_block.delete();
    close_time.delete();
    close_used.delete();
    in_block = 0;
    entry_lost = 0;
    objects_left = 0;
    next_beat = 0;
    blocks_closed = 0;
  endfunction

  function automatic int pending_beats();
    return accepted_data.size() - next_beat;
  endfunction

  // page decode, called by the software model for each consumed slot
  function automatic void page_begin(input int slot, input logic [255:0] descriptor);
    logic [31:0] slot_field;
    logic [15:0] length;
    logic [7:0]  flags;
    slot_field = descriptor[31:0];
    length = descriptor[47:32];
    flags = descriptor[55:48];
    page_slot = slot;
    page_orbit = descriptor[95:64];
    page_first = flags[0];
    page_last = flags[1];
    page_beats = length / 64;
    if (slot_field != (slot & 8191)) begin
      fail($sformatf("slot %0d: descriptor slot field %0d", slot, slot_field));
    end
    if (length == 0 || length > 4096 || length[5:0] != 0) begin
      fail($sformatf("slot %0d: descriptor length %0d", slot, length));
      page_beats = 0;
    end
    if (flags[7:2] != 0 || descriptor[63:56] != 0 || descriptor[255:96] != 0) begin
      fail($sformatf("slot %0d: descriptor reserved bits set %h", slot, descriptor));
    end
    if (!page_last && page_beats != 64) begin
      fail($sformatf("slot %0d: page of %0d beats without the last flag", slot, page_beats));
    end
    if (page_first && in_block) begin
      fail($sformatf("slot %0d: first page while the block of orbit %h is open", slot, block_orbit));
      in_block = 0;
    end
    if (!page_first && !in_block) begin
      fail($sformatf("slot %0d: page without the first flag while no block is open", slot));
    end
    if (!page_first && in_block && page_orbit != block_orbit) begin
      fail($sformatf("slot %0d: descriptor orbit %h in block of orbit %h", slot, page_orbit, block_orbit));
    end
  endfunction

  function automatic void header_beat(input logic [511:0] beat);
    if (beat[63:0] != HEAD_MAGIC) begin
      fail($sformatf("slot %0d: header word 0 %h", page_slot, beat[63:0]));
    end
    if (beat[127:96] != page_orbit) begin
      fail($sformatf("slot %0d: header orbit %h, descriptor orbit %h", page_slot, beat[127:96], page_orbit));
    end
    if (beat[511:128] != 0) begin
      fail($sformatf("slot %0d: header words 2 to 7 not zero", page_slot));
    end
    in_block = 1;
    entry_lost = 0;
    block_orbit = beat[127:96];
    block_run = beat[95:64];
    crc = crc_bytes(32'hFFFF_FFFF, beat, 64);
    data_beats = 0;
    crossings = 0;
    objects_left = 0;
    fill_seen = 0;
    block_has_entry = 0;
  endfunction

  function automatic void data_word(input logic [63:0] word, input int position);
    if (fill_seen) begin
      if (word != FILL_WORD) begin
        fail($sformatf("slot %0d: word %h after fill", page_slot, word));
      end
      return;
    end
    if (entry_lost) begin
      return;
    end
    if (objects_left > 0) begin
      while (lane_next < 8 && !accepted_keep[current_beat][lane_next]) begin
        lane_next++;
      end
      if (word != accepted_data[current_beat][64*lane_next +: 64]) begin
        fail($sformatf("slot %0d: object of input beat %0d lane %0d is %h, expected %h", page_slot, current_beat,
                       lane_next, word, accepted_data[current_beat][64*lane_next +: 64]));
      end
      lane_next++;
      objects_left--;
      return;
    end
    if (word[63:56] == 8'hC5) begin
      if (next_beat >= accepted_data.size()) begin
        fail($sformatf("slot %0d: crossing word %h with no accepted input beat left", page_slot, word));
        entry_lost = 1;
        return;
      end
      current_beat = next_beat;
      next_beat++;
      if (word[11:0] != accepted_user[current_beat][11:0] || word[19:12] != accepted_keep[current_beat] ||
          word[20] != accepted_last[current_beat] || word[55:21] != 0) begin
        fail($sformatf("slot %0d: crossing word %h for input beat %0d (bunch %h, mask %h, last %0d)", page_slot, word,
                       current_beat, accepted_user[current_beat][11:0], accepted_keep[current_beat],
                       accepted_last[current_beat]));
      end
      if (accepted_user[current_beat][43:12] != block_orbit) begin
        fail($sformatf("slot %0d: input beat %0d of orbit %h in block of orbit %h", page_slot, current_beat,
                       accepted_user[current_beat][43:12], block_orbit));
      end
      if (!block_has_entry) begin
        opens_block[current_beat] = 1'b1;
        block_has_entry = 1;
        check_run(current_beat);
      end
      if (word[20]) begin
        crossings++;
      end
      objects_left = lane_count(word[19:12]);
      lane_next = 0;
      return;
    end
    if (word == FILL_WORD) begin
      if (!block_has_entry || position == 0) begin
        fail($sformatf("slot %0d: fill word opens a data beat", page_slot));
      end
      fill_seen = 1;
      return;
    end
    fail($sformatf("slot %0d: unexpected data word %h", page_slot, word));
    entry_lost = 1;
  endfunction

  function automatic void trailer_beat(input logic [511:0] beat);
    logic [31:0] state;
    logic [31:0] expected_crc;
    logic [511:0] altered;
    if (objects_left != 0 || entry_lost) begin
      fail($sformatf("slot %0d: block ends inside an entry", page_slot));
    end
    if (data_beats == 0) begin
      fail($sformatf("slot %0d: block of orbit %h without data beats", page_slot, block_orbit));
    end
    if (beat[63:0] != TAIL_MAGIC) begin
      fail($sformatf("slot %0d: trailer word 0 %h", page_slot, beat[63:0]));
    end
    if (beat[95:64] != data_beats || beat[127:96] != crossings) begin
      fail($sformatf("slot %0d: trailer counts %0d beats %0d crossings, expected %0d and %0d", page_slot,
                     beat[95:64], beat[127:96], data_beats, crossings));
    end
    if (beat[159:128] != block_run || beat[191:160] != block_orbit) begin
      fail($sformatf("slot %0d: trailer run %h orbit %h, expected %h %h", page_slot, beat[159:128], beat[191:160],
                     block_run, block_orbit));
    end
    if (beat[479:192] != 0) begin
      fail($sformatf("slot %0d: trailer words 3 to 7 not zero", page_slot));
    end
    state = crc_bytes(crc, beat, 60);
    expected_crc = ~state;
    if (beat[511:480] != expected_crc) begin
      fail($sformatf("slot %0d: trailer crc %h, expected %h", page_slot, beat[511:480], expected_crc));
    end

    // flip one bit of each trailer count in a copy: the crc must move
    if (crc_demo && !crc_demo_done) begin
      crc_demo_done = 1;
      altered = beat;
      altered[64] = ~altered[64];
      $display("CRC trailer coverage: beat count %0d -> %0d gives crc %h instead of %h (%s)", beat[95:64],
               altered[95:64], ~crc_bytes(crc, altered, 60), expected_crc,
               (~crc_bytes(crc, altered, 60) != expected_crc) ? "caught" : "missed");
      altered = beat;
      altered[96] = ~altered[96];
      $display("CRC trailer coverage: crossing count %0d -> %0d gives crc %h instead of %h (%s)", beat[127:96],
               altered[127:96], ~crc_bytes(crc, altered, 60), expected_crc,
               (~crc_bytes(crc, altered, 60) != expected_crc) ? "caught" : "missed");
    end
    in_block = 0;
    blocks_closed++;
  endfunction

  function automatic void page_beat(input int index, input logic [511:0] beat);
    if (page_first && index == 0) begin
      header_beat(beat);
      return;
    end
    if (!in_block) begin
      return;
    end
    if (page_last && index == page_beats - 1) begin
      trailer_beat(beat);
      return;
    end
    if (fill_seen) begin
      fail($sformatf("slot %0d: data beat after the padded one", page_slot));
    end
    data_beats++;
    crc = crc_bytes(crc, beat, 64);
    for (int k = 0; k < 8; k++) begin
      data_word(beat[64*k +: 64], k);
    end
  endfunction

  function automatic void page_end();
    pages_checked++;
  endfunction

  // block boundaries against orbit changes and closing requests, once the epoch is fully decoded
  function automatic void check_closes();
    int decoded;
    bit found;
    decoded = next_beat;
    for (int e = 0; e < close_used.size(); e++) begin
      close_used[e] = 0;
    end
    epoch_orbit_splits = 0;
    epoch_requested_splits = 0;
    for (int p = 1; p < decoded; p++) begin
      if (opens_block[p] && accepted_user[p][43:12] != accepted_user[p-1][43:12]) begin
        epoch_orbit_splits++;
      end
      if (opens_block[p] && accepted_user[p][43:12] == accepted_user[p-1][43:12]) begin
        epoch_requested_splits++;
        found = 0;
        for (int e = 0; e < close_time.size() && !found; e++) begin
          if (!close_used[e] && close_time[e] <= accepted_time[p] + 0.5 &&
              close_time[e] + close_window >= accepted_time[p-1]) begin
            close_used[e] = 1;
            found = 1;
            if (accepted_time[p-1] - close_time[e] > close_latency) begin
              close_latency = accepted_time[p-1] - close_time[e];
            end
          end
        end
        if (!found) begin
          fail($sformatf("block split between input beats %0d and %0d (%0.1f and %0.1f ns) of orbit %h with no FLUSH or ENABLE clear (%0d requests)",
                         p - 1, p, accepted_time[p-1], accepted_time[p], accepted_user[p][43:12], close_time.size()));
        end
      end
    end
    if (decoded != accepted_data.size() || in_block) begin
      return;
    end
    for (int e = 0; e < close_time.size(); e++) begin
      found = 0;
      for (int p = 0; p <= decoded && !found; p++) begin
        if (p == decoded || opens_block[p]) begin
          if ((p == 0 || accepted_time[p-1] <= close_time[e] + close_window) &&
              (p == decoded || accepted_time[p] >= close_time[e])) begin
            found = 1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("closing request at %0.1f ns did not close the open block", close_time[e]));
      end
    end
  endfunction

endmodule
