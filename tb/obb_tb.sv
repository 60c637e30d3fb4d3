`timescale 1ns/1ps

module obb_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RUN = 12'h00C;
  localparam logic [11:0] REG_RING = 12'h010;
  localparam logic [11:0] REG_DATA_BASE_LO = 12'h014;
  localparam logic [11:0] REG_DATA_BASE_HI = 12'h018;
  localparam logic [11:0] REG_DESC_BASE_LO = 12'h01C;
  localparam logic [11:0] REG_DESC_BASE_HI = 12'h020;
  localparam logic [11:0] REG_CONS_IDX = 12'h024;
  localparam logic [11:0] REG_PROD_IDX = 12'h028;
  localparam logic [11:0] REG_ORBIT_COUNT = 12'h02C;
  localparam logic [11:0] REG_PAGE_COUNT = 12'h030;
  localparam logic [11:0] REG_BAD_CPL_COUNT = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h0B0B_0100;

  localparam int COMPLETE_WINDOW = 0;
  localparam int COMPLETE_RANDOM = 1;
  localparam int COMPLETE_MIXED = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int KIND_DATA = 0;
  localparam int KIND_DESCRIPTOR = 1;
  localparam int AIM_NONE = 0;
  localparam int AIM_FIRST_BEAT = 1;
  localparam int AIM_LAST_DATA_BEAT = 2;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_ABORT = 1;
  localparam int STATUS_RESET_SEEN = 2;
  localparam int STATUS_CTRL_PENDING = 3;

  // clocks and resets
  real  clk_period = 1.0;
  real  pclk_period = 10.0;
  real  pclk_offset = 3.3;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // aggregator port
  logic [511:0] agg_tdata = 0;
  logic [7:0]   agg_tkeep = 0;
  logic         agg_tlast = 0;
  logic [43:0]  agg_tuser = 0;
  logic         agg_tvalid = 0;
  wire          agg_tready;

  // dma port
  wire [511:0] dma_tdata;
  wire [63:0]  dma_tkeep;
  wire         dma_tlast;
  wire         dma_tvalid;
  wire         dma_tready;
  wire [63:0]  dma_addr;
  wire [12:0]  dma_len;
  wire [4:0]   dma_tag;
  wire         dma_cpl_valid;
  wire [4:0]   dma_cpl_tag;

  // apb port
  logic [11:0] apb_addr = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [3:0]  apb_strb = 0;
  logic [2:0]  apb_prot = 0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  // test pins
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  obb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .agg_tdata(agg_tdata),
    .agg_tkeep(agg_tkeep),
    .agg_tlast(agg_tlast),
    .agg_tuser(agg_tuser),
    .agg_tvalid(agg_tvalid),
    .agg_tready(agg_tready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_addr(dma_addr),
    .dma_len(dma_len),
    .dma_tag(dma_tag),
    .dma_cpl_valid(dma_cpl_valid),
    .dma_cpl_tag(dma_cpl_tag),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(apb_prot),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  obb_host u_host (
    .clk(clk),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_addr(dma_addr),
    .dma_len(dma_len),
    .dma_tag(dma_tag),
    .dma_cpl_valid(dma_cpl_valid),
    .dma_cpl_tag(dma_cpl_tag)
  );

  obb_checker u_checker (
    .clk(clk),
    .agg_tdata(agg_tdata),
    .agg_tkeep(agg_tkeep),
    .agg_tlast(agg_tlast),
    .agg_tuser(agg_tuser),
    .agg_tvalid(agg_tvalid),
    .agg_tready(agg_tready)
  );

  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  real   watchdog_ns = 100000.0;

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
      $display("ERROR %0.3f ns bench: %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + u_host.errors + u_checker.errors;
    $display("FIGURE cycles %0d", u_host.cycle);
    $display("pages checked %0d, host data beats %0d, blocks split by orbit %0d and by request %0d, unknown completions %0d",
             u_checker.pages_checked, u_host.host_data_beats, u_checker.orbit_splits + u_checker.epoch_orbit_splits,
             u_checker.requested_splits + u_checker.epoch_requested_splits,
             u_host.bad_total);
    $display("latest beat of a block closed by request: %0.1f ns after the request", u_checker.close_latency);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, host %0d, checker %0d)", total, errors, u_host.errors, u_checker.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    u_host.random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 24);
    pclk_offset = 2.0 + real'(random_range(0, 600)) / 100.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // aggregator source
  bit          source_on = 0;
  bit          source_chaos = 0;
  int          source_gap_percent = 0;
  int          source_full_percent = 100;
  int          source_cross_min = 1;
  int          source_cross_max = 1;
  int          source_orbit_crossings = 0;
  int          source_limit = -1;
  int          source_offered = 0;
  int          cross_left = 0;
  int          orbit_crossings_done = 0;
  logic [11:0] current_bunch = 0;
  logic [31:0] current_orbit = 32'h0001_0000;

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    logic [7:0] keep;
    if (source_chaos) begin
      agg_tvalid <= next_random() % 2 == 0;
      agg_tdata <= random_beat();
      agg_tkeep <= 8'(next_random());
      agg_tlast <= next_random() % 2 == 0;
      agg_tuser <= {next_random(), 12'(next_random())};
    end else if (!agg_tvalid || agg_tready) begin
      if (source_on && (source_limit < 0 || source_offered < source_limit) &&
          random_range(1, 100) > source_gap_percent) begin
        if (cross_left == 0) begin
          if (source_orbit_crossings > 0 && orbit_crossings_done >= source_orbit_crossings) begin
            if (random_range(0, 3) == 0) begin
              current_orbit = current_orbit ^ (32'd1 << random_range(0, 31));
            end else begin
              current_orbit = current_orbit + 32'(random_range(1, 3));
            end
            orbit_crossings_done = 0;
          end
          current_bunch = 12'(next_random());
          cross_left = random_range(source_cross_min, source_cross_max);
          orbit_crossings_done++;
        end
        keep = (random_range(1, 100) <= source_full_percent) ? 8'hFF : 8'(next_random());
        if (random_range(1, 100) <= 5) begin
          keep = 8'h00;
        end
        if (source_full_percent == 100) begin
          keep = 8'hFF;
        end
        agg_tvalid <= 1;
        agg_tdata <= random_beat();
        agg_tkeep <= keep;
        agg_tlast <= cross_left == 1;
        agg_tuser <= {current_orbit, current_bunch};
        cross_left--;
        source_offered++;
      end else begin
        agg_tvalid <= 0;
      end
    end
  end

  // shadow of the register block
  logic [31:0] shadow_run = 0;
  logic [3:0]  shadow_ring = 4;
  logic [63:0] shadow_data_base = 0;
  logic [63:0] shadow_desc_base = 0;
  logic [12:0] shadow_cons = 0;
  bit          enable_written = 0;
  real         enable_change_time = 0.0;
  bit          enable_forced_off = 1;
  real         forced_off_time = 0.0;
  bit          checks_on = 0;
  real         core_reset_time = 0.0;
  real         apb_reset_time = 0.0;

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void update_shadow(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    logic [31:0] merged;
    bit          new_enable;
    mask = strobe_mask(strb);
    case (addr)
      REG_CTRL: begin
        if (strb[0]) begin
          new_enable = data[0];
          if (data[1] || (enable_written && !new_enable)) begin
            u_checker.note_close($realtime);
          end
          if (new_enable != enable_written) begin
            enable_written = new_enable;
            enable_change_time = $realtime;
            if (new_enable) begin
              u_checker.note_enable($realtime);
            end
          end
          if (new_enable) begin
            enable_forced_off = 0;
          end
        end
      end
      REG_RUN: begin
        shadow_run = (shadow_run & ~mask) | (data & mask);
        u_checker.note_run(shadow_run, $realtime);
      end
      REG_RING: begin
        if (strb[0]) begin
          shadow_ring = data[3:0];
          u_host.ring_log2 = int'(data[3:0]);
        end
      end
      REG_DATA_BASE_LO: begin
        merged = (shadow_data_base[31:0] & ~mask) | (data & mask);
        shadow_data_base[31:12] = merged[31:12];
        u_host.data_base = shadow_data_base;
      end
      REG_DATA_BASE_HI: begin
        shadow_data_base[63:32] = (shadow_data_base[63:32] & ~mask) | (data & mask);
        u_host.data_base = shadow_data_base;
      end
      REG_DESC_BASE_LO: begin
        merged = (shadow_desc_base[31:0] & ~mask) | (data & mask);
        shadow_desc_base[31:5] = merged[31:5];
        u_host.desc_base = shadow_desc_base;
      end
      REG_DESC_BASE_HI: begin
        shadow_desc_base[63:32] = (shadow_desc_base[63:32] & ~mask) | (data & mask);
        u_host.desc_base = shadow_desc_base;
      end
      REG_CONS_IDX: begin
        merged = ({19'd0, shadow_cons} & ~mask) | (data & mask);
        shadow_cons = merged[12:0];
        u_host.cons_written = shadow_cons;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void reset_shadow_apb();
    shadow_run = 0;
    shadow_ring = 4;
    shadow_data_base = 0;
    shadow_desc_base = 0;
    shadow_cons = 0;
    u_checker.note_run(0, $realtime);
  endfunction

  // STATUS.IDLE against the DMA port
  // a request on the port, a transfer in progress or a tag in flight means that the core
  // holds a page, so IDLE is low. A read returns a snapshot taken at most 70 ns before its
  // apb_ready, so a read that shows IDLE needs a cycle with the port free within those
  // 70 ns; two cycles more cover the order in which the clock edge runs the bench's blocks.
  localparam real IDLE_SNAPSHOT_NS = 70.0;
  real port_free_time = 0.0;
  int  idle_busy_reads = 0;

  always @(posedge clk) begin
    if (!dma_tvalid && !u_host.in_request && u_host.in_flight == 0) begin
      port_free_time = $realtime;
    end
  end

  function automatic void check_idle(input logic [31:0] status);
    if (port_free_time < $realtime - IDLE_SNAPSHOT_NS - 2.0 * clk_period) begin
      idle_busy_reads++;
      if (status[STATUS_IDLE]) begin
        fail($sformatf("STATUS.IDLE high with the DMA port busy since %0.1f ns", port_free_time));
      end
    end
  endfunction

  // apb master
  int  apb_ticket_next = 0;
  int  apb_ticket_served = 0;
  real apb_last_end = -1.0;
  real apb_skew = 1.0;
  int  apb_wait_cycles = 0;
  bit  apb_chaos = 0;

  always @(posedge pclk) begin
    if (apb_chaos) begin
      apb_sel <= next_random() % 2 == 0;
      apb_enable <= next_random() % 2 == 0;
      apb_write <= next_random() % 2 == 0;
      apb_addr <= 12'(next_random() % 64) & 12'hFFC;
      apb_wdata <= next_random();
      apb_strb <= 4'(next_random());
      apb_prot <= 3'(next_random());
    end
  end

  // inputs change a skew after the clock edge and outputs are sampled at the edge: logic
  // clocked at an edge can see what a suspended task assigns at that same edge
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit slverr);
    int waited;
    int ticket;

    // accesses are served in the order they were asked for
    ticket = apb_ticket_next;
    apb_ticket_next++;
    wait (apb_ticket_served == ticket);
    if ($realtime != apb_last_end) begin
      @(posedge pclk);
      #(apb_skew);
    end

    // setup phase
    apb_sel = 1;
    apb_enable = 0;
    apb_addr = addr;
    apb_write = write;
    apb_wdata = write ? wdata : next_random();
    apb_strb = write ? strb : 4'd0;
    apb_prot = 3'(next_random());
    @(posedge pclk);
    #(apb_skew);

    // access phase
    apb_enable = 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("APB access to %h never completes", addr));
        break;
      end
    end while (!apb_ready);
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_wait_cycles = waited;
    #(apb_skew);
    apb_sel = 0;
    apb_enable = 0;
    apb_last_end = $realtime;
    apb_ticket_served++;
  endtask

  // the next access starts its setup phase now instead of after the next edge
  function automatic void apb_start_now();
    apb_last_end = $realtime;
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, addr, data, strb, rdata, slverr);
    if (slverr != expect_error) begin
      fail($sformatf("write %h to %h: apb_slverr %0d, expected %0d", data, addr, slverr, expect_error));
    end
    if (!slverr) begin
      update_shadow(addr, data, strb);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    apb_access(0, addr, 32'd0, 4'd0, data, slverr);
    if (slverr != expect_error) begin
      fail($sformatf("read of %h: apb_slverr %0d, expected %0d", addr, slverr, expect_error));
    end
    if (addr == REG_STATUS && !slverr) begin
      check_idle(data);
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    end
  endtask

  // port rules around resets and ENABLE
  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n && $realtime > core_reset_time + 6.0 * clk_period) begin
        if (agg_tready) begin
          fail("agg_tready high while rst_n is asserted");
        end
        if (dma_tvalid) begin
          fail("dma_tvalid high while rst_n is asserted");
        end
      end
      if (agg_tready && enable_forced_off && $realtime > forced_off_time + 6.0 * clk_period) begin
        fail("agg_tready high after a reset before ENABLE was written");
      end
      if (agg_tready && !enable_written && !enable_forced_off &&
          $realtime > enable_change_time + u_checker.close_window) begin
        fail("agg_tready high while ENABLE is clear");
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_on && apb_sel && apb_enable && apb_ready) begin
      if (!presetn && $realtime > apb_reset_time + 3.0 * pclk_period) begin
        fail("APB transfer completes while presetn is asserted");
      end
      if (!rst_n && $realtime > core_reset_time + 3.0 * pclk_period) begin
        fail("APB transfer completes while rst_n is asserted");
      end
    end
  end

  // software model
  bit          software_run = 0;
  bit          software_active = 0;
  bit          software_stall = 0;
  int          software_pause_ns = 0;
  int          software_batch = 0;
  logic [12:0] software_next = 0;
  logic [12:0] last_prod = 0;
  int          prod_polls = 0;
  int          late_slot_seen = 0;

  function automatic void check_prod(input logic [31:0] value);
    logic [12:0] prod;
    prod = value[12:0];
    prod_polls++;
    if (value[31:13] != 0) begin
      fail($sformatf("PROD_IDX upper bits set: %h", value));
    end
    if (13'(prod - last_prod) >= 13'd4096) begin
      fail($sformatf("PROD_IDX decreased from %0d to %0d", last_prod, prod));
    end
    if (13'(prod - u_host.true_prod) != 0 && 13'(prod - u_host.true_prod) < 13'd4096) begin
      fail($sformatf("PROD_IDX %0d passes the %0d descriptors completed in ring order", prod, u_host.true_prod));
    end
    if (u_host.late_slot >= 0 && int'(prod) == u_host.late_slot && int'(u_host.slots_issued) > u_host.late_slot + 2) begin
      late_slot_seen++;
    end
    last_prod = prod;
  endfunction

  function automatic void consume_slot(input logic [12:0] slot);
    int position;
    int beats;
    logic [255:0] descriptor;
    position = int'(slot) & ((1 << u_host.ring_log2) - 1);
    descriptor = u_host.read_descriptor(u_host.desc_base + 64'(32 * position));
    u_checker.page_begin(int'(slot), descriptor);
    beats = int'(descriptor[47:32]) / 64;
    if (beats > 64) begin
      beats = 64;
    end
    for (int i = 0; i < beats; i++) begin
      u_checker.page_beat(i, u_host.read_data(u_host.data_base + 64'(4096 * position + 64 * i)));
    end
    u_checker.page_end();
  endfunction

  task automatic software_loop();
    logic [31:0] value;
    int consumed;
    software_active = 1;
    while (software_run) begin
      reg_read(REG_PROD_IDX, value);
      check_prod(value);
      if (!software_stall) begin
        consumed = 0;
        while (software_next != last_prod && (software_batch == 0 || consumed < software_batch)) begin
          consume_slot(software_next);
          software_next++;
          consumed++;
        end
        if (consumed > 0) begin
          reg_write(REG_CONS_IDX, {19'd0, software_next});
        end
      end
      if (software_pause_ns > 0) begin
        #(software_pause_ns);
      end
    end
    software_active = 0;
  endtask

  task automatic start_software();
    software_run = 1;
    fork
      software_loop();
    join_none
    #0;
  endtask

  task automatic stop_software();
    software_run = 0;
    wait (!software_active);
  endtask

  // reset handling
  task automatic note_core_reset();
    core_reset_time = $realtime;
    u_host.armed = 0;
    u_host.controller_reset();
    u_checker.armed = 0;
    u_checker.new_epoch();
    enable_written = 0;
    enable_forced_off = 1;
    forced_off_time = $realtime;
    shadow_cons = 0;
    u_host.cons_written = 0;
    software_next = 0;
    last_prod = 0;
  endtask

  task automatic note_apb_reset();
    apb_reset_time = $realtime;
    u_host.abort_begin();
    u_checker.armed = 0;
    u_checker.new_epoch();
    enable_written = 0;
    enable_forced_off = 1;
    forced_off_time = $realtime;
    reset_shadow_apb();
  endtask

  task automatic assert_resets(input bit core, input bit apb);
    if (core) begin
      rst_n = 0;
      note_core_reset();
    end
    if (apb) begin
      presetn = 0;
      if (!core) begin
        note_apb_reset();
      end else begin
        apb_reset_time = $realtime;
        reset_shadow_apb();
      end
    end
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    note_core_reset();
    apb_reset_time = 0.0;
    #(50.0);
    checks_on = 1;
    #(50.0);
    rst_n = 1;
    presetn = 1;
    repeat (6) @(posedge pclk);
    u_host.armed = 1;
    u_checker.armed = 1;
  endtask

  // software waits for the core after an abort
  task automatic wait_abort_done(input bit expect_abort_seen);
    logic [31:0] status;
    bit abort_seen;
    int polls;
    abort_seen = 0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_ABORT]) begin
        abort_seen = 1;
        if (status[STATUS_IDLE]) begin
          fail("STATUS shows IDLE and ABORT together");
        end
      end
      polls++;
      if (polls > 2000) begin
        fail("STATUS.IDLE does not return after the abort");
        break;
      end
    end while (!status[STATUS_IDLE]);
    if (expect_abort_seen && !abort_seen) begin
      fail("STATUS.ABORT never read high during the abort");
    end
    if (status[STATUS_ABORT]) begin
      fail("STATUS.ABORT high after IDLE returned");
    end
    polls = 0;
    while (!status[STATUS_RESET_SEEN] && polls < 20) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (!status[STATUS_RESET_SEEN]) begin
      fail("STATUS.RESET_SEEN not set by the core reset that ends the abort");
    end
  endtask

  task automatic check_reset_values(input bit apb_side_reset);
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
    reg_expect(REG_CONS_IDX, 32'd0, "CONS_IDX after reset");
    reg_expect(REG_PROD_IDX, 32'd0, "PROD_IDX after reset");
    reg_expect(REG_ORBIT_COUNT, 32'd0, "ORBIT_COUNT after reset");
    reg_expect(REG_PAGE_COUNT, 32'd0, "PAGE_COUNT after reset");
    reg_expect(REG_BAD_CPL_COUNT, 32'd0, "BAD_CPL_COUNT after reset");
    reg_expect(REG_RUN, shadow_run, apb_side_reset ? "RUN after reset" : "RUN kept over rst_n");
    reg_expect(REG_RING, {28'd0, shadow_ring}, apb_side_reset ? "RING after reset" : "RING kept over rst_n");
    reg_expect(REG_DATA_BASE_LO, shadow_data_base[31:0], "DATA_BASE_LO");
    reg_expect(REG_DATA_BASE_HI, shadow_data_base[63:32], "DATA_BASE_HI");
    reg_expect(REG_DESC_BASE_LO, shadow_desc_base[31:0], "DESC_BASE_LO");
    reg_expect(REG_DESC_BASE_HI, shadow_desc_base[63:32], "DESC_BASE_HI");
    reg_read(REG_STATUS, value);
    if (value[31:4] != 0 || value[STATUS_ABORT] || !value[STATUS_RESET_SEEN]) begin
      fail($sformatf("STATUS after reset reads %h", value));
    end
  endtask

  task automatic program_ring(input int ring_log2, input logic [63:0] data_base, input logic [63:0] desc_base,
                              input logic [31:0] run);
    reg_write(REG_RUN, run);
    reg_write(REG_RING, 32'(ring_log2));
    reg_write(REG_DATA_BASE_LO, data_base[31:0]);
    reg_write(REG_DATA_BASE_HI, data_base[63:32]);
    reg_write(REG_DESC_BASE_LO, desc_base[31:0]);
    reg_write(REG_DESC_BASE_HI, desc_base[63:32]);
    reg_write(REG_CONS_IDX, {19'd0, software_next});
  endtask

  function automatic logic [63:0] random_data_base();
    return {32'(random_range(0, 255)), 20'(next_random()), 12'd0};
  endfunction

  function automatic logic [63:0] random_desc_base();
    return {32'(random_range(256, 511)), 27'(next_random()), 5'd0};
  endfunction

  task automatic set_enable(input bit value);
    reg_write(REG_CTRL, {31'd0, value});
  endtask

  task automatic flush_block();
    reg_write(REG_CTRL, {30'd0, 1'b1, enable_written});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(input int count, input int limit_ns);
    real start;
    start = $realtime;
    while (int'(u_host.slots_issued) < count) begin
      @(posedge clk);
      if ($realtime > start + limit_ns) begin
        fail($sformatf("only %0d pages written, waiting for %0d", u_host.slots_issued, count));
        break;
      end
    end
  endtask

  // close the open block and wait until every page is consumed and the core is idle
  task automatic drain(input real limit_ns);
    real start;
    logic [31:0] status;
    int quiet;
    start = $realtime;
    source_on = 0;
    u_host.bad_paused = 1;
    while (agg_tvalid && enable_written && $realtime < start + limit_ns) begin
      @(posedge clk);
    end
    set_enable(0);
    quiet = 0;
    while (quiet < 2) begin
      #(100.0);
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE] && software_next == u_host.slots_issued && u_host.in_flight == 0 &&
          !u_host.in_request && !u_checker.in_block && u_checker.pending_beats() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if ($realtime > start + limit_ns) begin
        fail($sformatf("drain: no idle state after %0.0f ns (idle %0d, consumed %0d of %0d, in flight %0d, %0d input beats not seen)",
                       limit_ns, status[STATUS_IDLE], software_next, u_host.slots_issued, u_host.in_flight,
                       u_checker.pending_beats()));
        break;
      end
    end
  endtask

  task automatic check_counters();
    u_checker.check_closes();
    reg_expect(REG_PROD_IDX, {19'd0, u_host.slots_issued}, "PROD_IDX after drain");
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "PAGE_COUNT after drain");
    reg_expect(REG_ORBIT_COUNT, 32'(u_checker.blocks_closed), "ORBIT_COUNT after drain");
    reg_expect(REG_BAD_CPL_COUNT, 32'(u_host.bad_sent), "BAD_CPL_COUNT after drain");
    u_host.bad_paused = 0;
  endtask

  task automatic source_setup(input int gap, input int full, input int cross_min, input int cross_max,
                              input int orbit_crossings);
    source_gap_percent = gap;
    source_full_percent = full;
    source_cross_min = cross_min;
    source_cross_max = cross_max;
    source_orbit_crossings = orbit_crossings;
  endtask

  task automatic run_beats(input int count, input real limit_ns);
    real start;
    start = $realtime;
    source_limit = source_offered + count;
    source_on = 1;
    while ((source_offered < source_limit || agg_tvalid) && $realtime < start + limit_ns) begin
      @(posedge clk);
    end
    if (source_offered < source_limit || agg_tvalid) begin
      fail($sformatf("aggregator stalled: %0d of %0d beats offered", source_offered, source_limit));
    end
  endtask

  // peak workload
  task automatic test_workload();
    int first;
    int count;
    int beats;
    real cycles;
    real figure;
    watchdog_ns = 30000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_5E01);
    u_host.complete_policy = COMPLETE_WINDOW;
    u_host.ready_policy = READY_ALWAYS;
    u_checker.crc_demo = 1;
    source_setup(0, 100, 1, 4, 0);
    start_software();
    set_enable(1);
    run_beats(2150, 10000.0);
    drain(5000.0);
    check_counters();
    stop_software();

    // a window of whole pages in the middle of the one orbit block
    first = 8;
    count = 0;
    while (first + count + 1 < u_host.page_start.size() && u_host.page_beats[first + count] == 64 &&
           u_host.page_flags[first + count] == 0 && u_host.page_beats[first + count + 1] == 64 &&
           u_host.page_flags[first + count + 1] == 0) begin
      count++;
    end
    if (count < 16) begin
      fail($sformatf("only %0d whole pages inside the block to measure", count));
    end else begin
      beats = 64 * count;
      cycles = (u_host.page_start[first + count] - u_host.page_start[first]) / clk_period;
      figure = real'(beats) / cycles;
      $display("FIGURE measure_start_ns %0.1f", u_host.page_start[first]);
      $display("FIGURE measure_end_ns %0.1f", u_host.page_start[first + count]);
      $display("throughput: %0d data beats in %0.0f cycles over %0d pages", beats, cycles, count);

      $display("FIGURE data_beats_per_cycle %0.4f", figure);
      if (figure < 0.9696) begin
        fail($sformatf("data_beats_per_cycle %0.4f is below 0.9696", figure));
      end
    end
  endtask

  // random masks, crossings, orbits, back-pressure and completions
  task automatic test_random();
    int phases;
    watchdog_ns = 60000.0;
    power_up();
    program_ring(random_range(2, 12), random_data_base(),
                 (seed % 2 == 0) ? {32'h0000_0123, 32'hFFFF_FF00} : random_desc_base(), next_random());
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 400;
    u_host.ready_policy = READY_RANDOM;
    u_host.ready_percent = 70;
    u_host.bad_to_send = 4;
    u_host.bad_gap = 1500;
    software_pause_ns = random_range(0, 200);
    software_batch = random_range(0, 3);
    start_software();
    set_enable(1);
    phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      source_setup(random_range(0, 40), random_range(30, 90), 1, random_range(1, 6), random_range(1, 30));
      fork
        run_beats(random_range(900, 1400), 20000.0);
        begin
          for (int k = 0; k < 3; k++) begin
            #(random_range(300, 1200));
            case (random_range(0, 2))
              0: flush_block();
              1: begin
                set_enable(0);
                #(random_range(20, 300));
                set_enable(1);
              end
              default: begin
              end
            endcase
          end
        end
      join
      if (phase < phases - 1) begin
        drain(20000.0);
        check_counters();
        program_ring(random_range(1, 12), random_data_base(), random_desc_base(), next_random());
        u_host.ready_percent = random_range(40, 100);
        software_pause_ns = random_range(0, 300);
        set_enable(1);
      end
    end
    drain(20000.0);
    check_counters();
    stop_software();
  endtask

  // out-of-order, unknown and late completions
  task automatic test_completions();
    watchdog_ns = 40000.0;
    power_up();
    program_ring(8, random_data_base(), random_desc_base(), 32'h0000_C0DE);
    u_host.complete_policy = COMPLETE_MIXED;
    u_host.delay_min = 1;
    u_host.delay_max = 200;
    u_host.late_slot = 10;
    u_host.late_cycles = 3000;
    u_host.bad_to_send = 20;
    u_host.bad_gap = 250;
    source_setup(0, 100, 1, 3, 300);
    start_software();
    set_enable(1);
    run_beats(5200, 20000.0);
    while (u_host.bad_to_send > 0) begin
      @(posedge clk);
    end
    drain(10000.0);
    check_counters();
    stop_software();
    if (late_slot_seen == 0) begin
      fail("PROD_IDX never read as the slot of the late descriptor while later pages completed");
    end
    if (u_host.bad_sent != 20) begin
      fail($sformatf("only %0d unknown completions sent", u_host.bad_sent));
    end
  endtask

  // small rings with a stalled then slow consumer
  task automatic test_ring();
    watchdog_ns = 60000.0;
    power_up();
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 60;
    source_setup(0, 100, 1, 3, 12);
    start_software();
    for (int ring_log2 = 1; ring_log2 <= 2; ring_log2++) begin
      program_ring(ring_log2, random_data_base(), random_desc_base(), 32'(ring_log2));
      software_stall = 1;
      software_pause_ns = 0;
      software_batch = 0;
      set_enable(1);
      source_limit = source_offered + 1400;
      source_on = 1;
      #(2500.0);
      if (int'(13'(u_host.slots_issued - software_next)) != (1 << ring_log2)) begin
        fail($sformatf("ring of %0d slots: %0d pages written with the consumer stalled", 1 << ring_log2,
                       13'(u_host.slots_issued - software_next)));
      end
      if (last_prod != u_host.slots_issued) begin
        fail($sformatf("ring of %0d slots: PROD_IDX %0d with %0d slots written", 1 << ring_log2, last_prod,
                       u_host.slots_issued));
      end
      software_stall = 0;
      software_batch = 1;
      software_pause_ns = 300;
      for (int k = 0; k < 5; k++) begin
        #(random_range(600, 1200));
        flush_block();
      end
      software_batch = 0;
      software_pause_ns = 0;
      while (source_offered < source_limit || agg_tvalid) begin
        @(posedge clk);
      end
      drain(20000.0);
      check_counters();
    end
    stop_software();
  endtask

  // burst of writes with no idle cycle between them
  task automatic write_burst(input logic [11:0] addr [4], input logic [31:0] data [4]);
    for (int i = 0; i < 4; i++) begin
      reg_write(addr[i], data[i]);
    end
  endtask

  // ENABLE and FLUSH against orbit changes, crossings and other writes
  task automatic test_control();
    logic [11:0] addrs [4];
    logic [31:0] datas [4];
    logic [31:0] value;
    logic [12:0] first_count;
    logic [12:0] slots_before;
    watchdog_ns = 60000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_0C7B);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 5;
    u_host.delay_max = 150;
    u_host.ready_policy = READY_RANDOM;
    u_host.ready_percent = 90;
    source_setup(5, 70, 1, 3, 25);
    start_software();
    set_enable(1);
    source_limit = -1;
    source_on = 1;

    // FLUSH or ENABLE clear just before and after orbit changes
    for (int j = 0; j < 12; j++) begin
      while (!(cross_left == 0 && orbit_crossings_done == source_orbit_crossings - (j % 4))) begin
        @(posedge clk);
      end
      wait_cycles(3 * j);
      if (j % 3 == 2) begin
        set_enable(0);
        set_enable(1);
      end else begin
        flush_block();
      end
      #(random_range(100, 300));
    end

    // ENABLE clear in the middle of long crossings
    source_setup(0, 80, 40, 80, 6);
    for (int j = 0; j < 4; j++) begin
      #(random_range(200, 500));
      set_enable(0);
      #(random_range(30, 300));
      set_enable(1);
    end

    // FLUSH in a stream of one orbit
    source_setup(0, 100, 1, 4, 0);
    for (int j = 0; j < 6; j++) begin
      #(random_range(150, 400));
      flush_block();
    end

    // back-to-back writes at the fastest rate
    source_setup(0, 90, 1, 4, 0);
    for (int j = 0; j < 6; j++) begin
      #(random_range(200, 600));
      stop_software();
      reg_read(REG_PROD_IDX, value);
      check_prod(value);
      first_count = software_next + 13'(13'(last_prod - software_next) / 2);
      while (software_next != first_count) begin
        consume_slot(software_next);
        software_next++;
      end
      while (software_next != last_prod) begin
        consume_slot(software_next);
        software_next++;
      end
      if (j % 2 == 0) begin
        addrs = '{REG_CONS_IDX, REG_CONS_IDX, REG_CTRL, REG_CTRL};
        datas = '{{19'd0, first_count}, {19'd0, software_next}, 32'd0, 32'd1};
      end else begin
        addrs = '{REG_CONS_IDX, REG_CTRL, REG_STATUS, REG_CTRL};
        datas = '{{19'd0, software_next}, 32'd3, 32'd0, 32'd3};
      end
      write_burst(addrs, datas);
      start_software();
    end

    // no effect with no block open
    drain(20000.0);
    check_counters();
    slots_before = u_host.slots_issued;
    flush_block();
    set_enable(0);
    set_enable(1);
    #(300.0);
    flush_block();
    #(500.0);
    if (u_host.slots_issued != slots_before) begin
      fail("FLUSH or ENABLE clear with no block open wrote a page");
    end

    source_setup(0, 100, 1, 2, 0);
    run_beats(300, 5000.0);
    drain(20000.0);
    check_counters();
    stop_software();
  endtask

  // one-crossing orbits while software polls the producer index
  task automatic test_status();
    watchdog_ns = 60000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_57A7);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 150;
    source_setup(0, 100, 1, 1, 1);
    start_software();
    set_enable(1);
    run_beats(1500, 30000.0);
    drain(20000.0);
    check_counters();
    stop_software();
    if (prod_polls < 200) begin
      fail($sformatf("only %0d PROD_IDX polls", prod_polls));
    end
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unlisted [6];
    logic [11:0] read_only [5];
    logic [3:0]  strobes [6];
    bit pending_seen;
    int normal_wait;
    watchdog_ns = 30000.0;
    power_up();
    #(200.0);
    check_reset_values(1);
    reg_read(REG_STATUS, value);
    if (value != 32'h5) begin
      fail($sformatf("STATUS after power-up reads %h, expected 5", value));
    end

    // unlisted addresses
    unlisted = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value, 1);
      if (value != 0) begin
        fail($sformatf("unlisted address %h reads %h", unlisted[i], value));
      end
      reg_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, 1);
    end

    // read-only registers
    read_only = '{REG_ID, REG_PROD_IDX, REG_ORBIT_COUNT, REG_PAGE_COUNT, REG_BAD_CPL_COUNT};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 1);
    end
    check_reset_values(1);

    // full writes and unused bits
    reg_write(REG_RUN, 32'hA5A5_5A5A);
    reg_expect(REG_RUN, 32'hA5A5_5A5A, "RUN");
    reg_write(REG_DATA_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_DATA_BASE_LO, 32'hFFFF_F000, "DATA_BASE_LO");
    reg_write(REG_DATA_BASE_HI, 32'hDEAD_BEEF);
    reg_expect(REG_DATA_BASE_HI, 32'hDEAD_BEEF, "DATA_BASE_HI");
    reg_write(REG_DESC_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_DESC_BASE_LO, 32'hFFFF_FFE0, "DESC_BASE_LO");
    reg_write(REG_DESC_BASE_HI, 32'h1234_5678);
    reg_expect(REG_DESC_BASE_HI, 32'h1234_5678, "DESC_BASE_HI");
    reg_write(REG_CONS_IDX, 32'hFFFF_FFFF);
    reg_expect(REG_CONS_IDX, 32'h0000_1FFF, "CONS_IDX");
    reg_write(REG_CONS_IDX, 32'h0);
    reg_write(REG_RING, 32'hFFFF_FFF3);
    reg_expect(REG_RING, 32'h3, "RING");

    // byte strobes
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010};
    foreach (strobes[i]) begin
      value = next_random();
      reg_write(REG_RUN, value, strobes[i]);
      reg_expect(REG_RUN, shadow_run, "RUN with byte strobes");
      reg_write(REG_DATA_BASE_HI, next_random(), strobes[i]);
      reg_expect(REG_DATA_BASE_HI, shadow_data_base[63:32], "DATA_BASE_HI with byte strobes");
      reg_write(REG_DATA_BASE_LO, next_random(), strobes[i]);
      reg_expect(REG_DATA_BASE_LO, shadow_data_base[31:0], "DATA_BASE_LO with byte strobes");
      reg_write(REG_DESC_BASE_LO, next_random(), strobes[i]);
      reg_expect(REG_DESC_BASE_LO, shadow_desc_base[31:0], "DESC_BASE_LO with byte strobes");
      reg_write(REG_DESC_BASE_HI, next_random(), strobes[i]);
      reg_expect(REG_DESC_BASE_HI, shadow_desc_base[63:32], "DESC_BASE_HI with byte strobes");
      reg_write(REG_CONS_IDX, next_random(), strobes[i]);
      reg_expect(REG_CONS_IDX, {19'd0, shadow_cons}, "CONS_IDX with byte strobes");
    end
    reg_write(REG_CONS_IDX, 32'h0);

    // ring size limits
    for (int k = 1; k <= 12; k++) begin
      reg_write(REG_RING, 32'(k));
      reg_expect(REG_RING, 32'(k), "legal RING_LOG2");
    end
    for (int k = 13; k <= 16; k++) begin
      reg_write(REG_RING, 32'(k % 16), 4'hF, 1);
      reg_expect(REG_RING, 32'd12, "RING after an illegal RING_LOG2");
    end

    // FLUSH reads zero, CTRL_PENDING
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_read(REG_STATUS, value);
    pending_seen = value[STATUS_CTRL_PENDING];
    reg_expect(REG_CTRL, 32'd0, "CTRL after FLUSH with ENABLE clear");
    if (!pending_seen) begin
      fail("STATUS.CTRL_PENDING low right after a CTRL write");
    end
    #(200.0);
    reg_read(REG_STATUS, value);
    if (value[STATUS_CTRL_PENDING]) begin
      fail("STATUS.CTRL_PENDING still high 200 ns after a CTRL write");
    end

    // a CTRL write while one is pending waits for the core
    reg_write(REG_RUN, shadow_run);
    normal_wait = apb_wait_cycles;
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_CTRL, 32'd0);
    if (apb_wait_cycles < normal_wait + 1) begin
      fail($sformatf("second CTRL write completed after %0d cycles, other writes after %0d", apb_wait_cycles,
                     normal_wait));
    end

    // RESET_SEEN is write 1 to clear
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_RESET_SEEN]) begin
      fail("RESET_SEEN cleared by a write of 0");
    end
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if (value[STATUS_RESET_SEEN] || !value[STATUS_IDLE]) begin
      fail($sformatf("STATUS after RESET_SEEN clear reads %h", value));
    end

    // counters after a short stream
    program_ring(3, random_data_base(), random_desc_base(), 32'h0000_0001);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 100;
    u_host.bad_to_send = 3;
    u_host.bad_gap = 100;
    source_setup(0, 60, 1, 3, 20);
    start_software();
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'd1, "CTRL with ENABLE");
    run_beats(600, 10000.0);
    drain(20000.0);
    check_counters();
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h0, 4'hF, 1);
    end
    check_counters();
    stop_software();
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    real rise;
    real done;
    watchdog_ns = 60000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_2C0E);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 20;
    u_host.delay_max = 200;
    u_host.ready_policy = READY_RANDOM;
    u_host.ready_percent = 80;
    source_setup(0, 80, 1, 4, 30);
    start_software();
    set_enable(1);
    source_limit = -1;
    source_on = 1;
    wait_slots(8, 5000);

    // during a data write, with an APB read and a completion inside the reset
    stop_software();
    while (!(u_host.in_request && u_host.request_kind == KIND_DATA && u_host.request_beat >= 20)) begin
      @(posedge clk);
    end
    #(0.3);
    assert_resets(1, 0);
    fork
      begin
        #(40.0);
        reg_read(REG_ID, value);
        done = $realtime;
        if (value != ID_VALUE) begin
          fail($sformatf("ID read across rst_n returns %h", value));
        end
      end
      begin
        wait_cycles(20);
        u_host.forced_tag = 0;
        #(100.0 - 20.0 * clk_period);
        rst_n = 1;
        rise = $realtime;
      end
    join
    if (done < rise) begin
      fail("APB read completed while rst_n was asserted");
    end
    wait_cycles(4);
    u_host.armed = 1;
    u_checker.armed = 1;
    check_reset_values(0);
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if (value[STATUS_RESET_SEEN]) begin
      fail("RESET_SEEN does not clear");
    end
    #(300.0);
    if (u_checker.accepted_data.size() != 0) begin
      fail("aggregator beat accepted after rst_n before ENABLE was written");
    end
    start_software();
    set_enable(1);
    wait_slots(8, 5000);

    // at a random point, then an APB access in the first cycle after the reset
    stop_software();
    #(random_range(0, 300) + 0.45);
    assert_resets(1, 0);
    #(80.0);
    @(posedge pclk);
    #(apb_skew);
    rst_n = 1;
    rise = $realtime;
    apb_start_now();
    reg_read(REG_RUN, value);
    if (value != shadow_run) begin
      fail($sformatf("RUN read in the first cycle after rst_n returns %h", value));
    end
    if ($realtime - rise > 6.0 * pclk_period) begin
      fail($sformatf("APB read in the first cycle after rst_n took %0.1f ns", $realtime - rise));
    end
    u_host.armed = 1;
    u_checker.armed = 1;
    reg_expect(REG_CTRL, 32'd0, "CTRL after rst_n");
    start_software();
    set_enable(1);
    wait_slots(6, 5000);
    drain(20000.0);
    check_counters();
    stop_software();
  endtask

  // presetn alone during a data write and during a descriptor write
  task automatic test_reset_apb();
    logic [31:0] value;
    real rise;
    real done;
    logic [12:0] slots_before;
    watchdog_ns = 60000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_A9B0);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 300;
    u_host.delay_max = 500;
    source_setup(0, 100, 1, 4, 50);
    start_software();
    set_enable(1);
    source_limit = -1;
    source_on = 1;
    wait_slots(6, 8000);

    // during a data write, then an APB access in the first cycle after the reset
    stop_software();
    while (!(u_host.in_request && u_host.request_kind == KIND_DATA && u_host.request_beat >= 30)) begin
      @(posedge clk);
    end
    #(0.2);
    assert_resets(0, 1);
    #(90.0);
    @(posedge pclk);
    #(apb_skew);
    presetn = 1;
    rise = $realtime;
    apb_start_now();
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after presetn returns %h", value));
    end
    if ($realtime - rise > 6.0 * pclk_period) begin
      fail($sformatf("APB read in the first cycle after presetn took %0.1f ns", $realtime - rise));
    end
    wait_abort_done(1);
    check_reset_values(1);
    u_host.new_epoch();
    software_next = 0;
    last_prod = 0;
    u_checker.armed = 1;
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_A9B1);
    start_software();
    set_enable(1);
    wait_slots(6, 8000);

    // during a descriptor write held by the controller
    stop_software();
    u_host.hold_descriptor = 1;
    while (!u_host.descriptor_held) begin
      @(posedge clk);
    end
    slots_before = u_host.slots_issued;
    #(0.35);
    assert_resets(0, 1);
    fork
      begin
        #(30.0);
        reg_read(REG_ID, value);
        done = $realtime;
        if (value != ID_VALUE) begin
          fail($sformatf("ID read across presetn returns %h", value));
        end
      end
      begin
        wait_cycles(25);
        u_host.hold_descriptor = 0;
        #(100.0 - 25.0 * clk_period);
        presetn = 1;
        rise = $realtime;
      end
    join
    if (done < rise) begin
      fail("APB read completed while presetn was asserted");
    end
    wait_abort_done(1);
    if (u_host.slots_issued != slots_before + 1) begin
      fail("the descriptor write held at the APB reset was not completed");
    end
    check_reset_values(1);
    u_host.new_epoch();
    software_next = 0;
    last_prod = 0;
    u_checker.armed = 1;
    program_ring(10, random_data_base(), random_desc_base(), 32'h0000_A9B2);
    start_software();
    set_enable(1);
    wait_slots(6, 8000);
    drain(20000.0);
    check_counters();
    stop_software();
  endtask

  // a short stream through the block after a reset
  task automatic short_stream(input int beats);
    program_ring(random_range(1, 4), random_data_base(), random_desc_base(), next_random());
    start_software();
    set_enable(1);
    run_beats(beats, 5000.0);
    drain(10000.0);
    check_counters();
    stop_software();
  endtask

  // both resets at minimum length, from a random state and across a crossing transfer
  task automatic test_reset_both();
    int kind;
    real offset;
    watchdog_ns = 250000.0;
    rst_n = 1;
    presetn = 1;
    source_chaos = 1;
    u_host.chaos = 1;
    apb_chaos = 1;
    #(real'(random_range(200, 400)) + 0.37);
    source_chaos = 0;
    u_host.chaos = 0;
    apb_chaos = 0;
    agg_tvalid = 0;
    apb_sel = 0;
    apb_enable = 0;
    assert_resets(1, 1);
    checks_on = 1;
    #(80.0);
    rst_n = 1;
    presetn = 1;
    u_host.armed = 1;
    repeat (4) @(posedge pclk);
    u_checker.armed = 1;
    #(100.0);
    check_reset_values(1);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 30;
    source_setup(0, 70, 1, 3, 20);
    short_stream(60);

    // sweep the reset edge across one configuration word crossing: both resets at every
    // core cycle, each alone at every second one
    for (int step = 0; step < 84; step++) begin
      if (step < 42) begin
        kind = 0;
        offset = real'(step) * clk_period + 0.25;
      end else begin
        kind = (step < 63) ? 1 : 2;
        offset = real'(2 * ((step - 42) % 21) + kind - 1) * clk_period + 0.25;
      end
      reg_write(REG_CONS_IDX, {19'd0, software_next});
      #(offset);
      assert_resets(kind != 2, kind != 1);
      #(80.0);
      rst_n = 1;
      presetn = 1;
      repeat (4) @(posedge pclk);
      u_host.armed = 1;
      if (kind != 1) begin
        wait_abort_done(0);
      end
      u_host.new_epoch();
      software_next = 0;
      last_prod = 0;
      u_checker.armed = 1;
      reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
      reg_expect(REG_CONS_IDX, 32'd0, "CONS_IDX after reset");
      reg_expect(REG_PROD_IDX, 32'd0, "PROD_IDX after reset");
      short_stream(random_range(10, 40));
    end
  endtask

  // rst_n alone, so that tags and slots start again from 0
  task automatic restart_core();
    assert_resets(1, 0);
    #(100.0);
    rst_n = 1;
    wait_cycles(4);
    u_host.armed = 1;
    u_checker.armed = 1;
    u_host.ready_off = 0;
    u_host.hold_descriptor = 0;
    u_host.held_data_slot = -1;
    u_host.held_descriptor_slot = -1;
    u_host.aim = AIM_NONE;
    u_host.aim_fired = 0;
  endtask

  task automatic wait_dma_valid(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (!dma_tvalid && $realtime < start + limit_ns) begin
      @(posedge clk);
    end
    if (!dma_tvalid) begin
      fail($sformatf("%s: dma_tvalid still low after %0.0f ns", what, limit_ns));
    end
  endtask

  task automatic wait_aim(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (u_host.aim != AIM_NONE && $realtime < start + limit_ns) begin
      @(posedge clk);
    end
    if (u_host.aim != AIM_NONE) begin
      fail($sformatf("%s: the aimed beat never reached the port", what));
      u_host.aim = AIM_NONE;
      u_host.aim_fired = 0;
    end else if (!u_host.aim_met) begin
      fail($sformatf("%s: completion not in the cycle of the aimed beat", what));
    end
  endtask

  // until only the held tags are in flight and the port has been idle for 300 cycles
  task automatic wait_settled(input int held_tags, input real limit_ns, input string what);
    real start;
    int calm;
    start = $realtime;
    calm = 0;
    while (calm < 300) begin
      @(posedge clk);
      if (u_host.in_flight == held_tags && !u_host.in_request && !dma_tvalid) begin
        calm++;
      end else begin
        calm = 0;
      end
      if ($realtime > start + limit_ns) begin
        fail($sformatf("%s: %0d tags in flight after %0.0f ns, expected %0d", what, u_host.in_flight, limit_ns,
                       held_tags));
        break;
      end
    end
  endtask

  task automatic wait_source(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while ((source_offered < source_limit || agg_tvalid) && $realtime < start + limit_ns) begin
      @(posedge clk);
    end
    if (source_offered < source_limit || agg_tvalid) begin
      fail($sformatf("%s: aggregator stalled, %0d of %0d beats offered", what, source_offered, source_limit));
    end
  endtask

  task automatic test_scenarios();
    logic [31:0] value;
    int first;
    int accepted;
    int checked;
    int exact;
    watchdog_ns = 150000.0;
    power_up();
    program_ring(12, random_data_base(), random_desc_base(), 32'h0000_5C01);
    u_host.complete_policy = COMPLETE_RANDOM;
    u_host.delay_min = 1;
    u_host.delay_max = 20;
    source_setup(0, 100, 1, 1, 0);

    // completion for tag 0 while its page waits for dma_tready
    u_host.ready_off = 1;
    u_host.held_data_slot = 0;
    u_host.held_descriptor_slot = 0;
    set_enable(1);
    run_beats(20, 2000.0);
    flush_block();
    wait_dma_valid(2000.0, "early data completion");
    if (dma_tag != 0 || u_host.slots_issued != 0) begin
      fail($sformatf("early data completion: first data request carries tag %0d, expected 0", dma_tag));
    end
    u_host.send_unknown(0);
    #(200.0);
    reg_expect(REG_BAD_CPL_COUNT, 32'd1, "early data completion: completion before the first beat");
    u_host.ready_off = 0;
    wait_slots(1, 2000);
    start_software();

    // enough pages for the free list to come round while tags 0 and 1 stay out
    run_beats(1100, 20000.0);
    wait_settled(2, 10000.0, "early data completion");
    if (u_host.slots_issued < 17) begin
      fail($sformatf("early data completion: only %0d pages, too few to reuse every tag", u_host.slots_issued));
    end
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "early data completion: both completions of page 0 held");
    reg_expect(REG_PROD_IDX, 32'd0, "early data completion: descriptor of slot 0 held");
    u_host.held_data_slot = -1;
    #(300.0);
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "early data completion: data completion of page 0 returned");
    u_host.held_descriptor_slot = -1;
    #(300.0);
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "early data completion: both completions of page 0 returned");
    drain(20000.0);
    check_counters();
    stop_software();

    // descriptor's tag completed with the last data beat
    restart_core();
    u_host.held_descriptor_slot = 0;
    u_host.hold_descriptor = 1;
    u_host.aim_met = 0;
    u_host.aim_tag = 1;
    u_host.aim = AIM_LAST_DATA_BEAT;
    set_enable(1);
    run_beats(20, 2000.0);
    flush_block();
    wait_aim(3000.0, "early descriptor completion");
    while (!u_host.descriptor_held) begin
      @(posedge clk);
    end
    #(200.0);
    reg_expect(REG_BAD_CPL_COUNT, 32'd1, "early descriptor completion: completion before the descriptor's first beat");
    reg_expect(REG_PROD_IDX, 32'd0, "early descriptor completion: descriptor waiting for dma_tready");
    u_host.hold_descriptor = 0;
    wait_slots(1, 2000);
    if (u_host.last_descriptor_tag != 1) begin
      fail($sformatf("early descriptor completion: descriptor of slot 0 carries tag %0d, expected 1",
                     u_host.last_descriptor_tag));
    end
    #(300.0);
    reg_expect(REG_PROD_IDX, 32'd0, "early descriptor completion: descriptor sent, its completion held");
    reg_expect(REG_PAGE_COUNT, 32'd0, "early descriptor completion: descriptor sent, its completion held");
    u_host.held_descriptor_slot = -1;
    #(300.0);
    reg_expect(REG_PROD_IDX, 32'd1, "early descriptor completion: descriptor completed");
    reg_expect(REG_PAGE_COUNT, 32'd1, "early descriptor completion: descriptor completed");

    // completion with its request's first beat, and in the cycle after
    start_software();
    set_enable(1);
    source_limit = source_offered + 600;
    source_on = 1;
    wait_slots(3, 3000);
    u_host.aim_met = 0;
    u_host.aim_tag = -1;
    u_host.aim_kind = KIND_DATA;
    u_host.aim = AIM_FIRST_BEAT;
    wait_aim(3000.0, "first-beat completion of a data write");
    u_host.aim_met = 0;
    u_host.aim_kind = KIND_DESCRIPTOR;
    u_host.aim = AIM_FIRST_BEAT;
    wait_aim(3000.0, "first-beat completion of a descriptor");
    u_host.complete_at_once = 1;
    wait_slots(int'(u_host.slots_issued) + 3, 3000);
    u_host.complete_at_once = 0;
    wait_source(5000.0, "first-beat completion");
    drain(20000.0);
    check_counters();
    stop_software();
    if (u_host.bad_sent != 3) begin
      fail($sformatf("%0d completions sent for tags not in flight, expected 3", u_host.bad_sent));
    end

    // PROD_IDX during a stalled data write
    restart_core();
    set_enable(1);
    source_limit = source_offered + 100;
    source_on = 1;
    while (!(u_host.in_request && u_host.request_kind == KIND_DATA && u_host.request_beat >= 20)) begin
      @(posedge clk);
    end
    u_host.ready_off = 1;
    for (int k = 0; k < 8; k++) begin
      reg_read(REG_PROD_IDX, value);
      if (value != 0) begin
        fail($sformatf("stalled data write: PROD_IDX reads %0d during the data write of slot 0", value));
      end
    end
    u_host.ready_off = 0;
    start_software();
    drain(20000.0);
    check_counters();
    stop_software();

    // block of three pages behind a stalled port
    restart_core();
    u_host.ready_off = 1;
    set_enable(1);
    run_beats(113, 3000.0);
    flush_block();
    #(400.0);
    if (u_host.slots_issued != 0 || u_host.in_request) begin
      fail("stalled block: a request transferred while dma_tready was low");
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_IDLE]) begin
      fail("stalled block: STATUS.IDLE high with three pages waiting for dma_tready");
    end
    first = u_host.page_start.size();
    u_host.ready_off = 0;
    start_software();
    wait_slots(3, 3000);
    if (u_host.page_start.size() != first + 3) begin
      fail($sformatf("stalled block: %0d data writes, expected 3", u_host.page_start.size() - first));
    end else begin
      if (u_host.page_beats[first] != 64 || u_host.page_beats[first + 1] != 64 ||
          u_host.page_beats[first + 2] != 2) begin
        fail($sformatf("stalled block: pages of %0d, %0d and %0d beats, expected 64, 64 and 2",
                       u_host.page_beats[first], u_host.page_beats[first + 1], u_host.page_beats[first + 2]));
      end
      if (u_host.page_flags[first] != 1 || u_host.page_flags[first + 1] != 0 || u_host.page_flags[first + 2] != 2) begin
        fail($sformatf("stalled block: page flags %0d, %0d and %0d, expected 1, 0 and 2", u_host.page_flags[first],
                       u_host.page_flags[first + 1], u_host.page_flags[first + 2]));
      end
      for (int k = 1; k < 3; k++) begin
        if (u_host.page_start[first + k] - u_host.page_start[first + k - 1] != 65.0 * clk_period) begin
          fail($sformatf("stalled block: page %0d starts %0.1f cycles after page %0d, expected 65", k,
                         (u_host.page_start[first + k] - u_host.page_start[first + k - 1]) / clk_period, k - 1));
        end
      end
    end
    drain(20000.0);
    check_counters();
    stop_software();

    // ring of 2 with no consumer write
    restart_core();
    reg_write(REG_RING, 32'd1);
    set_enable(1);
    run_beats(113, 3000.0);
    flush_block();
    wait_slots(2, 3000);
    #(1500.0);
    if (u_host.slots_issued != 2 || u_host.in_request) begin
      fail($sformatf("ring of 2: %0d pages written with CONS_IDX at 0", u_host.slots_issued));
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_IDLE]) begin
      fail("ring of 2: STATUS.IDLE high with a third page waiting for a ring slot");
    end
    reg_expect(REG_PROD_IDX, 32'd2, "ring of 2: both slots written");
    consume_slot(software_next);
    software_next++;
    reg_write(REG_CONS_IDX, 32'd1);
    wait_slots(3, 3000);
    start_software();
    drain(20000.0);
    check_counters();
    stop_software();
    reg_write(REG_RING, 32'd12);

    // descriptor of slot 2 held in a ring of 8
    restart_core();
    reg_write(REG_RING, 32'd3);
    u_host.held_descriptor_slot = 2;
    source_setup(0, 100, 1, 3, 60);
    start_software();
    set_enable(1);
    source_limit = source_offered + 900;
    source_on = 1;
    wait_slots(10, 10000);
    wait_settled(1, 10000.0, "held descriptor");
    if (u_host.slots_issued != 10) begin
      fail($sformatf("held descriptor: %0d slots written with slot 2 unpublished, expected 10",
                     u_host.slots_issued));
    end
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "held descriptor: descriptor completion of slot 2 held");
    reg_expect(REG_PROD_IDX, 32'd2, "held descriptor: descriptor completion of slot 2 held");
    u_host.held_descriptor_slot = -1;
    #(300.0);
    reg_expect(REG_PAGE_COUNT, 32'(u_host.pages_freed), "held descriptor: descriptor completion of slot 2 returned");
    wait_source(20000.0, "held descriptor");
    drain(20000.0);
    check_counters();
    stop_software();

    // descriptor of slot 0 held in a ring of 4
    restart_core();
    reg_write(REG_RING, 32'd2);
    u_host.held_descriptor_slot = 0;
    source_setup(0, 100, 1, 1, 0);
    set_enable(1);
    source_limit = source_offered + 700;
    source_on = 1;
    wait_slots(4, 5000);
    wait_settled(1, 10000.0, "ring of 4");
    while (agg_tready) begin
      @(posedge clk);
    end
    wait_cycles(300);
    accepted = u_checker.accepted_data.size();
    if (u_host.slots_issued != 4 || u_host.pages_freed != 3) begin
      fail($sformatf("ring of 4: %0d slots written and %0d pages freed, expected 4 and 3", u_host.slots_issued,
                     u_host.pages_freed));
    end

    // more than six pages of input means that freed pages were filled again
    $display("ring of 4: %0d input beats accepted with slot 0 unpublished", accepted);
    if (accepted < 400) begin
      fail($sformatf("ring of 4: only %0d input beats accepted before the store filled", accepted));
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_PROD_IDX, 32'd0, "ring of 4: descriptor completion of slot 0 held");
    end
    u_host.held_descriptor_slot = -1;
    #(200.0);
    reg_expect(REG_PROD_IDX, 32'd4, "ring of 4: descriptor completion of slot 0 returned");
    start_software();
    wait_source(20000.0, "ring of 4");
    drain(20000.0);
    check_counters();
    stop_software();
    reg_write(REG_RING, 32'd12);

    // RUN written while ENABLE is clear and the core idle
    checked = u_checker.runs_checked;
    exact = u_checker.runs_exact;
    source_setup(0, 90, 1, 3, 15);
    start_software();
    for (int k = 0; k < 3; k++) begin
      reg_write(REG_RUN, 32'h5C00_0010 + 32'(k));
      set_enable(1);
      run_beats(200, 3000.0);
      drain(20000.0);
      check_counters();
    end
    if (u_checker.runs_exact - exact != u_checker.runs_checked - checked || u_checker.runs_checked - checked < 6) begin
      fail($sformatf("RUN while idle: %0d blocks checked, %0d of them exactly", u_checker.runs_checked - checked,
                     u_checker.runs_exact - exact));
    end

    // RUN changed while a block waits for its close behind a full page store. Five pages go first,
    // so that the block's second page finds none free and the framer stops near the block's end.
    source_setup(0, 100, 1, 1, 0);
    for (int beats = 56; beats <= 62; beats++) begin
      u_host.ready_off = 1;
      reg_write(REG_RUN, 32'h5C00_0200 + 32'(2 * beats));
      set_enable(1);
      run_beats(282, 3000.0);
      current_orbit = current_orbit + 1;
      run_beats(beats, 3000.0);
      reg_write(REG_RUN, 32'h5C00_0201 + 32'(2 * beats));
      #(200.0);
      current_orbit = current_orbit + 1;
      source_limit = source_offered + 8;
      source_on = 1;
      #(300.0);
      u_host.ready_off = 0;
      wait_source(3000.0, "RUN behind a full store");
      drain(20000.0);
      check_counters();
    end

    // RUN written while blocks follow each other behind a slow port
    checked = u_checker.runs_checked;
    exact = u_checker.runs_exact;
    u_host.ready_policy = READY_RANDOM;
    u_host.ready_percent = 50;
    source_setup(0, 100, 1, 2, 12);
    set_enable(1);
    fork
      run_beats(3000, 20000.0);
      for (int k = 0; k < 12; k++) begin
        #(random_range(200, 400));
        reg_write(REG_RUN, 32'h5C00_0100 + 32'(k));
      end
    join
    drain(20000.0);
    check_counters();
    stop_software();
    $display("RUN checked in %0d headers while enabled, %0d of them outside the crossing's latency",
             u_checker.runs_checked - checked, u_checker.runs_exact - exact);
    if (u_checker.runs_exact - exact < 20) begin
      fail("RUN while enabled: too few blocks opened away from a RUN write");
    end
  endtask

  initial begin
    #0.01;
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "completions": test_completions();
      "ring": test_ring();
      "control": test_control();
      "status": test_status();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "scenarios": test_scenarios();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("STATUS reads with the DMA port busy through the snapshot window: %0d", idle_busy_reads);
    finish_bench();
  end

endmodule
