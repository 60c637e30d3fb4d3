`timescale 1ns/1ps

module obb_page_wait_tb;

  localparam [11:0] REG_PAGE_WAIT_COUNT = 12'h038;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg  [11:0] apb_addr = 12'd0;
  reg         apb_sel = 1'b0;
  reg         apb_enable = 1'b0;
  reg         apb_write = 1'b0;
  reg  [31:0] apb_wdata = 32'd0;
  reg  [3:0]  apb_strb = 4'd0;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;

  wire         core_rst;
  wire         cfg_enable;
  wire         cfg_flush;
  wire [31:0]  cfg_run;
  wire [3:0]   cfg_ring_log2;
  wire [51:0]  cfg_data_base;
  wire [58:0]  cfg_desc_base;
  wire [12:0]  cfg_cons_idx;
  wire         abort;
  reg          page_wait = 1'b0;

  obb_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(3'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .core_rst(core_rst),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_run(cfg_run),
    .cfg_ring_log2(cfg_ring_log2),
    .cfg_data_base(cfg_data_base),
    .cfg_desc_base(cfg_desc_base),
    .cfg_cons_idx(cfg_cons_idx),
    .abort(abort),
    .front_idle(1'b1),
    .orbit_count(32'd0),
    .back_quiet(1'b1),
    .back_idle(1'b1),
    .prod_idx(13'd0),
    .page_count(32'd0),
    .bad_cpl_count(16'd0),
    .page_wait(page_wait)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  integer errors = 0;
  reg [31:0] read_value;
  reg        read_error;

  task apb_read(input [11:0] address);
    begin
      @(posedge pclk);
      #1;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = address;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      @(posedge pclk);
      while (apb_ready !== 1'b1) begin
        @(posedge pclk);
      end
      read_value = apb_rdata;
      read_error = apb_slverr;
      #1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  // the status snapshot is at most 70 ns old, so the count is read 100 ns after it last moved
  task expect_count(input [31:0] expected, input [8*40-1:0] what);
    begin
      #100;
      apb_read(REG_PAGE_WAIT_COUNT);
      if (read_error !== 1'b0 || read_value !== expected) begin
        $display("FAIL saturation: %0s reads %h (error %b), expected %h", what, read_value, read_error, expected);
        errors = errors + 1;
      end
    end
  endtask

  task hold_page_wait(input integer count);
    begin
      @(negedge clk);
      page_wait = 1'b1;
      repeat (count) @(posedge clk);
      @(negedge clk);
      page_wait = 1'b0;
    end
  endtask

  initial begin
    #80;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (core_rst === 1'b0);
    expect_count(32'd0, "after reset");
    hold_page_wait(10);
    expect_count(32'd10, "after 10 cycles");

    // the count is set near its top by a deposit, because counting there takes 4.3 s
    @(negedge clk);
    dut.page_wait_count = 32'hFFFF_FFF0;
    expect_count(32'hFFFF_FFF0, "the deposited value");
    hold_page_wait(12);
    expect_count(32'hFFFF_FFFC, "12 cycles from the deposit");
    hold_page_wait(3);
    expect_count(32'hFFFF_FFFF, "15 cycles from the deposit");
    hold_page_wait(1);
    expect_count(32'hFFFF_FFFF, "16 cycles from the deposit");
    hold_page_wait(300);
    expect_count(32'hFFFF_FFFF, "316 cycles from the deposit");

    rst_n = 1'b0;
    #80;
    rst_n = 1'b1;
    wait (core_rst === 1'b0);
    expect_count(32'd0, "after rst_n");

    if (errors == 0) begin
      $display("PASS saturation: 0xFFFF_FFF0 plus 12, 15, 16 and 316 cycles read through the status snapshot, cleared by rst_n");
      $display("page_wait: PASS");
    end else begin
      $display("page_wait: FAIL");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL run: watchdog expired");
    $display("page_wait: FAIL");
    $finish;
  end

endmodule
