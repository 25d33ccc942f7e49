source flow/common/libs.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] { read_lef $file }
read_def $::env(DEF)

# cells, slices and signal wires; fill and the supply mesh are left out
# The display controls exist only in the window, so the view is drawn there.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Misc/Instances/*" visible true} \
  {gui::set_display_controls "Misc/Instances/Pins" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  [list save_image -resolution $resolution $::env(IMAGE)]] "\n"] false
if {![file exists $::env(IMAGE)]} {
  error "no picture written"
}
