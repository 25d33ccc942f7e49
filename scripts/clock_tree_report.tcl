set level [expr {[info exists ::env(CLOCK_TREE_LEVEL)] ? $::env(CLOCK_TREE_LEVEL) : "clock tree"}]

proc fail {message} {
    puts "FAIL $::level: $message"
    exit 1
}

foreach name {CLOCK_TREE_LEVEL CLOCK_TREE_REPORT CLOCK_TREE_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set report_file $::env(CLOCK_TREE_REPORT)

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail "$::env($name) is missing"
    }
    return $::env($name)
}

set db_file [input_file CLOCK_TREE_DB]
set spef_file [input_file CLOCK_TREE_SPEF]
set sdc_file [input_file CLOCK_TREE_SDC]
set clock_names $::env(CLOCK_TREE_CLOCKS)
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : ""}]
if {$slice_lef ne ""} {
    set slice_lef [input_file SLICE_LEF]
    set slice_lib [input_file SLICE_LIB]
}

# slow corner, with the slice as a macro at the top
source flow/common/libs.tcl
source flow/common/checks.tcl
read_libraries {SS}
if {$slice_lef ne ""} {
    read_lef $slice_lef
    read_liberty $slice_lib
}
read_db $db_file
set ::clock_tree_built 1
if {[catch {read_sdc_checked $sdc_file} message]} {
    fail "constraints $sdc_file not read: $message"
}
if {0 in [lmap clock [all_clocks] { $clock is_propagated }]} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {[catch {read_spef $spef_file} message]} {
    fail "parasitics $spef_file not read: $message"
}

# drivers left without parasitics
# A SPEF of another layout loads with warnings alone, so the clock nets are held to the annotation report below.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counts 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        incr counts
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    } elseif {[string trim $line] ne ""} {
        fail "unexpected line in the parasitic annotation report: $line"
    }
}
if {$counts != 2} {
    fail "parasitic annotation not reported: $annotation"
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDefUnits]

# cell kinds
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind buffer
    } else {
        set kind other
    }
    dict set kinds $name $kind
    return $kind
}
set kinds {}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc plain {name} {
    string map {\\ {}} $name
}

proc pin_capacitance {term} {
    set port [[sta::db_to_sta_pin $term] liberty_port]
    if {$port eq "NULL" || $port eq ""} {
        return 0.0
    }
    expr {max([$port capacitance rise max], [$port capacitance fall max]) * 1e15}
}

proc add_to {name key value} {
    upvar $name values
    if {![dict exists $values {*}$key]} {
        dict set values {*}$key 0.0
    }
    dict set values {*}$key [expr {[dict get $values {*}$key] + $value}]
}

proc pin_slew {term} {
    get_property [sta::db_to_sta_pin $term] slew_max
}

# routed length by layer, in database units
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x y
            if {[llength $last] && [lindex $last 0] eq $layer} {
                dict incr lengths $layer [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
            }
            set last [list $layer $x $y]
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $lengths
}

# module: the first two levels of the instance path
proc module_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return "(top)"
    }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

# plain table, first column left-aligned
proc table {header rows} {
    set widths {}
    foreach row [concat [list $header] $rows] {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set lines {}
    foreach row [concat [list $header] $rows] {
        set cells {}
        set index 0
        foreach cell $row {
            set width [lindex $widths $index]
            lappend cells [format [expr {$index ? "%${width}s" : "%-${width}s"}] $cell]
            incr index
        }
        lappend lines "  [string trimright [join $cells {  }]]"
    }
    join $lines "\n"
}

proc count_bin {count} {
    if {$count <= 16} {
        return $count
    }
    set low 16
    while {$low * 2 <= $count} {
        set low [expr {$low * 2}]
    }
    return "$low-[expr {$low * 2 - 1}]"
}

proc bin_start {bin} {
    lindex [split $bin -] 0
}

proc dict_sum {values} {
    tcl::mathop::+ 0 {*}[dict values $values]
}

proc key_sort {values} {
    lsort -dictionary [dict keys $values]
}

set text {}
proc say {line} {
    global text
    lappend text $line
}

say "$level clock tree as routed, slow corner (SS)"
say ""
foreach {label file} [list database $db_file parasitics $spef_file constraints $sdc_file] {
    say [format "%-12s %s" $label $file]
}

# sources of every clock, where another clock's tree begins
set clock_starts {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_starts [plain [get_full_name $source]] [get_name $clock]
    }
}

foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        fail "clock $clock_name is not defined in $sdc_file"
    }
    set source [lindex [get_property $clock sources] 0]
    set source_name [get_full_name $source]
    if {[get_property $source is_port]} {
        set root [[$block findBTerm $source_name] getNet]
    } else {
        regexp {^(.*)/([^/]+)$} $source_name -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "$clock_name: source $source_name not found in the database"
        }
        set root [[$inst findITerm $pin_name] getNet]
    }
    if {$root eq "NULL" || $root eq ""} {
        fail "$clock_name: source $source_name drives no net"
    }

    # walk the tree from the source, through buffers, inverters and clock gates
    set buffers {}
    set gates {}
    set sinks {}
    set nets {}
    set ends {}
    set loads {}
    set queue [list [list $root 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gate
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net [expr {$gate ne ""}]]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                dict set sinks "[$port getName] (port)" [list port "" $gate ""]
            }
        }
        set side [expr {$gate eq "" ? "free" : "gated"}]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set name [$inst getName]
            set kind [cell_kind [$inst getMaster]]
            set out [output_term $inst]
            if {$out ne "" && [dict exists $clock_starts [plain [term_name $out]]]} {
                set kind end
            } elseif {$kind eq "gate" && [[$term getMTerm] getName] ne "CLK"} {
                set kind other
            } elseif {$kind eq "other" && [get_property [sta::db_to_sta_pin $term] is_register_clock]} {
                set kind flop
            }
            add_to loads [list $kind $side] [pin_capacitance $term]
            switch $kind {
                end {
                    dict set ends $name [list [dict get $clock_starts [plain [term_name $out]]] $depth]
                }
                buffer {
                    dict set buffers $name [list [[$inst getMaster] getName] [expr {$depth + 1}] $gate $out $term]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$depth + 1}] $gate]
                    }
                }
                gate {
                    set enable [[$inst findITerm ENA] getNet]
                    dict set gates $name [list $depth $gate [expr {$enable eq "NULL" ? "" : [$enable getName]}] $term $out]
                    if {$out ne "" && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $depth $name]
                    }
                }
                default {
                    dict set sinks [term_name $term] [list $kind $term $gate $name]
                }
            }
        }
    }

    set flop_count [llength [lsearch -all -index 0 [dict values $sinks] flop]]
    if {![dict size $buffers]} {
        fail "$clock_name: no buffer or inverter found in the tree from $source_name"
    }
    if {![dict size $gates]} {
        fail "$clock_name: no clock gate found in the tree from $source_name"
    }
    if {!$flop_count} {
        fail "$clock_name: the tree from $source_name reaches no flop"
    }

    say ""
    say ""
    say "clock $clock_name"
    say ""
    say [format "Period %s ps, source %s. Nets are free-running up to the clock gates (ICG cells) and gated behind them." \
        [sta::format_time [$clock period] 1] $source_name]
    dict for {name end} $ends {
        lassign $end other depth
        say "The tree stops at [plain $name], at depth $depth, whose output is the source of $other."
    }

    # buffers and inverters
    set by_cell {}
    set by_depth {}
    dict for {name buffer} $buffers {
        lassign $buffer master depth gate
        set side [expr {$gate eq "" ? "free" : "gated"}]
        dict update by_cell $master entry { dict incr entry $side }
        dict update by_depth $depth entry { dict incr entry $side }
    }
    set rows {}
    set totals {free 0 gated 0}
    foreach master [key_sort $by_cell] {
        set entry [dict merge {free 0 gated 0} [dict get $by_cell $master]]
        lappend rows [list $master [dict get $entry free] [dict get $entry gated] [dict_sum $entry]]
        dict for {side count} $entry { dict incr totals $side $count }
    }
    lappend rows [list total [dict get $totals free] [dict get $totals gated] [dict_sum $totals]]
    say ""
    say "Buffers and inverters by cell"
    say [table {cell free gated total} $rows]
    set rows {}
    foreach depth [lsort -integer [dict keys $by_depth]] {
        set entry [dict merge {free 0 gated 0} [dict get $by_depth $depth]]
        lappend rows [list $depth [dict get $entry free] [dict get $entry gated] [dict_sum $entry]]
    }
    say ""
    say "Buffers and inverters by depth (buffer stages from the source, clock gates not counted)"
    say [table {depth free gated total} $rows]

    # clock gates
    set behind {}
    dict for {name sink} $sinks {
        lassign $sink kind term gate
        if {$kind eq "flop" && $gate ne ""} {
            dict incr behind $gate
        }
    }
    set flop_bins {}
    set gate_depths {}
    set enables {}
    set nested 0
    dict for {name entry} $gates {
        lassign $entry depth outer enable
        dict incr flop_bins [count_bin [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}]]
        dict incr gate_depths $depth
        dict incr enables $enable
        if {$outer ne ""} {
            incr nested
        }
    }
    set gate_count [dict size $gates]
    set gated_flops [dict_sum $behind]
    say ""
    say [format "Clock gates: %d, with %d flops behind them (%.1f a gate on average), %d of the gates behind another gate." \
        $gate_count $gated_flops [expr {double($gated_flops) / $gate_count}] $nested]
    say ""
    say "Flops behind each gate, through buffers"
    set rows [lsort -integer -index 0 [lmap {bin count} $flop_bins { list [bin_start $bin] $bin $count }]]
    say [table {flops gates} [lmap row $rows { lrange $row 1 2 }]]
    say ""
    say "Clock gates by depth (buffer stages from the source to the gate's clock pin)"
    say [table {depth gates} [lmap depth [lsort -integer [dict keys $gate_depths]] { list $depth [dict get $gate_depths $depth] }]]
    set shared [dict filter $enables script {enable count} { expr {$count > 1} }]
    say ""
    if {[dict size $shared]} {
        say [format "Enables shared by more than one gate: %d nets driving %d gates" [dict size $shared] [dict_sum $shared]]
        set rows {}
        foreach {enable count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 -dictionary $shared]] {
            set driver [[$block findNet $enable] getFirstOutput]
            set source [expr {$driver eq "" || $driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
            lappend rows [list [plain $enable] $count $source]
        }
        say [table {enable gates driver} $rows]
    } else {
        say "Enables shared by more than one gate: none"
    }

    # free-running sinks
    set by_module {}
    set sink_kinds {}
    dict for {name sink} $sinks {
        lassign $sink kind term gate inst
        set side [expr {$gate eq "" ? "free" : "gated"}]
        dict update sink_kinds $kind entry { dict incr entry $side }
        if {$gate eq "" && $kind in {flop macro}} {
            dict update by_module [module_of [plain $inst]] entry { dict incr entry $kind }
        }
    }
    set labels {flop flops macro "macro clock pins" port "output ports" other "other loads"}
    set rows {}
    foreach kind {flop macro port other} {
        if {![dict exists $sink_kinds $kind]} continue
        set entry [dict merge {free 0 gated 0} [dict get $sink_kinds $kind]]
        lappend rows [list [dict get $labels $kind] [dict get $entry free] [dict get $entry gated] [dict_sum $entry]]
    }
    say ""
    say "Clock sinks"
    say [table {sink free gated total} $rows]
    set others [lsort -dictionary [dict keys [dict filter $sinks script {name sink} { expr {[lindex $sink 0] eq "other"} }]]]
    if {[llength $others]} {
        say "Other loads: [plain [join [lrange $others 0 9] {, }]][expr {[llength $others] > 10 ? ", ..." : ""}]"
    }
    set rows {}
    set totals {flop 0 macro 0}
    foreach module [key_sort $by_module] {
        set entry [dict merge {flop 0 macro 0} [dict get $by_module $module]]
        lappend rows [list $module [dict get $entry flop] [dict get $entry macro]]
        dict for {kind count} $entry { dict incr totals $kind $count }
    }
    lappend rows [list total [dict get $totals flop] [dict get $totals macro]]
    say ""
    say "Free-running flops and macro clock pins by module"
    say [table {module flops {macro pins}} $rows]

    # slew
    set slews {buffer_inputs {} buffers {} gate_inputs {} gate_outputs {} flops {} macros {}}
    dict for {name buffer} $buffers {
        set out [lindex $buffer 3]
        set input [lindex $buffer 4]
        dict lappend slews buffer_inputs [list [pin_slew $input] [term_name $input]]
        if {$out ne ""} {
            dict lappend slews buffers [list [pin_slew $out] [term_name $out]]
        }
    }
    dict for {name entry} $gates {
        lassign $entry depth outer enable input out
        dict lappend slews gate_inputs [list [pin_slew $input] [term_name $input]]
        if {$out ne ""} {
            dict lappend slews gate_outputs [list [pin_slew $out] [term_name $out]]
        }
    }
    dict for {name sink} $sinks {
        lassign $sink kind term
        if {$kind eq "flop"} {
            dict lappend slews flops [list [pin_slew $term] $name]
        } elseif {$kind eq "macro"} {
            dict lappend slews macros [list [pin_slew $term] $name]
        }
    }
    set labels {buffer_inputs "buffer and inverter inputs" buffers "buffer and inverter outputs"
        gate_inputs "clock gate inputs" gate_outputs "clock gate outputs" flops "flop clock pins" macros "macro clock pins"}
    set rows {}
    dict for {group values} $slews {
        if {![llength $values]} continue
        set worst [lindex [lsort -real -index 0 -decreasing $values] 0]
        set over_aim [llength [lmap value $values { if {[lindex $value 0] <= 50.0} continue; set value }]]
        set over_limit [llength [lmap value $values { if {[lindex $value 0] <= 60.0} continue; set value }]]
        lappend rows [list [dict get $labels $group] [llength $values] [format %.1f [lindex $worst 0]] $over_aim $over_limit \
            [plain [lindex $worst 1]]]
    }
    say ""
    say "Transition at the slow corner in ps, against the 60 ps limit (worst of rise and fall)"
    say [table {pins count worst {over 50} {over 60} {worst pin}} $rows]

    # wire and capacitance
    set lengths {}
    set capacitance {}
    set unrouted {}
    set missing {}
    dict for {name entry} $nets {
        lassign $entry net gated
        set side [expr {$gated ? "gated" : "free"}]
        set driver [$net getFirstOutput]
        set drivers [expr {$driver eq "NULL" ? [lmap port [$net getBTerms] { $port getName }] : [list [term_name $driver]]}]
        foreach driver $drivers {
            if {[dict exists $unannotated [plain $driver]]} {
                lappend missing $name
            }
        }
        set net_lengths [wire_lengths $net]
        if {![dict size $net_lengths] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        dict for {layer length} $net_lengths {
            dict update lengths $layer entry { dict incr entry $side $length }
        }
        set timing_net [sta::db_net_to_sta $net]
        if {![dict exists $capacitance $side]} {
            dict set capacitance $side {nets 0 pin 0.0 wire 0.0}
        }
        dict update capacitance $side entry {
            dict incr entry nets
            dict set entry pin [expr {[dict get $entry pin] + [$timing_net pin_capacitance $scene max] * 1e15}]
            dict set entry wire [expr {[dict get $entry wire] + [$timing_net wire_capacitance $scene max] * 1e15}]
        }
    }
    if {[llength $missing]} {
        fail "$clock_name: [llength $missing] clock nets without parasitics, such as [plain [lrange $missing 0 4]]"
    }
    if {![dict size $lengths]} {
        fail "$clock_name: no routed wire on the clock nets"
    }
    set rows {}
    set totals {free 0 gated 0}
    foreach layer [key_sort $lengths] {
        set entry [dict merge {free 0 gated 0} [dict get $lengths $layer]]
        lappend rows [list $layer {*}[lmap value [list [dict get $entry free] [dict get $entry gated] [dict_sum $entry]] {
            format %.1f [expr {double($value) / $dbu}]
        }]]
        dict for {side length} $entry { dict incr totals $side $length }
    }
    lappend rows [list total {*}[lmap value [list [dict get $totals free] [dict get $totals gated] [dict_sum $totals]] {
        format %.1f [expr {double($value) / $dbu}]
    }]]
    say ""
    say "Routed clock wire in um, from the database's wires"
    say [table {layer free gated total} $rows]
    if {[llength $unrouted]} {
        say "Nets with pins but no routed wire: [llength $unrouted] ([join [lrange $unrouted 0 4] {, }])"
    }

    set rows {}
    foreach side {free gated} {
        if {![dict exists $capacitance $side]} continue
        set entry [dict get $capacitance $side]
        set pin [dict get $entry pin]
        set wire [dict get $entry wire]
        lappend rows [list $side [dict get $entry nets] [format %.1f $pin] [format %.1f $wire] [format %.1f [expr {$pin + $wire}]]]
    }
    say ""
    say "Capacitance of the clock nets in fF, from the annotated parasitics (worst of rise and fall pin capacitance)"
    say [table {part nets pin wire total} $rows]
    set labels {buffer "buffer and inverter inputs" gate "clock gate clock pins" end "clock pins of cells starting another clock"
        flop "flop clock pins" macro "macro clock pins" other "other loads"}
    set rows {}
    set listed {free 0.0 gated 0.0}
    foreach kind {buffer gate end flop macro other} {
        if {![dict exists $loads $kind]} continue
        set entry [dict merge {free 0.0 gated 0.0} [dict get $loads $kind]]
        lappend rows [list [dict get $labels $kind] {*}[lmap side {free gated} { format %.1f [dict get $entry $side] }]]
        foreach side {free gated} { add_to listed $side [dict get $entry $side] }
    }
    # what the Liberty pins leave is the load that the constraints set on output ports
    set remainder [lmap side {free gated} {
        expr {([dict exists $capacitance $side] ? [dict get $capacitance $side pin] : 0.0) - [dict get $listed $side]}
    }]
    if {[tcl::mathfunc::max {*}[lmap value $remainder { expr {abs($value)} }]] >= 0.05} {
        lappend rows [list "output port loads" {*}[lmap value $remainder { format %.1f $value }]]
    }
    say ""
    say "Pin capacitance by load in fF, from the Liberty views"
    say [table {load free gated} $rows]
    if {![dict exists $capacitance free] || [dict get $capacitance free wire] <= 0.0} {
        fail "$clock_name: no wire capacitance on the free-running nets"
    }
    set free_total [expr {[dict get $capacitance free pin] + [dict get $capacitance free wire]}]
    say [format "The free-running part charges %.1f fF every cycle of %s, the gated part only in cycles whose gate is open." \
        $free_total $clock_name]
}

set file [open $report_file.new w]
puts $file [join $text "\n"]
close $file
file rename -force $report_file.new $report_file
puts "clock tree report: $report_file"
