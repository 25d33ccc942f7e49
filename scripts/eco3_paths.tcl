# slack of the paths through the cells that ECO 3 added or used, timed flat as flat_timing.tcl times the whole top
set ::flat_load_only 1
source scripts/flat_timing.tcl

set handle [open $::env(ECO_CELLS)]
set listed [split [string trim [read $handle]] \n]
close $handle
if {![llength $listed]} {
    puts "FAIL $mode $corner: no cell listed"
    exit 1
}

set failed 0
foreach name $listed {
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
    puts [format "%s %-5s %-4s %-24s setup %8s ps (to %s), hold %8s ps (to %s)" $verdict $mode $corner $name \
        [lindex $slacks 0] [lindex $ends 0] [lindex $slacks 1] [lindex $ends 1]]
}
exit $failed
