module obb_allocator #(
  parameter integer PAGES = 6
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                test_mode,
  input  wire                take_next,
  input  wire                take_free,
  output reg                 next_valid,
  output reg  [PAGES-1:0]    next_page,
  output wire                free_any,
  output wire [PAGES-1:0]    free_pick,
  input  wire                close_valid,
  input  wire [PAGES-1:0]    close_page,
  input  wire [5:0]          close_last_beat,
  input  wire                close_first,
  input  wire                close_last,
  input  wire [31:0]         close_orbit,
  output wire                queue_valid,
  output wire [PAGES-1:0]    queue_page,
  input  wire                commit,
  input  wire [12:0]         commit_slot,
  input  wire                descriptor_take,
  input  wire [2:0]          descriptor_page,
  output wire [4:0]          tag_head,
  output wire [PAGES*6-1:0]  page_last_beat,
  output wire [PAGES*32-1:0] page_orbit,
  output wire [PAGES-1:0]    page_first,
  output wire [PAGES-1:0]    page_last,
  output wire [PAGES*13-1:0] page_slot,
  output wire [PAGES*5-1:0]  page_data_tag,
  output reg  [PAGES-1:0]    descriptor_oldest,
  input  wire                completion_valid,
  input  wire [4:0]          completion_tag,
  input  wire                issue_valid,
  input  wire [4:0]          issue_tag,
  output wire                pages_free,
  output wire                tags_in_flight,
  output reg  [31:0]         page_count,
  output reg  [15:0]         bad_cpl_count
);

  localparam [2:0] QUEUE_SIZE = PAGES[2:0];

  genvar p;

  reg [PAGES-1:0] free_mask;
  reg [PAGES*PAGES-1:0] queue_entries;
  reg [2:0]       queue_fill;
  reg [PAGES-1:0] data_pending;
  reg [PAGES-1:0] descriptor_pending;
  reg [12:0]      slot_table [0:PAGES-1];
  reg [4:0]       data_tag_table [0:PAGES-1];
  reg [31:0]      in_flight;
  reg [2:0]       tag_page [0:31];
  reg             tag_descriptor [0:31];
  reg [4:0]       free_tag [0:31];
  reg [4:0]       free_read;
  reg [4:0]       free_head;
  reg [4:0]       free_write;
  reg             table_write;
  reg [PAGES-1:0] table_page;
  reg [12:0]      table_slot;
  reg [4:0]       table_tag;
  reg [PAGES*PAGES-1:0] older;
  reg             tag_write;
  reg [4:0]       tag_write_tag;
  reg [2:0]       tag_write_page;
  reg             tag_write_descriptor;
  reg             done_valid;
  reg [2:0]       done_page;
  reg             done_descriptor;
  reg             free_check;
  reg [2:0]       free_check_page;

  reg  [2:0]       queue_index;
  reg  [PAGES*PAGES-1:0] queue_next;
  reg  [2:0]       push_entry;
  reg  [PAGES-1:0] done_onehot;
  wire [PAGES-1:0] table_onehot;
  wire             refill;
  wire [PAGES-1:0] allocated;
  wire [PAGES-1:0] free_set;
  wire             tag_pop;
  wire             completion_known;
  wire             completion_good;

  // free mask and next page
  assign free_pick = free_mask & (~free_mask + 1'b1);
  assign free_any = |free_mask;
  assign refill = free_any & ~take_free & (~next_valid | take_next);
  assign allocated = {PAGES{take_free | refill}} & free_pick;

  always @(posedge clk) begin
    if (rst) begin
      free_mask <= {PAGES{1'b1}};
      next_valid <= 1'b0;
      next_page <= {PAGES{1'b0}};
    end else begin
      free_mask <= (free_mask & ~allocated) | free_set;
      if (refill) begin
        next_valid <= 1'b1;
        next_page <= free_pick;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  assign pages_free = &(free_mask | ({PAGES{next_valid}} & next_page));

  // full-page queue, head in entry 0
  assign queue_valid = |queue_fill;
  assign queue_page = queue_entries[PAGES-1:0];

  always @* begin : queue_decode
    integer i;

    queue_index = 3'd0;
    done_onehot = {PAGES{1'b0}};
    for (i = 0; i < PAGES; i = i + 1) begin
      if (queue_page[i]) begin
        queue_index = queue_index | i[2:0];
      end
      done_onehot[i] = done_valid & (done_page == i[2:0]);
    end
  end

  always @* begin : queue_shift
    integer i;

    queue_next = commit ? (queue_entries >> PAGES) : queue_entries;
    push_entry = commit ? queue_fill - 3'd1 : queue_fill;
    for (i = 0; i < PAGES; i = i + 1) begin
      if (close_valid && push_entry == i[2:0]) begin
        queue_next[i*PAGES +: PAGES] = close_page;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_entries <= {PAGES*PAGES{1'b0}};
      queue_fill <= 3'd0;
    end else begin
      queue_entries <= queue_next;
      if (close_valid & ~commit) begin
        queue_fill <= queue_fill + 3'd1;
      end else if (commit & ~close_valid) begin
        queue_fill <= queue_fill - 3'd1;
      end
    end
  end

  // page table
  generate
    for (p = 0; p < PAGES; p = p + 1) begin : g_page
      wire        table_clk;
      reg  [5:0]  last_beat;
      reg  [31:0] orbit;
      reg         first_flag;
      reg         last_flag;

      obb_clock_gate u_table_gate (
        .clk(clk),
        .enable((close_valid & close_page[p]) | rst),
        .test_enable(test_mode),
        .gated_clk(table_clk)
      );

      always @(posedge table_clk) begin
        last_beat <= close_last_beat;
        orbit <= close_orbit;
        first_flag <= close_first;
        last_flag <= close_last;
      end

      assign page_last_beat[p*6 +: 6] = last_beat;
      assign page_orbit[p*32 +: 32] = orbit;
      assign page_first[p] = first_flag;
      assign page_last[p] = last_flag;
      assign page_slot[p*13 +: 13] = slot_table[p];
      assign page_data_tag[p*5 +: 5] = data_tag_table[p];
    end
  endgenerate

  // tables are written a cycle after the commit, well before any completion
  // can look them up, which keeps the decode out of the commit cycle
  assign table_onehot = {PAGES{table_write}} & table_page;

  always @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      tag_write <= 1'b0;
    end else begin
      table_write <= commit;
      tag_write <= commit | descriptor_take;
    end
    table_page <= queue_page;
    table_slot <= commit_slot;
    table_tag <= tag_head;
    tag_write_tag <= tag_head;
    tag_write_page <= commit ? queue_index : descriptor_page;
    tag_write_descriptor <= descriptor_take;
  end

  always @(posedge clk) begin : table_update
    integer i;

    for (i = 0; i < PAGES; i = i + 1) begin
      if (table_onehot[i]) begin
        slot_table[i] <= table_slot;
        data_tag_table[i] <= table_tag;
      end
    end
  end

  // commit order: older[i*PAGES+j] is set when page i was committed before page j
  always @(posedge clk) begin : age_update
    integer i;
    integer j;

    if (rst) begin
      older <= {PAGES*PAGES{1'b0}};
    end else begin
      for (i = 0; i < PAGES; i = i + 1) begin
        for (j = 0; j < PAGES; j = j + 1) begin
          if (table_onehot[i]) begin
            older[i*PAGES+j] <= 1'b0;
          end else if (table_onehot[j]) begin
            older[i*PAGES+j] <= 1'b1;
          end
        end
      end
    end
  end

  always @* begin : age_select
    integer i;
    integer j;

    for (i = 0; i < PAGES; i = i + 1) begin
      descriptor_oldest[i] = descriptor_pending[i];
      for (j = 0; j < PAGES; j = j + 1) begin
        if (j != i && descriptor_pending[j] && !older[i*PAGES+j]) begin
          descriptor_oldest[i] = 1'b0;
        end
      end
    end
  end

  // outstanding writes and page release
  assign free_set = done_onehot & (done_descriptor ? ~data_pending : ~descriptor_pending);

  always @(posedge clk) begin
    if (rst) begin
      data_pending <= {PAGES{1'b0}};
      descriptor_pending <= {PAGES{1'b0}};
      page_count <= 32'd0;
    end else begin
      data_pending <= (data_pending | table_onehot) & ~(done_onehot & {PAGES{~done_descriptor}});
      descriptor_pending <= (descriptor_pending | table_onehot) & ~(done_onehot & {PAGES{done_descriptor}});
      if (|free_set) begin
        page_count <= page_count + 32'd1;
      end
    end
  end

  // tag free list, oldest returned tag first
  // the list never holds fewer than 18 tags, so the entry after the head is
  // always valid and never the one being written
  // every completion writes the entry past the tail and only a good one moves the
  // tail, which keeps the in-flight lookup out of the entry enables and their gates
  assign tag_pop = commit | descriptor_take;
  assign tag_head = free_head;

  always @(posedge clk) begin : free_list
    integer i;

    if (rst) begin
      free_read <= 5'd0;
      free_head <= 5'd0;
      free_write <= 5'd0;
      for (i = 0; i < 32; i = i + 1) begin
        free_tag[i] <= i[4:0];
      end
    end else begin
      if (tag_pop) begin
        free_read <= free_read + 5'd1;
        free_head <= free_tag[free_read + 5'd1];
      end
      if (completion_valid) begin
        free_tag[free_write] <= completion_tag;
      end
      if (completion_good) begin
        free_write <= free_write + 5'd1;
      end
    end
  end

  // tag table
  assign completion_known = in_flight[completion_tag];
  assign completion_good = completion_valid & completion_known;
  assign tags_in_flight = |in_flight;

  always @(posedge clk) begin
    if (tag_write) begin
      tag_page[tag_write_tag] <= tag_write_page;
      tag_descriptor[tag_write_tag] <= tag_write_descriptor;
    end
  end

  always @(posedge clk) begin : tag_flight
    integer i;

    if (rst) begin
      in_flight <= 32'd0;
      done_valid <= 1'b0;
      bad_cpl_count <= 16'd0;
    end else begin
      // the clear skips the lookup, because a tag that is not in flight is clear already
      for (i = 0; i < 32; i = i + 1) begin
        if (issue_valid && issue_tag == i[4:0]) begin
          in_flight[i] <= 1'b1;
        end else if (completion_valid && completion_tag == i[4:0]) begin
          in_flight[i] <= 1'b0;
        end
      end
      done_valid <= completion_good;
      if (completion_valid & ~completion_known & ~&bad_cpl_count) begin
        bad_cpl_count <= bad_cpl_count + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    done_page <= tag_page[completion_tag];
    done_descriptor <= tag_descriptor[completion_tag];
  end

  // free within three cycles of the port
  always @(posedge clk) begin
    free_check <= ~rst & done_valid;
    free_check_page <= done_page;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (tag_pop) begin
        assert (!in_flight[tag_head]);
      end
      if (issue_valid) begin
        assert (!in_flight[issue_tag]);
      end
      assert (!(commit && descriptor_take));
      if (take_free || refill) begin
        assert ((free_pick & (data_pending | descriptor_pending)) == 0);
      end
      assert ((descriptor_oldest & (descriptor_oldest - 1'b1)) == 0);
      assert ((descriptor_oldest != 0) == (descriptor_pending != 0));
      if (commit) begin
        assert (queue_valid);
      end
      if (close_valid && !commit) begin
        assert (queue_fill != QUEUE_SIZE);
      end
      if (free_check && !data_pending[free_check_page] && !descriptor_pending[free_check_page]) begin
        assert (free_mask[free_check_page]);
      end
    end
  end

endmodule
