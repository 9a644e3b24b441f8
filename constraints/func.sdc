set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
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
# Functional mode holds the scan enable and the test mode low, so the reset
# synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# Every port faces a register or buffer of the abutting block across a short
# wire, so a BUFx4 drives each input and each output sees 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LLR INPUT
set core [at_mean_arrival clk]
set llr_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core -max 360 $llr_inputs
set_input_delay {*}$core -min 0 $llr_inputs
set_output_delay {*}$core -max 360 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# JOB DESCRIPTORS
set job_inputs [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -max 320 $job_inputs
set_input_delay {*}$core -min 0 $job_inputs
set_output_delay {*}$core -max 320 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# DECODED OUTPUT
set decoded_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -max 410 $decoded_outputs
set_output_delay {*}$core -min 0 $decoded_outputs
set_input_delay {*}$core -max 410 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# SCAN CHAINS
# The chains stand still in functional mode, but scan_in still reaches the
# first flop of each chain and the last flop drives scan_out. Chains 0 to 6
# run on clk and take the LLR port's budget, chain 7 runs on pclk and takes
# the APB's.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 360 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 360 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so it gets one core period to reach it and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to keep.
set_false_path -hold -from [get_ports rst_n]
# presetn is released through the APB reset synchronizer in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so there is no hold relation to keep.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing ends on a two-flop synchronizer
# or on a register qualified by a synchronized toggle, so the data path is only
# bounded by one period of the capturing clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound towards the core, one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
