source flow/common/libs.tcl
source flow/common/checks.tcl
source tools/layout_hooks.tcl
set out $::env(TOP_OUT)
set slice_lef $::env(SLICE_LEF)
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
set slice_fast_lib [expr {[info exists ::env(SLICE_FAST_LIB)] && $::env(SLICE_FAST_LIB) ne "" ? $::env(SLICE_FAST_LIB) : $slice_lib}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit views at the slow and fast corners, then the slice's abstract and its timing views
# Both corners are loaded so that repairs see hold at the fast one. The stand-in slice has one view for both.
proc read_top_views {} {
    read_libraries {SS FF}
    read_lef $::slice_lef
    if {$::slice_lib ne ""} {
        read_liberty -corner ss $::slice_lib
        read_liberty -corner ff $::slice_fast_lib
    }
}

# functional constraints with the scan enable left free
# Shift paths then get hold repair too, and the scan enable's own net is buffered, which repairs skip while
# it is a constant.
proc read_flow_constraints {} {
    read_sdc_checked constraints/rce_top.func.sdc
    unset_case_analysis [get_ports scan_en]
}

proc read_stage {name} {
    read_top_views
    read_db $::out/$name.odb
    read_flow_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# every endpoint constrained
# check_setup also lists the forwarded clock's port and the ends that only a set_max_delay bounds (the reset
# synchronizers' first stages); each of those is accepted only if it really is one.
proc check_top_constrained {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set open {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {$name in $clock_ports} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            with_output_to_variable path { report_checks -to $pins -path_delay max }
            if {[string match "*max_delay*" $path]} continue
        }
        lappend open $name
    }
    if {[llength $open]} {
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
    }
    puts "constraints: every endpoint constrained"
}
