set block [ord::get_db_block]
set db [ord::get_db]
set tree_master [$db findMaster BUFx16f_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        error "[[$term getInst] getName]/[[$term getMTerm] getName] has no pin shape"
    }
    list [microns $x] [microns $y]
}

# a tree buffer centred on a node, named after the net it drives
# Instances and nets never share a name, since a SPEF node such as NET:3 would then be read as a pin.
proc tree_buffer {x y input output} {
    set master $::tree_master
    set inst [odb::dbInst_create $::block $master [$output getName]_buffer]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu [expr {$y - $height / 2}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::tree_buffers $inst
    return $inst
}

proc tree_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# taps: the slices' clock pins
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rce_slice"} continue
    set term [$inst findITerm clk]
    if {[$term getNet] ne $clock_net} {
        error "[$inst getName]/clk is not on the clk net"
    }
    lappend taps [list $inst {*}[pin_xy $term]]
}
if {[llength $taps] != 8} {
    error "the H-tree needs 8 slice taps, found [llength $taps]"
}

# nodes from the taps
# Columns are the taps' x positions, west to east. The spine's mid line lies halfway between the south and
# north rows of taps, which the mirrored north row keeps at equal distance from it.
set columns [lsort -real -unique [lmap tap $taps { format %.3f [lindex $tap 1] }]]
if {[llength $columns] != 4} {
    error "the slice taps stand in [llength $columns] columns, not 4"
}
set tap_ys [lsort -real [lmap tap $taps { lindex $tap 2 }]]
set spine_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys end]) / 2}]
set quarters [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set centre_x [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2}]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [$port_box yMax]]
puts [format "htree: port (%.3f %.3f), centre (%.3f %.3f), quarters %.3f %.3f, columns %s" \
    $port_x $port_y $centre_x $spine_y {*}$quarters $columns]

# sinks that stay behind the tree: every clock pin on clk but the slices'
set sinks {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "rce_slice"} continue
    lappend sinks $term
}

# trunk up the centre channel on M7
set tree_buffers {}
set trunk [tree_net clk_htree_trunk]
set row_height [microns [$tree_master getHeight]]
tree_buffer $port_x [expr {$port_y + 4.0 + $row_height}] $clock_net $trunk
route_on_layers M7 [get_nets clk_htree_trunk]

# With a clock transition limit (the speed grade's), each 125 um leg from the centre gets a repeater at its
# middle and each column a buffer of its own, because a single centre buffer and a quarter buffer driving
# both columns leave up to 81 ps at their far inputs, over the 70 ps limit.
set clock_transition [info exists ::env(CLOCK_TRANSITION)]

# centre to the quarter points on M6
set half [tree_net clk_htree_half]
tree_buffer $centre_x $spine_y $trunk $half
route_on_layers M6 [get_nets clk_htree_half]

# quarter points to the column centres on M6
set column_nets {}
foreach quarter $quarters index {0 1} {
    set input $half
    if {$clock_transition} {
        set input [tree_net clk_htree_leg_$index]
        tree_buffer [expr {($centre_x + $quarter) / 2}] $spine_y $half $input
        route_on_layers M6 [get_nets clk_htree_leg_$index]
    }
    set net [tree_net clk_htree_quarter_$index]
    tree_buffer $quarter $spine_y $input $net
    route_on_layers M6 [get_nets clk_htree_quarter_$index]
    if {$clock_transition} {
        foreach column [lrange $columns [expr {2 * $index}] [expr {2 * $index + 1}]] side {0 1} {
            set column_net [tree_net clk_htree_column_[expr {2 * $index + $side}]]
            tree_buffer $column [expr {$spine_y + 2 * $row_height}] $net $column_net
            route_on_layers M6 [get_nets [$column_net getName]]
            lappend column_nets $column_net
        }
    } else {
        lappend column_nets $net $net
    }
}

# column centres: M7 legs to the two slices
foreach column $columns net $column_nets index {0 1 2 3} {
    foreach tap $taps {
        lassign $tap inst x y
        if {abs($x - $column) > 0.01} continue
        regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
        set leg [tree_net clk_tap_$slice]
        set side [expr {$y < $spine_y ? -1 : 1}]
        tree_buffer $column [expr {$spine_y + $side * $row_height}] $net $leg
        set term [$inst findITerm clk]
        $term disconnect
        $term connect $leg
        route_on_layers M7 [get_nets clk_tap_$slice]
    }
}

proc nearest_column {term} {
    lassign [pin_xy $term] x y
    set nearest 0
    foreach column $::columns index {0 1 2 3} {
        if {abs($x - $column) < abs($x - [lindex $::columns $nearest])} {
            set nearest $index
        }
    }
    return $nearest
}

# divider gate on a branch of its own
# The gate is clocked from the end of the trunk, ahead of the H-tree's branches, because the clk_axi tree
# behind it is deeper than a column's tree. The branch is then delayed with the column roots, so that the clk_axi
# registers arrive with the clk registers. The forwarded axi_clk port gets a buffer of its own, because
# its wire to the south edge would otherwise load the gate's weak output.
set divider_pin [lindex [get_property [get_clocks clk_axi] sources] 0]
set divider [$block findInst [get_full_name [get_cells -of_objects $divider_pin]]]
set divider_clock [$divider findITerm CLK]
set divider_net [tree_net clk_divider]
tree_buffer $centre_x [expr {$spine_y - $row_height}] $trunk $divider_net
$divider_clock disconnect
$divider_clock connect $divider_net
set sinks [lmap term $sinks { if {$term eq $divider_clock} continue; set term }]

set forwarded [[$divider findITerm GCLK] getNet]

# The port buffer that placement gave axi_clk drives the wire over the column-0 south slice to the pin, 113 ps
# at the pin from a BUFx3. With a clock transition limit it is sized up and routed on M7.
set port_net [[$block findBTerm axi_clk] getNet]
set port_driver [$port_net getFirstOutput]
if {$clock_transition && $port_driver ne "NULL" && [$port_driver getInst] ne $divider} {
    [$port_driver getInst] swapMaster [$db findMaster BUFx16f_ASAP7_75t_R]
    route_on_layers M7 [get_nets [$port_net getName]]
}
if {[llength [$forwarded getBTerms]]} {
    set gated [tree_net clk_axi_root]
    foreach term [$forwarded getITerms] {
        $term disconnect
        $term connect $gated
    }
    lassign [pin_xy [$divider findITerm GCLK]] x y
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] clk_axi_port_buffer]
    $port_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm Y] connect $forwarded
    lappend tree_buffers $port_buffer
}

# clock gate copies
# Synthesis gives one gate to each enable, and some groups spread along the spine, such as a merge
# station's result bits. Such a gate would need a deep tree of its own, later than every other branch, so
# each stretch of its registers longer than clone_span gets a copy of the gate, placed among them.
set clone_span 20.0
set clone_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $divider} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach term [$gated getITerms] {
        if {[$term isInputSignal]} { lappend loads [list $term [lindex [pin_xy $term] 0]] }
    }
    set groups {}
    set group {}
    set start 0.0
    foreach load [lsort -real -index 1 $loads] {
        if {[llength $group] && [lindex $load 1] - $start > $clone_span} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} { set start [lindex $load 1] }
        lappend group $load
    }
    if {[llength $group]} { lappend groups $group }

    # The placer leaves a gate near the logic of its enable, which put the counter select's gate 160 um
    # from its registers behind a tree of three buffers, so every gate moves to the middle of its registers.
    set xs [lmap load [lindex $groups 0] { lindex [pin_xy [lindex $load 0]] 0 }]
    set ys [lmap load [lindex $groups 0] { lindex [pin_xy [lindex $load 0]] 1 }]
    $inst setLocation [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {[llength $groups] < 2} continue

    set clock [[$inst findITerm CLK] getNet]
    foreach group [lrange $groups 1 end] {
        incr clone_count
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$clone_count]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [tree_net [$gated getName]_copy$clone_count]
        [$clone findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach load $group {
            set term [lindex $load 0]
            lassign [pin_xy $term] x y
            lappend xs $x
            lappend ys $y
            $term disconnect
            $term connect $net
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $clone setPlacementStatus PLACED
        if {$clock eq $clock_net} { lappend sinks [$clone findITerm CLK] }
    }
}
puts "htree: $clone_count clock gate copies for registers spread over more than $clone_span um"

# clk_axi registers and the clock gates behind the divider on roots of their own
# A gated register comes after an ungated one by the gate and the tree behind it, about 80 ps, which alone
# spread the clk_axi registers over 100 ps. With a root for each kind, the faster one is delayed below.
set axi_net [[$divider findITerm GCLK] getNet]
lassign [pin_xy [$divider findITerm GCLK]] axi_x axi_y
set axi_roots {}
foreach term [$axi_net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || $inst in $tree_buffers} continue
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    if {![dict exists $axi_roots $kind]} {
        set root [tree_net clk_axi_$kind]
        set offset [dict get {registers -3.0 gates 3.0} $kind]
        tree_buffer [expr {$axi_x + $offset}] $axi_y $axi_net $root
        dict set axi_roots $kind $root
    }
    $term disconnect
    $term connect [dict get $axi_roots $kind]
}
if {[dict size $axi_roots] != 2} {
    error "htree: clk_axi drives [join [dict keys $axi_roots] { and }] alone, not both registers and gates"
}

# port registers
# The header, command and result registers are clocked at the mean arrival, which their port budgets count
# from. They and the clock gates in front of them hang on roots of their own, so that they can be balanced
# apart from the rest of their column.
set port_sinks {}
set budgeted [get_ports {hdr_* cmd_* res_*}]
set port_pins [concat [get_fanout -from $budgeted -endpoints_only -flat] [get_fanin -to $budgeted -startpoints_only -flat]]
foreach pin $port_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set term [[$driver getInst] findITerm CLK]
    }
    dict set port_sinks $term 1
}

# spine registers and clock gates to the roots of their column
# Each column centre drives up to four roots: registers, clock gates, port registers and the clock gates in
# front of port registers. Gates and registers hang apart, so that the registers behind the gates can be
# balanced against the others by delaying the faster root.
set roots_by_name {}
foreach term $sinks {
    set column [nearest_column $term]
    set gate [string match ICG* [[[$term getInst] getMaster] getName]]
    set kind [expr {[dict exists $port_sinks $term] ? ($gate ? "port_gates" : "ports") : ($gate ? "gates" : "spine")}]
    set name clk_${kind}_$column
    if {![dict exists $roots_by_name $name]} {
        set offset [dict get {spine 3.0 gates 6.0 ports 9.0 port_gates 12.0} $kind]
        set root [tree_net $name]
        tree_buffer [expr {[lindex $columns $column] + $offset}] $spine_y [lindex $column_nets $column] $root
        dict set roots_by_name $name $root
    }
    $term disconnect
    $term connect [dict get $roots_by_name $name]
}
set local_roots [dict values $roots_by_name]
if {[llength [$clock_net getITerms]] != 1} {
    error "clk still drives [llength [$clock_net getITerms]] pins besides the tree"
}

# legal places for the tree buffers, kept through the later steps
detailed_placement
foreach inst $tree_buffers {
    $inst setPlacementStatus FIRM
}
puts "htree: [llength $tree_buffers] buffers, [llength $sinks] spine clock pins on [llength $local_roots] roots, [dict size $port_sinks] of them for port registers"

# local trees of the spine
# Every clock gate's output gets a tree of its own, as a gated net that is not listed is left unbuffered.
# The tree builder takes the nets in the order given, so the deepest gates go first: each tree is then
# built knowing the latency of the trees behind its sinks.
proc gate_depth {inst} {
    set depth 0
    while {1} {
        set net [[$inst findITerm CLK] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return $depth
        }
        set inst [$driver getInst]
        incr depth
    }
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend gated_nets [list [gate_depth $inst] [$gated getName]]
    }
}
set local_nets [lmap entry [lsort -integer -decreasing -index 0 $gated_nets] { lindex $entry 1 }]
lappend local_nets {*}[lmap net [concat $local_roots [dict values $axi_roots]] { $net getName }]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $local_nets -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 25 -apply_ndr none
set_propagated_clock [all_clocks]

# gate tree roots sized to their loads
# The tree builder gives every gate's tree a BUFx12f root, even for a few registers. With a clock transition
# limit, each root takes the smallest buffer whose output and load pins stay within 80% of the limit at the
# slow corner, which leaves room for the routed wires. The divider's gate keeps its root, whose latency the
# clk_axi balancing below depends on.
if {$clock_transition} {
    estimate_parasitics -placement
    set root_aim [expr {0.8 * $::env(CLOCK_TRANSITION)}]
    set root_sizes [lmap size {2 3 4 6f 8 12f} { $db findMaster BUFx${size}_ASAP7_75t_R }]
    set resized {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $divider} continue
        set gated [[$inst findITerm GCLK] getNet]
        set loads [lmap term [$gated getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match clkbuf_0_* [$root getName]]} continue
        set output [lindex [lmap term [$root getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
        foreach master $root_sizes {
            $root swapMaster $master
            set pins [concat [list [$root getName]/[[$output getMTerm] getName]] \
                [lmap term [[$output getNet] getITerms] { if {[$term isInputSignal]} { string cat [[$term getInst] getName]/[[$term getMTerm] getName] } else continue }]]
            set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
            if {$worst <= $root_aim} break
        }
        dict incr resized [$master getName]
    }
    puts "htree: gate tree roots [join [lmap {name count} $resized { format "%d %s" $count $name }] {, }]"
}



# roots held back to the slices' port registers
# The slice's Liberty view gives the latency from its clock pin to its latest register at the sharpest
# clock edge, which stands for its port registers: the earliest sinks are the register files, whose clocks
# are advanced on purpose. Each root is delayed until the mean arrival of the registers behind it is within
# half a delay step of the latest root, or of the slices' port registers if these come later. All of it is
# measured at the slow corner, the first one loaded.
set balance_scene [[lindex [sta::scenes] 0] name]
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::balance_scene $pin]
    if {![regexp {\((?:clk|clk_axi) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc registers_behind {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend found {*}[registers_behind [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [lindex [lmap other [$inst getITerms] { if {[$other isOutputSignal]} { set other } else continue }] 0]
            lappend found {*}[registers_behind [$output getNet]]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
            lappend found "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    return $found
}

proc mean_behind {net} {
    set times [lmap name [registers_behind $net] { arrival [get_pins $name] }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc slice_port_latency {} {
    if {$::slice_lib eq ""} { return 0.0 }
    set file [open $::slice_lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([0-9.]+)} $text -> latency]} {
        return 0.0
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        set latency [expr {$latency * 1000.0}]
    }
    return $latency
}

estimate_parasitics -placement
set delay_master BUFx4_ASAP7_75t_R

# one delay buffer on a root, after it, or ahead of it under a clock transition limit, where the root then
# keeps driving its own wire: the divider's root drives about 100 um to the gate, which a BUFx4 behind it
# brought to 80 ps
proc delay_root {root} {
    if {$::clock_transition} {
        return [insert_buffer -buffer_cell $::delay_master -load_pins [list "[$root getName]/A"] \
            -buffer_name clk_delay -net_name [$root getName]_delay]
    }
    insert_buffer -buffer_cell $::delay_master -net [get_nets [[[$root findITerm Y] getNet] getName]] \
        -buffer_name clk_delay -net_name [$root getName]_delay
}
set tap_times [lmap tap $taps { arrival [get_pins "[[lindex $tap 0] getName]/clk"] }]
set slice_latency [slice_port_latency]
# the faster clk_axi root held back to the slower one, ahead of the divider's own balance
set axi_means [dict map {kind net} $axi_roots { mean_behind $net }]
set axi_target [tcl::mathfunc::max {*}[dict values $axi_means]]
dict for {kind net} $axi_roots {
    set root [[$net getFirstOutput] getInst]
    set mean [dict get $axi_means $kind]
    set added 0
    while {$added < 12} {
        set before $mean
        set buffer [delay_root $root]
        estimate_parasitics -placement
        set mean [mean_behind [[$root findITerm Y] getNet]]
        if {$mean > $axi_target + ($mean - $before) / 2} {
            remove_buffers [list [get_full_name $buffer]]
            estimate_parasitics -placement
            set mean [mean_behind [[$root findITerm Y] getNet]]
            break
        }
        incr added
    }
    puts [format "htree: %s mean %.1f ps after %d delay buffers (clk_axi target %.1f ps)" [$root getName] $mean $added $axi_target]
}

set roots {}
foreach net [concat $local_roots [list $divider_net]] {
    if {![llength [registers_behind $net]]} {
        error "htree: no register behind [$net getName]"
    }
    lappend roots [[$net getFirstOutput] getInst]
}
set means [lmap root $roots { mean_behind [[$root findITerm Y] getNet] }]
set target [tcl::mathfunc::max {*}$means [expr {[tcl::mathop::+ {*}$tap_times] / 8.0 + $slice_latency}]]
puts [format "htree: taps %.1f to %.1f ps, slice port latency %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times] $slice_latency $target]
foreach root $roots mean $means {
    set added 0
    while {$added < 12} {
        set before $mean
        set buffer [delay_root $root]
        estimate_parasitics -placement
        set mean [mean_behind [[$root findITerm Y] getNet]]
        if {$mean > $target + ($mean - $before) / 2} {
            remove_buffers [list [get_full_name $buffer]]
            estimate_parasitics -placement
            set mean [mean_behind [[$root findITerm Y] getNet]]
            break
        }
        incr added
    }
    puts [format "htree: %s mean %.1f ps after %d delay buffers" [$root getName] $mean $added]
}

# the tree kept as built
detailed_placement
foreach inst $tree_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets {clk clk_htree_* clk_tap_* clk_divider}]
