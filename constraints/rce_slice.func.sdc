# units: ps and fF, as the ASAP7 libraries

# clock
# The period is set in ps by CLOCK_PERIOD for a speed grade.
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1111}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock transition
# A speed grade sets CLOCK_TRANSITION, the limit in ps on every pin of every clock path, which the tree is
# built to at the slow corner.
if {[info exists ::env(CLOCK_TRANSITION)]} {
  set_max_transition -clock_path $::env(CLOCK_TRANSITION) [get_clocks clk]
}

# mode
# Scan enable is held low so that functional capture paths alone are timed.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file views are typical only, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port electrical
# The timing views are written without the drivers (port_drivers 0).
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# port budgets, counted from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Each clock period has its own budgets, drawn from flat timing at that period.
lassign [dict get {
  1111 {465 0 710 -35}
  1000 {490 10 650 -30}
} $clock_period] input_max input_min output_max output_min

# header interface
set header_inputs [get_ports {hdr_valid hdr_op[*] hdr_data[*]}]
set_input_delay {*}$outside -max $input_max $header_inputs
set_input_delay {*}$outside -min $input_min $header_inputs

# command interface
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $input_max $command_inputs
set_input_delay {*}$outside -min $input_min $command_inputs
set command_outputs [get_ports {cmd_credit[*] ret_drop}]
set_output_delay {*}$outside -max $output_max $command_outputs
set_output_delay {*}$outside -min $output_min $command_outputs

# result interface
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $output_max $result_outputs
set_output_delay {*}$outside -min $output_min $result_outputs

# reset and status
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]
set_output_delay {*}$outside -max $output_max [get_ports ready]
set_output_delay {*}$outside -min $output_min [get_ports ready]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
