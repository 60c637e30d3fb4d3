module obb_ingress (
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

  output wire         beat_valid,
  input  wire         beat_ready,
  output wire         beat_marker,
  output wire         beat_close_before,
  output wire         beat_close_after,
  output wire [511:0] beat_data,
  output wire [7:0]   beat_keep,
  output wire         beat_last,
  output wire [43:0]  beat_user,
  output wire [31:0]  beat_run,

  output wire         idle
);

  reg          ready_q;
  reg          block_open;
  reg          close_pending;

  reg          main_valid;
  reg          main_marker;
  reg          main_close_before;
  reg          main_close_after;
  reg  [511:0] main_data;
  reg  [7:0]   main_keep;
  reg          main_last;
  reg  [43:0]  main_user;
  reg  [31:0]  main_run;

  reg          skid_valid;
  reg          skid_marker;
  reg          skid_close_before;
  reg          skid_close_after;
  reg  [511:0] skid_data;
  reg  [7:0]   skid_keep;
  reg          skid_last;
  reg  [43:0]  skid_user;
  reg  [31:0]  skid_run;

  // closes requested at the port
  // a beat accepted in the cycle of a flush or of enable low still belongs to
  // the block that closes, because the close is ordered after that cycle's beat.
  // Orbit changes are found in the compactor's ranking stage, off the port's path.
  wire accept = agg_tvalid && ready_q;
  wire open_after_beat = accept || block_open;
  wire close_now = open_after_beat && (cfg_flush || !cfg_enable);
  wire marker_due = !accept && (close_pending || close_now);

  // each item is a beat, or a close marker that found no beat
  wire push_marker = marker_due && !skid_valid;
  wire push = accept || push_marker;
  wire push_close_before = accept && close_pending;
  wire push_close_after = accept ? close_now : 1'b1;

  wire pop = main_valid && beat_ready;
  wire main_free = !main_valid || pop;
  wire main_load = main_free && (skid_valid || push);
  wire skid_load = !main_free && push;
  wire skid_valid_next = skid_valid ? !main_free : skid_load;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      block_open <= 1'b0;
      close_pending <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= cfg_enable && !abort && !skid_valid_next;
      block_open <= open_after_beat && !close_now;
      close_pending <= marker_due && !push_marker;
      if (main_free) begin
        main_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // item flags
  always @(posedge clk) begin
    if (main_load) begin
      main_marker <= skid_valid ? skid_marker : !accept;
      main_close_before <= skid_valid ? skid_close_before : push_close_before;
      main_close_after <= skid_valid ? skid_close_after : push_close_after;
    end
    if (skid_load) begin
      skid_marker <= !accept;
      skid_close_before <= push_close_before;
      skid_close_after <= push_close_after;
    end
  end

  // beat banks
  wire main_clk;
  wire skid_clk;

  obb_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load | rst),
    .test_enable(test_mode),
    .gated_clk(main_clk)
  );

  obb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | rst),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : agg_tdata;
    main_keep <= skid_valid ? skid_keep : agg_tkeep;
    main_last <= skid_valid ? skid_last : agg_tlast;
    main_user <= skid_valid ? skid_user : agg_tuser;
    main_run <= skid_valid ? skid_run : cfg_run;
  end

  always @(posedge skid_clk) begin
    skid_data <= agg_tdata;
    skid_keep <= agg_tkeep;
    skid_last <= agg_tlast;
    skid_user <= agg_tuser;
    skid_run <= cfg_run;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && skid_valid));
      assert (!(close_pending && block_open));
    end
  end

  // the reset flop masks ready in the first reset cycle, when ready_q may still be high
  assign agg_tready = ready_q && !rst;

  assign beat_valid = main_valid;
  assign beat_marker = main_marker;
  assign beat_close_before = main_close_before;
  assign beat_close_after = main_close_after;
  assign beat_data = main_data;
  assign beat_keep = main_keep;
  assign beat_last = main_last;
  assign beat_user = main_user;
  assign beat_run = main_run;

  assign idle = !block_open && !close_pending && !main_valid && !skid_valid;

endmodule
