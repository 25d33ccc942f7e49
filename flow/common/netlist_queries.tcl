# netlist queries for the ECO scripts, on the block in $::block

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver_cell {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "net [$net getName] has no driving cell"
}

# the cell driving a pin, which must be of the given kind
proc driver_of {inst pin pattern} {
    set driver [driver_cell [pin_net $inst $pin]]
    set master [[$driver getMaster] getName]
    if {![string match $pattern $master]} {
        error "[$inst getName]/$pin is driven by $master, not $pattern"
    }
    return $driver
}

proc register {name} {
    foreach suffix {_DFFE_PP_ _DFF_P_ _SDFF_PP0_ _SDFFE_PP0P_} {
        set inst [$::block findInst "$name\$$suffix"]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no register $name"
}

# input pins of a net, other than scan inputs and enables
proc functional_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {SI SE}} { lappend loads $term }
    }
    return $loads
}

proc distance_um {a b} {
    set ax [[$a getBBox] xCenter]
    set ay [[$a getBBox] yCenter]
    set bx [[$b getBBox] xCenter]
    set by [[$b getBBox] yCenter]
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# A net made by buffers, inverters, AND and OR gates from register outputs is a cube (kind "and") or a clause
# (kind "or") of register values: a dict of register and value. Any other net gives an empty dict.
set ::literals [dict create]
proc literals {net kind} {
    set key [list $net $kind]
    if {[dict exists $::literals $key]} { return [dict get $::literals $key] }
    dict set ::literals $key {}
    if {[catch {driver_cell $net} inst]} { return {} }
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs [$term getNet] }
    }
    set result {}
    if {[regexp {^SDF} $master]} {
        regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
        set result [dict create $name 0]
    } elseif {[regexp {^BUF} $master]} {
        set result [literals [lindex $inputs 0] $kind]
    } elseif {[regexp {^INV} $master]} {
        set other [expr {$kind eq "and" ? "or" : "and"}]
        dict for {name value} [literals [lindex $inputs 0] $other] { dict set result $name [expr {1 - $value}] }
    } elseif {([regexp {^AND} $master] && $kind eq "and") || ([regexp {^OR} $master] && $kind eq "or")} {
        foreach input $inputs {
            set part [literals $input $kind]
            if {$part eq {}} { return {} }
            dict for {name value} $part {
                if {[dict exists $result $name] && [dict get $result $name] != $value} { return {} }
                dict set result $name $value
            }
        }
    }
    dict set ::literals $key $result
    return $result
}

proc same_literals {a b} {
    if {[dict size $a] != [dict size $b]} { return 0 }
    dict for {name value} $a {
        if {![dict exists $b $name] || [dict get $b $name] != $value} { return 0 }
    }
    return 1
}

# every signal net that is the given cube or clause of register values
proc nets_of {kind wanted} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[same_literals [literals $net $kind] $wanted]} { lappend found $net }
    }
    return $found
}
