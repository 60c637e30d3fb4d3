module obb_back #(
  parameter integer PAGES = 6
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,
  input  wire         blk_valid,
  output wire         blk_ready,
  input  wire [511:0] blk_data,
  input  wire         blk_first,
  input  wire         blk_last,
  input  wire [31:0]  blk_orbit,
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
  input  wire [3:0]   cfg_ring_log2,
  input  wire [51:0]  cfg_data_base,
  input  wire [58:0]  cfg_desc_base,
  input  wire [12:0]  cfg_cons_idx,
  input  wire         abort,
  output wire         back_quiet,
  output wire         back_idle,
  output wire [12:0]  prod_idx,
  output wire [31:0]  page_count,
  output wire [15:0]  bad_cpl_count
);

  wire                 take_next;
  wire                 take_free;
  wire                 next_valid;
  wire [PAGES-1:0]     next_page;
  wire                 free_any;
  wire [PAGES-1:0]     free_pick;
  wire [PAGES-1:0]     write_enable;
  wire [5:0]           write_address;
  wire [511:0]         write_data;
  wire                 close_valid;
  wire [PAGES-1:0]     close_page;
  wire [5:0]           close_last_beat;
  wire                 close_first;
  wire                 close_last;
  wire [31:0]          close_orbit;
  wire [PAGES-1:0]     read_enable;
  wire [5:0]           read_address;
  wire [PAGES*512-1:0] read_data;
  wire                 queue_valid;
  wire [PAGES-1:0]     queue_page;
  wire                 commit;
  wire [12:0]          commit_slot;
  wire                 descriptor_take;
  wire [4:0]           tag_head;
  wire [PAGES*6-1:0]   page_last_beat;
  wire [PAGES*32-1:0]  page_orbit;
  wire [PAGES-1:0]     page_first;
  wire [PAGES-1:0]     page_last;
  wire [PAGES*13-1:0]  page_slot;
  wire [PAGES*5-1:0]   page_data_tag;
  wire [PAGES-1:0]     descriptor_oldest;
  wire                 commit_valid;
  wire [2:0]           commit_page;
  wire [5:0]           commit_last_beat;
  wire                 commit_take;
  wire                 advance;
  wire                 macro_valid;
  wire                 macro_first;
  wire                 macro_descriptor;
  wire [2:0]           macro_page;
  wire                 capture_valid;
  wire                 capture_first;
  wire                 capture_descriptor;
  wire [2:0]           capture_page;
  wire [95:0]          descriptor_data;
  wire                 output_valid;
  wire [511:0]         output_data;
  wire                 output_first;
  wire                 output_last;
  wire                 output_descriptor;
  wire [63:0]          request_addr;
  wire [12:0]          request_len;
  wire [4:0]           request_tag;
  wire                 completion_valid;
  wire [4:0]           completion_tag;
  wire                 issue_valid;
  wire [4:0]           issue_tag;
  wire                 pages_free;
  wire                 tags_in_flight;
  wire                 reader_busy;
  wire                 egress_busy;

  reg quiet;
  reg idle;

  obb_page_writer #(
    .PAGES(PAGES)
  ) u_page_writer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_first(blk_first),
    .blk_last(blk_last),
    .blk_orbit(blk_orbit),
    .next_valid(next_valid),
    .next_page(next_page),
    .free_any(free_any),
    .free_pick(free_pick),
    .take_next(take_next),
    .take_free(take_free),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .close_valid(close_valid),
    .close_page(close_page),
    .close_last_beat(close_last_beat),
    .close_first(close_first),
    .close_last(close_last),
    .close_orbit(close_orbit)
  );

  obb_page_store #(
    .PAGES(PAGES)
  ) u_page_store (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  obb_allocator #(
    .PAGES(PAGES)
  ) u_allocator (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .take_next(take_next),
    .take_free(take_free),
    .next_valid(next_valid),
    .next_page(next_page),
    .free_any(free_any),
    .free_pick(free_pick),
    .close_valid(close_valid),
    .close_page(close_page),
    .close_last_beat(close_last_beat),
    .close_first(close_first),
    .close_last(close_last),
    .close_orbit(close_orbit),
    .queue_valid(queue_valid),
    .queue_page(queue_page),
    .commit(commit),
    .commit_slot(commit_slot),
    .descriptor_take(descriptor_take),
    .descriptor_page(capture_page),
    .tag_head(tag_head),
    .page_last_beat(page_last_beat),
    .page_orbit(page_orbit),
    .page_first(page_first),
    .page_last(page_last),
    .page_slot(page_slot),
    .page_data_tag(page_data_tag),
    .descriptor_oldest(descriptor_oldest),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .pages_free(pages_free),
    .tags_in_flight(tags_in_flight),
    .page_count(page_count),
    .bad_cpl_count(bad_cpl_count)
  );

  obb_dma_writer #(
    .PAGES(PAGES)
  ) u_dma_writer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .abort(abort),
    .cfg_ring_log2(cfg_ring_log2),
    .cfg_data_base(cfg_data_base),
    .cfg_desc_base(cfg_desc_base),
    .cfg_cons_idx(cfg_cons_idx),
    .queue_valid(queue_valid),
    .queue_page(queue_page),
    .commit(commit),
    .commit_slot(commit_slot),
    .descriptor_take(descriptor_take),
    .tag_head(tag_head),
    .page_last_beat(page_last_beat),
    .page_orbit(page_orbit),
    .page_first(page_first),
    .page_last(page_last),
    .page_slot(page_slot),
    .page_data_tag(page_data_tag),
    .descriptor_oldest(descriptor_oldest),
    .commit_valid(commit_valid),
    .commit_page(commit_page),
    .commit_last_beat(commit_last_beat),
    .commit_take(commit_take),
    .advance(advance),
    .macro_valid(macro_valid),
    .macro_first(macro_first),
    .macro_descriptor(macro_descriptor),
    .macro_page(macro_page),
    .capture_valid(capture_valid),
    .capture_first(capture_first),
    .capture_descriptor(capture_descriptor),
    .descriptor_data(descriptor_data),
    .request_addr(request_addr),
    .request_len(request_len),
    .request_tag(request_tag),
    .prod_idx(prod_idx)
  );

  obb_page_reader #(
    .PAGES(PAGES)
  ) u_page_reader (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .abort(abort),
    .advance(advance),
    .commit_valid(commit_valid),
    .commit_page(commit_page),
    .commit_last_beat(commit_last_beat),
    .commit_take(commit_take),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .macro_valid(macro_valid),
    .macro_first(macro_first),
    .macro_descriptor(macro_descriptor),
    .macro_page(macro_page),
    .capture_valid(capture_valid),
    .capture_first(capture_first),
    .capture_descriptor(capture_descriptor),
    .capture_page(capture_page),
    .descriptor_data(descriptor_data),
    .output_valid(output_valid),
    .output_data(output_data),
    .output_first(output_first),
    .output_last(output_last),
    .output_descriptor(output_descriptor),
    .busy(reader_busy)
  );

  obb_egress u_egress (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .abort(abort),
    .advance(advance),
    .output_valid(output_valid),
    .output_data(output_data),
    .output_first(output_first),
    .output_last(output_last),
    .output_descriptor(output_descriptor),
    .request_addr(request_addr),
    .request_len(request_len),
    .request_tag(request_tag),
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
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .busy(egress_busy)
  );

  // status: every held page is freed only after both of its completions, so a
  // back end with every page free has nothing on the port either
  always @(posedge clk) begin
    if (rst) begin
      quiet <= 1'b1;
      idle <= 1'b1;
    end else begin
      quiet <= ~(reader_busy | egress_busy | tags_in_flight);
      idle <= pages_free;
    end
  end

  assign back_quiet = quiet;
  assign back_idle = idle;

endmodule
