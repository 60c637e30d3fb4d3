module obb_apb_regs (
  input  wire         pclk,
  input  wire         rst,
  input  wire         core_rst,
  input  wire         test_mode,

  input  wire [11:0]  apb_addr,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  input  wire [3:0]   apb_strb,
  output reg  [31:0]  apb_rdata,
  output wire         apb_ready,
  output reg          apb_slverr,

  output wire         config_load,
  output wire [161:0] config_word,
  input  wire         config_ready,

  input  wire         status_valid,
  input  wire [95:0]  status_word
);

  localparam [3:0] INDEX_ID = 4'd0;
  localparam [3:0] INDEX_CTRL = 4'd1;
  localparam [3:0] INDEX_STATUS = 4'd2;
  localparam [3:0] INDEX_RUN = 4'd3;
  localparam [3:0] INDEX_RING = 4'd4;
  localparam [3:0] INDEX_DATA_BASE_LO = 4'd5;
  localparam [3:0] INDEX_DATA_BASE_HI = 4'd6;
  localparam [3:0] INDEX_DESC_BASE_LO = 4'd7;
  localparam [3:0] INDEX_DESC_BASE_HI = 4'd8;
  localparam [3:0] INDEX_CONS_IDX = 4'd9;
  localparam [3:0] INDEX_PROD_IDX = 4'd10;
  localparam [3:0] INDEX_ORBIT_COUNT = 4'd11;
  localparam [3:0] INDEX_PAGE_COUNT = 4'd12;
  localparam [3:0] INDEX_BAD_CPL_COUNT = 4'd13;

  localparam [31:0] BLOCK_ID = 32'h0B0B_0100;
  localparam [3:0] RING_LOG2_RESET = 4'd4;
  localparam [3:0] RING_LOG2_MAX = 4'd12;

  reg         enable;
  reg         flush_request;
  reg [31:0]  run;
  reg [3:0]   ring_log2;
  reg [31:12] data_base_low;
  reg [31:0]  data_base_high;
  reg [31:5]  desc_base_low;
  reg [31:0]  desc_base_high;
  reg [12:0]  cons_idx;
  reg         reset_seen;

  reg         config_dirty;
  reg         ctrl_written;
  reg         ctrl_in_flight;
  wire        ctrl_pending;

  wire        any_rst;
  wire [3:0]  index;
  wire        in_map;
  wire        read_only;
  wire        ring_illegal;
  wire        error;
  wire        access;
  wire        ctrl_stall;
  wire        complete;
  reg         response_ready;
  wire        write_ok;
  wire        read_done;
  wire        write_ctrl;
  wire        write_status;
  wire        write_run;
  wire        write_ring;
  wire        write_data_base_low;
  wire        write_data_base_high;
  wire        write_desc_base_low;
  wire        write_desc_base_high;
  wire        write_cons_idx;
  wire        write_core_bound;
  wire        flush_write;
  wire        reset_seen_clear;
  wire        reset_seen_set;
  reg  [31:0] read_value;

  wire        run_clk;
  wire        data_base_low_clk;
  wire        data_base_high_clk;
  wire        desc_base_low_clk;
  wire        desc_base_high_clk;
  wire        rdata_clk;

  wire        status_idle;
  wire        status_abort;
  wire        status_core_reset;
  wire [12:0] status_prod_idx;
  wire [31:0] status_orbit_count;
  wire [31:0] status_page_count;
  wire [15:0] status_bad_cpl_count;

  assign any_rst = rst | core_rst;

  // status snapshot fields
  assign status_idle = status_word[0];
  assign status_abort = status_word[1];
  assign status_core_reset = status_word[2];
  assign status_prod_idx = status_word[15:3];
  assign status_orbit_count = status_word[47:16];
  assign status_page_count = status_word[79:48];
  assign status_bad_cpl_count = status_word[95:80];

  // address decode
  assign index = apb_addr[5:2];
  assign in_map = (apb_addr[11:6] == 6'd0) & (apb_addr[1:0] == 2'd0) & (index <= INDEX_BAD_CPL_COUNT);
  assign read_only = (index == INDEX_ID) | (index >= INDEX_PROD_IDX);
  assign ring_illegal = (index == INDEX_RING) & apb_strb[0] & ((apb_wdata[3:0] == 4'd0) | (apb_wdata[3:0] > RING_LOG2_MAX));
  assign error = ~in_map | (apb_write & (read_only | ring_illegal));

  // transfer control
  // the response is decided one cycle ahead, and a write takes effect in the cycle that
  // apb_ready shows it. A reset in between withdraws the response, and the transfer is
  // taken again once the reset has ended.
  assign ctrl_pending = ctrl_written | ctrl_in_flight;
  assign access = apb_sel & apb_enable & ~response_ready;
  assign ctrl_stall = apb_write & in_map & (index == INDEX_CTRL) & ctrl_pending;
  assign complete = access & ~ctrl_stall;
  assign read_done = complete & ~apb_write;
  assign apb_ready = response_ready & ~any_rst;
  assign write_ok = apb_ready & apb_write & ~error;

  assign write_ctrl = write_ok & (index == INDEX_CTRL);
  assign write_status = write_ok & (index == INDEX_STATUS);
  assign write_run = write_ok & (index == INDEX_RUN);
  assign write_ring = write_ok & (index == INDEX_RING);
  assign write_data_base_low = write_ok & (index == INDEX_DATA_BASE_LO);
  assign write_data_base_high = write_ok & (index == INDEX_DATA_BASE_HI);
  assign write_desc_base_low = write_ok & (index == INDEX_DESC_BASE_LO);
  assign write_desc_base_high = write_ok & (index == INDEX_DESC_BASE_HI);
  assign write_cons_idx = write_ok & (index == INDEX_CONS_IDX);
  assign write_core_bound = write_ok & (index != INDEX_STATUS);
  assign flush_write = write_ctrl & apb_strb[0] & apb_wdata[1];

  always @(posedge pclk) begin
    if (any_rst) begin
      response_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      response_ready <= complete;
      apb_slverr <= complete & error;
    end
  end

  // read data
  always @(*) begin
    case (index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_CTRL: read_value = {31'd0, enable};
      INDEX_STATUS: read_value = {28'd0, ctrl_pending, reset_seen, status_abort, status_idle};
      INDEX_RUN: read_value = run;
      INDEX_RING: read_value = {28'd0, ring_log2};
      INDEX_DATA_BASE_LO: read_value = {data_base_low, 12'd0};
      INDEX_DATA_BASE_HI: read_value = data_base_high;
      INDEX_DESC_BASE_LO: read_value = {desc_base_low, 5'd0};
      INDEX_DESC_BASE_HI: read_value = desc_base_high;
      INDEX_CONS_IDX: read_value = {19'd0, cons_idx};
      INDEX_PROD_IDX: read_value = {19'd0, status_prod_idx};
      INDEX_ORBIT_COUNT: read_value = status_orbit_count;
      INDEX_PAGE_COUNT: read_value = status_page_count;
      INDEX_BAD_CPL_COUNT: read_value = {16'd0, status_bad_cpl_count};
      default: read_value = 32'd0;
    endcase
  end

  obb_clock_gate u_rdata_gate (
    .clk(pclk),
    .enable(read_done),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    apb_rdata <= in_map ? read_value : 32'd0;
  end

  // ctrl
  always @(posedge pclk) begin
    if (any_rst) begin
      enable <= 1'b0;
    end else if (write_ctrl & apb_strb[0]) begin
      enable <= apb_wdata[0];
    end
  end

  // status
  assign reset_seen_set = status_valid & status_core_reset;
  assign reset_seen_clear = write_status & apb_strb[0] & apb_wdata[2];

  always @(posedge pclk) begin
    if (any_rst | reset_seen_set) begin
      reset_seen <= 1'b1;
    end else if (reset_seen_clear) begin
      reset_seen <= 1'b0;
    end
  end

  // run
  obb_clock_gate u_run_gate (
    .clk(pclk),
    .enable(write_run | rst),
    .test_enable(test_mode),
    .gated_clk(run_clk)
  );

  always @(posedge run_clk) begin
    if (rst) begin
      run <= 32'd0;
    end else begin
      if (apb_strb[0]) run[7:0] <= apb_wdata[7:0];
      if (apb_strb[1]) run[15:8] <= apb_wdata[15:8];
      if (apb_strb[2]) run[23:16] <= apb_wdata[23:16];
      if (apb_strb[3]) run[31:24] <= apb_wdata[31:24];
    end
  end

  // ring
  always @(posedge pclk) begin
    if (rst) begin
      ring_log2 <= RING_LOG2_RESET;
    end else if (write_ring & apb_strb[0]) begin
      ring_log2 <= apb_wdata[3:0];
    end
  end

  // data base
  obb_clock_gate u_data_base_low_gate (
    .clk(pclk),
    .enable(write_data_base_low | rst),
    .test_enable(test_mode),
    .gated_clk(data_base_low_clk)
  );

  always @(posedge data_base_low_clk) begin
    if (rst) begin
      data_base_low <= 20'd0;
    end else begin
      if (apb_strb[1]) data_base_low[15:12] <= apb_wdata[15:12];
      if (apb_strb[2]) data_base_low[23:16] <= apb_wdata[23:16];
      if (apb_strb[3]) data_base_low[31:24] <= apb_wdata[31:24];
    end
  end

  obb_clock_gate u_data_base_high_gate (
    .clk(pclk),
    .enable(write_data_base_high | rst),
    .test_enable(test_mode),
    .gated_clk(data_base_high_clk)
  );

  always @(posedge data_base_high_clk) begin
    if (rst) begin
      data_base_high <= 32'd0;
    end else begin
      if (apb_strb[0]) data_base_high[7:0] <= apb_wdata[7:0];
      if (apb_strb[1]) data_base_high[15:8] <= apb_wdata[15:8];
      if (apb_strb[2]) data_base_high[23:16] <= apb_wdata[23:16];
      if (apb_strb[3]) data_base_high[31:24] <= apb_wdata[31:24];
    end
  end

  // descriptor base
  obb_clock_gate u_desc_base_low_gate (
    .clk(pclk),
    .enable(write_desc_base_low | rst),
    .test_enable(test_mode),
    .gated_clk(desc_base_low_clk)
  );

  always @(posedge desc_base_low_clk) begin
    if (rst) begin
      desc_base_low <= 27'd0;
    end else begin
      if (apb_strb[0]) desc_base_low[7:5] <= apb_wdata[7:5];
      if (apb_strb[1]) desc_base_low[15:8] <= apb_wdata[15:8];
      if (apb_strb[2]) desc_base_low[23:16] <= apb_wdata[23:16];
      if (apb_strb[3]) desc_base_low[31:24] <= apb_wdata[31:24];
    end
  end

  obb_clock_gate u_desc_base_high_gate (
    .clk(pclk),
    .enable(write_desc_base_high | rst),
    .test_enable(test_mode),
    .gated_clk(desc_base_high_clk)
  );

  always @(posedge desc_base_high_clk) begin
    if (rst) begin
      desc_base_high <= 32'd0;
    end else begin
      if (apb_strb[0]) desc_base_high[7:0] <= apb_wdata[7:0];
      if (apb_strb[1]) desc_base_high[15:8] <= apb_wdata[15:8];
      if (apb_strb[2]) desc_base_high[23:16] <= apb_wdata[23:16];
      if (apb_strb[3]) desc_base_high[31:24] <= apb_wdata[31:24];
    end
  end

  // consumer index
  always @(posedge pclk) begin
    if (any_rst) begin
      cons_idx <= 13'd0;
    end else if (write_cons_idx) begin
      if (apb_strb[0]) cons_idx[7:0] <= apb_wdata[7:0];
      if (apb_strb[1]) cons_idx[12:8] <= apb_wdata[12:8];
    end
  end

  // configuration word
  // either reset marks the word dirty, so the core receives the registers that an
  // rst_n alone kept as soon as both halves of the crossing are out of reset.
  assign config_load = config_dirty & config_ready;

  assign config_word = {
    cons_idx,
    desc_base_high,
    desc_base_low,
    data_base_high,
    data_base_low,
    ring_log2,
    run,
    flush_request,
    enable
  };

  always @(posedge pclk) begin
    if (any_rst) begin
      config_dirty <= 1'b1;
      ctrl_written <= 1'b0;
      ctrl_in_flight <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      config_dirty <= write_core_bound | (config_dirty & ~config_ready);
      ctrl_written <= write_ctrl | (ctrl_written & ~config_ready);
      flush_request <= flush_write | (flush_request & ~config_ready);
      if (config_load) begin
        ctrl_in_flight <= ctrl_written;
      end else if (config_ready) begin
        ctrl_in_flight <= 1'b0;
      end
    end
  end

  // ctrl ordering invariants
  always @(posedge pclk) begin
    if (!any_rst) begin
      assert (!(write_ctrl && ctrl_pending));
      assert (!flush_request || ctrl_written);
    end
  end

endmodule
