# sixteen chains stitched by location
# Chain i starts at scan_in[i], passes half of a segment of spine flops, then chains 2(i%2) and 2(i%2)+1 of
# slice i/2, then the other half, and ends at scan_out[i]. Spine flops at both ends keep the slice's port
# budgets off the long wires to the south pins. SDFH has only QN, so every link inverts the shifted data.
#
# The spine's flops are sorted west to east and cut into sixteen segments of equal flop count, which go to the
# chains in column order (2c, 2c+1, 2c+8 and 2c+9 for column c). The west and east ends hold more flops than
# the middle columns, so a segment can reach into the next column. The slices cut their flops into four equal
# chains, so equal segments leave the top chains within a few flops of each other. Each segment is walked in
# bands of eight rows.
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

set spine {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
        dict set first_stages [$inst getName] [follower $inst]
    }
    lappend spine [list $inst {*}[centre $inst]]
}
set seconds [lmap {name second} $first_stages { $second getName }]
set spine [lsort -real -index 1 [lmap flop $spine { if {[[lindex $flop 0] getName] in $seconds} continue; set flop }]]
set total [expr {[llength $spine] + [dict size $first_stages]}]

# segments of equal count
# A segment closes at the flop boundary nearest its share, and a synchronizer pair is never split.
set chains 16
set segments {}
set segment {}
set count 0
foreach flop $spine {
    set size [expr {[dict exists $first_stages [[lindex $flop 0] getName]] ? 2 : 1}]
    set share [expr {round(([llength $segments] + 1) * $total / double($chains))}]
    if {[llength $segments] < $chains - 1 && $count + $size / 2.0 > $share} {
        lappend segments $segment
        set segment {}
    }
    lappend segment $flop
    incr count $size
}
lappend segments $segment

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
    foreach segment {0 1 2 3} chain [list [expr {2 * $column}] [expr {2 * $column + 1}] \
            [expr {2 * $column + 8}] [expr {2 * $column + 9}]] {
        set order {}
        foreach flop [serpentine [lindex $segments [expr {4 * $column + $segment}]] $band] {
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
        set reach [lsort -real [lmap flop [lindex $segments [expr {4 * $column + $segment}]] { lindex $flop 1 }]]
        puts [format "scan chain %d: %d spine flops at x %.1f to %.1f um and two lockup latches around %s chains %d and %d" \
            $chain [llength $order] [lindex $reach 0] [lindex $reach end] [$slice getName] [expr {2 * $part}] [expr {2 * $part + 1}]]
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
