# slack of the paths through the spares that ECO 2 used, timed flat as flat_timing.tcl times the whole top
set ::flat_load_only 1
source scripts/flat_timing.tcl

set handle [open $::env(ECO2_USED)]
set used [split [string trim [read $handle]] \n]
close $handle
if {![llength $used]} {
    puts "FAIL $mode $corner: no used spare listed"
    exit 1
}

set failed 0
foreach name $used {
    set cell [get_cells -quiet $name]
    set pins [expr {[llength $cell] ? [get_pins -quiet -of_objects $cell -filter "direction == output"] : {}}]
    if {![llength $pins]} {
        puts "FAIL $mode $corner: no cell $name"
        set failed 1
        continue
    }
    set slacks {}
    set ends {}
    foreach side {max min} {
        set path [find_timing_paths -through $pins -path_delay $side]
        if {![llength $path]} {
            lappend slacks untimed
            lappend ends -
        } else {
            lappend slacks [format %.1f [get_property $path slack]]
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    set verdict PASS
    foreach slack $slacks {
        if {$slack eq "untimed" || $slack < 0} { set verdict FAIL }
    }
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %-5s %-4s %-20s setup %8s ps (to %s), hold %8s ps (to %s)" $verdict $mode $corner $name \
        [lindex $slacks 0] [lindex $ends 0] [lindex $slacks 1] [lindex $ends 1]]
}
# the AXI request inputs, whose paths now pass the spare gates
foreach name {axi_awvalid axi_wvalid axi_arvalid} {
    set path [find_timing_paths -from [get_ports $name] -path_delay max]
    if {![llength $path]} {
        puts "FAIL $mode $corner: no timed path from $name"
        set failed 1
        continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} { set failed 1 }
    puts [format "%s %-5s %-4s %-20s setup %8.1f ps (to %s)" [expr {$slack < 0 ? "FAIL" : "PASS"}] $mode $corner $name \
        $slack [get_full_name [get_property $path endpoint]]]
}
exit $failed
