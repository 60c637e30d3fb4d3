module obb #(
  parameter integer PAGES = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire [511:0] agg_tdata,
  input  wire [7:0]   agg_tkeep,
  input  wire         agg_tlast,
  input  wire [43:0]  agg_tuser,
  input  wire         agg_tvalid,
  output wire         agg_tready,

  output wire [511:0] dma_tdata,
  output wire [63:0]  dma_tkeep,
  output wire         dma_tlast,
  output wire         dma_tvalid,
  input  wire         dma_tready,
  output wire [63:0]  dma_addr,
  output wire [12:0]  dma_len,
  output wire [4:0]   dma_tag,
  input  wire         dma_cpl_valid,
  input  wire [4:0]   dma_cpl_tag,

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

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  wire         pclk_int;

  wire         core_rst;
  wire         cfg_enable;
  wire         cfg_flush;
  wire [31:0]  cfg_run;
  wire [3:0]   cfg_ring_log2;
  wire [51:0]  cfg_data_base;
  wire [58:0]  cfg_desc_base;
  wire [12:0]  cfg_cons_idx;
  wire         abort;

  wire         front_idle;
  wire [31:0]  orbit_count;
  wire         back_quiet;
  wire         back_idle;
  wire [12:0]  prod_idx;
  wire [31:0]  page_count;
  wire [15:0]  bad_cpl_count;

  wire         blk_valid;
  wire         blk_ready;
  wire [511:0] blk_data;
  wire         blk_first;
  wire         blk_last;
  wire [31:0]  blk_orbit;

  // the chains are stitched after synthesis
  assign scan_out = 16'd0;

  obb_clock_mux u_pclk_mux (
    .functional_clk(pclk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(pclk_int)
  );

  obb_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk_int),
    .presetn(presetn),
    .test_mode(test_mode),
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
    .core_rst(core_rst),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_run(cfg_run),
    .cfg_ring_log2(cfg_ring_log2),
    .cfg_data_base(cfg_data_base),
    .cfg_desc_base(cfg_desc_base),
    .cfg_cons_idx(cfg_cons_idx),
    .abort(abort),
    .front_idle(front_idle),
    .orbit_count(orbit_count),
    .back_quiet(back_quiet),
    .back_idle(back_idle),
    .prod_idx(prod_idx),
    .page_count(page_count),
    .bad_cpl_count(bad_cpl_count)
  );

  obb_front u_front (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .agg_tdata(agg_tdata),
    .agg_tkeep(agg_tkeep),
    .agg_tlast(agg_tlast),
    .agg_tuser(agg_tuser),
    .agg_tvalid(agg_tvalid),
    .agg_tready(agg_tready),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_run(cfg_run),
    .abort(abort),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_first(blk_first),
    .blk_last(blk_last),
    .blk_orbit(blk_orbit),
    .front_idle(front_idle),
    .orbit_count(orbit_count)
  );

  obb_back #(
    .PAGES(PAGES)
  ) u_back (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_first(blk_first),
    .blk_last(blk_last),
    .blk_orbit(blk_orbit),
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
    .cfg_ring_log2(cfg_ring_log2),
    .cfg_data_base(cfg_data_base),
    .cfg_desc_base(cfg_desc_base),
    .cfg_cons_idx(cfg_cons_idx),
    .abort(abort),
    .back_quiet(back_quiet),
    .back_idle(back_idle),
    .prod_idx(prod_idx),
    .page_count(page_count),
    .bad_cpl_count(bad_cpl_count)
  );

endmodule
