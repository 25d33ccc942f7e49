set flat_load_only 1
source scripts/flat_timing.tcl

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set tap_spread_limit [limit CLOCK_TAP_SPREAD 20.0]
set core_insertion_limit [limit CLOCK_CORE_INSERTION 595.0]
set divided_insertion_limit [limit CLOCK_DIVIDED_INSERTION 714.0]
set skew_limit [limit CLOCK_SKEW 100.0]
set misses {}
set report [open $out/clock_${mode}_${corner}.txt w]

# early and late arrival of the rising clock edge at a pin, in ps; empty where that clock does not arrive
proc arrival {pin clock {required 1}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        if {!$required} {
            return {}
        }
        puts "FAIL $::mode $::corner: no rising $clock arrival at [get_full_name $pin]: $text"
        exit 1
    }
    list $early $late
}

# input pins on a net, inside the blocks that it enters
proc leaf_loads {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {[llength $inner] && [get_full_name $inner] ne [get_full_name $net]} {
                lappend found {*}[leaf_loads $inner]
            }
        } elseif {[get_property $pin direction] eq "input"} {
            lappend found $pin
        }
    }
    return $found
}

# taps: the first cells on each slice's clock net
set taps {}
foreach slice $slices {
    set name [get_full_name $slice]
    set loads [leaf_loads [get_nets $name/clk]]
    if {![llength $loads]} {
        puts "FAIL $mode $corner: $name/clk reaches no cell"
        exit 1
    }
    set first {}
    foreach pin $loads {
        lassign [arrival $pin clk] early late
        if {$first eq "" || $late < [lindex $first 1]} {
            set first [list $early $late]
        }
    }
    dict set taps $name $first
    puts $report [format "tap %-24s early %7.1f late %7.1f" $name {*}$first]
}
set tap_lates [lmap {name times} $taps { lindex $times 1 }]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_lates] - [tcl::mathfunc::min {*}$tap_lates]}]
puts $report [format "tap spread %.1f ps (limit %.1f)" $tap_spread $tap_spread_limit]
if {$tap_spread > $tap_spread_limit} {
    lappend misses [format "taps: arrivals spread over %.1f ps, limit %.1f" $tap_spread $tap_spread_limit]
}

# clock of each register: the generated clock that reaches it, else its master
set owners {}
foreach generated {0 1} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated] != $generated} continue
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set owners [get_full_name $pin] [get_name $clock]
        }
    }
}

# every register, latch and macro needs a rising arrival of its clock
set unclocked {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set registers [all_registers -cells]
foreach cell $registers {
    set name [get_full_name $cell]
    if {![dict exists $clock_pins $name]} {
        dict set unclocked $name "register $name ([get_property $cell ref_name]) has no clock pin connected"
        continue
    }
    foreach pin [dict get $clock_pins $name] {
        set pin_name [get_full_name $pin]
        if {![dict exists $owners $pin_name]} {
            dict set unclocked $name "register $name: no clock arrives at $pin_name"
        } elseif {![llength [arrival $pin [dict get $owners $pin_name] 0]]} {
            dict set unclocked $name "register $name: no rising [dict get $owners $pin_name] arrival at $pin_name"
        }
    }
}

# registers of each clock by the clock they belong to, clock gates and macros left out
proc core_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict get $::owners [get_full_name $pin]] ne $clock} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# insertion to every register, and skew over the registers of each clock
# Insertion is the late arrival. Skew is taken between the midpoints of early and late arrival, so that the
# 5% derate of the whole tree is not counted as skew.
foreach clock {clk clk_axi} insertion_limit [list $core_insertion_limit $divided_insertion_limit] {
    set pins [core_registers $clock]
    if {![llength $pins]} {
        puts "FAIL $mode $corner: $clock reaches no register"
        exit 1
    }
    set latest {0 ""}
    set middles {}
    foreach pin $pins {
        set times [arrival $pin $clock 0]
        if {![llength $times]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            dict set unclocked $cell "register $cell: no rising $clock arrival at [get_full_name $pin]"
            continue
        }
        lassign $times early late
        if {$late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        lappend middles [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    if {![llength $middles]} {
        puts "FAIL $mode $corner: no register has a rising $clock arrival"
        exit 1
    }
    set middles [lsort -real -index 0 $middles]
    set skew [expr {[lindex $middles end 0] - [lindex $middles 0 0]}]
    puts $report [format "%s registers %d insertion %.1f ps at %s (limit %.1f)" $clock [llength $middles] {*}$latest $insertion_limit]
    puts $report [format "%s skew %.1f ps, earliest %s, latest %s" $clock $skew [lindex $middles 0 1] [lindex $middles end 1]]
    set count [llength $middles]
    puts $report "$clock arrival midpoints by percentile: [join [lmap share {0 1 5 25 50 75 95 99 100} {
        format %d%%=%.1f $share [lindex $middles [expr {min($count - 1, $share * $count / 100)}] 0]
    }] {, }]"
    foreach entry [concat [lrange $middles 0 4] [lrange $middles end-4 end]] {
        puts $report [format "  %8.1f %s" {*}$entry]
    }
    if {[lindex $latest 0] > $insertion_limit} {
        lappend misses [format "insertion: %s reaches %s after %.1f ps, limit %.1f" $clock [lindex $latest 1] [lindex $latest 0] $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "skew: %.1f ps over the %s registers, limit %.1f" $skew $clock $skew_limit]
    }
}

# unclocked registers, the first twenty by name
set names [lsort [dict keys $unclocked]]
puts $report "registers [llength $registers], without a rising clock arrival [llength $names]"
foreach name $names {
    puts $report "unclocked [dict get $unclocked $name]"
}
foreach name [lrange $names 0 19] {
    lappend misses "register: [dict get $unclocked $name]"
}
if {[llength $names] > 20} {
    lappend misses "register: [llength $names] registers in all without a rising clock arrival, listed in $out/clock_${mode}_${corner}.txt"
}

# clock transition limit that a level's constraints set with the environment at hand, empty where they set none
# The file is run in an interpreter of its own in which every other command does nothing, so that a limit
# under a condition or in a variable reads as the timer would read it.
proc clock_transition_limit {file} {
    if {![file readable $file]} {
        puts "FAIL $::mode $::corner: $file is missing"
        exit 1
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set reader [interp create]
    $reader eval {
        set ::clock_tree_built 1
        set ::clock_path_limits {}
        proc unknown {args} {}
        proc source {args} {}
        proc set_max_transition {args} {
            set flags [lsearch -all -inline -regexp $args {^-(clock_path|data_path|rise|fall)$}]
            set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
            if {"-clock_path" in $flags} {
                lappend ::clock_path_limits [lindex $values 0]
            }
        }
    }
    if {[catch {$reader eval $text} message]} {
        puts "FAIL $::mode $::corner: $file does not evaluate for its clock transition limit: $message"
        exit 1
    }
    set values [$reader eval {set ::clock_path_limits}]
    interp delete $reader
    foreach value $values {
        if {![string is double -strict $value] || $value <= 0} {
            puts "FAIL $::mode $::corner: $file sets a clock transition limit of '$value', not a time in ps"
            exit 1
        }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
set slice_sdc [expr {[info exists ::env(FLAT_SLICE_SDC)] ? $::env(FLAT_SLICE_SDC) : "constraints/rce_slice.$mode.sdc"}]
set levels [dict create top [list $sdc [clock_transition_limit $sdc]] \
    slice [list $slice_sdc [clock_transition_limit $slice_sdc]]]

# clock path slew on every pin from the clock sources to the register and macro pins
# Pins inside a slice are held to the slice's limit, the rest to the top's. Rise and fall are read apart
# because slew_max gives the falling slew alone at a port (70.2 ps against 85.4 ps rising at axi_clk, SS).
set slice_names [lmap slice $slices { get_full_name $slice }]
set sequential {}
foreach cell $registers {
    dict set sequential [get_full_name $cell] 1
}
set seen {}
set slews {top {} slice {}}
set frontier {}
foreach clock [all_clocks] {
    lappend frontier {*}[get_property $clock sources]
}
while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set level top
        foreach slice $slice_names {
            if {[string equal -length [string length $slice/] $slice/ $name]} {
                set level slice
            }
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        dict lappend slews $level [list $slew $name]
        set port [$pin is_top_level_port]
        set direction [get_property $pin direction]
        if {$port && $direction eq "output"} continue
        if {$port || $direction eq "output"} {
            set net [expr {$port ? [[$pin term] net] : [get_nets -of_objects $pin]}]
            set loads [$net connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[get_property $load is_hierarchical] || [get_full_name $load] eq $name} continue
                if {[$load is_top_level_port] || [get_property $load direction] eq "input"} {
                    lappend next $load
                }
            }
            $loads finish
        } else {
            set cell [get_cells -of_objects $pin]
            if {![dict exists $sequential [get_full_name $cell]]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    set frontier $next
}
set transitions {}
dict for {level entries} $slews {
    lassign [dict get $levels $level] file slew_limit
    set entries [lsort -real -decreasing -index 0 $entries]
    if {![llength $entries]} {
        puts "FAIL $mode $corner: no clock path pin in the $level"
        exit 1
    }
    if {$slew_limit eq ""} {
        puts $report [format "%s clock path slew %.1f ps at %s over %d pins, no limit set by %s" \
            $level {*}[lindex $entries 0] [llength $entries] $file]
        lappend transitions "no $level slew limit"
        continue
    }
    set over {}
    foreach entry $entries {
        if {[lindex $entry 0] <= $slew_limit} break
        lappend over $entry
    }
    puts $report [format "%s clock path slew %.1f ps at %s over %d pins, %d over the limit %.1f set by %s" \
        $level {*}[lindex $entries 0] [llength $entries] [llength $over] $slew_limit $file]
    foreach entry $over {
        puts $report [format "  %8.1f %s" {*}$entry]
    }
    foreach entry [lrange $over 0 19] {
        lappend misses [format "slew: %.1f ps at %s, %s limit %.1f" {*}$entry $level $slew_limit]
    }
    if {[llength $over] > 20} {
        lappend misses [format "slew: %d %s pins in all over %.1f ps, listed in %s" \
            [llength $over] $level $slew_limit $out/clock_${mode}_${corner}.txt]
    }
    lappend transitions [format "%s slew within %.1f ps" $level $slew_limit]
}

close $report
if {[llength $misses]} {
    foreach miss $misses {
        puts "MISS  $mode $corner $miss"
    }
    puts "FAIL $mode $corner: [llength $misses] clock targets missed ($out/clock_${mode}_${corner}.txt)"
    exit 1
}
puts [format "PASS %s %s: taps within %.1f ps, %d registers clocked, clock tree targets met, %s" \
    $mode $corner $tap_spread [llength $registers] [join $transitions {, }]]
exit 0
