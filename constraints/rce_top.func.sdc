# core clock
# The period is set in ps by CLOCK_PERIOD for a speed grade; every figure below that follows from it is derived
# here, so one variable moves them all.
set clock_period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1111}]
create_clock -name clk -period $clock_period [get_ports clk]

# axi clock
set axi_gate_out [get_pins u_clock_div.u_gate.u_cell/GCLK]
if {[info exists clk_axi_as_gated_clk] && $clk_axi_as_gated_clk} {
  # Synthesis alone sets clk_axi_as_gated_clk. Synthesis gives no load-enable clock gate to a register whose
  # enable reads a register of another clock, which left the status counters, the AXI registers and the
  # context table without gates. Here the divider's output stays clk behind a gate, so paths inside clk_axi
  # are timed at the clk period, which is stricter than their own; the AXI ports follow below.
  set axi_synthesis 1
} else {
  set axi_synthesis 0
  # The divider's clock gate opens for one clk pulse in two, so its output has twice the period of clk and
  # the high phase of clk. -edges gives that waveform where -divide_by 2 would claim a 50% duty cycle.
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate_out

  # forwarded axi clock
  # The AXI master runs on the axi_clk pin, so the AXI budgets below count from this generated clock.
  create_generated_clock -name axi_clk -source $axi_gate_out -master_clock clk_axi -divide_by 1 [get_ports axi_clk]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock transition
# A speed grade sets CLOCK_TRANSITION, the limit in ps on every pin of every clock path, which the trees are
# built to at the slow corner.
if {[info exists ::env(CLOCK_TRANSITION)]} {
  set_max_transition -clock_path $::env(CLOCK_TRANSITION) [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan enable low, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written without the drivers (port_drivers 0).
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# headers, west
set_input_delay {*}$core -max 450 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {hdr_credit hdr_online}]
set_output_delay {*}$core -min 0 [get_ports {hdr_credit hdr_online}]

# commands, west
set_input_delay {*}$core -max 555 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 555 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# results, east
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# axi, south
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*]}]
if {$axi_synthesis} {
  # An AXI budget of 1200 ps against axi_clk leaves two periods less 1200 ps inside the block. Against clk,
  # which synthesis uses for the AXI registers, the same time is a delay of 1200 ps less one period (89 ps
  # at 1111 ps, 200 ps at 1000 ps).
  set axi_synthesis_delay [expr {1200 - $clock_period}]
  set_input_delay -clock clk -max $axi_synthesis_delay $axi_inputs
  set_output_delay -clock clk -max $axi_synthesis_delay $axi_outputs
} else {
  set_input_delay -clock axi_clk -max 1200 $axi_inputs
  set_input_delay -clock axi_clk -min 0 $axi_inputs
  set_output_delay -clock axi_clk -max 1200 $axi_outputs
  set_output_delay -clock axi_clk -min 0 $axi_outputs
}

# scan, south
# 40% of the period, rounded up to the ps
set scan_delay [expr {int(ceil(0.4 * $clock_period))}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets, south
# Both resets are asynchronous and each enters a two-flop synchronizer. The bound keeps the wire to the first
# stage within one clk period, and the hold check is dropped because the synchronizer absorbs the phase.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
