module obb_framer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  input  wire         packed_valid,
  output wire         packed_ready,
  input  wire [511:0] packed_data,
  input  wire         packed_last,
  input  wire         packed_marker,
  input  wire [31:0]  packed_orbit,
  input  wire [31:0]  packed_run,
  input  wire [31:0]  packed_crossings,

  output wire         blk_valid,
  input  wire         blk_ready,
  output wire [511:0] blk_data,
  output wire         blk_first,
  output wire         blk_last,
  output wire [31:0]  blk_orbit,

  output wire         idle,
  output wire [31:0]  orbit_count
);

  localparam [63:0] HEADER_MARK = 64'h4F42_425F_4845_4144;
  localparam [63:0] TRAILER_MARK = 64'h4F42_425F_5441_494C;

  reg          ready_q;

  reg          skid_valid;
  reg  [511:0] skid_data;
  reg          skid_last;
  reg          skid_marker;
  reg  [31:0]  skid_orbit;
  reg  [31:0]  skid_run;
  reg  [31:0]  skid_crossings;

  reg          in_block;
  reg          trailer_due;
  reg          header_mode;
  reg          beat_mode;
  reg  [31:0]  beat_count;
  reg  [31:0]  block_orbit;
  reg  [31:0]  block_run;
  reg  [31:0]  block_crossings;

  reg          sequenced_valid;
  reg  [511:0] sequenced_data;
  reg          sequenced_first;
  reg          sequenced_last;
  reg  [31:0]  sequenced_orbit;

  reg          staged_valid;
  reg  [511:0] staged_data;
  reg          staged_first;
  reg          staged_last;
  reg  [31:0]  staged_orbit;
  reg  [127:0] staged_term;

  reg          blk_valid_q;
  reg  [511:0] blk_data_q;
  reg          blk_first_q;
  reg          blk_last_q;
  reg  [31:0]  blk_orbit_q;
  reg  [31:0]  crc_state;
  reg  [31:0]  closed_count;

  // pipeline advance
  wire output_advance = !blk_valid_q || blk_ready;
  wire staged_advance = !staged_valid || output_advance;
  wire sequenced_advance = !sequenced_valid || staged_advance;

  // input skid buffer
  wire fire = packed_valid && ready_q;
  wire current_valid = skid_valid || fire;
  wire [511:0] current_data = skid_valid ? skid_data : packed_data;
  wire current_last = skid_valid ? skid_last : packed_last;
  wire current_marker = skid_valid ? skid_marker : packed_marker;
  wire [31:0] current_orbit = skid_valid ? skid_orbit : packed_orbit;
  wire [31:0] current_run = skid_valid ? skid_run : packed_run;
  wire [31:0] current_crossings = skid_valid ? skid_crossings : packed_crossings;

  // header before a block's first beat, trailer after its last
  wire take_trailer_due = sequenced_advance && trailer_due;
  wire take_header = sequenced_advance && !trailer_due && current_valid && !in_block;
  wire take_beat = sequenced_advance && !trailer_due && current_valid && in_block && !current_marker;
  wire take_marker = sequenced_advance && !trailer_due && current_valid && in_block && current_marker;
  wire consume = take_beat || take_marker;
  wire sequenced_load = take_trailer_due || take_header || take_beat || take_marker;
  wire trailer = take_trailer_due || take_marker;

  wire skid_load = fire && !consume;
  wire skid_valid_next = skid_valid ? !consume : skid_load;

  // data selects do not wait for the advance, which comes late from blk_ready.
  // They come from their own registers, decoded a cycle ahead, because each one
  // drives several hundred data bits.
  wire choose_header = header_mode;
  wire choose_beat = beat_mode && !current_marker;
  wire [31:0] trailer_crossings = trailer_due ? block_crossings : current_crossings;
  wire [511:0] header_beat = {384'd0, current_orbit, current_run, HEADER_MARK};
  wire [511:0] trailer_beat = {320'd0, block_orbit, block_run, trailer_crossings, beat_count, TRAILER_MARK};

  // block state after this cycle
  wire in_block_next = take_header || (in_block && !trailer);
  wire trailer_due_next = !take_trailer_due && (trailer_due || (take_beat && current_last));

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      in_block <= 1'b0;
      trailer_due <= 1'b0;
      header_mode <= 1'b1;
      beat_mode <= 1'b0;
      sequenced_valid <= 1'b0;
      staged_valid <= 1'b0;
      blk_valid_q <= 1'b0;
      blk_first_q <= 1'b0;
      blk_last_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      in_block <= in_block_next;
      trailer_due <= trailer_due_next;
      header_mode <= !trailer_due_next && !in_block_next;
      beat_mode <= !trailer_due_next && in_block_next;
      if (sequenced_advance) begin
        sequenced_valid <= sequenced_load;
      end
      if (staged_advance) begin
        staged_valid <= sequenced_valid;
      end
      if (output_advance) begin
        blk_valid_q <= staged_valid;
      end
      if (output_advance && staged_valid) begin
        blk_first_q <= staged_first;
        blk_last_q <= staged_last;
      end
    end
  end

  // block fields
  always @(posedge clk) begin
    if (take_header) begin
      beat_count <= 32'd0;
      block_orbit <= current_orbit;
      block_run <= current_run;
    end else if (take_beat) begin
      beat_count <= beat_count + 32'd1;
    end
    if (take_beat && current_last) begin
      block_crossings <= current_crossings;
    end
  end

  wire skid_clk;

  obb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | rst),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= packed_data;
    skid_last <= packed_last;
    skid_marker <= packed_marker;
    skid_orbit <= packed_orbit;
    skid_run <= packed_run;
    skid_crossings <= packed_crossings;
  end

  // sequenced beat
  wire sequenced_clk;

  obb_clock_gate u_sequenced_gate (
    .clk(clk),
    .enable(sequenced_load | rst),
    .test_enable(test_mode),
    .gated_clk(sequenced_clk)
  );

  always @(posedge sequenced_clk) begin
    sequenced_data <= choose_beat ? current_data : (choose_header ? header_beat : trailer_beat);
    sequenced_first <= choose_header;
    sequenced_last <= !choose_header && !choose_beat;
    sequenced_orbit <= choose_header ? current_orbit : block_orbit;
  end

  // data term in four partial terms
  wire [127:0] partial_term;

  obb_crc_data_term u_data_term (
    .data(sequenced_data),
    .partial_term(partial_term)
  );

  wire staged_load = staged_advance && sequenced_valid;
  wire staged_clk;

  obb_clock_gate u_staged_gate (
    .clk(clk),
    .enable(staged_load | rst),
    .test_enable(test_mode),
    .gated_clk(staged_clk)
  );

  always @(posedge staged_clk) begin
    staged_data <= sequenced_data;
    staged_first <= sequenced_first;
    staged_last <= sequenced_last;
    staged_orbit <= sequenced_orbit;
    staged_term <= partial_term;
  end

  // crc state and the trailer's crc
  wire [31:0] crc_next;
  wire [31:0] trailer_crc;

  obb_crc_state u_crc_state (
    .state(crc_state),
    .partial_term(staged_term),
    .first(staged_first),
    .next_state(crc_next),
    .trailer_crc(trailer_crc)
  );

  wire output_load = output_advance && staged_valid;
  wire output_clk;

  obb_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | rst),
    .test_enable(test_mode),
    .gated_clk(output_clk)
  );

  // the trailer reaches this stage with its crc word at zero
  always @(posedge output_clk) begin
    blk_data_q <= {staged_data[511:480] | (trailer_crc & {32{staged_last}}), staged_data[479:0]};
    blk_orbit_q <= staged_orbit;
    crc_state <= crc_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      closed_count <= 32'd0;
    end else if (blk_valid_q && blk_ready && blk_last_q) begin
      closed_count <= closed_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(fire && skid_valid));
      assert (!(current_valid && current_marker && !in_block && !trailer_due));
      assert (header_mode == (!trailer_due && !in_block));
      assert (beat_mode == (!trailer_due && in_block));
    end
  end

  assign packed_ready = ready_q;

  assign blk_valid = blk_valid_q;
  assign blk_data = blk_data_q;
  assign blk_first = blk_first_q;
  assign blk_last = blk_last_q;
  assign blk_orbit = blk_orbit_q;

  assign idle = !skid_valid && !in_block && !trailer_due && !sequenced_valid && !staged_valid && !blk_valid_q;
  assign orbit_count = closed_count;

endmodule
