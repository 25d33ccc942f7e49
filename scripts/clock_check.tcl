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

# registers of each clock, clock gates and macros left out
proc core_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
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
        if {![llength $times]} continue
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

# clock path slew, where the constraints limit it
set file [open $sdc]
set constraints [read $file]
close $file
set slew_limit ""
foreach line [split $constraints "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
        regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> slew_limit
    }
}
if {$slew_limit ne ""} {
    set seen {}
    set frontier {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source object_type] eq "port"} {
                lappend frontier {*}[leaf_loads [get_nets -of_objects $source]]
            } else {
                lappend frontier $source
            }
        }
    }
    set worst {0 ""}
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew $name]
            }
            if {$slew > $slew_limit} {
                lappend misses [format "slew: %.1f ps at %s, limit %.1f" $slew $name $slew_limit]
            }
            if {[get_property $pin direction] eq "output"} {
                lappend next {*}[leaf_loads [get_nets -of_objects $pin]]
            } else {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match ICG* [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    puts $report [format "clock path slew %.1f ps at %s over %d pins (limit %.1f)" {*}$worst [dict size $seen] $slew_limit]
}

close $report
if {[llength $misses]} {
    foreach miss $misses {
        puts "MISS  $mode $corner $miss"
    }
    puts "FAIL $mode $corner: [llength $misses] clock targets missed ($out/clock_${mode}_${corner}.txt)"
    exit 1
}
puts [format "PASS %s %s: taps within %.1f ps, clock tree targets met" $mode $corner $tap_spread]
exit 0
