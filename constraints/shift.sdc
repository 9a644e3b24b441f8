set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
foreach sram {fakeram7_256x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# TEST PORTS
# Shift mode holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# Same as in functional mode: a BUFx4 drives each input, each output sees 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 0 to 6 run on clk and chain 7 on pclk. The tester strobes at 40% of
# the shift period.
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# Held by the tester during shift. They keep the same 40% budget so that no
# port is left unconstrained.
set core_inputs [get_ports {in_valid in_last in_data[*] job_valid job_data[*] out_ready}]
set core_outputs [get_ports {in_ready job_ready out_valid out_last out_data[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# With test_mode high, rst_n reaches the core flops around the synchronizer.
# It is held inactive during shift, so one shift period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to keep.
set_false_path -hold -from [get_ports rst_n]
# presetn reaches the APB flops around its synchronizer in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so there is no hold relation to keep.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# No chain mixes the clocks, so only the functional crossings remain. They end
# on synchronizers and are bounded by one period of the capturing clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound towards the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks stay asynchronous in shift, so there is no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The clocks stay asynchronous in shift, so there is no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
