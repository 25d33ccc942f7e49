source flow/common/libs.tcl
source flow/common/checks.tcl
set out $::env(TOP_OUT)
set slice_lef $::env(SLICE_LEF)
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit views at the slow corner, then the slice's abstract and, once built, its timing view
proc read_top_views {} {
    read_libraries {SS}
    read_lef $::slice_lef
    if {$::slice_lib ne ""} {
        read_liberty $::slice_lib
    }
}

proc read_stage {name} {
    read_top_views
    read_db $::out/$name.odb
    read_sdc_checked constraints/rce_top.func.sdc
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
