--- a/tb/obb_host.sv
+++ b/tb/obb_host.sv
@@ -49,6 +49,9 @@
   bit complete_at_once = 0;
   int held_data_slot = -1;
   int held_descriptor_slot = -1;
+  int hold_from_slot = -1;
+  real forced_time = 0.0;
+  real freed_time = 0.0;
 
   // a completion in the cycle in which one chosen beat transfers
   localparam int AIM_NONE = 0;
@@ -271,7 +274,8 @@
 
   function automatic bit held(input int tag);
     return (tag_kind[tag] == DATA && int'(tag_slot[tag]) == held_data_slot) ||
-           (tag_kind[tag] == DESCRIPTOR && int'(tag_slot[tag]) == held_descriptor_slot);
+           (tag_kind[tag] == DESCRIPTOR && int'(tag_slot[tag]) == held_descriptor_slot) ||
+           (hold_from_slot >= 0 && 13'(tag_slot[tag] - 13'(hold_from_slot)) < 13'd4096);
   endfunction
 
   function automatic bit aim_next();
@@ -295,6 +299,7 @@
     completions_seen[slot]++;
     if (completions_seen[slot] == 2) begin
       pages_freed++;
+      freed_time = $realtime;
       completions_seen[slot] = 0;
     end
     if (tag_kind[tag] == DESCRIPTOR) begin
@@ -540,6 +545,7 @@
       dma_cpl_valid <= 1;
       dma_cpl_tag <= 5'(forced_tag);
       forced_tag = -1;
+      forced_time = $realtime;
     end else if (armed && !bad_paused && bad_to_send > 0 && cycle >= next_bad_cycle && spare >= 0) begin
       chosen = spare;
       dma_cpl_valid <= 1;
--- a/tb/obb_tb.sv
+++ b/tb/obb_tb.sv
@@ -16,7 +16,8 @@
   localparam logic [11:0] REG_ORBIT_COUNT = 12'h02C;
   localparam logic [11:0] REG_PAGE_COUNT = 12'h030;
   localparam logic [11:0] REG_BAD_CPL_COUNT = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h0B0B_0100;
+  localparam logic [11:0] REG_PAGE_WAIT_COUNT = 12'h038;
+  localparam logic [31:0] ID_VALUE = 32'h0B0B_0101;
 
   localparam int COMPLETE_WINDOW = 0;
   localparam int COMPLETE_RANDOM = 1;
@@ -221,6 +222,7 @@
   int          source_orbit_crossings = 0;
   int          source_limit = -1;
   int          source_offered = 0;
+  logic [7:0]  source_keep_mask = 8'hFF;
   int          cross_left = 0;
   int          orbit_crossings_done = 0;
   logic [11:0] current_bunch = 0;
@@ -265,6 +267,7 @@
         if (source_full_percent == 100) begin
           keep = 8'hFF;
         end
+        keep = keep & source_keep_mask;
         agg_tvalid <= 1;
         agg_tdata <= random_beat();
         agg_tkeep <= keep;
@@ -501,6 +504,22 @@
     end
   end
 
+  // cycles in which the aggregator port holds a beat while the core has ENABLE set
+  int  port_wait_cycles = 0;
+  int  port_wait_run = 0;
+  real port_wait_last = -1.0;
+
+  always @(posedge clk) begin
+    if (agg_tvalid && !agg_tready && enable_written && rst_n && presetn &&
+        $realtime > enable_change_time + u_checker.close_window) begin
+      port_wait_cycles++;
+      port_wait_run++;
+      port_wait_last = $realtime;
+    end else begin
+      port_wait_run = 0;
+    end
+  end
+
   // software model
   bit          software_run = 0;
   bit          software_active = 0;
@@ -690,6 +709,7 @@
     reg_expect(REG_ORBIT_COUNT, 32'd0, "ORBIT_COUNT after reset");
     reg_expect(REG_PAGE_COUNT, 32'd0, "PAGE_COUNT after reset");
     reg_expect(REG_BAD_CPL_COUNT, 32'd0, "BAD_CPL_COUNT after reset");
+    reg_expect(REG_PAGE_WAIT_COUNT, 32'd0, "PAGE_WAIT_COUNT after reset");
     reg_expect(REG_RUN, shadow_run, apb_side_reset ? "RUN after reset" : "RUN kept over rst_n");
     reg_expect(REG_RING, {28'd0, shadow_ring}, apb_side_reset ? "RING after reset" : "RING kept over rst_n");
     reg_expect(REG_DATA_BASE_LO, shadow_data_base[31:0], "DATA_BASE_LO");
@@ -785,6 +805,53 @@
     u_host.bad_paused = 0;
   endtask
 
+  // page wait count against the port
+  // a status read can be about 60 ns old, so the count is compared with the port only at
+  // points where the port has been still for 200 cycles. Between two such points, with one
+  // data beat for each input beat, the counts differ only by the change in the beats held
+  // between the port and the page writer and by the header and trailer that the framer
+  // adds. The front holds at most 11 beats (ingress 2, compactor 5 with its 16-word
+  // accumulator, framer 4), so the bound is 13.
+  localparam real SNAPSHOT_AGE_NS = 60.0;
+  localparam int  WAIT_BOUND = 13;
+
+  // words the front can hold: two beats of nine in the ingress, three of nine and the
+  // 16-word accumulator in the compactor, four beats of eight in the framer
+  localparam int  FRONT_WORDS = 93;
+
+  logic [31:0] wait_mark = 0;
+  int          port_mark = 0;
+
+  task automatic wait_port_quiet(input int cycles, input real limit_ns, input string what);
+    real start;
+    start = $realtime;
+    while ($realtime - port_wait_last < real'(cycles) * clk_period) begin
+      @(posedge clk);
+      if ($realtime > start + limit_ns) begin
+        fail($sformatf("%s: the aggregator port is still held after %0.0f ns", what, limit_ns));
+        break;
+      end
+    end
+  endtask
+
+  task automatic mark_page_wait();
+    reg_read(REG_PAGE_WAIT_COUNT, wait_mark);
+    port_mark = port_wait_cycles;
+  endtask
+
+  task automatic check_page_wait(input string what, output logic [31:0] value);
+    int rise;
+    int port;
+    reg_read(REG_PAGE_WAIT_COUNT, value);
+    rise = int'(value - wait_mark);
+    port = port_wait_cycles - port_mark;
+    $display("%s: PAGE_WAIT_COUNT rose by %0d, the aggregator port was held for %0d cycles", what, rise, port);
+    if (rise - port > WAIT_BOUND || port - rise > WAIT_BOUND) begin
+      fail($sformatf("%s: PAGE_WAIT_COUNT rose by %0d with the aggregator port held for %0d cycles", what, rise,
+                     port));
+    end
+  endtask
+
   task automatic source_setup(input int gap, input int full, input int cross_min, input int cross_max,
                               input int orbit_crossings);
     source_gap_percent = gap;
@@ -807,6 +874,71 @@
     end
   endtask
 
+  // PAGE_WAIT_COUNT read every 150 ns, with the end time of each read
+  real         poll_time [$];
+  logic [31:0] poll_value [$];
+  bit          poll_on = 0;
+
+  task automatic poll_page_wait();
+    logic [31:0] value;
+    while (poll_on) begin
+      reg_read(REG_PAGE_WAIT_COUNT, value);
+      poll_time.push_back($realtime);
+      poll_value.push_back(value);
+      #(150.0);
+    end
+  endtask
+
+  // eight times the cycles less the words accepted at the aggregator port, and the cycles
+  // without a beat offered, an entry a cycle
+  bit  port_record = 0;
+  real port_time [$];
+  int  port_surplus [$];
+  int  port_gaps [$];
+  int  words_accepted = 0;
+  int  offer_gaps = 0;
+
+  always @(posedge clk) begin
+    if (agg_tvalid && agg_tready) begin
+      words_accepted += 1 + $countones(agg_tkeep);
+    end
+    if (!agg_tvalid) begin
+      offer_gaps++;
+    end
+    if (port_record) begin
+      port_time.push_back($realtime);
+      port_surplus.push_back(8 * port_time.size() - words_accepted);
+      port_gaps.push_back(offer_gaps);
+    end
+  end
+
+  task automatic port_range(input real from, input real to, output int low, output int high);
+    low = 32'h7FFF_FFFF;
+    high = -32'h7FFF_FFFF;
+    foreach (port_time[i]) begin
+      if (port_time[i] >= from && port_time[i] <= to) begin
+        low = (port_surplus[i] < low) ? port_surplus[i] : low;
+        high = (port_surplus[i] > high) ? port_surplus[i] : high;
+      end
+    end
+  endtask
+
+  function automatic int port_gaps_between(input real from, input real to);
+    int start;
+    int gaps;
+    start = -1;
+    gaps = 0;
+    foreach (port_time[i]) begin
+      if (port_time[i] >= from && port_time[i] <= to) begin
+        if (start < 0) begin
+          start = i;
+        end
+        gaps = port_gaps[i] - port_gaps[start];
+      end
+    end
+    return gaps;
+  endfunction
+
   // peak workload
   task automatic test_workload();
     int first;
@@ -814,6 +946,19 @@
     int beats;
     real cycles;
     real figure;
+    real age;
+    int first_read;
+    int last_read;
+    int rise;
+    int low_before;
+    int high_before;
+    int low_after;
+    int high_after;
+    int gaps;
+    int pages_inside;
+    int pages_around;
+    real port_low;
+    real port_high;
     watchdog_ns = 30000.0;
     power_up();
     program_ring(12, random_data_base(), random_desc_base(), 32'h0000_5E01);
@@ -823,8 +968,15 @@
     source_setup(0, 100, 1, 4, 0);
     start_software();
     set_enable(1);
+    poll_on = 1;
+    port_record = 1;
+    fork
+      poll_page_wait();
+    join_none
     run_beats(2150, 10000.0);
     drain(5000.0);
+    poll_on = 0;
+    port_record = 0;
     check_counters();
     stop_software();
 
@@ -850,6 +1002,61 @@
       if (figure < 0.9696) begin
         fail($sformatf("data_beats_per_cycle %0.4f is below 0.9696", figure));
       end
+
+      // page wait count over the window
+      // with the aggregator offering in every cycle the framer always has a beat, so the page
+      // writer takes eight words in every cycle in which it does not wait, and each accepted beat
+      // brings nine. Between two snapshots the count is then the cycles less an eighth of the
+      // words accepted, to within an eighth of the change in the words held by the front. Inside
+      // one orbit block no header, trailer or fill word is added. The DMA port takes 65 cycles a
+      // page and the page writer 64, so with every page in use the count also rises by one a
+      // page, to within one for the phase of the wait. A snapshot is up to 60 ns and 4 cycles
+      // older than its read.
+      age = SNAPSHOT_AGE_NS + 4.0 * clk_period;
+      first_read = -1;
+      last_read = -1;
+      foreach (poll_time[i]) begin
+        if (first_read < 0 && poll_time[i] - age >= u_host.page_start[first]) begin
+          first_read = i;
+        end
+        if (poll_time[i] <= u_host.page_start[first + count]) begin
+          last_read = i;
+        end
+      end
+      if (first_read < 0 || last_read <= first_read) begin
+        fail("no two PAGE_WAIT_COUNT reads inside the window");
+      end else begin
+        rise = int'(poll_value[last_read] - poll_value[first_read]);
+        port_range(poll_time[first_read] - age, poll_time[first_read], low_before, high_before);
+        port_range(poll_time[last_read] - age, poll_time[last_read], low_after, high_after);
+        gaps = port_gaps_between(poll_time[first_read] - age, poll_time[last_read]);
+        pages_inside = 0;
+        pages_around = 0;
+        for (int k = 0; k < u_host.page_start.size(); k++) begin
+          if (u_host.page_start[k] >= poll_time[first_read] && u_host.page_start[k] <= poll_time[last_read] - age) begin
+            pages_inside++;
+          end
+          if (u_host.page_start[k] >= poll_time[first_read] - age && u_host.page_start[k] <= poll_time[last_read]) begin
+            pages_around++;
+          end
+        end
+        port_low = real'(low_after - high_before - FRONT_WORDS) / 8.0;
+        port_high = real'(high_after - low_before + FRONT_WORDS) / 8.0;
+        $display("PAGE_WAIT_COUNT rose by %0d from %0.1f to %0.1f ns, %0.3f to %0.3f cycles at the aggregator port, %0d to %0d pages started",
+                 rise, poll_time[first_read], poll_time[last_read], real'(low_after - high_before) / 8.0,
+                 real'(high_after - low_before) / 8.0, pages_inside, pages_around);
+        if (gaps != 0) begin
+          fail($sformatf("the aggregator offered no beat in %0d cycles between the PAGE_WAIT_COUNT reads", gaps));
+        end
+        if (real'(rise) < port_low || real'(rise) > port_high) begin
+          fail($sformatf("PAGE_WAIT_COUNT rose by %0d, outside %0.3f to %0.3f from the aggregator port", rise,
+                         port_low, port_high));
+        end
+        if (rise < pages_inside - 1 || rise > pages_around + 1) begin
+          fail($sformatf("PAGE_WAIT_COUNT rose by %0d, outside %0d to %0d from the pages started", rise,
+                         pages_inside - 1, pages_around + 1));
+        end
+      end
     end
   endtask
 
@@ -908,6 +1115,7 @@
 
   // out-of-order, unknown and late completions
   task automatic test_completions();
+    logic [31:0] value;
     watchdog_ns = 40000.0;
     power_up();
     program_ring(8, random_data_base(), random_desc_base(), 32'h0000_C0DE);
@@ -934,10 +1142,43 @@
     if (u_host.bad_sent != 20) begin
       fail($sformatf("only %0d unknown completions sent", u_host.bad_sent));
     end
+
+    // completions about 400 cycles after a page's last beat, 150 past the window. Seven
+    // lanes make one data beat of each input beat, so that nothing else holds the port.
+    u_host.complete_policy = COMPLETE_RANDOM;
+    u_host.delay_min = 380;
+    u_host.delay_max = 420;
+    u_host.late_slot = -1;
+    source_setup(0, 100, 1, 3, 0);
+    source_keep_mask = 8'h7F;
+    start_software();
+    mark_page_wait();
+    set_enable(1);
+    source_limit = -1;
+    source_on = 1;
+    wait_slots(int'(u_host.slots_issued) + 16, 20000);
+
+    // back within the window, the writer catches up and the port goes quiet
+    u_host.delay_min = 1;
+    u_host.delay_max = 20;
+    wait_port_quiet(200, 5000.0, "late completions");
+    check_page_wait("late completions", value);
+    if (value - wait_mark < 200) begin
+      fail($sformatf("late completions: PAGE_WAIT_COUNT rose by only %0d over 16 pages", value - wait_mark));
+    end
+    drain(10000.0);
+    check_counters();
+    reg_expect(REG_PAGE_WAIT_COUNT, value, "late completions: PAGE_WAIT_COUNT after the drain");
+    reg_write(REG_PAGE_WAIT_COUNT, 32'h0, 4'hF, 1);
+    reg_expect(REG_PAGE_WAIT_COUNT, value, "late completions: PAGE_WAIT_COUNT after a write");
+    stop_software();
+    source_keep_mask = 8'hFF;
   endtask
 
   // small rings with a stalled then slow consumer
   task automatic test_ring();
+    logic [31:0] value;
+    int held;
     watchdog_ns = 60000.0;
     power_up();
     u_host.complete_policy = COMPLETE_RANDOM;
@@ -950,10 +1191,23 @@
       software_stall = 1;
       software_pause_ns = 0;
       software_batch = 0;
+      mark_page_wait();
       set_enable(1);
       source_limit = source_offered + 1400;
       source_on = 1;
       #(2500.0);
+
+      // the port has been held since the store filled, and the page writer has waited at
+      // least as long, because the front fills before the port is held. The read can be
+      // about 60 ns old.
+      held = port_wait_run;
+      reg_read(REG_PAGE_WAIT_COUNT, value);
+      $display("ring of %0d slots: PAGE_WAIT_COUNT rose by %0d, the aggregator port held for the last %0d cycles",
+               1 << ring_log2, value - wait_mark, held);
+      if (held < 1000 || int'(value - wait_mark) < held - int'(SNAPSHOT_AGE_NS / clk_period)) begin
+        fail($sformatf("ring of %0d slots: PAGE_WAIT_COUNT rose by %0d while the port was held for %0d cycles",
+                       1 << ring_log2, value - wait_mark, held));
+      end
       if (int'(13'(u_host.slots_issued - software_next)) != (1 << ring_log2)) begin
         fail($sformatf("ring of %0d slots: %0d pages written with the consumer stalled", 1 << ring_log2,
                        13'(u_host.slots_issued - software_next)));
@@ -1087,8 +1341,47 @@
     stop_software();
   endtask
 
+  // snapshot registers read in turn, with the end time of each read
+  bit          snapshot_reading = 0;
+  bit          snapshot_active = 0;
+  logic [11:0] snapshot_address [$];
+  logic [31:0] snapshot_value [$];
+  real         snapshot_time [$];
+
+  task automatic read_snapshots();
+    logic [11:0] order [4];
+    logic [31:0] value;
+    order = '{REG_PAGE_WAIT_COUNT, REG_PAGE_COUNT, REG_PAGE_WAIT_COUNT, REG_BAD_CPL_COUNT};
+    snapshot_active = 1;
+    while (snapshot_reading) begin
+      foreach (order[i]) begin
+        reg_read(order[i], value);
+        snapshot_address.push_back(order[i]);
+        snapshot_value.push_back(value);
+        snapshot_time.push_back($realtime);
+      end
+    end
+    snapshot_active = 0;
+  endtask
+
   // one-crossing orbits while software polls the producer index
   task automatic test_status();
+    logic [31:0] value;
+    logic [31:0] stand;
+    int freed;
+    int bad_base;
+    int tag;
+    int stands;
+    int page_checks;
+    int bad_checks;
+    int low;
+    int high;
+    real bad_times [$];
+    real edge_time;
+    real taken;
+    real early;
+    real late;
+    real oldest;
     watchdog_ns = 60000.0;
     power_up();
     program_ring(12, random_data_base(), random_desc_base(), 32'h0000_57A7);
@@ -1105,13 +1398,157 @@
     if (prod_polls < 200) begin
       fail($sformatf("only %0d PROD_IDX polls", prod_polls));
     end
+
+    // PAGE_WAIT_COUNT in the snapshot of PAGE_COUNT and BAD_CPL_COUNT
+    // with every completion held the page writer waits and the count rises by one a cycle.
+    // Three pages are then let go, and the count stands from the cycle in which the first is
+    // freed, 3 cycles after its last completion on the port. Counted back from that cycle, a
+    // read below the standing value gives the cycle of its snapshot. Snapshots are read in
+    // order, so a PAGE_COUNT or BAD_CPL_COUNT read comes from between the cycles of the count
+    // reads around it, and must show exactly the pages freed and unknown completions counted
+    // by then. Those edges are known from the port to about a cycle, so 4 are allowed.
+    // ORBIT_COUNT has no edge that the port fixes to a cycle, so it is compared with the
+    // other counters once the drain has made them still.
+    source_setup(0, 100, 1, 3, 0);
+    source_keep_mask = 8'h7F;
+    u_host.delay_min = 1;
+    u_host.delay_max = 20;
+    u_host.hold_from_slot = int'(u_host.slots_issued);
+    mark_page_wait();
+    set_enable(1);
+    source_limit = -1;
+    source_on = 1;
+    wait_slots(u_host.hold_from_slot + 6, 5000);
+    wait_cycles(200);
+    stands = 0;
+    page_checks = 0;
+    bad_checks = 0;
+    oldest = 0.0;
+    for (int round = 0; round < 12; round++) begin
+      freed = u_host.pages_freed;
+      bad_base = u_host.bad_sent;
+      bad_times.delete();
+      snapshot_address.delete();
+      snapshot_value.delete();
+      snapshot_time.delete();
+      snapshot_reading = 1;
+      fork
+        read_snapshots();
+      join_none
+
+      // unknown completions while the count rises, then the pages
+      for (int k = 0; k < 6; k++) begin
+        #(40.0 + 3.0 * round + 5.0 * k);
+        tag = u_host.spare_tag();
+        if (tag >= 0) begin
+          u_host.send_unknown(tag);
+          while (u_host.forced_tag >= 0) begin
+            @(posedge clk);
+          end
+          bad_times.push_back(u_host.forced_time);
+        end
+      end
+      #(40.0);
+      u_host.hold_from_slot += 3;
+      while (u_host.pages_freed == freed) begin
+        @(posedge clk);
+      end
+      edge_time = u_host.freed_time + 4.0 * clk_period;
+      #(400.0);
+      snapshot_reading = 0;
+      wait (!snapshot_active);
+
+      // the standing value: two count reads in a row, 60 ns apart, that agree
+      stand = 0;
+      for (int i = 2; i < snapshot_value.size(); i++) begin
+        if (snapshot_address[i] == REG_PAGE_WAIT_COUNT && snapshot_value[i] == snapshot_value[i - 2] &&
+            snapshot_value[i] != 0) begin
+          if (stand != 0 && stand != snapshot_value[i]) begin
+            fail($sformatf("snapshot round %0d: PAGE_WAIT_COUNT stood at %0d and at %0d", round, stand,
+                           snapshot_value[i]));
+          end
+          stand = snapshot_value[i];
+        end
+      end
+      if (stand == 0) begin
+        continue;
+      end
+      stands++;
+
+      for (int i = 0; i < snapshot_value.size(); i++) begin
+        if (snapshot_address[i] != REG_PAGE_WAIT_COUNT || snapshot_value[i] >= stand) begin
+          continue;
+        end
+
+        // age of each count read, and what the read between two of them must show
+        taken = edge_time - real'(stand - snapshot_value[i]) * clk_period;
+        if (snapshot_time[i] - taken > oldest) begin
+          oldest = snapshot_time[i] - taken;
+        end
+        if (taken > snapshot_time[i] + 4.0 * clk_period) begin
+          fail($sformatf("snapshot round %0d: PAGE_WAIT_COUNT %0d read at %0.1f ns is from %0.1f ns", round,
+                         snapshot_value[i], snapshot_time[i], taken));
+        end
+        if (i < 2 || snapshot_address[i - 2] != REG_PAGE_WAIT_COUNT) begin
+          continue;
+        end
+        early = edge_time - real'(stand - snapshot_value[i - 2]) * clk_period - 4.0 * clk_period;
+        late = taken + 4.0 * clk_period;
+        if (snapshot_address[i - 1] == REG_PAGE_COUNT) begin
+          if (late >= edge_time) begin
+            continue;
+          end
+          page_checks++;
+          if (int'(snapshot_value[i - 1]) != freed) begin
+            fail($sformatf("snapshot round %0d: PAGE_COUNT %0d between PAGE_WAIT_COUNT reads from %0.1f and %0.1f ns, before the page freed at %0.1f ns",
+                           round, snapshot_value[i - 1], early, late, edge_time));
+          end
+        end else begin
+          low = bad_base;
+          high = bad_base;
+          foreach (bad_times[k]) begin
+            if (bad_times[k] + 4.0 * clk_period < early) begin
+              low++;
+            end
+            if (bad_times[k] + 4.0 * clk_period <= late) begin
+              high++;
+            end
+          end
+          bad_checks++;
+          if (int'(snapshot_value[i - 1]) < low || int'(snapshot_value[i - 1]) > high) begin
+            fail($sformatf("snapshot round %0d: BAD_CPL_COUNT %0d between PAGE_WAIT_COUNT reads from %0.1f and %0.1f ns, expected %0d to %0d",
+                           round, snapshot_value[i - 1], early, late, low, high));
+          end
+        end
+      end
+    end
+    $display("snapshot: %0d of 12 rounds with a standing count, %0d PAGE_COUNT and %0d BAD_CPL_COUNT reads checked, count reads up to %0.1f ns old",
+             stands, page_checks, bad_checks, oldest);
+    if (stands < 10 || page_checks < 20 || bad_checks < 20) begin
+      fail($sformatf("snapshot: %0d rounds with a standing count, %0d and %0d reads checked, too few", stands,
+                     page_checks, bad_checks));
+    end
+    if (oldest > SNAPSHOT_AGE_NS + 4.0 * clk_period) begin
+      fail($sformatf("snapshot: a PAGE_WAIT_COUNT read %0.1f ns old", oldest));
+    end
+
+    // quiet again, the count against the port and the other counters after the drain
+    u_host.hold_from_slot = -1;
+    wait_port_quiet(200, 5000.0, "held pages");
+    check_page_wait("held pages", value);
+    start_software();
+    drain(20000.0);
+    check_counters();
+    reg_expect(REG_PAGE_WAIT_COUNT, value, "held pages: PAGE_WAIT_COUNT after the drain");
+    stop_software();
+    source_keep_mask = 8'hFF;
   endtask
 
   // register map
   task automatic test_registers();
     logic [31:0] value;
     logic [11:0] unlisted [6];
-    logic [11:0] read_only [5];
+    logic [11:0] read_only [6];
     logic [3:0]  strobes [6];
     bit pending_seen;
     int normal_wait;
@@ -1125,7 +1562,7 @@
     end
 
     // unlisted addresses
-    unlisted = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    unlisted = '{12'h03C, 12'h040, 12'h07C, 12'h100, 12'h800, 12'hFFC};
     foreach (unlisted[i]) begin
       reg_read(unlisted[i], value, 1);
       if (value != 0) begin
@@ -1135,7 +1572,7 @@
     end
 
     // read-only registers
-    read_only = '{REG_ID, REG_PROD_IDX, REG_ORBIT_COUNT, REG_PAGE_COUNT, REG_BAD_CPL_COUNT};
+    read_only = '{REG_ID, REG_PROD_IDX, REG_ORBIT_COUNT, REG_PAGE_COUNT, REG_BAD_CPL_COUNT, REG_PAGE_WAIT_COUNT};
     foreach (read_only[i]) begin
       reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 1);
     end
@@ -1244,6 +1681,16 @@
     stop_software();
   endtask
 
+  // a reset that clears the count is only seen to do so when it has risen
+  task automatic expect_page_wait(input string what);
+    logic [31:0] value;
+    reg_read(REG_PAGE_WAIT_COUNT, value);
+    $display("PAGE_WAIT_COUNT %0d before %s", value, what);
+    if (value == 0) begin
+      fail($sformatf("PAGE_WAIT_COUNT still 0 before %s", what));
+    end
+  endtask
+
   // rst_n alone in mid-traffic
   task automatic test_reset_core();
     logic [31:0] value;
@@ -1266,6 +1713,7 @@
 
     // during a data write, with an APB read and a completion inside the reset
     stop_software();
+    expect_page_wait("rst_n");
     while (!(u_host.in_request && u_host.request_kind == KIND_DATA && u_host.request_beat >= 20)) begin
       @(posedge clk);
     end
@@ -1328,6 +1776,7 @@
     u_host.armed = 1;
     u_checker.armed = 1;
     reg_expect(REG_CTRL, 32'd0, "CTRL after rst_n");
+    reg_expect(REG_PAGE_WAIT_COUNT, 32'd0, "PAGE_WAIT_COUNT after rst_n");
     start_software();
     set_enable(1);
     wait_slots(6, 5000);
@@ -1357,6 +1806,7 @@
 
     // during a data write, then an APB access in the first cycle after the reset
     stop_software();
+    expect_page_wait("presetn");
     while (!(u_host.in_request && u_host.request_kind == KIND_DATA && u_host.request_beat >= 30)) begin
       @(posedge clk);
     end
@@ -1388,6 +1838,7 @@
 
     // during a descriptor write held by the controller
     stop_software();
+    expect_page_wait("presetn at a held descriptor");
     u_host.hold_descriptor = 1;
     while (!u_host.descriptor_held) begin
       @(posedge clk);
@@ -1505,6 +1956,7 @@
       reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
       reg_expect(REG_CONS_IDX, 32'd0, "CONS_IDX after reset");
       reg_expect(REG_PROD_IDX, 32'd0, "PROD_IDX after reset");
+      reg_expect(REG_PAGE_WAIT_COUNT, 32'd0, "PAGE_WAIT_COUNT after reset");
       short_stream(random_range(10, 40));
     end
   endtask
