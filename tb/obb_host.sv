`timescale 1ns/1ps

module obb_host (
  input  wire         clk,
  input  wire [511:0] dma_tdata,
  input  wire [63:0]  dma_tkeep,
  input  wire         dma_tlast,
  input  wire         dma_tvalid,
  output logic        dma_tready,
  input  wire [63:0]  dma_addr,
  input  wire [12:0]  dma_len,
  input  wire [4:0]   dma_tag,
  output logic        dma_cpl_valid,
  output logic [4:0]  dma_cpl_tag
);

  localparam int DATA = 0;
  localparam int DESCRIPTOR = 1;

  // completion policies
  localparam int COMPLETE_WINDOW = 0;
  localparam int COMPLETE_RANDOM = 1;
  localparam int COMPLETE_MIXED = 2;

  // ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  int errors = 0;
  bit armed = 0;
  bit chaos = 0;
  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  // settings from the test
  int ready_policy = READY_ALWAYS;
  int ready_percent = 100;
  int complete_policy = COMPLETE_RANDOM;
  int delay_min = 1;
  int delay_max = 40;
  int late_slot = -1;
  int late_cycles = 0;
  bit hold_descriptor = 0;
  bit descriptor_held = 0;
  int bad_to_send = 0;
  int bad_gap = 200;
  int forced_tag = -1;
  bit bad_paused = 0;
  bit ready_off = 0;
  bit complete_at_once = 0;
  int held_data_slot = -1;
  int held_descriptor_slot = -1;

  // a completion in the cycle in which one chosen beat transfers
  localparam int AIM_NONE = 0;
  localparam int AIM_FIRST_BEAT = 1;
  localparam int AIM_LAST_DATA_BEAT = 2;

  int          aim = AIM_NONE;
  int          aim_kind = DATA;
  int          aim_tag = -1;
  bit          aim_fired = 0;
  bit          aim_met = 0;
  logic [4:0]  aim_sent_tag = 0;

  // ring configuration as programmed by software
  logic [63:0] data_base = 0;
  logic [63:0] desc_base = 0;
  int          ring_log2 = 4;
  logic [12:0] cons_written = 0;

  // port state
  int          cycle = 0;
  bit          in_request = 0;
  int          request_kind = DATA;
  logic [63:0] request_addr = 0;
  int          request_beats = 0;
  int          request_beat = 0;
  logic [4:0]  request_tag = 0;
  bit          expect_descriptor = 0;
  logic [12:0] slots_issued = 0;
  int          page_data_beats = 0;
  int          last_data_cycle = 0;
  int          last_descriptor_tag = -1;
  bit          aborting = 0;
  int          abort_cycle = 0;
  int          abort_grace = 12;
  bit          last_valid = 0;
  bit          last_ready = 0;
  logic [511:0] last_data = 0;
  logic [63:0] last_keep = 0;
  bit          last_last = 0;
  logic [63:0] last_addr = 0;
  logic [12:0] last_len = 0;
  logic [4:0]  last_tag = 0;
  bit          last_first = 0;

  // tags
  int          tag_fifo [$];
  bit          tag_busy [32];
  int          tag_kind [32];
  logic [12:0] tag_slot [32];
  int          tag_due [32];
  int          in_flight = 0;
  int          recent_tags [$];

  // per-slot progress of the epoch
  bit          descriptor_done [8192];
  int          completions_seen [8192];
  int          page_descriptor_beats [8192];
  logic [12:0] true_prod = 0;
  int          pages_freed = 0;
  int          bad_sent = 0;
  int          bad_total = 0;
  int          next_bad_cycle = 0;

  // throughput record, one entry a page
  real page_start [$];
  int  page_beats [$];
  int  page_flags [$];

  // host memory
  logic [511:0] data_memory [logic [57:0]];
  logic [255:0] desc_memory [logic [58:0]];
  int data_writes = 0;
  int host_data_beats = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns host: %s", $realtime, message);
    end
  endfunction

  function automatic void reset_tags();
    tag_fifo.delete();
    for (int i = 0; i < 32; i++) begin
      tag_fifo.push_back(i);
      tag_busy[i] = 0;
      tag_due[i] = 0;
    end
    in_flight = 0;
    recent_tags.delete();
  endfunction

  // fresh state for a core that has just left reset
  function automatic void new_epoch();
    if (in_request) begin
      fail("request still open when the core restarts");
    end
    if (in_flight != 0) begin
      fail($sformatf("%0d tags still in flight when the core restarts", in_flight));
    end
    reset_tags();
    in_request = 0;
    expect_descriptor = 0;
    slots_issued = 0;
    true_prod = 0;
    pages_freed = 0;
    bad_sent = 0;
    aborting = 0;
    descriptor_held = 0;
    for (int i = 0; i < 8192; i++) begin
      descriptor_done[i] = 0;
      completions_seen[i] = 0;
    end
  endfunction

  // the controller is reset with rst_n and forgets every request
  function automatic void controller_reset();
    in_request = 0;
    for (int i = 0; i < 32; i++) begin
      tag_busy[i] = 0;
    end
    in_flight = 0;
    new_epoch();
  endfunction

  function automatic void abort_begin();
    aborting = 1;
    abort_cycle = cycle;
    for (int i = 0; i < 32; i++) begin
      if (tag_busy[i] && tag_due[i] < 0) begin
        tag_due[i] = cycle + random_range(delay_min, delay_max);
      end
    end
  endfunction

  function automatic logic [511:0] read_data(input logic [63:0] address);
    if (!data_memory.exists(address[63:6])) begin
      fail($sformatf("software reads unwritten data at %h", address));
      return '0;
    end
    return data_memory[address[63:6]];
  endfunction

  function automatic logic [255:0] read_descriptor(input logic [63:0] address);
    if (!desc_memory.exists(address[63:5])) begin
      fail($sformatf("software reads unwritten descriptor at %h", address));
      return '0;
    end
    return desc_memory[address[63:5]];
  endfunction

  function automatic int ring_slots();
    return 1 << ring_log2;
  endfunction

  // completion due cycles, per policy
  function automatic void schedule_data(input logic [4:0] tag);
    case (complete_policy)
      COMPLETE_WINDOW: tag_due[tag] = cycle + 249;
      COMPLETE_MIXED: tag_due[tag] = -1;
      default: tag_due[tag] = cycle + random_range(delay_min, delay_max);
    endcase
  endfunction

  function automatic void schedule_descriptor(input logic [4:0] tag, input logic [12:0] slot);
    int pattern;
    int data_tag;
    case (complete_policy)
      COMPLETE_WINDOW: tag_due[tag] = last_data_cycle + 248;
      COMPLETE_MIXED: begin
        data_tag = -1;
        for (int i = 0; i < 32; i++) begin
          if (tag_busy[i] && tag_kind[i] == DATA && tag_slot[i] == slot) begin
            data_tag = i;
          end
        end
        pattern = random_range(0, 4);
        tag_due[tag] = cycle + random_range(delay_min, delay_max);
        if (data_tag >= 0) begin
          case (pattern)
            0: tag_due[data_tag] = tag_due[tag] - 1;
            1: tag_due[data_tag] = tag_due[tag] + 1;
            2: tag_due[data_tag] = tag_due[tag];
            3: tag_due[data_tag] = cycle + random_range(1, 3);
            default: tag_due[data_tag] = cycle + random_range(delay_min, delay_max);
          endcase
        end
      end
      default: tag_due[tag] = cycle + random_range(delay_min, delay_max);
    endcase
    if (slot == late_slot) begin
      tag_due[tag] = tag_due[tag] + late_cycles;
    end
    if (complete_at_once) begin
      tag_due[tag] = cycle;
    end
  endfunction

  // a completion that the test sends for a tag that is not in flight
  function automatic void send_unknown(input int tag);
    forced_tag = tag;
    bad_sent++;
    bad_total++;
  endfunction

  function automatic bit held(input int tag);
    return (tag_kind[tag] == DATA && int'(tag_slot[tag]) == held_data_slot) ||
           (tag_kind[tag] == DESCRIPTOR && int'(tag_slot[tag]) == held_descriptor_slot);
  endfunction

  function automatic bit aim_next();
    case (aim)
      AIM_FIRST_BEAT: return !in_request && (expect_descriptor ? DESCRIPTOR : DATA) == aim_kind;
      AIM_LAST_DATA_BEAT: return in_request && request_kind == DATA && request_beat == request_beats - 1;
      default: return 0;
    endcase
  endfunction

  function automatic void complete(input logic [4:0] tag);
    logic [12:0] slot;
    slot = tag_slot[tag];
    tag_busy[tag] = 0;
    in_flight--;
    tag_fifo.push_back(tag);
    recent_tags.push_back(tag);
    if (recent_tags.size() > 4) begin
      void'(recent_tags.pop_front());
    end
    completions_seen[slot]++;
    if (completions_seen[slot] == 2) begin
      pages_freed++;
      completions_seen[slot] = 0;
    end
    if (tag_kind[tag] == DESCRIPTOR) begin
      descriptor_done[slot] = 1;
      while (descriptor_done[true_prod] && true_prod != slots_issued) begin
        descriptor_done[true_prod] = 0;
        true_prod++;
      end
    end
  endfunction

  // a tag that is neither in flight nor near the head of the free list
  function automatic int spare_tag();
    int choice;
    if (recent_tags.size() > 0 && next_random() % 2 == 0) begin
      choice = recent_tags[recent_tags.size() - 1];
      for (int i = 0; i < 8 && i < tag_fifo.size(); i++) begin
        if (tag_fifo[i] == choice) begin
          choice = -1;
        end
      end
      if (choice >= 0 && !tag_busy[choice]) begin
        return choice;
      end
    end
    if (tag_fifo.size() < 16) begin
      return -1;
    end
    return tag_fifo[random_range(12, tag_fifo.size() - 1)];
  endfunction

  function automatic void first_beat();
    int slots;
    int offset;
    int position;
    slots = ring_slots();
    offset = int'(slots_issued) & (slots - 1);
    request_kind = expect_descriptor ? DESCRIPTOR : DATA;
    request_addr = dma_addr;
    request_tag = dma_tag;
    request_beat = 0;
    in_request = 1;
    // a data write takes its tag at commit and a descriptor at the end of the read
    // pipeline, after the data writes of up to PAGES - 1 later pages have taken theirs:
    // a data request holds the head of the free list, a descriptor one of the next entries
    position = -1;
    for (int i = 0; i < tag_fifo.size(); i++) begin
      if (tag_fifo[i] == dma_tag && position < 0) begin
        position = i;
      end
    end
    if (request_kind == DATA ? position != 0 : (position < 0 || position >= 6)) begin
      fail($sformatf("%s request tag %0d at position %0d of the free list, which starts %0d %0d %0d",
                     request_kind == DATA ? "data" : "descriptor", dma_tag, position, tag_fifo[0], tag_fifo[1],
                     tag_fifo[2]));
    end
    for (int i = 0; i < tag_fifo.size(); i++) begin
      if (tag_fifo[i] == dma_tag) begin
        tag_fifo.delete(i);
        break;
      end
    end
    if (tag_busy[dma_tag]) begin
      fail($sformatf("tag %0d issued while in flight", dma_tag));
    end
    tag_busy[dma_tag] = 1;
    tag_kind[dma_tag] = request_kind;
    tag_slot[dma_tag] = slots_issued;
    tag_due[dma_tag] = -1;
    in_flight++;
    if (request_kind == DATA) begin
      if (aborting && cycle > abort_cycle + abort_grace) begin
        fail($sformatf("data write for slot %0d starts during the abort", slots_issued));
      end
      if (dma_addr != data_base + 64'(4096 * offset)) begin
        fail($sformatf("slot %0d: data address %h, expected %h", slots_issued, dma_addr,
                       data_base + 64'(4096 * offset)));
      end
      if (dma_len == 0 || dma_len > 4096 || dma_len[5:0] != 0) begin
        fail($sformatf("slot %0d: data length %0d", slots_issued, dma_len));
      end
      if (13'(slots_issued - cons_written) >= slots) begin
        fail($sformatf("ring overrun: slot %0d written with consumer index %0d and %0d slots", slots_issued,
                       cons_written, slots));
      end
      request_beats = (dma_len == 0) ? 64 : (dma_len + 63) / 64;
      page_data_beats = request_beats;
      page_start.push_back($realtime);
      page_beats.push_back(request_beats);
      page_flags.push_back(0);
    end else begin
      if (dma_addr != desc_base + 64'(32 * offset)) begin
        fail($sformatf("slot %0d: descriptor address %h, expected %h", slots_issued, dma_addr,
                       desc_base + 64'(32 * offset)));
      end
      if (dma_len != 32) begin
        fail($sformatf("slot %0d: descriptor length %0d", slots_issued, dma_len));
      end
      request_beats = 1;
      last_descriptor_tag = dma_tag;
    end
  endfunction

  function automatic void take_beat();
    if (!in_request) begin
      first_beat();
    end
    if (request_kind == DATA) begin
      if (dma_tkeep != '1) begin
        fail($sformatf("slot %0d: data beat keep %h", slots_issued, dma_tkeep));
      end
      data_memory[request_addr[63:6] + 58'(request_beat)] = dma_tdata;
      host_data_beats++;
    end else begin
      if (dma_tkeep != 64'h0000_0000_FFFF_FFFF) begin
        fail($sformatf("slot %0d: descriptor keep %h", slots_issued, dma_tkeep));
      end
      if (dma_tdata[511:256] != 0) begin
        fail($sformatf("slot %0d: descriptor upper bytes not zero", slots_issued));
      end
      if (dma_tdata[31:0] != {19'd0, slots_issued}) begin
        fail($sformatf("slot %0d: descriptor slot field %0d", slots_issued, dma_tdata[31:0]));
      end
      if (dma_tdata[47:32] != 16'(64 * page_data_beats)) begin
        fail($sformatf("slot %0d: descriptor length %0d after a data write of %0d beats", slots_issued,
                       dma_tdata[47:32], page_data_beats));
      end
      desc_memory[request_addr[63:5]] = dma_tdata[255:0];
      if (page_flags.size() > 0) begin
        page_flags[page_flags.size() - 1] = dma_tdata[55:48];
      end
    end
    if (dma_tlast != (request_beat == request_beats - 1)) begin
      fail($sformatf("slot %0d: tlast %0d on beat %0d of %0d", slots_issued, dma_tlast, request_beat, request_beats));
    end
    request_beat++;
    if (request_beat == request_beats || dma_tlast) begin
      in_request = 0;
      if (request_kind == DATA) begin
        expect_descriptor = 1;
        last_data_cycle = cycle;
        data_writes++;
        schedule_data(request_tag);
      end else begin
        expect_descriptor = 0;
        schedule_descriptor(request_tag, slots_issued);
        slots_issued++;
      end
    end
  endfunction

  initial begin
    dma_tready = 0;
    dma_cpl_valid = 0;
    dma_cpl_tag = 0;
    reset_tags();
    for (int i = 0; i < 8192; i++) begin
      descriptor_done[i] = 0;
      completions_seen[i] = 0;
    end
  end

  always @(posedge clk) begin
    int chosen;
    int best_due;
    int spare;
    bit aim_fire;
    bit aim_hold;
    cycle++;
    spare = (bad_to_send > 0 && cycle >= next_bad_cycle) ? spare_tag() : -1;

    // handshake stability
    if (armed && last_valid && !last_ready) begin
      if (!dma_tvalid) begin
        fail("dma_tvalid fell before the beat was accepted");
      end else if (dma_tdata != last_data || dma_tkeep != last_keep || dma_tlast != last_last ||
                   (last_first && (dma_addr != last_addr || dma_len != last_len || dma_tag != last_tag))) begin
        fail("DMA beat changed while waiting for dma_tready");
      end
    end
    last_valid = dma_tvalid;
    last_ready = dma_tready;
    last_data = dma_tdata;
    last_keep = dma_tkeep;
    last_last = dma_tlast;
    last_addr = dma_addr;
    last_len = dma_len;
    last_tag = dma_tag;
    last_first = !in_request;

    if (armed && dma_tvalid && dma_tready) begin
      if (aim_fired && aim_next()) begin
        aim_met = dma_cpl_valid && dma_cpl_tag == aim_sent_tag;
        aim = AIM_NONE;
        aim_fired = 0;
      end
      take_beat();
    end

    // hold the aimed beat on the port, then release it together with the completion
    aim_fire = 0;
    aim_hold = 0;
    if (armed && aim != AIM_NONE && !aim_fired && aim_next()) begin
      if (dma_tvalid && !dma_tready) begin
        aim_fire = 1;
        aim_fired = 1;
        aim_sent_tag = (aim_tag >= 0) ? 5'(aim_tag) : dma_tag;
      end else begin
        aim_hold = 1;
      end
    end
    if (armed && dma_tvalid && !dma_tready && hold_descriptor && !in_request && expect_descriptor) begin
      descriptor_held = 1;
    end

    // completions, one a cycle
    chosen = -1;
    best_due = 0;
    if (armed) begin
      for (int i = 0; i < 32; i++) begin
        if (tag_busy[i] && tag_due[i] >= 0 && tag_due[i] <= cycle && !held(i)) begin
          if (chosen < 0 || tag_due[i] < best_due ||
              (complete_policy != COMPLETE_WINDOW && tag_due[i] == best_due && next_random() % 2 == 0)) begin
            chosen = i;
            best_due = tag_due[i];
          end
        end
      end
    end
    if (chaos) begin
      dma_cpl_valid <= next_random() % 4 == 0;
      dma_cpl_tag <= 5'(next_random());
    end else if (aim_fire) begin
      dma_cpl_valid <= 1;
      dma_cpl_tag <= aim_sent_tag;
      bad_sent++;
      bad_total++;
    end else if (chosen >= 0) begin
      complete(5'(chosen));
      dma_cpl_valid <= 1;
      dma_cpl_tag <= 5'(chosen);
    end else if (forced_tag >= 0) begin
      dma_cpl_valid <= 1;
      dma_cpl_tag <= 5'(forced_tag);
      forced_tag = -1;
    end else if (armed && !bad_paused && bad_to_send > 0 && cycle >= next_bad_cycle && spare >= 0) begin
      chosen = spare;
      dma_cpl_valid <= 1;
      dma_cpl_tag <= 5'(chosen);
      bad_to_send--;
      bad_sent++;
      bad_total++;
      next_bad_cycle = cycle + random_range(bad_gap / 2, bad_gap * 3 / 2);
    end else begin
      dma_cpl_valid <= 0;
      dma_cpl_tag <= 5'(next_random());
    end

    // ready for the next cycle
    if (chaos) begin
      dma_tready <= next_random() % 2 == 0;
    end else if (aim_fire) begin
      dma_tready <= 1;
    end else if (aim_hold || ready_off || (hold_descriptor && expect_descriptor && !in_request)) begin
      dma_tready <= 0;
    end else begin
      case (ready_policy)
        READY_ALWAYS: dma_tready <= 1;
        default: dma_tready <= random_range(1, 100) <= ready_percent;
      endcase
    end
  end

endmodule
