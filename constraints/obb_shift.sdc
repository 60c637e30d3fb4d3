# core clock, shift and capture
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# test_mode is high throughout a scan test, so u_pclk_mux clocks the apb domain from clk
# and the 56 clock gates of the rtl are open. the 76 gates that synthesis infers take
# scan_en on their test pin, so in capture they follow their functional enable. scan_en
# is left free to time shift and capture alike.
set_case_analysis 1 [get_ports test_mode]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$test_reference -max 2000 $scan_inputs
set_input_delay {*}$test_reference -min 0 $scan_inputs
set_output_delay {*}$test_reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_reference -min 0 [get_ports {scan_out[*]}]

# functional ports during capture
set functional_inputs [get_ports {agg_tdata[*] agg_tkeep[*] agg_tlast agg_tuser[*] agg_tvalid dma_tready dma_cpl_valid dma_cpl_tag[*] apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set functional_outputs [get_ports {agg_tready dma_tdata[*] dma_tkeep[*] dma_tlast dma_tvalid dma_addr[*] dma_len[*] dma_tag[*] apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$test_reference -max 2000 $functional_inputs
set_input_delay {*}$test_reference -min 0 $functional_inputs
set_output_delay {*}$test_reference -max 2000 $functional_outputs
set_output_delay {*}$test_reference -min 0 $functional_outputs

# asynchronous resets
# rst_n and presetn enter only through synchronizers. Their wires are bounded at one
# core period, and the hold check is dropped because the pins have no clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
