# sixteen chains stitched by location
# Chain i starts at scan_in[i], passes half of a segment of spine flops in the column of slice i/2, then that
# slice's chains 2(i%2) and 2(i%2)+1, then the other half, and ends at scan_out[i]. Spine flops at both ends
# keep the slice's port budgets off the long wires to the south pins. Each column's spine flops are cut west
# to east into the segments of its four chains and walked in bands of one row pitch. SDFH has only QN, so
# every link inverts the shifted data.
#
# Where a chain enters or leaves a slice it changes clock branch, from the spine's local tree to the slice's
# tap or back. A lockup latch there, open while the clock is low, holds the shifted bit for half a cycle, so
# that the skew between the branches can't break shift hold. The latches take clk ungated, since a spine flop
# beside them may be on clk_axi, and the tree builder gives them a place on the spine's local tree.
set block [ord::get_db_block]
set band 2.16

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

# synchronizer first stages stay right ahead of their second stage, so that they feed that flop alone
proc follower {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach term [$net getITerms] {
        set load [$term getInst]
        if {![$term isInputSignal] || $load eq $inst} continue
        if {[regexp {^(INV|BUF)x} [[$load getMaster] getName]]} {
            set net [[$load findITerm Y] getNet]
            foreach next [$net getITerms] {
                if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"} { return [$next getInst] }
            }
        } elseif {[[$term getMTerm] getName] eq "D"} {
            return $load
        }
    }
    error "synchronizer stage [$inst getName] has no second stage"
}

set columns [dict create 0 {} 1 {} 2 {} 3 {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
        dict set first_stages [$inst getName] [follower $inst]
    }
    lassign [centre $inst] x y
    set column [expr {min(3, max(0, int(floor(($x - $edge_x + $channel / 2) / $column_pitch))))}]
    dict lappend columns $column [list $inst $x $y]
}
set seconds [lmap {name second} $first_stages { $second getName }]

proc serpentine {flops band} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set order {}
    set east 1
    foreach key [lsort -integer [dict keys $bands]] {
        lappend order {*}[lsort -real {*}[expr {$east ? "" : "-decreasing"}] -index 1 [dict get $bands $key]]
        set east [expr {!$east}]
    }
    return $order
}

proc connect_slice_chain {slice chain previous} {
    set input [$slice findITerm scan_in\[$chain\]]
    $input disconnect
    $input connect $previous
    set output [$slice findITerm scan_out\[$chain\]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$slice getName]_scan_out_$chain"]
        $output connect $net
    }
    return $net
}

proc lockup {previous flop name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [port_net clk]
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    return $net
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rce_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set column 0} {$column < 4} {incr column} {
    set flops [lsort -real -index 1 [dict get $columns $column]]
    set flops [lmap flop $flops { if {[[lindex $flop 0] getName] in $seconds} continue; set flop }]
    set total [llength $flops]
    foreach segment {0 1 2 3} chain [list [expr {2 * $column}] [expr {2 * $column + 1}] \
            [expr {2 * $column + 8}] [expr {2 * $column + 9}]] {
        set first [expr {$segment * $total / 4}]
        set last [expr {($segment + 1) * $total / 4 - 1}]
        set order {}
        foreach flop [serpentine [lrange $flops $first $last] $band] {
            lappend order [lindex $flop 0]
            if {[dict exists $first_stages [[lindex $flop 0] getName]]} {
                lappend order [dict get $first_stages [[lindex $flop 0] getName]]
            }
        }

        set half [expr {[llength $order] / 2}]
        if {[dict exists $first_stages [[lindex $order [expr {$half - 1}]] getName]]} {
            incr half
        }
        set previous [port_net scan_in\[$chain\]]
        foreach inst [lrange $order 0 [expr {$half - 1}]] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set slice [dict get $slices [expr {$chain / 2}]]
        set part [expr {$chain % 2}]
        set previous [lockup $previous [lindex $order [expr {$half - 1}]] scan_lockup_${chain}_in]
        set previous [connect_slice_chain $slice [expr {2 * $part}] $previous]
        set previous [connect_slice_chain $slice [expr {2 * $part + 1}] $previous]
        set previous [lockup $previous [lindex $order $half] scan_lockup_${chain}_out]
        foreach inst [lrange $order $half end] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # the chain's end drives its port through a buffer, in place of the tie cell
        set output [port_net scan_out\[$chain\]]
        foreach term [$output getITerms] {
            if {[$term isOutputSignal]} { odb::dbInst_destroy [$term getInst] }
        }
        set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $output
        $driver setLocation {*}[[lindex $order end] getLocation]
        $driver setPlacementStatus PLACED
        puts "scan chain $chain: [llength $order] spine flops and two lockup latches around [$slice getName] chains [expr {2 * $part}] and [expr {2 * $part + 1}]"
    }
}

# tie cells that fed the slices' scan inputs and drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
global_connect
