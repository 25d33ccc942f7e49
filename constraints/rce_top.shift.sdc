# shift clock
create_clock -name clk -period 10000 [get_ports clk]

# axi clock
set axi_gate_out [get_pins u_clock_div.u_gate.u_cell/GCLK]
# In shift the divider's gate takes scan_en as its test enable and passes every clk pulse.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 $axi_gate_out

# forwarded axi clock
# Kept in shift so that the AXI ports are timed against the pin that clocks the outside master.
create_generated_clock -name axi_clk -source $axi_gate_out -master_clock clk_axi -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock transition, as in the function mode
if {[info exists ::env(CLOCK_TRANSITION)]} {
  set_max_transition -clock_path $::env(CLOCK_TRANSITION) [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds the scan enable high, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan, south
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# headers and commands, west
set west_inputs [get_ports {hdr_valid hdr_data[*] cmd_valid cmd_data[*]}]
set west_outputs [get_ports {hdr_credit hdr_online cmd_ready}]
set_input_delay {*}$core -max 4000 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 4000 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# results, east
set_output_delay {*}$core -max 4000 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# axi, south
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock axi_clk -max 4000 $axi_inputs
set_input_delay -clock axi_clk -min 0 $axi_inputs
set_output_delay -clock axi_clk -max 4000 $axi_outputs
set_output_delay -clock axi_clk -min 0 $axi_outputs

# resets, south
# Both resets are asynchronous and each enters a two-flop synchronizer, which is also a chain member in shift.
# The bound keeps the wire to the first stage short, and the hold check is dropped because the synchronizer
# absorbs the phase. The bound is the function mode's clock period, set in ps by CLOCK_PERIOD for a speed grade.
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1111}]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
