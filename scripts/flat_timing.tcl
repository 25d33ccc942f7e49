set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/rce_top.$mode.sdc"}]
set top_netlist $::env(TOP_NETLIST)
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef [string map [list CORNER $corner] $::env(SLICE_SPEF)]
file mkdir $out

foreach file [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef] {
    if {![file readable $file]} {
        puts "FAIL $mode $corner: $file is missing"
        exit 1
    }
}

# libraries of the corner
source flow/common/libs.tcl
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach file [concat [cell_libs $kit_corner] $macro_libs] {
    read_liberty $file
}

# both levels, linked flat, each slice copy with its own parasitics
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rce_top
read_spef $top_spef
set slices [get_cells -filter "ref_name == rce_slice" *]
if {[llength $slices] != 8} {
    puts "FAIL $mode $corner: the top holds [llength $slices] slices, not 8"
    exit 1
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}

# constraints as placed and routed, clocks through the built trees
set ::clock_tree_built 1
read_sdc $sdc
# The register-file views are typical only and take 10% either way, as in the slice's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the
# divider's latency out of clk_axi in shift mode. There the scan enable is held at the flops instead.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

if {[info exists ::flat_load_only]} {
    return
}

# worst paths
set tag ${mode}_${corner}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${tag}_hold.rpt
report_checks -path_delay min_max -group_path_count 1000 -slack_max 0 -format end -digits 1 > $out/${tag}_violators.rpt

proc worst {side} {
    set file $::out/${::tag}_worst.txt
    report_worst_slack -$side -digits 1 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {worst slack(?: \S+)? (-?[0-9.]+|INF|-INF)} $text -> value]} {
        puts "FAIL $::mode $::corner: unread $side slack report: $text"
        exit 1
    }
    return $value
}
set setup_ps [worst max]
set hold_ps [worst min]

# slice boundaries: the worst slack of the paths through each slice's input and output pins
sta::find_requireds
set boundary [open $out/${tag}_slices.txt w]
puts $boundary [format "%-22s %12s %12s %12s %12s" slice "in setup" "in hold" "out setup" "out hold"]
foreach slice $slices {
    set name [get_full_name $slice]
    set row {}
    foreach direction {input output} {
        # A slice pin has no timing node, so paths are read at the cells on its net inside the slice.
        set pins {}
        foreach pin [get_pins -quiet $name/* -filter "direction == $direction"] {
            if {[string match {*/clk} [get_full_name $pin]]} continue
            foreach inner [get_pins -quiet -of_objects [get_nets -quiet $name/[get_property $pin lib_pin_name]]] {
                if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq $direction} {
                    lappend pins $inner
                }
            }
        }
        if {![llength $pins]} {
            puts "FAIL $mode $corner: $name has no $direction pins"
            exit 1
        }
        foreach side {max min} {
            set slacks {}
            foreach pin $pins {
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set paths [$vertex path_iterator $edge $side]
                        while {[$paths has_next]} {
                            set value [sta::time_sta_ui [[$paths next] slack]]
                            if {abs($value) < 1e6} { lappend slacks $value }
                        }
                        $paths finish
                    }
                }
            }
            lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "untimed"}]
        }
    }
    puts $boundary [format "%-22s %12s %12s %12s %12s" $name {*}$row]
}
close $boundary
set summary [open $out/${tag}.txt w]
puts $summary "mode $mode corner $corner setup_ps $setup_ps hold_ps $hold_ps"
close $summary
if {![string is double -strict $setup_ps] || ![string is double -strict $hold_ps] || $setup_ps < 0 || $hold_ps < 0} {
    puts "FAIL $mode $corner: setup $setup_ps ps, hold $hold_ps ps (paths in $out/${tag}_setup.rpt and ${tag}_hold.rpt)"
    exit 1
}
puts "PASS $mode $corner: setup $setup_ps ps, hold $hold_ps ps"
exit 0
