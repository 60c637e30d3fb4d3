module obb_page_reader #(
  parameter integer PAGES = 6
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 test_mode,
  input  wire                 abort,
  input  wire                 advance,
  input  wire                 commit_valid,
  input  wire [2:0]           commit_page,
  input  wire [5:0]           commit_last_beat,
  output wire                 commit_take,
  output wire [PAGES-1:0]     read_enable,
  output wire [5:0]           read_address,
  input  wire [PAGES*512-1:0] read_data,
  output reg                  macro_valid,
  output reg                  macro_first,
  output reg                  macro_descriptor,
  output reg  [2:0]           macro_page,
  output reg                  capture_valid,
  output reg                  capture_first,
  output reg                  capture_descriptor,
  output reg  [2:0]           capture_page,
  input  wire [95:0]          descriptor_data,
  output reg                  output_valid,
  output wire [511:0]         output_data,
  output reg                  output_first,
  output reg                  output_last,
  output reg                  output_descriptor,
  output wire                 busy
);

  // the two pages of a channel face each other across it: page 2c on its west side
  // and page 2c + 1 on its east side
  localparam integer CHANNELS = (PAGES + 1) / 2;

  genvar c;

  reg                address_valid;
  reg                address_descriptor;
  reg [2:0]          address_page;
  reg [PAGES-1:0]    address_read;
  reg [5:0]          address_beat;
  reg [5:0]          address_last_beat;
  reg                macro_last;
  reg [PAGES-1:0]    macro_read;
  reg                capture_last;
  reg [CHANNELS-1:0] capture_select;
  reg [511:0]        output_west;
  reg [511:0]        output_east;

  reg  [PAGES-1:0]        commit_onehot;
  reg  [511:0]            west_mux;
  wire [CHANNELS-1:0]     macro_channel;
  wire [CHANNELS*512-1:0] capture_data;
  wire                    address_free;
  wire                    address_end;
  wire                    output_clk;

  always @* begin : commit_decode
    integer i;

    for (i = 0; i < PAGES; i = i + 1) begin
      commit_onehot[i] = (commit_page == i[2:0]);
    end
  end

  // read address: beats of the page, then an empty slot for its descriptor
  assign address_free = ~address_valid | address_descriptor;
  assign address_end = (address_beat == address_last_beat);
  assign commit_take = advance & address_free & commit_valid & ~abort;

  always @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_descriptor <= 1'b0;
      address_read <= {PAGES{1'b0}};
    end else if (advance) begin
      if (address_free) begin
        address_valid <= commit_take;
        address_descriptor <= 1'b0;
        address_read <= {PAGES{commit_take}} & commit_onehot;
      end else if (address_end) begin
        address_descriptor <= 1'b1;
        address_read <= {PAGES{1'b0}};
      end
    end
  end

  always @(posedge clk) begin
    if (commit_take) begin
      address_page <= commit_page;
      address_last_beat <= commit_last_beat;
    end
    if (commit_take) begin
      address_beat <= 6'd0;
    end else if (advance & address_valid & ~address_descriptor & ~address_end) begin
      address_beat <= address_beat + 6'd1;
    end
  end

  assign read_enable = address_read & {PAGES{advance}};
  assign read_address = address_beat;

  // macro and capture stages
  always @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      macro_read <= {PAGES{1'b0}};
      capture_valid <= 1'b0;
      capture_select <= {CHANNELS{1'b0}};
      output_valid <= 1'b0;
    end else if (advance) begin
      macro_valid <= address_valid;
      macro_read <= address_read;
      capture_valid <= macro_valid;
      capture_select <= macro_channel;
      output_valid <= capture_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      macro_first <= ~address_descriptor & (address_beat == 6'd0);
      macro_last <= ~address_descriptor & address_end;
      macro_descriptor <= address_descriptor;
      macro_page <= address_page;
      capture_first <= macro_first;
      capture_last <= macro_last;
      capture_descriptor <= macro_descriptor;
      capture_page <= macro_page;
    end
  end

  // read registers, one for each channel, between the pins of its two pages. the
  // page that was read is chosen ahead of the register, beside the pins.
  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel
      wire        capture_clk;
      wire        east_read;
      reg [511:0] capture_word;

      if (2 * c + 1 < PAGES) begin : g_pair
        assign east_read = macro_read[2*c+1];
      end else begin : g_single
        assign east_read = 1'b0;
      end

      assign macro_channel[c] = macro_read[2*c] | east_read;

      obb_clock_gate u_capture_gate (
        .clk(clk),
        .enable((advance & macro_channel[c]) | rst),
        .test_enable(test_mode),
        .gated_clk(capture_clk)
      );

      always @(posedge capture_clk) begin
        capture_word <= east_read ? read_data[(2*c+1)*512 +: 512] : read_data[2*c*512 +: 512];
      end

      assign capture_data[c*512 +: 512] = capture_word;
    end
  endgenerate

  // output registers in two halves: the west one gathers every channel but the last
  // on its way east, and the east one takes the last channel and, in the empty slot,
  // the descriptor. a channel that holds no beat of this slot gives zeros. the two
  // halves meet in one OR ahead of the egress registers, so that no path crosses
  // more than part of the block between two registers.
  always @* begin : west_tree
    integer i;

    west_mux = 512'd0;
    for (i = 0; i < CHANNELS - 1; i = i + 1) begin
      west_mux = west_mux | (capture_data[i*512 +: 512] & {512{capture_select[i]}});
    end
  end

  obb_clock_gate u_output_gate (
    .clk(clk),
    .enable((advance & capture_valid) | rst),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    output_west <= west_mux;
    output_east <= (capture_data[(CHANNELS-1)*512 +: 512] & {512{capture_select[CHANNELS-1]}})
                 | {416'd0, descriptor_data & {96{capture_descriptor}}};
    output_first <= capture_first | capture_descriptor;
    output_last <= capture_last | capture_descriptor;
    output_descriptor <= capture_descriptor;
  end

  assign output_data = output_west | output_east;

  assign busy = address_valid | macro_valid | capture_valid | output_valid;

  always @(posedge clk) begin
    if (!rst) begin
      assert ((address_read & (address_read - 1'b1)) == 0);
      assert ((capture_select & (capture_select - 1'b1)) == 0);
    end
  end

endmodule
