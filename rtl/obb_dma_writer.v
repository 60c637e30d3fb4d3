module obb_dma_writer #(
  parameter integer PAGES = 6
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                test_mode,
  input  wire                abort,
  input  wire [3:0]          cfg_ring_log2,
  input  wire [51:0]         cfg_data_base,
  input  wire [58:0]         cfg_desc_base,
  input  wire [12:0]         cfg_cons_idx,
  input  wire                queue_valid,
  input  wire [PAGES-1:0]    queue_page,
  output wire                commit,
  output wire [12:0]         commit_slot,
  output wire                descriptor_take,
  input  wire [4:0]          tag_head,
  input  wire [PAGES*6-1:0]  page_last_beat,
  input  wire [PAGES*32-1:0] page_orbit,
  input  wire [PAGES-1:0]    page_first,
  input  wire [PAGES-1:0]    page_last,
  input  wire [PAGES*13-1:0] page_slot,
  input  wire [PAGES*5-1:0]  page_data_tag,
  input  wire [PAGES-1:0]    descriptor_oldest,
  output reg                 commit_valid,
  output reg  [2:0]          commit_page,
  output reg  [5:0]          commit_last_beat,
  input  wire                commit_take,
  input  wire                advance,
  input  wire                macro_valid,
  input  wire                macro_first,
  input  wire                macro_descriptor,
  input  wire [2:0]          macro_page,
  input  wire                capture_valid,
  input  wire                capture_first,
  input  wire                capture_descriptor,
  output wire [95:0]         descriptor_data,
  output reg  [63:0]         request_addr,
  output reg  [12:0]         request_len,
  output reg  [4:0]          request_tag,
  output wire [12:0]         prod_idx
);


  reg  [12:0]      slots_taken;
  reg  [12:0]      published_slots;
  reg  [12:0]      ring_fill;
  reg  [12:0]      credit_cons;
  reg  [12:0]      ring_upper;
  reg  [2:0]       queue_index;
  reg  [5:0]       queue_last_beat;
  reg  [12:0]      capture_slot;
  reg  [12:0]      capture_ring_slot;
  reg  [6:0]       capture_beats;
  reg  [4:0]       capture_data_tag;
  reg  [31:0]      capture_orbit;
  reg              capture_first_page;
  reg              capture_last_page;
  reg  [PAGES-1:0] snapshot_oldest;
  reg  [12:0]      snapshot_slots;
  reg  [12:0]      oldest_slot;
  reg  [12:0]      producer;

  wire        credit;
  wire        lookup_clk;
  wire        lookup_load;
  wire        request_clk;
  wire        request_load;
  wire [12:0] ring_used;
  wire [12:0] ring_size;
  wire [12:0] macro_slot;
  wire [5:0]  macro_last_beat;
  wire [51:0] data_address;
  wire [58:0] descriptor_address;

  // ring credit
  always @(posedge clk) begin : ring_mask
    integer i;

    for (i = 0; i < 13; i = i + 1) begin
      ring_upper[i] <= (i >= cfg_ring_log2);
    end
  end

  // ring_fill is a cycle old, which is safe because a commit fills the commit
  // register and so blocks the commit in the cycle after it
  always @(posedge clk) begin
    ring_fill <= slots_taken - cfg_cons_idx;
    credit_cons <= cfg_cons_idx;
  end

  assign credit = ~|(ring_fill & ring_upper);
  assign descriptor_take = advance & capture_valid & capture_descriptor;

  // a descriptor waiting in the capture stage holds the commit back without
  // looking at advance, because both take a tag and advance has a wide fanout
  assign commit = queue_valid & ~commit_valid & credit & ~abort & ~(capture_valid & capture_descriptor);
  assign commit_slot = slots_taken;

  // commit register
  always @* begin : queue_select
    integer i;

    queue_index = 3'd0;
    queue_last_beat = 6'd0;
    for (i = 0; i < PAGES; i = i + 1) begin
      if (queue_page[i]) begin
        queue_index = queue_index | i[2:0];
        queue_last_beat = queue_last_beat | page_last_beat[i*6 +: 6];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slots_taken <= 13'd0;
      commit_valid <= 1'b0;
      commit_page <= 3'd0;
      commit_last_beat <= 6'd0;
    end else begin
      if (commit) begin
        slots_taken <= slots_taken + 13'd1;
        commit_valid <= 1'b1;
        commit_page <= queue_index;
        commit_last_beat <= queue_last_beat;
      end else if (commit_take) begin
        commit_valid <= 1'b0;
      end
    end
  end

  // page fields looked up one stage ahead of the output register
  assign macro_slot = page_slot[macro_page*13 +: 13];
  assign macro_last_beat = page_last_beat[macro_page*6 +: 6];
  assign lookup_load = advance & macro_valid & (macro_first | macro_descriptor);

  obb_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_load | rst),
    .test_enable(test_mode),
    .gated_clk(lookup_clk)
  );

  always @(posedge lookup_clk) begin
    capture_slot <= macro_slot;
    capture_ring_slot <= macro_slot & ~ring_upper;
    capture_beats <= {1'b0, macro_last_beat} + 7'd1;
    capture_data_tag <= page_data_tag[macro_page*5 +: 5];
    capture_orbit <= page_orbit[macro_page*32 +: 32];
    capture_first_page <= page_first[macro_page];
    capture_last_page <= page_last[macro_page];
  end

  // request sideband, aligned with the output register
  assign data_address = cfg_data_base + {39'd0, capture_ring_slot};
  assign descriptor_address = cfg_desc_base + {46'd0, capture_ring_slot};
  assign request_load = advance & capture_valid & (capture_first | capture_descriptor);

  obb_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load | rst),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    if (capture_descriptor) begin
      request_addr <= {descriptor_address, 5'd0};
      request_len <= 13'd32;
      request_tag <= tag_head;
    end else begin
      request_addr <= {data_address, 12'd0};
      request_len <= {capture_beats, 6'd0};
      request_tag <= capture_data_tag;
    end
  end

  // descriptor fields: slot, length, flags, orbit
  assign descriptor_data = {capture_orbit,
                            8'd0,
                            6'd0,
                            capture_last_page,
                            capture_first_page,
                            3'd0,
                            capture_beats,
                            6'd0,
                            19'd0,
                            capture_slot};

  // producer index: slot of the oldest outstanding descriptor
  // published_slots follows the page table, which is written a cycle after the commit
  always @(posedge clk) begin
    if (rst) begin
      published_slots <= 13'd0;
      snapshot_oldest <= {PAGES{1'b0}};
      snapshot_slots <= 13'd0;
      producer <= 13'd0;
    end else begin
      published_slots <= slots_taken;
      snapshot_oldest <= descriptor_oldest;
      snapshot_slots <= published_slots;
      producer <= (|snapshot_oldest) ? oldest_slot : snapshot_slots;
    end
  end

  // the slot is read live in the second stage; a page's slot changes only at its
  // next commit, long after its descriptor has completed
  always @* begin : oldest_mux
    integer i;

    oldest_slot = 13'd0;
    for (i = 0; i < PAGES; i = i + 1) begin
      oldest_slot = oldest_slot | ({13{snapshot_oldest[i]}} & page_slot[i*13 +: 13]);
    end
  end

  assign prod_idx = producer;

  // no commit beyond the ring credit
  assign ring_used = slots_taken - credit_cons;
  assign ring_size = 13'd1 << cfg_ring_log2;

  always @(posedge clk) begin
    if (!rst) begin
      if (commit) begin
        assert (ring_used < ring_size);
      end
    end
  end

endmodule
