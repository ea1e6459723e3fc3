create_clock -name clk -period 10000 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports park_valid]
