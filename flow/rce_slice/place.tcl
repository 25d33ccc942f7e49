source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS}
read_db $results/scan.odb
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# first placement, for the scan order
set density 0.60
global_placement -density $density

# spare clusters, when SPARE_CELLS is set, on a grid of four columns and three rows over the logic
# Rows span the core above the peer row, and a point that falls on a register file moves
# north of it, or west where the core ends.
set spares {}
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source flow/common/spares.tcl
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 3.0]
  set boxes {}
  set logic_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$box yMin] - [$core yMin] < $margin} {
      set logic_bottom [expr {max($logic_bottom, [$box yMax] + $margin)}]
    }
  }
  set points {}
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - $logic_bottom}]
  for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $width / 4}]
      set y [expr {$logic_bottom + ($row + 0.5) * $height / 3}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set y [expr {$y1 < [$core yMax] - $margin ? $y1 : $y}]
          set x [expr {$y1 < [$core yMax] - $margin ? $x : $x0}]
        }
      }
      lappend points [list [format c%d%d $row $column] [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
    }
  }
  set spares [insert_spares $points]
  puts "spares: [protect_spares] gates and ties, [expr {[llength $points] * 2}] flops, in [llength $points] clusters"
}
source flow/rce_slice/stitch.tcl

# timing-driven placement from the stitched netlist
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
if {[llength $spares]} {
  restore_spares $spares
}
detailed_placement
optimize_mirroring
check_placement

# checks
check_macros
check_supplies
check_constrained

write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells [list $tap_cell] $results/placed.v
