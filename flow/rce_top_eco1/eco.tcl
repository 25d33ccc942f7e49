source flow/rce_top/views.tcl
source tools/eco_hooks.tcl

# start from the signed-off top of release 1.1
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

# netlist queries
proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# a register by its RTL name, without the escapes of the database
proc register_name {inst} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}

# A net driven by a tree of AND gates, buffers and inverters from register outputs is a cube: a dict of
# register and value that holds exactly when the net is high. Any other net gives an empty dict.
set cubes [dict create]
proc cube {net} {
    if {[dict exists $::cubes $net]} { return [dict get $::cubes $net] }
    dict set ::cubes $net {}
    set term [driver $net]
    if {$term eq ""} { return {} }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set result {}
    if {[regexp {^(SDF|DFF)} $master]} {
        set result [dict create [register_name $inst] [expr {[[$term getMTerm] getName] eq "QN" ? 0 : 1}]]
    } elseif {[regexp {^BUF} $master]} {
        set result [cube [pin_net $inst A]]
    } elseif {[regexp {^INV} $master]} {
        set input [cube [pin_net $inst A]]
        if {[dict size $input] == 1} {
            dict for {name value} $input { set result [dict create $name [expr {1 - $value}]] }
        }
    } elseif {[regexp {^AND[2-5]x} $master]} {
        foreach pin {A B C D E} {
            if {[$inst findITerm $pin] eq "NULL"} break
            set input [cube [pin_net $inst $pin]]
            if {![dict size $input]} { set result {}; break }
            dict for {name value} $input {
                if {[dict exists $result $name] && [dict get $result $name] != $value} { error "constant net [$net getName]" }
                dict set result $name $value
            }
        }
    }
    dict set ::cubes $net $result
    return $result
}

proc same_cube {a b} {
    if {[dict size $a] != [dict size $b]} { return 0 }
    dict for {name value} $a {
        if {![dict exists $b $name] || [dict get $b $name] != $value} { return 0 }
    }
    return 1
}

# the net nearest to the roots, in their fan-in, that is high exactly for the given register values
proc find_cube {roots wanted} {
    set queue $roots
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[same_cube [cube $net] $wanted]} { return $net }
        set term [driver $net]
        if {$term eq "" || [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} continue
        foreach input [[$term getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
    error "no net in the fan-in of [lmap net $roots { $net getName }] is high exactly for $wanted"
}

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

proc functional_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {SI SE}} { lappend loads $term }
    }
    return $loads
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

# ARPROT[0] register
# It is captured like bits 2:1, so it copies the data gate of bit 1 with the port's new buffer as input, and
# takes the clock gate, clock and scan enable of bit 1. It goes just ahead of bit 1 on the scan chain, so
# that both of its chain hops stay within the gate's branch. Behind bit 1, its light output reached the next
# flop, on another branch, with hold 0.3 ps under release 1.1's worst.
set prot1 [cell {u_axi_regs.ar_prot[1]$_DFFE_PP_}]
set prot1_n [pin_net $prot1 QN]
set prot1_gate [[driver [pin_net $prot1 D]] getInst]
set port_pin ""
foreach pin {A B} {
    set net [pin_net $prot1_gate $pin]
    while {[set term [driver $net]] ne "" && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        set net [pin_net [$term getInst] A]
    }
    if {[$net getName] eq "axi_arprot\[1\]"} { set port_pin $pin } else { set reset_net [pin_net $prot1_gate $pin] }
}
if {$port_pin eq "" || ![same_cube [cube $reset_net] {u_axi_regs.rst_n 1}]} {
    error "the data gate of ar_prot\[1\] is not the port bit and the local reset"
}
set prot1_loads [functional_loads $prot1_n]
set prot1_scan_in [$prot1 findITerm SI]
set chain_net [pin_net $prot1 SI]

set port_net [[$block findBTerm {axi_arprot[0]}] getNet]
set prot0_port [new_net eco1_axi_arprot0]
set prot0_d [new_net eco1_ar_prot0_d]
set prot0_n [new_net eco1_ar_prot0_n]
set prot0 [new_net eco1_ar_prot0]
set prot_ok_n [new_net eco1_ar_prot1_n_priv]
set port_buffer [new_cell BUFx2_ASAP7_75t_R eco1_axi_arprot0_buf [list A $port_net Y $prot0_port]]
set data_gate [new_cell [[$prot1_gate getMaster] getName] eco1_ar_prot0_gate \
    [list $port_pin $prot0_port [expr {$port_pin eq "A" ? "B" : "A"}] $reset_net Y $prot0_d]]
# the register takes the name that synthesis gives it, escaped as the database keeps it
set prot0_reg [new_cell [[$prot1 getMaster] getName] {u_axi_regs.ar_prot\[0\]$_DFFE_PP_} \
    [list CLK [pin_net $prot1 CLK] SE [pin_net $prot1 SE] D $prot0_d QN $prot0_n]]
[$prot0_reg findITerm SI] connect $chain_net
move_loads [list $prot1_scan_in] $prot0_n

# privilege term of a peer read
# Bit 1 is read only in the peer read's condition, as !ar_prot[1], which becomes !ar_prot[1] && ar_prot[0].
if {![llength $prot1_loads]} { error "ar_prot\[1\] has no functional load" }
set prot0_inverter [new_cell INVx1_ASAP7_75t_R eco1_ar_prot0_inv [list A $prot0_n Y $prot0]]
set privilege_gate [new_cell AND2x2_ASAP7_75t_R eco1_ar_prot_priv [list A $prot1_n B $prot0 Y $prot_ok_n]]
move_loads $prot1_loads $prot_ok_n

# ID 0x52434502
# ID is loaded into the read data when an ACCESS state reads word 0 of the register half without the
# instruction bit. Bit 0 is then cleared and bit 1 set, and bit 1 is kept clear under either reset.
set rdata0 [cell {u_axi_regs.axi_rdata[0]$_DFFE_PP_}]
set rdata1 [cell {u_axi_regs.axi_rdata[1]$_DFFE_PP_}]
set rdata0_d [pin_net $rdata0 D]
set rdata1_d [pin_net $rdata1 D]
set roots [list $rdata0_d $rdata1_d]
set access [find_cube $roots {u_axi_regs.state[2] 0 u_axi_regs.state[1] 1 u_axi_regs.state[0] 1}]
set reading [find_cube $roots {u_axi_regs.reading 1}]
set word [dict create]
for {set bit 2} {$bit <= 15} {incr bit} { dict set word "u_axi_regs.ar_addr\[$bit\]" 0 }
set word0 [find_cube $roots $word]
set register_half [find_cube $roots {u_axi_regs.ar_addr[16] 0}]
set data_access [find_cube $roots {u_axi_regs.ar_prot[2] 0}]
puts "ID read terms: [lmap net [list $access $reading $word0 $register_half $data_access] { $net getName }]"

set domain_reset_n [pin_net [cell {u_clock_div.axi_domain_rst_n$_DFF_P_}] QN]
set local_reset_n [pin_net [cell {u_axi_regs.rst_n$_DFF_P_}] QN]
set id_state [new_net eco1_id_state]
set id_read [new_net eco1_id_read]
set id_read_n [new_net eco1_id_read_n]
set out_of_reset [new_net eco1_out_of_reset]
set rdata0_new [new_net eco1_axi_rdata0_d]
set rdata1_new [new_net eco1_axi_rdata1_d]
set rdata0_term [$rdata0 findITerm D]
set rdata1_term [$rdata1 findITerm D]
new_cell AND3x1_ASAP7_75t_R eco1_id_state_gate [list A $access B $reading C $word0 Y $id_state]
new_cell AND3x1_ASAP7_75t_R eco1_id_read_gate [list A $id_state B $register_half C $data_access Y $id_read]
new_cell INVx1_ASAP7_75t_R eco1_id_read_inv [list A $id_read Y $id_read_n]
new_cell NOR2x1_ASAP7_75t_R eco1_out_of_reset_gate [list A $domain_reset_n B $local_reset_n Y $out_of_reset]
move_loads [list $rdata0_term] $rdata0_new
move_loads [list $rdata1_term] $rdata1_new
new_cell AND2x2_ASAP7_75t_R eco1_id_bit0_gate [list A $rdata0_d B $id_read_n Y $rdata0_new]
new_cell AO21x1_ASAP7_75t_R eco1_id_bit1_gate [list A1 $id_read A2 $out_of_reset B $rdata1_d Y $rdata1_new]

# places of the new cells
# The port's buffer stands beside the buffer of axi_arprot[1], the register beside ar_prot[1], and every
# other cell at the middle of the cells that drive its inputs and take its output.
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

set port_first [lindex [functional_loads [[$block findBTerm {axi_arprot[1]}] getNet]] 0]
place_near $port_buffer [list [$port_first getInst]]
place_near $data_gate [list $prot1_gate]
place_near $prot0_reg [list $prot1]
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
set touched {}
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
}
puts "nets touched by the edits: [llength $touched]"
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set_thread_count $::env(THREADS)
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
wiring_faults

# hold repair of the base flow, in each mode
# The cells of release 1.1 are locked and kept from resizing, so that repair only adds cells, and only ends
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

# every cell of release 1.1 stands as it stood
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
if {$moved} { error "$moved cells of release 1.1 were moved, changed or removed" }
puts "cells added: [expr {[llength [$block getInsts]] - [dict size $start_places] + [llength [lsearch -all -glob [lmap p [dict values $start_places] { lindex $p 0 }] FILLER*]]}]"
write_db $out/eco.odb
