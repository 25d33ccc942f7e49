# values of the Tcl variables that a constraints file sets, read with every timing command stubbed, so that
# figures derived from CLOCK_PERIOD and the like are read as the timer would see them
proc sdc_values {file names} {
    set reader [interp create]
    $reader eval {
        proc unknown {args} { return {} }
    }
    if {[catch {$reader eval [list source $file]} message]} {
        interp delete $reader
        error "$file could not be read: $message"
    }
    set values {}
    foreach name $names {
        if {![$reader eval [list info exists $name]]} {
            interp delete $reader
            error "$file sets no $name"
        }
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

# tclsh scripts/sdc_values.tcl FILE NAME..., one "name value" line each
if {[info exists argv0] && [file tail $argv0] eq "sdc_values.tcl"} {
    if {[catch {sdc_values [lindex $argv 0] [lrange $argv 1 end]} values]} {
        puts stderr $values
        exit 1
    }
    dict for {name value} $values {
        puts "$name $value"
    }
}
