`timescale 1ns/1ps

module scan_shift_tb;

  // chain count, lengths and inversion parities, written from the netlist
  `include "chains.svh"

  localparam int PATTERN_BITS = 48;
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_BITS + MARGIN;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         agg_tready;
  wire [511:0] dma_tdata;
  wire [63:0]  dma_tkeep;
  wire         dma_tlast;
  wire         dma_tvalid;
  wire [63:0]  dma_addr;
  wire [12:0]  dma_len;
  wire [4:0]   dma_tag;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  // shift mode, with test_mode and scan_en high, the resets inactive and pclk still
  obb dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(1'b0),
    .presetn(1'b1),
    .agg_tdata('0),
    .agg_tkeep('0),
    .agg_tlast(1'b0),
    .agg_tuser('0),
    .agg_tvalid(1'b0),
    .agg_tready(agg_tready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tvalid(dma_tvalid),
    .dma_tready(1'b1),
    .dma_addr(dma_addr),
    .dma_len(dma_len),
    .dma_tag(dma_tag),
    .dma_cpl_valid(1'b0),
    .dma_cpl_tag('0),
    .apb_addr('0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata('0),
    .apb_strb('0),
    .apb_prot('0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // 0011 repeated, at a phase of its own in each chain, then a walking one whose
  // place tells the chains apart
  function automatic bit pattern_bit(int chain, int index);
    if (index < 32) begin
      return ((index + chain) % 4) >= 2;
    end
    return (index - 32) == chain;
  endfunction

  bit observed [CHAIN_COUNT][CYCLES];
  int failures = 0;

  initial begin
    // shift
    // a bit driven in cycle k is taken at its rising edge, and the output sampled
    // after the rising edge of cycle k + length - 1 carries it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // delay at which the whole pattern comes out, and the first wrong bit at the listed delay
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int measured;
      int wrong;
      measured = -1;
      for (int delay = 1; delay + PATTERN_BITS - 1 <= CYCLES && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int index = 0; index < PATTERN_BITS; index++) begin
          if (observed[chain][delay - 1 + index] != (pattern_bit(chain, index) ^ CHAIN_PARITY[chain])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
        end
      end
      wrong = -1;
      for (int index = PATTERN_BITS - 1; index >= 0; index--) begin
        if (observed[chain][CHAIN_LENGTH[chain] - 1 + index] != (pattern_bit(chain, index) ^ CHAIN_PARITY[chain])) begin
          wrong = index;
        end
      end
      if (measured == CHAIN_LENGTH[chain] && wrong < 0) begin
        $display("PASS chain_%0d: %0d flops, %0s, %0d pattern bits out after %0d cycles",
          chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain] ? "inverting" : "not inverting", PATTERN_BITS, measured);
      end else if (wrong >= 0) begin
        $display("FAIL chain_%0d: bit %0d of the pattern wrong after %0d cycles, measured length %0s, listed %0d",
          chain, wrong, CHAIN_LENGTH[chain] + wrong, measured < 0 ? "none" : $sformatf("%0d", measured), CHAIN_LENGTH[chain]);
        failures++;
      end else begin
        $display("FAIL chain_%0d: measured length %0d, listed %0d", chain, measured, CHAIN_LENGTH[chain]);
        failures++;
      end
    end

    $display("scan shift: %0s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
