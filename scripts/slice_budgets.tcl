set setup_margin [expr {[info exists ::env(BUDGET_SETUP_MARGIN)] ? $::env(BUDGET_SETUP_MARGIN) : 30}]
set hold_margin [expr {[info exists ::env(BUDGET_HOLD_MARGIN)] ? $::env(BUDGET_HOLD_MARGIN) : 10}]
set step 5

# slice ports by interface, the way the slice constraints group them (bus names without the index)
set groups {
    header_inputs   {input  {hdr_valid hdr_op hdr_data}}
    command_inputs  {input  {cmd_valid cmd_data}}
    command_outputs {output {cmd_credit ret_drop}}
    result_outputs  {output {res_valid res_data}}
    reset_input     {input  {rst_n}}
    ready_output    {output {ready}}
}
set left_out {clk scan_en scan_in scan_out}

# Setup figures are the later the worse and hold figures the earlier the worse, so a miss is a figure
# beyond its budget on that side.
set budget_names {input,setup input_max input,hold input_min output,setup output_max output,hold output_min}
proc beyond {side figure budget} {
    expr {$side eq "setup" ? $figure > $budget : $figure < $budget}
}

# merge: the worst of every corner, plus margin, rounded away from the slice
if {[info exists ::env(BUDGET_MERGE)]} {
    set worst {}
    set sources {}
    foreach file $::env(BUDGET_MERGE) {
        if {![file readable $file]} {
            puts "FAIL merge: $file is missing"
            exit 1
        }
        set channel [open $file]
        set count 0
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^worst (\S+) (setup|hold) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group side corner figure slice pin name budget]} {
                set key $group,$side
                if {![dict exists $worst $key] || [beyond $side $figure [lindex [dict get $worst $key] 0]]} {
                    dict set worst $key [list $figure $corner $slice $pin $name $budget]
                }
                incr count
            } elseif {[regexp {^layout (.*)$} $line -> text]} {
                dict set sources $text 1
            } elseif {$line ne "" && ![regexp {^(mean|untimed) } $line]} {
                puts "FAIL merge: unread line in $file: $line"
                exit 1
            }
        }
        close $channel
        if {$count != 2 * [dict size $groups]} {
            puts "FAIL merge: $file has $count group figures, not [expr {2 * [dict size $groups]}]"
            exit 1
        }
    }
    if {[dict size $sources] != 1} {
        puts "FAIL merge: the corners were measured on different layouts: [dict keys $sources]"
        exit 1
    }

    set proposal {}
    set report [open $::env(FLAT_OUT)/slice_budgets_proposal.txt w]
    set header [format "%-16s %-5s %8s %-5s %-36s %8s %8s" group check worst at pin budget proposed]
    puts $header
    puts $report $header
    dict for {group entry} $groups {
        foreach side {setup hold} {
            lassign [dict get $worst $group,$side] figure corner slice pin name budget
            if {$side eq "setup"} {
                set value [expr {int(ceil(($figure + $setup_margin) / $step)) * $step}]
            } else {
                set value [expr {int(floor(($figure - $hold_margin) / $step)) * $step}]
            }
            if {![dict exists $proposal $name] || [beyond $side $value [dict get $proposal $name]]} {
                dict set proposal $name $value
            }
            set line [format "%-16s %-5s %8.1f %-5s %-36s %8s %8d" $group $side $figure $corner $slice/$pin $budget $value]
            puts $line
            puts $report $line
        }
    }
    set line "margins: setup $setup_margin ps, hold $hold_margin ps, rounded to $step ps away from the slice"
    puts $line
    puts $report $line
    foreach name {input_max input_min output_max output_min} {
        set line "proposed: set $name [dict get $proposal $name]"
        puts $line
        puts $report $line
    }
    close $report
    puts "PASS merge: proposal in $::env(FLAT_OUT)/slice_budgets_proposal.txt"
    exit 0
}

# budgets as the slice constraints set them, read before the long load
set slice_sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/rce_slice.func.sdc"}]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {![file readable $slice_sdc]} {
    puts "FAIL $mode $corner: $slice_sdc is missing"
    exit 1
}
source scripts/sdc_values.tcl
if {[catch {sdc_values $slice_sdc {clock_period input_max input_min output_max output_min}} values]} {
    puts "FAIL $mode $corner: $values"
    exit 1
}
set slice_period [dict get $values clock_period]
set budgets [dict remove $values clock_period]
dict for {name value} $budgets {
    if {![string is double -strict $value]} {
        puts "FAIL $mode $corner: $slice_sdc sets $name to '$value', not a number"
        exit 1
    }
}

# the flat design at this corner
set ::flat_load_only 1
source scripts/flat_timing.tcl
sta::set_thread_count [expr {[info exists ::env(BUDGET_THREADS)] ? $::env(BUDGET_THREADS) : 2}]

set period [get_property [get_clocks clk] period]
if {![string is double -strict $slice_period] || abs($slice_period - $period) > 0.01} {
    puts "FAIL $mode $corner: the slice clock period '$slice_period' in $slice_sdc is not the flat clk period $period (units differ?)"
    exit 1
}
sta::find_requireds

# mean clock arrival at each slice's own registers, midway between early and late, memories left out
foreach slice $slices {
    set total([get_full_name $slice]) 0.0
    set registers([get_full_name $slice]) 0
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [lindex [split [get_full_name $pin] /] 0]
    if {![info exists registers($name)]} continue
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "FAIL $mode $corner: no rising clk arrival at [get_full_name $pin]"
        exit 1
    }
    set total($name) [expr {$total($name) + ($early + $late) / 2}]
    incr registers($name)
}
set means {}
foreach slice $slices {
    set name [get_full_name $slice]
    if {!$registers($name)} {
        puts "FAIL $mode $corner: no registers found inside $name"
        exit 1
    }
    dict set means $name [expr {$total($name) / $registers($name)}]
}

# worst data arrival (min or max side) at a pin, over both edges, in ps
proc arrival {pin side} {
    set found {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend found $value
        }
    }
    if {![llength $found]} {
        return {}
    }
    tcl::mathfunc::$side {*}$found
}

# Required times come from the paths at the pin, since pin properties give only slack. Setup keeps the
# earliest required time over the paths and hold the latest.
proc required {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set value [sta::time_sta_ui [[$paths next] required]]
            if {abs($value) < 1e6} {
                lappend found $value
            }
        }
        $paths finish
    }
    if {![llength $found]} {
        return {}
    }
    expr {$side eq "max" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}
}

# interface group of a slice pin; empty for the pins left out
proc group_of {port} {
    set base [regsub {\[[0-9]+\]$} $port ""]
    if {$base in $::left_out} {
        return ""
    }
    dict for {group entry} $::groups {
        if {$base in [lindex $entry 1]} {
            return $group
        }
    }
    return unknown
}

# figures at every slice pin
# The slice pin is a hierarchical pin with no timing node of its own. Inputs are read at the cells that the
# pin drives inside the slice and outputs at the cell that drives it, so the slice's wire between that cell
# and the pin counts on the top's side.
set rows {}
set untimed {}
foreach slice $slices {
    set name [get_full_name $slice]
    set mean [dict get $means $name]
    foreach pin [get_pins -of_objects $slice] {
        set port [get_property $pin lib_pin_name]
        set group [group_of $port]
        if {$group eq ""} continue
        if {$group eq "unknown"} {
            puts "FAIL $mode $corner: $name/$port belongs to no interface group"
            exit 1
        }
        set direction [lindex [dict get $groups $group] 0]
        if {[get_property $pin direction] ne $direction} {
            puts "FAIL $mode $corner: $name/$port is not an $direction"
            exit 1
        }
        set inner {}
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet $name/$port]] {
            if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq $direction} {
                lappend inner $candidate
            }
        }
        if {![llength $inner]} {
            dict lappend untimed "no cell on the pin inside the slice" $name/$port
            continue
        }
        if {$direction eq "input"} {
            set late {}
            set early {}
            foreach load $inner {
                lappend late {*}[arrival $load max]
                lappend early {*}[arrival $load min]
            }
            if {![llength $late] || ![llength $early]} {
                dict lappend untimed "no clocked arrival from the top" $name/$port
                continue
            }
            set setup [expr {[tcl::mathfunc::max {*}$late] - $mean}]
            set hold [expr {[tcl::mathfunc::min {*}$early] - $mean}]
        } else {
            if {[llength $inner] != 1} {
                puts "FAIL $mode $corner: $name/$port has [llength $inner] drivers inside the slice"
                exit 1
            }
            set late [required $inner max]
            set early [required $inner min]
            if {$late eq "" || $early eq ""} {
                dict lappend untimed "not captured by the top" $name/$port
                continue
            }
            set setup [expr {$mean + $period - $late}]
            set hold [expr {$mean - $early}]
        }
        lappend rows [list $group $name $port $setup $hold [get_full_name [lindex $inner 0]]]
    }
}

# per pin, for the record
set tag ${mode}_$corner
set out_csv [open $out/slice_budgets_$tag.csv w]
puts $out_csv "group,slice,pin,setup_ps,hold_ps,cell_pin"
foreach row [lsort -index 2 [lsort -index 1 $rows]] {
    lassign $row group name port setup hold cell_pin
    puts $out_csv [format "%s,%s,%s,%.1f,%.1f,%s" $group $name $port $setup $hold $cell_pin]
}
close $out_csv

# worst of every group against the slice budgets
set summary [open $out/slice_budgets_$tag.txt w]
puts $summary "layout $top_netlist $::env(TOP_SPEF) $slice_netlist $::env(SLICE_SPEF)"
dict for {name mean} $means {
    puts $summary [format "mean %s %.1f %d" $name $mean $registers($name)]
}
set paths $out/slice_budgets_${tag}_paths.rpt
close [open $paths w]
set misses {}
puts [format "%-16s %-5s %6s %8s %-36s %-10s %6s %8s" group check pins worst at budget value headroom]
dict for {group entry} $groups {
    set members [lsearch -all -inline -index 0 $rows $group]
    if {![llength $members]} {
        puts "FAIL $mode $corner: no timed pin in $group"
        exit 1
    }
    foreach side {setup hold} column {3 4} order {-decreasing -increasing} {
        lassign [lindex [lsort -real -index $column $order $members] 0] - name port setup hold
        set figure [expr {$side eq "setup" ? $setup : $hold}]
        set budget_name [dict get $budget_names [lindex $entry 0],$side]
        set budget [dict get $budgets $budget_name]
        set headroom [expr {$side eq "setup" ? $budget - $figure : $figure - $budget}]
        puts [format "%-16s %-5s %6d %8.1f %-36s %-10s %6s %8.1f" $group $side [llength $members] $figure $name/$port $budget_name $budget $headroom]
        puts $summary [format "worst %s %s %s %.1f %s %s %s %s" $group $side $corner $figure $name $port $budget_name $budget]
        report_checks -through [get_pins $name/$port] -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
            -fields {slew cap fanout} -digits 1 >> $paths
        if {[beyond $side $figure $budget]} {
            lappend misses [format "%s %s %.1f ps at %s/%s, beyond %s %s" $group $side $figure $name $port $budget_name $budget]
        }
    }
}
dict for {reason pins} $untimed {
    puts "not timed, $reason: [llength $pins] pins ([join [lrange $pins 0 7] {, }][expr {[llength $pins] > 8 ? ", ..." : ""}])"
    puts $summary "untimed $reason: [join $pins]"
}
close $summary
puts "slice means: [join [lmap {name mean} $means { format %.1f $mean }] {, }] ps"

if {[llength $misses]} {
    foreach miss $misses {
        puts "MISS  $mode $corner $miss"
    }
    puts "FAIL $mode $corner: [llength $misses] slice budgets exceeded in the flat layout ($out/slice_budgets_$tag.txt)"
    exit 1
}
puts "PASS $mode $corner: [llength $rows] slice pins within the budgets of $slice_sdc"
exit 0
