module obb_reset_ctrl (
  input  wire clk,
  input  wire pclk,
  input  wire rst_n,
  input  wire presetn,
  input  wire back_quiet,

  output wire core_rst,
  output reg  abort,
  output wire core_crossing_rst,

  output wire apb_rst,
  output wire apb_core_rst,
  output wire apb_crossing_rst
);

  localparam [2:0] SETTLE_LAST = 3'd7;
  localparam [2:0] CLEAR_LAST = 3'd3;

  wire core_rst_n_synced;
  wire core_presetn_synced;
  wire apb_rst_n_synced;
  wire apb_presetn_synced;

  wire core_reset_request;
  wire abort_request;

  reg       core_running;
  reg       crossing_running;
  reg       clearing;
  reg [2:0] abort_count;
  wire      settled;
  wire      start_clearing;
  wire      finish_clearing;

  // the reset synchronizers take no reset of their own because their input is the pin,
  // so a reset reaches each domain after the synchronizer delay, well within the minimum pulse
  obb_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_core_rst_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(rst_n),
    .data_out(core_rst_n_synced)
  );

  obb_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_core_presetn_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(presetn),
    .data_out(core_presetn_synced)
  );

  obb_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_apb_rst_sync (
    .clk(pclk),
    .rst(1'b0),
    .data_in(rst_n),
    .data_out(apb_rst_n_synced)
  );

  obb_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_apb_presetn_sync (
    .clk(pclk),
    .rst(1'b0),
    .data_in(presetn),
    .data_out(apb_presetn_synced)
  );

  // apb domain
  assign apb_rst = ~apb_presetn_synced;
  assign apb_core_rst = ~apb_rst_n_synced;
  assign apb_crossing_rst = apb_rst | apb_core_rst;

  // core domain
  assign core_reset_request = ~core_rst_n_synced;
  assign abort_request = ~core_presetn_synced;

  // a commit that the back made before it saw abort shows in back_quiet only a few
  // cycles later, so back_quiet is ignored for the first eight cycles of an abort.
  assign settled = (abort_count == SETTLE_LAST);
  assign start_clearing = abort & ~clearing & settled & back_quiet;
  assign finish_clearing = clearing & (abort_count == CLEAR_LAST) & ~abort_request;

  // abort sequence
  always @(posedge clk) begin
    if (core_reset_request) begin
      abort <= 1'b0;
      clearing <= 1'b0;
      abort_count <= 3'd0;
    end else if (!abort) begin
      abort <= abort_request;
      abort_count <= 3'd0;
    end else if (start_clearing) begin
      clearing <= 1'b1;
      abort_count <= 3'd0;
    end else if (finish_clearing) begin
      abort <= 1'b0;
      clearing <= 1'b0;
      abort_count <= 3'd0;
    end else if (clearing ? (abort_count != CLEAR_LAST) : !settled) begin
      abort_count <= abort_count + 3'd1;
    end
  end

  // registered resets
  // they are kept as run flags, so that flops which start at zero hold the core and
  // the crossings in reset from the first cycle, before the synchronizers have flushed.
  always @(posedge clk) begin
    core_running <= ~(core_reset_request | start_clearing | (clearing & ~finish_clearing));
    crossing_running <= ~(core_reset_request | abort_request);
  end

  assign core_rst = ~core_running;
  assign core_crossing_rst = ~crossing_running;

  // abort invariants
  always @(posedge clk) begin
    if (!core_reset_request) begin
      assert (!clearing || abort);
    end
  end

endmodule
