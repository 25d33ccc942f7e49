source flow/rce_top/views.tcl
read_stage scan

source flow/rce_top/outline.tcl

# the top routes signals up to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M2-M7

# channels closed to placement
# Legalization fills the channels' soft blockages with logic pulled toward the south pins, so hard copies of
# them stand through placement and go before the check, which would fault the taps under them.
set closed {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# first placement, for the scan order
# The spine band is the only open area, so the density is that of the band alone.
set density 0.50
global_placement -density $density
source flow/rce_top/stitch.tcl

# a buffer at every port that switches
buffer_ports

# timing-driven placement from the stitched netlist
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}
check_placement

# checks
check_macros
check_supplies
check_top_constrained

report_worst_slack -max > $out/place_slack.txt
report_worst_slack -min >> $out/place_slack.txt
report_tns >> $out/place_slack.txt
write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells [list $tap_cell] $out/placed.v
