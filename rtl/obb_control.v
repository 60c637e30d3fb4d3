module obb_control (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         test_mode,

  input  wire [11:0]  apb_addr,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  input  wire [3:0]   apb_strb,
  input  wire [2:0]   apb_prot,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr,

  output wire         core_rst,
  output wire         cfg_enable,
  output wire         cfg_flush,
  output wire [31:0]  cfg_run,
  output wire [3:0]   cfg_ring_log2,
  output wire [51:0]  cfg_data_base,
  output wire [58:0]  cfg_desc_base,
  output wire [12:0]  cfg_cons_idx,
  output wire         abort,

  input  wire         front_idle,
  input  wire [31:0]  orbit_count,
  input  wire         back_quiet,
  input  wire         back_idle,
  input  wire [12:0]  prod_idx,
  input  wire [31:0]  page_count,
  input  wire [15:0]  bad_cpl_count
);

  localparam integer CONFIG_WIDTH = 162;
  localparam integer STATUS_WIDTH = 96;
  localparam [3:0] RING_LOG2_RESET = 4'd4;
  localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {124'd0, RING_LOG2_RESET, 34'd0};

  wire                    core_crossing_rst;
  wire                    apb_rst;
  wire                    apb_core_rst;
  wire                    apb_crossing_rst;

  wire                    config_load;
  wire [CONFIG_WIDTH-1:0] config_word;
  wire                    config_ready;
  wire                    config_valid;
  wire [CONFIG_WIDTH-1:0] config_held;

  wire                    status_ready;
  wire [STATUS_WIDTH-1:0] status_word;
  wire                    status_valid;
  wire [STATUS_WIDTH-1:0] status_held;
  reg                     core_reset_flag;
  wire                    core_idle;

  obb_reset_ctrl u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .back_quiet(back_quiet),
    .core_rst(core_rst),
    .abort(abort),
    .core_crossing_rst(core_crossing_rst),
    .apb_rst(apb_rst),
    .apb_core_rst(apb_core_rst),
    .apb_crossing_rst(apb_crossing_rst)
  );

  obb_apb_regs u_regs (
    .pclk(pclk),
    .rst(apb_rst),
    .core_rst(apb_core_rst),
    .test_mode(test_mode),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .config_load(config_load),
    .config_word(config_word),
    .config_ready(config_ready),
    .status_valid(status_valid),
    .status_word(status_held)
  );

  // configuration into the core
  // the core takes no word during an abort, because the request in progress on the
  // DMA port must finish with the ring and bases that it started with.
  obb_cdc_word #(
    .WIDTH(CONFIG_WIDTH),
    .REQUEST_STAGES(3),
    .ACKNOWLEDGE_STAGES(2),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_cdc (
    .test_mode(test_mode),
    .source_clk(pclk),
    .source_rst(apb_crossing_rst),
    .source_load(config_load),
    .source_data(config_word),
    .source_ready(config_ready),
    .destination_clk(clk),
    .destination_rst(core_crossing_rst),
    .destination_data_rst(core_rst),
    .destination_accept(~abort),
    .destination_valid(config_valid),
    .destination_data(config_held)
  );

  assign cfg_enable = config_held[0];
  assign cfg_run = config_held[33:2];
  assign cfg_ring_log2 = config_held[37:34];
  assign cfg_data_base = config_held[89:38];
  assign cfg_desc_base = config_held[148:90];
  assign cfg_cons_idx = config_held[161:149];

  // FLUSH acts in the first cycle of its word, together with the word's ENABLE
  assign cfg_flush = config_valid & config_held[1];

  // status out of the core
  // the flag tells the apb side that the core was reset since the last snapshot, so
  // RESET_SEEN also follows the reset at the end of an abort.
  always @(posedge clk) begin
    if (core_crossing_rst | core_rst) begin
      core_reset_flag <= 1'b1;
    end else if (status_ready) begin
      core_reset_flag <= 1'b0;
    end
  end

  assign core_idle = front_idle & back_idle & ~abort;

  assign status_word = {
    bad_cpl_count,
    page_count,
    orbit_count,
    prod_idx,
    core_reset_flag,
    abort,
    core_idle
  };

  obb_cdc_word #(
    .WIDTH(STATUS_WIDTH),
    .REQUEST_STAGES(2),
    .ACKNOWLEDGE_STAGES(3),
    .RESET_VALUE({STATUS_WIDTH{1'b0}})
  ) u_status_cdc (
    .test_mode(test_mode),
    .source_clk(clk),
    .source_rst(core_crossing_rst),
    .source_load(status_ready),
    .source_data(status_word),
    .source_ready(status_ready),
    .destination_clk(pclk),
    .destination_rst(apb_crossing_rst),
    .destination_data_rst(apb_crossing_rst),
    .destination_accept(1'b1),
    .destination_valid(status_valid),
    .destination_data(status_held)
  );

endmodule
