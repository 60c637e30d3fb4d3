`timescale 1ns/1ps

module obb_xprop_tb;

  localparam real CLK_HALF = 0.5;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam real RESET_LENGTH = 80.0;
  localparam real RUN_END = 800.0;

  // core outputs are checked from 5 core cycles into the reset, the bound that the
  // interface gives for agg_tready and dma_tvalid from the first clk edge that samples
  // the pin low (the pins are low from time zero here). apb outputs are checked from 4
  // pclk periods, which covers the two-stage synchronizer, a gate's latch cycle and one
  // reset edge.
  localparam real CORE_CHECK_START = 5.0;
  localparam real APB_CHECK_START = PCLK_OFFSET + 40.0;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg  [511:0] agg_tdata = {512{1'bx}};
  reg  [7:0]   agg_tkeep = 8'bx;
  reg          agg_tlast = 1'bx;
  reg  [43:0]  agg_tuser = {44{1'bx}};
  reg          agg_tvalid = 1'b0;
  wire         agg_tready;

  wire [511:0] dma_tdata;
  wire [63:0]  dma_tkeep;
  wire         dma_tlast;
  wire         dma_tvalid;
  reg          dma_tready = 1'b1;
  wire [63:0]  dma_addr;
  wire [12:0]  dma_len;
  wire [4:0]   dma_tag;
  reg          dma_cpl_valid = 1'b0;
  reg  [4:0]   dma_cpl_tag = 5'bx;

  reg  [11:0]  apb_addr = 12'bx;
  reg          apb_sel = 1'b0;
  reg          apb_enable = 1'b0;
  reg          apb_write = 1'bx;
  reg  [31:0]  apb_wdata = 32'bx;
  reg  [3:0]   apb_strb = 4'bx;
  reg  [2:0]   apb_prot = 3'bx;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'bx;
  wire [15:0]  scan_out;

  obb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .agg_tdata(agg_tdata),
    .agg_tkeep(agg_tkeep),
    .agg_tlast(agg_tlast),
    .agg_tuser(agg_tuser),
    .agg_tvalid(agg_tvalid),
    .agg_tready(agg_tready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .dma_addr(dma_addr),
    .dma_len(dma_len),
    .dma_tag(dma_tag),
    .dma_cpl_valid(dma_cpl_valid),
    .dma_cpl_tag(dma_cpl_tag),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(apb_prot),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // unknown outputs
  integer control_errors = 0;
  integer data_errors = 0;
  integer checked_cycles = 0;
  integer valid_cycles = 0;
  integer read_cycles = 0;

  task control_unknown(input [8*12-1:0] name, input is_unknown);
    begin
      if (is_unknown && control_errors == 0) begin
        $display("FAIL control_outputs: %0s holds x or z at %0.3f ns", name, $realtime);
      end
      if (is_unknown) begin
        control_errors = control_errors + 1;
      end
    end
  endtask

  task data_unknown(input [8*12-1:0] name, input is_unknown);
    begin
      if (is_unknown && data_errors == 0) begin
        $display("FAIL data_outputs: %0s holds x or z while valid at %0.3f ns", name, $realtime);
      end
      if (is_unknown) begin
        data_errors = data_errors + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= CORE_CHECK_START) begin
      checked_cycles = checked_cycles + 1;
      control_unknown("agg_tready", ^agg_tready === 1'bx);
      control_unknown("dma_tvalid", ^dma_tvalid === 1'bx);
      control_unknown("dma_tlast", ^dma_tlast === 1'bx);
      control_unknown("dma_tkeep", ^dma_tkeep === 1'bx);
      if (dma_tvalid === 1'b1) begin
        valid_cycles = valid_cycles + 1;
        data_unknown("dma_tdata", ^dma_tdata === 1'bx);
        data_unknown("dma_addr", ^dma_addr === 1'bx);
        data_unknown("dma_len", ^dma_len === 1'bx);
        data_unknown("dma_tag", ^dma_tag === 1'bx);
      end
    end
    if ($realtime >= APB_CHECK_START) begin
      control_unknown("apb_ready", ^apb_ready === 1'bx);
      control_unknown("apb_slverr", ^apb_slverr === 1'bx);
      if (apb_ready === 1'b1 && apb_sel && apb_enable && apb_write === 1'b0) begin
        read_cycles = read_cycles + 1;
        data_unknown("apb_rdata", ^apb_rdata === 1'bx);
      end
    end
  end

  // apb transfers
  reg [31:0] read_value;
  integer wait_cycles;
  integer access_errors = 0;

  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = write ? data : 32'bx;
      apb_strb = write ? 4'hf : 4'h0;
      apb_prot = 3'b000;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_ready !== 1'b1 && wait_cycles < 16) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (apb_ready !== 1'b1) begin
        $display("FAIL access: no apb_ready for address %h at %0.3f ns", address, $realtime);
        access_errors = access_errors + 1;
      end
      read_value = apb_rdata;
      #1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'bx;
      apb_addr = 12'bx;
      apb_wdata = 32'bx;
      apb_strb = 4'bx;
      apb_prot = 3'bx;
    end
  endtask

  // one crossing of full beats on the aggregator port
  integer beat;
  integer beat_wait;

  task send_crossing(input integer beats, input [31:0] orbit, input [11:0] bunch);
    begin
      for (beat = 0; beat < beats; beat = beat + 1) begin
        @(negedge clk);
        agg_tdata = {16{$random}};
        agg_tkeep = 8'hff;
        agg_tlast = (beat == beats - 1);
        agg_tuser = {orbit, bunch};
        agg_tvalid = 1'b1;
        beat_wait = 0;
        @(posedge clk);
        while (agg_tready !== 1'b1 && beat_wait < 200) begin
          beat_wait = beat_wait + 1;
          @(posedge clk);
        end
        if (agg_tready !== 1'b1) begin
          $display("FAIL access: agg_tready stayed low at %0.3f ns", $realtime);
          access_errors = access_errors + 1;
        end
      end
      @(negedge clk);
      agg_tvalid = 1'b0;
      agg_tdata = {512{1'bx}};
      agg_tkeep = 8'bx;
      agg_tlast = 1'bx;
      agg_tuser = {44{1'bx}};
    end
  endtask

  // both resets at their minimum length from an unknown start, then a few accesses
  // and one flushed crossing. +fault=core_reset leaves rst_n high, so the core keeps
  // its unknown start and the check must fail
  reg [8*16-1:0] fault;
  reg traffic_done = 1'b0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "core_reset") begin
      rst_n = 1'b1;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    #(100.0);
    apb_transfer(1'b0, 12'h000, 32'h0);
    if (read_value !== 32'h0B0B_0100) begin
      $display("FAIL access: ID reads %h", read_value);
      access_errors = access_errors + 1;
    end
    apb_transfer(1'b0, 12'h008, 32'h0);
    apb_transfer(1'b1, 12'h024, 32'h0000_0000);
    apb_transfer(1'b1, 12'h004, 32'h0000_0001);
    apb_transfer(1'b0, 12'h004, 32'h0);
    send_crossing(4, 32'd1, 12'd7);
    apb_transfer(1'b1, 12'h004, 32'h0000_0003);
    traffic_done = 1'b1;
  end

  // verdict at a fixed time, whether or not the traffic has finished
  initial begin
    #(RUN_END);
    if (!traffic_done) begin
      $display("FAIL access: the accesses had not finished at %0.0f ns", RUN_END);
      access_errors = access_errors + 1;
    end
    if (control_errors == 0) begin
      $display("PASS control_outputs: known in %0d core cycles to %0.0f ns, from %0.0f ns (core) and %0.1f ns (apb)",
        checked_cycles, RUN_END, CORE_CHECK_START, APB_CHECK_START);
    end
    if (data_errors == 0) begin
      $display("PASS data_outputs: known in %0d valid cycles and %0d apb read cycles", valid_cycles, read_cycles);
    end
    if (access_errors == 0) begin
      $display("PASS access: ID, STATUS and CTRL read, CONS_IDX and CTRL written, one crossing flushed");
    end
    if (control_errors || data_errors || access_errors) begin
      $display("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
