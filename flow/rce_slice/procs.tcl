# clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# register clock pins, macros and clock gates left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::macro_names} continue
    lappend pins $pin
  }
  return $pins
}

proc register_mean_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set arrival [pin_arrival $pin $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no register is clocked at $corner"
  }
  expr {$sum / $count}
}

# insertion, skew, distance from the mean and register file lead at each corner
# The reset port reaches every register, so the register farthest from the
# mean bounds the port registers' distance too.
proc report_tree_figures {{file ""}} {
  set registers [register_clock_pins]
  set macro_pins {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $::macro_names} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {/[rw]clk$} [get_full_name $pin]]} { lappend macro_pins $pin }
    }
  }
  set lines {}
  set figures {}
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin $registers {
      set arrival [pin_arrival $pin $corner]
      if {$arrival ne ""} { dict set arrivals $pin $arrival }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set farthest 0.0
    set farthest_pin ""
    dict for {pin arrival} $arrivals {
      set off [expr {abs($arrival - $mean)}]
      if {$off > $farthest} {
        set farthest $off
        set farthest_pin $pin
      }
    }
    set macro_values [lmap pin $macro_pins { pin_arrival $pin $corner }]
    set macro_late [tcl::mathfunc::max {*}$macro_values]
    set macro_early [tcl::mathfunc::min {*}$macro_values]
    dict set figures $corner [dict create mean $mean low $low high $high skew [expr {$high - $low}] \
      farthest $farthest lead [expr {$mean - $macro_late}]]
    lappend lines [format "clock %s: registers %d, arrival %.1f to %.1f ps, mean %.1f, skew %.1f, farthest %.1f ps from the mean (%s); register file pins %.1f to %.1f ps, lead over the mean %.1f ps" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}] $farthest [expr {$farthest_pin eq "" ? "none" : [get_full_name $farthest_pin]}] \
      $macro_early $macro_late [expr {$mean - $macro_late}]]
  }
  foreach line $lines { puts $line }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
  }
  return $figures
}

# standard cell area, taps and macros left out
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# worst slack of one corner, in ps
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -scene $corner -path_delay $side -format slack_only]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# worst slack at each corner and total negative slack over both
proc report_stage_timing {label} {
  set line [format "%s: setup WNS %s ps (ss), %s ps (ff), TNS %.1f ps; hold WNS %s ps (ss), %s ps (ff), TNS %.1f ps" $label \
    [corner_slack ss max] [corner_slack ff max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [corner_slack ss min] [corner_slack ff min] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $line
  return $line
}

# registers that drive a register file pin, through buffers and inverters, go back to RVT
# Timing repair may have swapped them. The macro views are typical only, and a
# faster flop there would eat the hold margin at the fast corner.
proc restore_macro_driver_threshold {} {
  set db [ord::get_db]
  set swapped 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
      set nets [list [$term getNet]]
      set seen {}
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set master [[$cell getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach input [$cell getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
          } elseif {[regexp {^(SDF\w+_ASAP7_75t_)(\w+)$} $master -> stem flavour]} {
            incr checked
            if {$flavour ne "R"} {
              $cell swapMaster [$db findMaster ${stem}R]
              incr swapped
            }
          }
        }
      }
    }
  }
  puts "register file drivers: $checked register pins checked, $swapped set back to RVT"
}

# data ports whose nets reach a cell other than a register or a buffer
proc ports_at_logic {} {
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
    foreach pin [$net getITerms] {
      if {![regexp {^(BUF|SDF)} [[[$pin getInst] getMaster] getName]]} {
        lappend ports $term
        break
      }
    }
  }
  return $ports
}

# An output that also feeds logic inside the slice keeps that logic on the
# buffer's input, so that the buffer alone drives the pin.
proc buffer_ports_at_logic {} {
  foreach term [ports_at_logic] {
    puts "port buffer: [$term getName]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$term getNet] getName] \
      -buffer_name port_buffer -net_name port_net
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "output [$term getName] has no driver after its buffer"
    }
    set input [[[$driver getInst] findITerm A] getNet]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $input
      }
    }
  }
}

# every data port must keep a buffer or register as its only cell
proc check_port_buffers {} {
  set ports [lmap term [ports_at_logic] { $term getName }]
  if {[llength $ports]} {
    error "[llength $ports] ports meet logic with no buffer between: [lrange $ports 0 9]"
  }
}

# slack must not be negative at either corner, setup or hold
proc check_slack {label} {
  foreach corner {ss ff} {
    foreach side {max min} {
      set slack [corner_slack $corner $side]
      if {$slack < 0} {
        error "$label: [expr {$side eq "max" ? "setup" : "hold"}] misses by $slack ps at $corner"
      }
    }
  }
}

# markers in a report of the router's checker
proc marker_count {file} {
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}
