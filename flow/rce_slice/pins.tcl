set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set top [ord::dbu_to_microns [$die yMax]]
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

# port bits of a bus, lowest first
proc bus_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set bit [$term getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# pins spread evenly from x0 to x1 along the spine edge
proc pin_row {names x0 x1 y} {
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# inputs from the header and command stations in the west half
set west {}
foreach bus {hdr_valid hdr_op hdr_data cmd_valid cmd_data} {
  lappend west {*}[bus_bits $bus]
}
pin_row $west [expr {$core_lx + 1.0}] [expr {$centre - 4.0}] $top

# results and credits to the merge station in the east half
set east {}
foreach bus {cmd_credit ret_drop res_valid res_data} {
  lappend east {*}[bus_bits $bus]
}
pin_row $east [expr {$centre + 4.0}] [expr {$core_ux - 1.0}] $top

# clock at the centre, reset, ready and scan beside it
set pitch 0.48
set west_of_clock [concat [lreverse [bus_bits scan_in]] [bus_bits scan_en] [bus_bits rst_n]]
set east_of_clock [concat [bus_bits ready] [bus_bits scan_out]]
pin_row $west_of_clock [expr {$centre - $pitch * [llength $west_of_clock]}] [expr {$centre - $pitch}] $top
place_pin -pin_name clk -layer M5 -location [list $centre $top] -force_to_die_boundary
pin_row $east_of_clock [expr {$centre + $pitch}] [expr {$centre + $pitch * [llength $east_of_clock]}] $top
