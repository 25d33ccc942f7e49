# constraints read so that a pattern matching nothing stops the stage
proc read_sdc_checked {file} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::unchecked_QUERY {*}$args]
      set flags {}
      set patterns {}
      set skip 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -quiet - -of_objects { set skip 1; incr i }
          -filter - -hsc { lappend flags $word [lindex $args [incr i]] }
          -regexp - -nocase - -hierarchical - -hier { lappend flags $word }
          default { lappend patterns {*}$word }
        }
      }
      if {!$skip} {
        foreach pattern $patterns {
          if {![llength [::unchecked_QUERY -quiet {*}$flags $pattern]]} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched]} {
    error "[llength $::unmatched] constraint patterns match nothing: [join $::unmatched {, }]"
  }
}

# every endpoint and port constrained, every register clocked, no loop
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "constraints incomplete: unconstrained endpoints, ports without delay, unclocked registers or loops"
  }
}

# macros fixed inside the core, on the grid, in a legal orientation, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
      lassign $first a ax0 ay0 ax1 ay1
      lassign $second b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$a overlaps $b"
      }
    }
  }
  if {![llength $macros]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed, legal"
}

# every supply pin of every instance on a net of its kind, and each grid joined
proc check_supplies {{grid_options {}}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$grid_options
  }
  puts "supplies: every pin connected, grid joined"
}
