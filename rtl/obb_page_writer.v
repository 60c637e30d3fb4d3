module obb_page_writer #(
  parameter integer PAGES = 6
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             test_mode,
  input  wire             blk_valid,
  output wire             blk_ready,
  input  wire [511:0]     blk_data,
  input  wire             blk_first,
  input  wire             blk_last,
  input  wire [31:0]      blk_orbit,
  input  wire             next_valid,
  input  wire [PAGES-1:0] next_page,
  input  wire             free_any,
  input  wire [PAGES-1:0] free_pick,
  output wire             take_next,
  output wire             take_free,
  output wire [PAGES-1:0] write_enable,
  output wire [5:0]       write_address,
  output wire [511:0]     write_data,
  output wire             close_valid,
  output wire [PAGES-1:0] close_page,
  output wire [5:0]       close_last_beat,
  output wire             close_first,
  output wire             close_last,
  output wire [31:0]      close_orbit
);

  reg             ready;
  reg             write_valid;
  reg [PAGES-1:0] write_page;
  reg [5:0]       write_beat;
  reg             write_close;
  reg             write_page_first;
  reg             write_last;
  reg [511:0]     write_word;
  reg [31:0]      write_orbit;
  reg             fill_open;
  reg [PAGES-1:0] fill_page;
  reg [5:0]       fill_beat;
  reg             fill_first;
  reg             allocation_due;

  wire             write_clk;
  wire             accept;
  wire             writing;
  wire             waiting;
  wire             page_start;
  wire             closing;
  wire             start_stall;
  wire [PAGES-1:0] start_page;
  wire [PAGES-1:0] accept_page;

  assign accept = blk_valid & ready;
  assign writing = |write_page;
  assign waiting = write_valid & ~writing;
  assign page_start = ~fill_open;
  assign closing = blk_last | (&fill_beat);

  // page for a beat that opens a page: the reserved one, else any free one, else none yet
  assign start_page = next_valid ? next_page : free_pick;
  assign accept_page = fill_open ? fill_page : start_page;
  assign start_stall = accept & page_start & ~next_valid;

  assign take_next = accept & page_start & next_valid;
  assign take_free = free_any & (start_stall | waiting);

  // handshake and page of the write register
  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      write_valid <= 1'b0;
      write_page <= {PAGES{1'b0}};
    end else begin
      ready <= free_any | ~(start_stall | waiting);
      if (accept) begin
        write_valid <= 1'b1;
        write_page <= accept_page;
      end else if (waiting) begin
        write_page <= free_pick;
      end else begin
        write_valid <= 1'b0;
        write_page <= {PAGES{1'b0}};
      end
    end
  end

  // page being filled
  always @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
      fill_page <= {PAGES{1'b0}};
      fill_beat <= 6'd0;
      fill_first <= 1'b0;
    end else begin
      if (accept) begin
        fill_open <= ~closing;
        fill_beat <= closing ? 6'd0 : fill_beat + 6'd1;
      end
      if (accept & page_start) begin
        fill_page <= start_page;
        fill_first <= blk_first;
      end else if (waiting) begin
        fill_page <= free_pick;
      end
    end
  end

  // write register
  obb_clock_gate u_write_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_word <= blk_data;
    write_orbit <= blk_orbit;
    write_beat <= fill_beat;
    write_close <= closing;
    write_page_first <= page_start ? blk_first : fill_first;
    write_last <= blk_last;
  end

  assign blk_ready = ready;
  assign write_enable = write_page;
  assign write_address = write_beat;
  assign write_data = write_word;

  assign close_valid = writing & write_close;
  assign close_page = write_page;
  assign close_last_beat = write_beat;
  assign close_first = write_page_first;
  assign close_last = write_last;
  assign close_orbit = write_orbit;

  // single-cycle allocation
  always @(posedge clk) begin
    allocation_due <= ~rst & close_valid & blk_valid & (next_valid | free_any);
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (accept && blk_first) begin
        assert (!fill_open);
      end
      if (close_valid && blk_valid && (next_valid || free_any)) begin
        assert (ready);
      end
      if (allocation_due) begin
        assert (writing);
      end
      assert ((write_page & (write_page - 1'b1)) == 0);
    end
  end

endmodule
