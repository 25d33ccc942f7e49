source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_verilog $::env(NETLIST)
link_design rce_slice
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# outline
# The core is fixed, so that the top can plan around it. It was sized at the
# first placement with 36 match entries: the routed cells, estimated as the
# synthesized ones with the scan flops' growth, 4% for repair in placement and 6%
# more for the clock tree, hold and timing repair, with the taps and macros at
# 52% utilization and the height about 0.94 of the width. The first routed slice
# filled 53.1% of a 106.704 um wide core. The width gained seven 0.432 um steps
# of the top's grid for 51.7%, and two more when the port budgets from flat
# timing added about 400 hold buffers at the inputs (52.1% at 109.728 um). The
# estimate is printed again at every run. Release 1.1's clock gates of up to 64
# registers took about 1,500 cells out (49.2% routed), so the core lost two
# 2.16 um steps of height.
set core_width 110.592
set core_height 95.040

# The east and west margins are one 0.432 um step narrower than the north and
# south ones, which keeps the die inside the outline goal of 11,830 um2.
set margin_x 1.728
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * 1.04}]
set routed_area [expr {$placed_area * 1.06}]
set tap_share 0.006
set estimate [expr {100 * (($routed_area + $macro_area) / ($core_width * $core_height) + $tap_share)}]
puts [format "outline: synthesized %.0f um2, scan %.0f, placed %.0f, routed %.0f, macros %.0f; core %.3f x %.3f um, die %.3f x %.3f um; routed utilization about %.1f%%" \
  $cell_area $scan_area $placed_area $routed_area $macro_area $core_width $core_height $die_width $die_height $estimate]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
source flow/rce_slice/macros.tcl

# pins
source flow/rce_slice/pins.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# power grid
source flow/rce_slice/grid.tcl

# checks
check_macros
check_supplies -floorplanning
check_constrained

write_db $results/floorplan.odb
write_def $results/floorplan.def
