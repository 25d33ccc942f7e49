source flow/rce_top/views.tcl

# the routed top of release 1.3, netlist edits only
# Nothing is placed, sized or routed here. The nets that gain or lose a pin lose their wires, and the
# routing stage routes them alone.
read_top_views
read_db $::env(ECO_START)
set block [ord::get_db_block]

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

proc driver_cell {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "net [$net getName] has no driving cell"
}

# the cell driving a pin, which must be of the given kind
proc driver_of {inst pin pattern} {
    set driver [driver_cell [pin_net $inst $pin]]
    set master [[$driver getMaster] getName]
    if {![string match $pattern $master]} {
        error "[$inst getName]/$pin is driven by $master, not $pattern"
    }
    return $driver
}

proc register {name} {
    set inst [$::block findInst "$name\$_DFFE_PP_"]
    if {$inst eq "NULL"} { set inst [$::block findInst "$name\$_DFF_P_"] }
    if {$inst eq "NULL"} { error "no register $name" }
    return $inst
}

proc distance_um {a b} {
    set ax [[$a getBBox] xCenter]
    set ay [[$a getBBox] yCenter]
    set bx [[$b getBBox] xCenter]
    set by [[$b getBBox] yCenter]
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# A net made by buffers, inverters, AND and OR gates from register outputs is a cube (kind "and") or a clause
# (kind "or") of register values: a dict of register and value. Any other net gives an empty dict.
set literals [dict create]
proc literals {net kind} {
    set key [list $net $kind]
    if {[dict exists $::literals $key]} { return [dict get $::literals $key] }
    dict set ::literals $key {}
    if {[catch {driver_cell $net} inst]} { return {} }
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs [$term getNet] }
    }
    set result {}
    if {[regexp {^SDF} $master]} {
        regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
        set result [dict create $name 0]
    } elseif {[regexp {^BUF} $master]} {
        set result [literals [lindex $inputs 0] $kind]
    } elseif {[regexp {^INV} $master]} {
        set other [expr {$kind eq "and" ? "or" : "and"}]
        dict for {name value} [literals [lindex $inputs 0] $other] { dict set result $name [expr {1 - $value}] }
    } elseif {([regexp {^AND} $master] && $kind eq "and") || ([regexp {^OR} $master] && $kind eq "or")} {
        foreach input $inputs {
            set part [literals $input $kind]
            if {$part eq {}} { return {} }
            dict for {name value} $part {
                if {[dict exists $result $name] && [dict get $result $name] != $value} { return {} }
                dict set result $name $value
            }
        }
    }
    dict set ::literals $key $result
    return $result
}

# idle grant decision of the AXI slave
# Every register that the grant loads takes the write grant (enabled, AWVALID and WVALID) at one AND gate.
set awready_next [driver_of [register u_axi_regs.axi_awready] D AO32*]
set wready_next [driver_of [register u_axi_regs.axi_wready] D AO32*]
set arready_next [driver_of [register u_axi_regs.axi_arready] D AO32*]
set write_grant [pin_net $awready_next A1]
set idle [pin_net $awready_next A2]
set not_idle [pin_net $arready_next A2]
set read_grant_and [driver_of $arready_next B2 AND4*]
set read_valid [pin_net $read_grant_and B]
set not_write_pair [pin_net $read_grant_and D]
set reset_on [pin_net [driver_of $read_grant_and A NOR2*] B]
set state0_write [driver_of [driver_of [register {u_axi_regs.state\[0\]}] D OA21*] B OA21*]
set state1_write [driver_of [driver_of [register {u_axi_regs.state\[1\]}] D INV*] A AO221*]
foreach {inst pin} [list $wready_next A1 $state0_write A1 $state1_write B2] {
    if {[pin_net $inst $pin] ne $write_grant} { error "[$inst getName]/$pin does not take the write grant" }
}
if {![string match AND3* [[[driver_cell $write_grant] getMaster] getName]]} { error "the write grant is not an AND gate" }
driver_of $read_grant_and D NAND2*
set grant_loads [list [$awready_next findITerm A1] [$wready_next findITerm A1] [$state0_write findITerm A1] \
    [$state1_write findITerm B2]]

# The state register's clock enable also reads the write grant, ORed with enabled and ARVALID. That OR is
# the same with the owed grant, so its pin stays.
foreach term [$write_grant getITerms] {
    if {[$term isOutputSignal] || [lsearch $grant_loads $term] >= 0} continue
    set load [$term getInst]
    if {![string match AO21* [[$load getMaster] getName]] || [$term getMTerm] ne [[$load getMaster] findMTerm B]
        || [pin_net $load A1] ne $read_valid} {
        error "the write grant has a load outside the grant decision: [$load getName]"
    }
}

# ID read: bit 0 of the read data register also takes the read of ID, a cube of the access state, the read
# flag and address word 0
set rdata0 [register {u_axi_regs.axi_rdata\[0\]}]
set rdata0_next [pin_net $rdata0 D]
set id_cube [dict create {u_axi_regs.state[0]} 1 {u_axi_regs.state[1]} 1 {u_axi_regs.state[2]} 0 u_axi_regs.reading 1 \
    {u_axi_regs.ar_prot[2]} 0 {u_axi_regs.ar_addr[16]} 0 u_axi_regs.rst_n 1 u_clock_div.axi_domain_rst_n 1]
for {set bit 2} {$bit <= 15} {incr bit} { dict set id_cube "u_axi_regs.ar_addr\[$bit\]" 0 }
proc same_cube {a b} {
    if {[dict size $a] != [dict size $b]} { return 0 }
    dict for {name value} $a {
        if {![dict exists $b $name] || [dict get $b $name] != $value} { return 0 }
    }
    return 1
}
set id_reads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {![string match _* [$net getName]] && ![string match net* [$net getName]]} continue
    if {[same_cube [literals $net and] $id_cube]} { lappend id_reads $net }
}
if {$id_reads eq {}} { error "no net reads ID" }

# spare clusters of the spine
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index] && $kind ne "tie"} {
        dict lappend spares $kind $inst
    }
}

# the spare of a kind nearest to the cells that it joins, among those not taken yet
set taken {}
set spare_map {}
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

# the owed-grant register, the spare flop nearest to the spare gates and to the clock leaf
# Its clock moves to the free-running clk_axi leaf of the ready registers, not a gate of clk.
set grant_cells [list $awready_next $wready_next $arready_next $read_grant_and $state0_write $state1_write]
set grant_gate [take_spare oa21 $grant_cells "write grant unless a read is owed it"]
set axi_leaf [pin_net [register u_axi_regs.axi_arready] CLK]
# A cluster's second flop shifts from its first, which hangs on a gated clk_axi branch about 44 ps ahead of
# the free-running leaf at FF; that hop missed hold by 7 ps in a trial, so a flop fed by its neighbour is
# passed over.
foreach inst [dict get $spares flop] {
    set scan_driver [driver_cell [pin_net $inst SI]]
    if {[string match spare_* [$scan_driver getName]]} { lappend taken $inst }
}
set owed_flop [take_spare flop [list $grant_gate [driver_cell $axi_leaf]] "owed read grant register"]
foreach term [$axi_leaf getITerms] {
    if {[$term isOutputSignal]} {
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} { error "[$axi_leaf getName] is gated" }
    }
}
if {[llength [$axi_leaf getBTerms]] > 0} { error "[$axi_leaf getName] drives a port" }
set owed_n [pin_net $owed_flop QN]
touch $owed_n

# write grant with a grant owed and ARVALID high taken out
set read_valid_n [new_net eco2_read_valid_n]
set write_grant_owed [new_net eco2_write_grant]
set write_grant_owed_n [new_net eco2_write_grant_n]
set inverter [take_spare inv [list $read_grant_and] "ARVALID inverted"]
reconnect $inverter A $read_valid
reconnect $inverter Y $read_valid_n
reconnect $grant_gate A1 $owed_n
reconnect $grant_gate A2 $read_valid_n
reconnect $grant_gate B $write_grant
reconnect $grant_gate Y $write_grant_owed
foreach term $grant_loads {
    reconnect [$term getInst] [[$term getMTerm] getName] $write_grant_owed
}

# read grant: ARVALID and enabled without the write grant
set inverter [take_spare inv [list $read_grant_and] "write grant inverted"]
reconnect $inverter A $write_grant_owed
reconnect $inverter Y $write_grant_owed_n
reconnect $read_grant_and D $write_grant_owed_n

# owed grant: set by a write grant while ARVALID is high, cleared by a read grant and by the AXI reset
# Its next state is the reset term NORed with ((not idle) or no set) and ((idle and enabled and ARVALID) or
# nothing owed), from the flop's own inverted output.
set owed_set_n [new_net eco2_owed_set_n]
set owed_hold_n [new_net eco2_owed_hold_n]
set owed_next_n [new_net eco2_owed_next_n]
set owed_next [new_net eco2_owed_next]
set gate [take_spare nand2 $grant_cells "write grant while ARVALID, inverted"]
reconnect $gate A $read_valid
reconnect $gate B $write_grant_owed
reconnect $gate Y $owed_set_n
# With a grant owed, an idle sample with enabled and ARVALID high grants the read, so the clear needs
# neither the write grant nor the AND gate of the read grant, which sits by the ready registers.
set enabled_n [pin_net [driver_of $read_grant_and C INV*] A]
if {[driver_cell $enabled_n] ne [register u_axi_regs.enabled]} { error "no enabled register behind the read grant" }
set read_enabled [new_net eco2_read_enabled]
set gate [take_spare nor2 [list $arready_next] "enabled and ARVALID"]
reconnect $gate A $enabled_n
reconnect $gate B $read_valid_n
reconnect $gate Y $read_enabled
set gate [take_spare ao21 [list $arready_next] "owed grant kept, inverted"]
reconnect $gate A1 $idle
reconnect $gate A2 $read_enabled
reconnect $gate B $owed_n
reconnect $gate Y $owed_hold_n
set gate [take_spare oa21 [list $arready_next] "owed grant next state, inverted"]
reconnect $gate A1 $not_idle
reconnect $gate A2 $owed_set_n
reconnect $gate B $owed_hold_n
reconnect $gate Y $owed_next_n
set gate [take_spare nor2 [list $arready_next] "owed grant next state with the AXI reset"]
reconnect $gate A $reset_on
reconnect $gate B $owed_next_n
reconnect $gate Y $owed_next
reconnect $owed_flop D $owed_next
reconnect $owed_flop CLK $axi_leaf

# The flop's scan input comes from a gated clk_axi branch that arrives ahead of the free-running leaf, which
# kept +8.7 ps of shift hold at FF in a trial, under the top's +11.5 ps. A spare buffer delays the hop.
set scan_in [new_net eco2_scan_in]
set buffer [take_spare buf [list $owed_flop] "scan input of the owed grant register, for hold"]
reconnect $buffer A [pin_net $owed_flop SI]
reconnect $buffer Y $scan_in
reconnect $owed_flop SI $scan_in

# Repair: the next flop on the chain stays on the gated branch, which arrives after the free-running leaf at FF.
# That hop kept +11.4 ps flat in a trial, under release 1.3's +13.5 ps, so its scan input takes the second
# spare buffer.
set next_flop ""
foreach term [$owed_n getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} { set next_flop [$term getInst] }
}
if {$next_flop eq ""} { error "the owed grant register ends its chain" }
set scan_out [new_net eco2_scan_out]
set buffer [take_spare buf [list $next_flop] "scan input of the next flop on the chain, for hold (repair)"]
reconnect $buffer A $owed_n
reconnect $buffer Y $scan_out
reconnect $next_flop SI $scan_out

# Repair: the top's worst hold path of release 1.3, from u_ctx_table.table_rst_n to the scan input of
# u_clock_div.table_rst_n (+11.5 ps at FF), lost 0.3 ps in a trial to the coupling of the new wires, and
# no release may lower the top's hold slack, so that scan input takes a spare buffer too.
set reset_flop [register u_clock_div.table_rst_n]
set reset_scan [new_net eco2_table_reset_scan_in]
set buffer [take_spare buf [list $reset_flop] "scan input of u_clock_div.table_rst_n, for hold (repair)"]
reconnect $buffer A [pin_net $reset_flop SI]
reconnect $buffer Y $reset_scan
reconnect $reset_flop SI $reset_scan

# ID bit 0, from the copy of the ID read nearest to the spare
set id_bit [new_net eco2_id_bit]
set gate [take_spare ao21 [list [driver_cell $rdata0_next]] "read data bit 0 or the read of ID"]
set id_read ""
foreach net $id_reads {
    set distance [distance_um [driver_cell $net] $gate]
    if {$id_read eq "" || $distance < $id_distance} {
        set id_read $net
        set id_distance $distance
    }
}
reconnect $gate A1 $id_read
reconnect $gate A2 $id_read
reconnect $gate B $rdata0_next
reconnect $gate Y $id_bit
reconnect $rdata0 D $id_bit

# the write pair gate keeps its inputs and has no load now
if {[llength [$not_write_pair getITerms]] != 1} { error "[$not_write_pair getName] still has loads" }

# map of the used spares
set report [open $out/eco2_map.txt w]
foreach entry $spare_map {
    lassign $entry name master function distance
    regexp {^spare_(c\d+)_} $name -> cluster
    set line [format "%-20s %-22s %-4s %6.1f um  %s" $name $master $cluster $distance $function]
    puts $report $line
    puts "eco2 map: $line"
}
close $report
set report [open $out/eco2_used_spares.txt w]
puts $report [join [lmap entry $spare_map { lindex $entry 0 }] \n]
close $report

# nets that gain or lose a pin lose their wires
set names {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names [$net getName]
}
set list [open $out/eco2_nets.txt w]
puts $list [join [lsort $names] \n]
close $list
puts "eco2: [llength $spare_map] spare cells used, [llength $names] nets gain or lose a pin"

write_def $out/eco_edit.def
write_db $out/eco_edit.odb
