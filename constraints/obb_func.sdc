# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# operating mode
# test_mode is low in operation, so u_pclk_mux passes pclk to the apb domain
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation. the unconditioned SI checks of the scan flops stay
# active, so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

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
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# aggregator port
set aggregator_inputs [get_ports {agg_tdata[*] agg_tkeep[*] agg_tlast agg_tuser[*] agg_tvalid}]
set_input_delay {*}$core_reference -max 400 $aggregator_inputs
set_input_delay {*}$core_reference -min 0 $aggregator_inputs
set_output_delay {*}$core_reference -max 400 [get_ports agg_tready]
set_output_delay {*}$core_reference -min 0 [get_ports agg_tready]

# controller port
set controller_inputs [get_ports {dma_tready dma_cpl_valid dma_cpl_tag[*]}]
set controller_outputs [get_ports {dma_tdata[*] dma_tkeep[*] dma_tlast dma_tvalid dma_addr[*] dma_len[*] dma_tag[*]}]
set_input_delay {*}$core_reference -max 500 $controller_inputs
set_input_delay {*}$core_reference -min 0 $controller_inputs
set_output_delay {*}$core_reference -max 500 $controller_outputs
set_output_delay {*}$core_reference -min 0 $controller_outputs

# apb port
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan ports
# the flow stitches the apb registers into chain 15, so its ports follow pclk
set core_scan_ports {}
for {set index 0} {$index < 15} {incr index} {
    lappend core_scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_ports]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_ports]
set_input_delay {*}$core_reference -max 500 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# clk and pclk meet only in the toggle handshake and its held words. Each word must
# settle within one core period before its request toggle is synchronized, and a hold
# check between asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn enter only through synchronizers. Their wires are bounded at one
# core period, and the hold check is dropped because the pins have no clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
