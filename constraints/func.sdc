# ENAMEL-TMU functional mode

set_units -time ps -capacitance fF

# Core clock, 900 MHz
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The implementation flow sets TMU_FLOW_SCAN to 1 and leaves scan_en free, so
# that its timing repair also covers the shift paths and the scan enable tree.
if { !([info exists ::env(TMU_FLOW_SCAN)] && $::env(TMU_FLOW_SCAN)) } {
  # Hold scan_en low, because scan never shifts in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# On-chip variation, 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros have a typical view only, so they take 10%
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Headers, north edge
set header_in [get_ports {hdr_valid hdr_data[*]}]
set header_out [get_ports hdr_ready]
set_input_delay {*}$outside -max 445 $header_in
set_input_delay {*}$outside -min 0 $header_in
set_output_delay {*}$outside -max 445 $header_out
set_output_delay {*}$outside -min 0 $header_out

# Commands, south edge
set command_in [get_ports {cmd_valid cmd_data[*]}]
set command_out [get_ports cmd_ready]
set_input_delay {*}$outside -max 500 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 500 $command_out
set_output_delay {*}$outside -min 0 $command_out

# Completions, south edge
# cpl_ready is not registered at the boundary. It steers the completion
# output register in the same cycle and has 1111 - 500 - 35 ps inside.
set completion_in [get_ports cpl_ready]
set completion_out [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 500 $completion_in
set_input_delay {*}$outside -min 0 $completion_in
set_output_delay {*}$outside -max 500 $completion_out
set_output_delay {*}$outside -min 0 $completion_out

# Reset, south edge, synchronous
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Register port, west edge
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$outside -max 610 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 610 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Scan ports, east edge, 40% of the period
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
