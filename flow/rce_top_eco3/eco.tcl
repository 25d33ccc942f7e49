source flow/rce_top/views.tcl
source tools/eco_hooks.tcl

# start from the signed-off top of release 1.2
# The edits are made while global routing tracks them, so that only the nets that they touch are routed again.
read_top_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
set block [ord::get_db_block]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

source flow/common/netlist_queries.tcl

# new cells
# Each is placed at the middle of the cells that it connects, and legalized later with every other cell fixed.
proc new_cell {master name connections} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "no cell master $master" }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc move_loads {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
}

proc place_near {inst others} {
    set x 0
    set y 0
    foreach other $others {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $others]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

set new_cells {}

# divider toggle
# Its next state is NOT toggle AND NOT joint reset, an AND gate of the toggle's output and the inverted
# joint reset, which is the AND of both synchronized resets low.
set toggle [register u_clock_div.toggle]
set toggle_n [pin_net $toggle QN]
set toggle_next_gate [driver_of $toggle D AND2*]
if {[pin_net $toggle_next_gate A] ne $toggle_n} { error "the toggle's next state does not take its output" }
set joint_reset [pin_net [driver_of $toggle_next_gate B INV*] A]
if {![same_literals [literals $joint_reset and] {u_core_reset_sync.rst_n[0] 0 u_axi_reset_sync.synced 0}]} {
    error "[$joint_reset getName] is not the joint reset"
}
set hold_odd_n [pin_net [register {u_clock_div.hold\[0\]}] QN]

# toggle cleared while the count after a joint reset is odd, free-running otherwise
# next = NOT toggle AND NOT hold[0]: the AND2 keeps its place and takes hold[0]'s inverted output in place of
# the inverted joint reset
set left_nets [list [pin_net $toggle_next_gate B] $hold_odd_n]
move_loads [list [$toggle_next_gate findITerm B]] $hold_odd_n

# flush of an AXI reset
# Its request is one cube of the four registers, which loads the flush flag and the route registers. It is
# held while a command accepted before cmd_ready fell is in the input or lookup register.
set inject [nets_of and {u_clock_div.axi_domain_rst_n 0 u_cmd_ingress.lookup_valid 0 u_cmd_ingress.flush_done 0 u_hdr_ingress.online 1}]
if {[llength $inject] != 1} { error "[llength $inject] nets are the flush request" }
set inject_loads [functional_loads $inject]
set accepting_n [pin_net [register u_cmd_ingress.accepting] QN]
set in_valid_n [pin_net [register u_cmd_ingress.in_valid] QN]
set inject_held [new_net eco3_flush_inject]
set flush_gate [new_cell AND3x1_ASAP7_75t_R eco3_flush_inject_gate \
    [list A $inject B $accepting_n C $in_valid_n Y $inject_held]]
move_loads $inject_loads $inject_held

# places of the new cells
# Each stands at the middle of the cells that drive its inputs and take its output.
proc placed_cells_on {inst} {
    set others {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            if {[$term isInputSignal] && ![$other isOutputSignal]} continue
            if {[$term isOutputSignal] && ![$other isInputSignal]} continue
            lappend others $cell
        }
    }
    return $others
}

foreach inst $new_cells {
    if {[$inst isPlaced]} continue
    place_near $inst [placed_cells_on $inst]
}

# legalize the new cells alone
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_cells {
    set box [$inst getBBox]
    set wanted($inst) [list [$box xMin] [$box yMin]]
}
detailed_placement
check_placement
foreach inst $new_cells {
    set box [$inst getBBox]
    lassign $wanted($inst) x y
    puts [format "new cell %-36s %-22s at %8.3f %8.3f, %6.3f um from its aim" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]]
}

# route the touched nets again, every other wire as it is
# The toggle gate's old and new input nets are touched too, since no new cell joins them.
set touched $left_nets
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
}
puts "nets touched by the edits: [llength $touched]"
set list [open $out/eco3_nets.txt w]
puts $list [join [lsort [lmap net $touched { $net getName }]] \n]
close $list
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set_thread_count $::env(THREADS)
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
wiring_faults

# hold repair of the base flow, in each mode
# The cells of release 1.2 are locked and kept from resizing, so that repair only adds cells, and only ends
# that miss the margin are padded.
set extraction "-ext_model_file $platform_dir/rcx_patterns.rules"
extract_routed {*}$extraction
report_worst_slack -max > $out/eco_slack.txt
report_worst_slack -min >> $out/eco_slack.txt
foreach inst [$block getInsts] {
    if {$inst ni $new_cells} { $inst setPlacementStatus LOCKED }
}
set start_cells [get_cells -quiet [lmap inst [$block getInsts] { if {$inst in $new_cells} continue; $inst getName }]]
set_dont_touch $start_cells
repair_routed_hold_missed 3 $extraction
read_sdc_checked constraints/rce_top.shift.sdc
unset_case_analysis [get_ports scan_en]
repair_routed_hold_missed 3 $extraction
read_flow_constraints
unset_dont_touch $start_cells
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
wiring_faults
extract_routed {*}$extraction
report_worst_slack -max >> $out/eco_slack.txt
report_worst_slack -min >> $out/eco_slack.txt
report_tns >> $out/eco_slack.txt

# every cell of release 1.2 stands as it stood
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match FILLER* [lindex $place 0]]} continue
        puts "removed: $name"
        incr moved
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "changed: $name $place"
        incr moved
    }
}
if {$moved} { error "$moved cells of release 1.2 were moved, changed or removed" }
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $start_places] + [llength [lsearch -all -glob [lmap p [dict values $start_places] { lindex $p 0 }] FILLER*]]}]"
set report [open $out/eco3_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $report [$inst getName]
    }
}
puts $report [$toggle_next_gate getName]
close $report
write_db $out/eco.odb
