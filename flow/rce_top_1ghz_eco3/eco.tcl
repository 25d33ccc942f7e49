source flow/rce_top/views.tcl

# the routed top of release 1.4, netlist edits only
# Nothing is placed, sized or routed here. The nets that gain or lose a pin lose their wires, and the
# routing stage routes them alone.
read_top_views
read_db $::env(ECO_START)
set block [ord::get_db_block]
source flow/common/netlist_queries.tcl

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

# flush of an AXI reset
# Its inverted request is one clause of the four registers, which loads the route registers. The flush flag
# takes the request again, from the online and lookup registers, at an AO21 gate.
set inject_n [nets_of or {u_clock_div.axi_domain_rst_n 1 u_cmd_ingress.lookup_valid 1 u_cmd_ingress.flush_done 1 u_hdr_ingress.online 0}]
if {[llength $inject_n] != 1} { error "[llength $inject_n] nets are the inverted flush request" }
set inject_loads [functional_loads $inject_n]
set flush_done [register u_cmd_ingress.flush_done]
set flush_done_n [pin_net $flush_done QN]
set flush_done_gate [driver_of $flush_done D AND3*]
set flush_done_term [driver_of $flush_done_gate C AO21*]
foreach {pin wanted} {A1 {u_cmd_ingress.lookup_valid 0} A2 {u_hdr_ingress.online 1} B {u_cmd_ingress.flush_done 1}} {
    if {![same_literals [literals [pin_net $flush_done_term $pin] and] $wanted]} {
        error "[$flush_done_term getName]/$pin is not $wanted"
    }
}
set accepting [register u_cmd_ingress.accepting]
set in_valid [register u_cmd_ingress.in_valid]
set accepting_n [pin_net $accepting QN]
set in_valid_n [pin_net $in_valid QN]

# spare clusters of the spine
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index] && $kind ne "tie"} {
        dict lappend spares $kind $inst
    }
}

# spares that release 1.4 uses are taken already, a scan input counting as a load (the buffers on scan hops)
set taken {}
set spare_map {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal]} { lappend taken $inst; break }
        }
    }
}
puts "eco3: [llength $taken] spares in use before the edits"

# In two trials the router left a short on M3 between the output of spare_c02_nand2_0 and whichever input
# took pin B, after 64 rounds, so that spare is passed over.
lappend taken [cell spare_c02_nand2_0]

# the spare of a kind nearest to the cells that it joins, among those not taken yet
proc take_spare {kind near function} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        if {[lsearch $::taken $inst] >= 0} continue
        set distance 0.0
        foreach other $near { set distance [expr {max($distance, [distance_um $inst $other])}] }
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare $kind left" }
    lappend ::taken $best
    lappend ::spare_map [list [$best getName] [[$best getMaster] getName] $function $best_distance]
    return $best
}

set touched {}
proc touch {net} {
    if {[lsearch $::touched $net] < 0} { lappend ::touched $net }
}

# Spares and their tie nets are dont_touch, which holds for the wiring only here and is set again after it.
proc reconnect {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

# toggle cleared while the count after a joint reset is odd, free-running otherwise
# next = NOT toggle AND NOT hold[0]: the AND2 keeps its place and takes hold[0]'s inverted output in place of
# the inverted joint reset
reconnect $toggle_next_gate B $hold_odd_n

# flush request held while a command accepted before cmd_ready fell is in the input or lookup register
# The gate stands by the two registers at the command port, whose weak outputs reached a spare by the flush
# logic, 85 um east, at 349 ps of slew at SS in a trial (limit 320 ps).
set command_pending [new_net eco3_command_pending]
set gate [take_spare nand2 [list $accepting $in_valid] "accepting or input register valid"]
set pending_gate $gate
reconnect $gate A $accepting_n
reconnect $gate B $in_valid_n
reconnect $gate Y $command_pending
set flush_wait [new_net eco3_flush_inject_n]
# This gate drives the route registers' three loads, so it stands nearest to them.
set gate [take_spare ao21 [list [driver_cell $inject_n] $flush_done_gate] \
    "flush request, inverted, held while a command is pending"]
reconnect $gate A1 $command_pending
reconnect $gate A2 $command_pending
reconnect $gate B $inject_n
reconnect $gate Y $flush_wait
foreach term $inject_loads {
    reconnect [$term getInst] [[$term getMTerm] getName] $flush_wait
}

# flush flag set by the held request: flush_done OR NOT the inverted request
set flush_set [new_net eco3_flush_done_set]
set gate [take_spare nand2 [list $flush_done_gate] "flush flag kept or set"]
reconnect $gate A $flush_done_n
reconnect $gate B $flush_wait
reconnect $gate Y $flush_set
reconnect $flush_done_gate C $flush_set

# Repair: release 1.4's worst hold path at FF, the scan hop from u_core_reset_sync.rst_n[4] to
# u_core_reset_sync.rst_n[3] (+13.43 ps), lost 0.06 ps in a trial to the new wires' coupling on the capture
# clock's leaf, and no release may lower the top's hold slack, so that scan input takes a spare buffer.
set reset_copy [register {u_core_reset_sync.rst_n\[3\]}]
set reset_scan [new_net eco3_core_reset_scan_in]
set buffer [take_spare buf [list $reset_copy] "scan input of u_core_reset_sync.rst_n\[3\], for hold (repair)"]
reconnect $buffer A [pin_net $reset_copy SI]
reconnect $buffer Y $reset_scan
reconnect $reset_copy SI $reset_scan

# the replaced gate keeps its inputs and has no load now
foreach inst [list $flush_done_term] {
    set output [pin_net $inst Y]
    if {[llength [$output getITerms]] != 1} { error "[$output getName] still has loads" }
}

# map of the used spares
set report [open $out/eco3_map.txt w]
foreach entry $spare_map {
    lassign $entry name master function distance
    regexp {^spare_(c\d+)_} $name -> cluster
    set line [format "%-20s %-22s %-4s %6.1f um  %s" $name $master $cluster $distance $function]
    puts $report $line
    puts "eco3 map: $line"
}
close $report
set report [open $out/eco3_used_spares.txt w]
puts $report [join [lmap entry $spare_map { lindex $entry 0 }] \n]
close $report
set report [open $out/eco3_cells.txt w]
puts $report [join [concat [lmap entry $spare_map { lindex $entry 0 }] [list [$toggle_next_gate getName]]] \n]
close $report

# nets that gain or lose a pin lose their wires
set names {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names [$net getName]
}
set list [open $out/eco3_nets.txt w]
puts $list [join [lsort $names] \n]
close $list
puts "eco3: [llength $spare_map] spare cells used, [llength $names] nets gain or lose a pin"

write_def $out/eco_edit.def
write_db $out/eco_edit.odb
