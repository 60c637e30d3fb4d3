module obb_egress (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,
  input  wire         abort,
  output wire         advance,
  input  wire         output_valid,
  input  wire [511:0] output_data,
  input  wire         output_first,
  input  wire         output_last,
  input  wire         output_descriptor,
  input  wire [63:0]  request_addr,
  input  wire [12:0]  request_len,
  input  wire [4:0]   request_tag,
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
  output reg          completion_valid,
  output reg  [4:0]   completion_tag,
  output reg          issue_valid,
  output reg  [4:0]   issue_tag,
  output wire         busy
);

  reg         port_valid;
  reg         port_empty;
  reg         keep_lower;
  reg         keep_upper;
  reg [511:0] port_data;
  reg         port_last;
  reg         port_first;
  reg [63:0]  port_addr;
  reg [12:0]  port_len;
  reg [4:0]   port_tag;
  reg         skid_valid;
  reg         room;
  reg [511:0] skid_data;
  reg         skid_upper;
  reg         skid_last;
  reg         skid_first;
  reg [63:0]  skid_addr;
  reg [12:0]  skid_len;
  reg [4:0]   skid_tag;

  wire port_clk;
  wire skid_clk;
  wire incoming;
  wire port_take;

  // room is the complement of skid_valid, kept in its own flop so that the
  // pipeline enable and the 600-bit port select are separate nets
  assign advance = room;

  // during an abort a descriptor is dropped here unless it is already on the port
  assign incoming = output_valid & room & ~(output_descriptor & abort);

  // dma_tready reaches only the two gate enables, the port and room flops and the issue flop
  assign port_take = port_empty | dma_tready;

  always @(posedge clk) begin
    if (rst) begin
      port_empty <= 1'b1;
      skid_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      port_empty <= port_take & ~(skid_valid | incoming);
      skid_valid <= ~port_take & (skid_valid | incoming);
      room <= port_take | ~(skid_valid | incoming);
    end
  end

  // port valid and keep
  // dma_tvalid and each half of dma_tkeep come from a flop that drives only its pins,
  // and port_empty serves the logic inside. the keep flops load only when the port
  // takes a beat, which keeps synthesis from merging them with port_valid.
  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      keep_lower <= 1'b0;
      keep_upper <= 1'b0;
    end else begin
      port_valid <= ~port_take | skid_valid | incoming;
      if (port_take) begin
        keep_lower <= skid_valid | incoming;
        keep_upper <= skid_valid ? skid_upper : incoming & ~output_descriptor;
      end
    end
  end

  // port register
  obb_clock_gate u_port_gate (
    .clk(clk),
    .enable((port_take & (skid_valid | output_valid)) | rst),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  always @(posedge port_clk) begin
    if (skid_valid) begin
      port_data <= skid_data;
      port_addr <= skid_addr;
      port_len <= skid_len;
      port_tag <= skid_tag;
    end else begin
      port_data <= output_data;
      port_addr <= request_addr;
      port_len <= request_len;
      port_tag <= request_tag;
    end
    if (rst) begin
      port_last <= 1'b0;
      port_first <= 1'b0;
    end else if (skid_valid) begin
      port_last <= skid_last;
      port_first <= skid_first;
    end else begin
      port_last <= output_last;
      port_first <= output_first;
    end
  end

  // skid buffer
  obb_clock_gate u_skid_gate (
    .clk(clk),
    .enable((incoming & ~port_take) | rst),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= output_data;
    skid_addr <= request_addr;
    skid_len <= request_len;
    skid_tag <= request_tag;
    skid_upper <= ~output_descriptor;
    skid_last <= output_last;
    skid_first <= output_first;
  end

  assign dma_tdata = port_data;
  assign dma_tkeep = {{32{keep_upper}}, {32{keep_lower}}};
  assign dma_tlast = port_last;
  assign dma_tvalid = port_valid;
  assign dma_addr = port_addr;
  assign dma_len = port_len;
  assign dma_tag = port_tag;

  // completions and issued tags
  always @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      completion_valid <= dma_cpl_valid;
      issue_valid <= ~port_empty & port_first & dma_tready;
    end
    completion_tag <= dma_cpl_tag;
    issue_tag <= port_tag;
  end

  assign busy = ~port_empty | skid_valid | issue_valid;

  always @(posedge clk) begin
    if (!rst) begin
      assert (room == ~skid_valid);
      assert (port_empty == ~port_valid);
      assert (keep_lower == port_valid);
      if (!port_valid) begin
        assert (!keep_upper);
      end
    end
  end

endmodule
