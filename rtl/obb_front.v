module obb_front (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,
  input  wire [511:0] agg_tdata,
  input  wire [7:0]   agg_tkeep,
  input  wire         agg_tlast,
  input  wire [43:0]  agg_tuser,
  input  wire         agg_tvalid,
  output wire         agg_tready,
  input  wire         cfg_enable,
  input  wire         cfg_flush,
  input  wire [31:0]  cfg_run,
  input  wire         abort,
  output wire         blk_valid,
  input  wire         blk_ready,
  output wire [511:0] blk_data,
  output wire         blk_first,
  output wire         blk_last,
  output wire [31:0]  blk_orbit,
  output wire         front_idle,
  output wire [31:0]  orbit_count
);

  wire         beat_valid;
  wire         beat_ready;
  wire         beat_marker;
  wire         beat_close_before;
  wire         beat_close_after;
  wire [511:0] beat_data;
  wire [7:0]   beat_keep;
  wire         beat_last;
  wire [43:0]  beat_user;
  wire [31:0]  beat_run;

  wire         packed_valid;
  wire         packed_ready;
  wire [511:0] packed_data;
  wire         packed_last;
  wire         packed_marker;
  wire [31:0]  packed_orbit;
  wire [31:0]  packed_run;
  wire [31:0]  packed_crossings;

  wire         ingress_idle;
  wire         compactor_idle;
  wire         framer_idle;
  reg          front_idle_q;

  obb_ingress u_ingress (
    .clk(clk),
    .rst(rst),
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
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_marker(beat_marker),
    .beat_close_before(beat_close_before),
    .beat_close_after(beat_close_after),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_run(beat_run),
    .idle(ingress_idle)
  );

  obb_compactor u_compactor (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_marker(beat_marker),
    .beat_close_before(beat_close_before),
    .beat_close_after(beat_close_after),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_run(beat_run),
    .packed_valid(packed_valid),
    .packed_ready(packed_ready),
    .packed_data(packed_data),
    .packed_last(packed_last),
    .packed_marker(packed_marker),
    .packed_orbit(packed_orbit),
    .packed_run(packed_run),
    .packed_crossings(packed_crossings),
    .idle(compactor_idle)
  );

  obb_framer u_framer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .packed_valid(packed_valid),
    .packed_ready(packed_ready),
    .packed_data(packed_data),
    .packed_last(packed_last),
    .packed_marker(packed_marker),
    .packed_orbit(packed_orbit),
    .packed_run(packed_run),
    .packed_crossings(packed_crossings),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .blk_first(blk_first),
    .blk_last(blk_last),
    .blk_orbit(blk_orbit),
    .idle(framer_idle),
    .orbit_count(orbit_count)
  );

  always @(posedge clk) begin
    if (rst) begin
      front_idle_q <= 1'b1;
    end else begin
      front_idle_q <= ingress_idle && compactor_idle && framer_idle;
    end
  end

  assign front_idle = front_idle_q;

endmodule
