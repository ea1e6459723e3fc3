# port budgets in ps
set west_input 330
set west_output 330
set east_input 330
set east_output 330
set south_input 420
set north_input 800
set north_output 800

# test pins, 40% of the shift period each way
set test_input 4000
set test_output 4000

# clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# the tester drives axi_clk at the same period with aligned edges, and both are timed together
create_clock -name axi_clk -period $clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# west edge, park lanes and flush
set west_inputs [get_ports {park*_valid park*_payload* park*_rob* park*_miss0* park*_miss1* flush_*}]
set west_outputs [get_ports {park*_ready}]
set_input_delay {*}$core -max $west_input $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_output $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east edge, reinsertion ports and credits
set east_inputs [get_ports {rein*_credit}]
set east_outputs [get_ports {rein*_valid rein*_data*}]
set_input_delay {*}$core -max $east_input $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max $east_output $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# south edge, fills
set south_inputs [get_ports {fill*_valid fill*_id*}]
set_input_delay {*}$core -max $south_input $south_inputs
set_input_delay {*}$core -min 0 $south_inputs

# north edge, register interface
set north_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set north_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max $north_input $north_inputs
set_input_delay {*}$axi -min 0 $north_inputs
set_output_delay {*}$axi -max $north_output $north_outputs
set_output_delay {*}$axi -min 0 $north_outputs

# north edge, test pins
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [get_ports [concat scan_en $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set axi_test_inputs [get_ports {scan_in[36]}]
set axi_test_outputs [get_ports {scan_out[36]}]
set_input_delay {*}$core -max $test_input $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $test_output $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$axi -max $test_input $axi_test_inputs
set_input_delay {*}$axi -min 0 $axi_test_inputs
set_output_delay {*}$axi -max $test_output $axi_test_outputs
set_output_delay {*}$axi -min 0 $axi_test_outputs

# resets
# rst_n is asynchronous and reaches only the clears of the synchronizer, the reset stages and bank_reset_n, so it is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# its release is asynchronous, and the registers that it clears load 0 until the synchronizer has passed it on
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n likewise, bounded to one axi_clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports axi_rst_n]
# its release is asynchronous, and the ready registers load 0 until the synchronizer has passed it on
set_false_path -hold -from [get_ports axi_rst_n]
