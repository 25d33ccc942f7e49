# slack of the paths that ECO 1 made or changed, timed flat as flat_timing.tcl times the whole top
set ::flat_load_only 1
source scripts/flat_timing.tcl

set endpoints {
    {u_axi_regs.ar_prot\[0\]$_DFFE_PP_/D}
    {u_axi_regs.ar_prot\[0\]$_DFFE_PP_/SI}
    {u_axi_regs.ar_prot\[1\]$_DFFE_PP_/SI}
    {u_axi_regs.reading$_DFFE_PP_/SI}
    {u_axi_regs.axi_rdata\[0\]$_DFFE_PP_/D}
    {u_axi_regs.axi_rdata\[1\]$_DFFE_PP_/D}
}
set failed 0
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "FAIL $mode $corner: no pin $name"
        set failed 1
        continue
    }
    set slacks {}
    foreach side {max min} {
        set path [find_timing_paths -to $pin -path_delay $side]
        if {![llength $path]} {
            lappend slacks untimed
            set failed 1
        } else {
            lappend slacks [format %.1f [expr {[get_property $path slack]}]]
        }
    }
    set verdict PASS
    foreach slack $slacks {
        if {$slack eq "untimed" || $slack < 0} { set verdict FAIL }
    }
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %-5s %-4s %-44s setup %8s ps, hold %8s ps" $verdict $mode $corner [string map {\\ {}} $name] {*}$slacks]
}

# the privilege term, through the new register's output
set path [find_timing_paths -from [get_pins {u_axi_regs.ar_prot\[0\]$_DFFE_PP_/CLK}] -path_delay max]
set slack [get_property $path slack]
puts [format "%s %-5s %-4s %-44s setup %8.1f ps, to %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] $mode $corner \
    "from u_axi_regs.ar_prot\[0\]" $slack [get_full_name [get_property $path endpoint]]]
if {$slack < 0} { set failed 1 }
exit $failed
