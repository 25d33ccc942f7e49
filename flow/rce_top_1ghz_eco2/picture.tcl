source flow/common/libs.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] { read_lef $file }
read_def $::env(DEF)
set block [ord::get_db_block]

# the changed nets, highlighted, and the area of their cells with a margin
set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set area {}
set commands {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[llength [$net getITerms]] < 2} continue
  lappend commands [list select -type Net -name $name -highlight 0]
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq {}} {
      set area $corners
    } else {
      lassign $area x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
}
set margin 3000
lassign $area x0 y0 x1 y1
set window [list [expr {($x0 - $margin) / 1000.0}] [expr {($y0 - $margin) / 1000.0}] \
  [expr {($x1 + $margin) / 1000.0}] [expr {($y1 + $margin) / 1000.0}]]
puts "picture area: $window um"

# cells and signal wires, the changed nets in the highlight colour; fill and the supply mesh are left out
gui::show [join [concat [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible true} \
  {gui::set_display_controls "Misc/Instances/Pins" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true}] \
  $commands \
  [list [list save_image -area $window -resolution 0.04 $::env(IMAGE)]]] "\n"] false
if {![file exists $::env(IMAGE)]} {
  error "no picture written"
}
