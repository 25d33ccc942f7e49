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

# spare clusters, when SPARE_CELLS is set, spread along the spine band in two staggered rows, clear of the
# channels and the slices
set spares {}
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    source flow/common/spares.tcl
    set clusters 12
    set points {}
    for {set index 0} {$index < $clusters} {incr index} {
        set x [expr {$edge_x + ($index + 0.5) * ($die_width - 2 * $edge_x) / $clusters}]
        set y [expr {$spine_bottom + ($index % 2 ? 2.0 : 1.0) * $spine_height / 3}]
        lappend points [list [format c%02d $index] $x $y]
    }
    set spares [insert_spares $points]
    puts "spares: [protect_spares] gates and ties, [expr {2 * $clusters}] flops, in $clusters clusters"
}
source flow/rce_top/stitch.tcl

# a buffer at every port that switches
buffer_ports

# timing-driven placement from the stitched netlist
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement
repair_design
if {[llength $spares]} {
    restore_spares $spares
}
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
