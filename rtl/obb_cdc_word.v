module obb_cdc_word #(
  parameter integer WIDTH = 32,
  parameter integer REQUEST_STAGES = 3,
  parameter integer ACKNOWLEDGE_STAGES = 2,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             test_mode,

  input  wire             source_clk,
  input  wire             source_rst,
  input  wire             source_load,
  input  wire [WIDTH-1:0] source_data,
  output wire             source_ready,

  input  wire             destination_clk,
  input  wire             destination_rst,
  input  wire             destination_data_rst,
  input  wire             destination_accept,
  output reg              destination_valid,
  output reg  [WIDTH-1:0] destination_data
);

  reg             request_toggle;
  reg [WIDTH-1:0] held_word;
  wire            held_clk;
  wire            acknowledge_synced;
  wire            source_take;

  reg             acknowledge_toggle;
  wire            request_synced;
  wire            capture;
  wire            capture_clk;

  // source side
  assign source_ready = (acknowledge_synced == request_toggle);
  assign source_take = source_load & source_ready & ~source_rst;

  always @(posedge source_clk) begin
    if (source_rst) begin
      request_toggle <= 1'b0;
    end else if (source_take) begin
      request_toggle <= ~request_toggle;
    end
  end

  // the held word takes no reset and its gate opens on a load alone, so the word
  // stays still while the source side is in reset and the far side may still sample it
  obb_clock_gate u_held_gate (
    .clk(source_clk),
    .enable(source_take),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    held_word <= source_data;
  end

  obb_sync #(
    .STAGES(ACKNOWLEDGE_STAGES),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(source_clk),
    .rst(source_rst),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  // destination side
  obb_sync #(
    .STAGES(REQUEST_STAGES),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(destination_clk),
    .rst(destination_rst),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  assign capture = (request_synced != acknowledge_toggle) & destination_accept & ~destination_rst & ~destination_data_rst;

  always @(posedge destination_clk) begin
    if (destination_rst) begin
      acknowledge_toggle <= 1'b0;
      destination_valid <= 1'b0;
    end else begin
      destination_valid <= capture;
      if (capture) begin
        acknowledge_toggle <= request_synced;
      end
    end
  end

  obb_clock_gate u_capture_gate (
    .clk(destination_clk),
    .enable(capture | destination_data_rst),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always @(posedge capture_clk) begin
    if (destination_data_rst) begin
      destination_data <= RESET_VALUE;
    end else begin
      destination_data <= held_word;
    end
  end

  // handshake invariants
  always @(posedge source_clk) begin
    if (!source_rst) begin
      assert (!source_load || source_ready);
    end
  end

endmodule
