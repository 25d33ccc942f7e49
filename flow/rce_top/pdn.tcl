source flow/rce_top/views.tcl
read_stage floorplan
source flow/rce_top/outline.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel rows: stock rails and straps up to M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# die mesh
# M7 straps are kept sparse because M7 also carries the top's signals and the clock legs. A whole number
# of strap pairs to a slice column, starting 2 um into it, keeps every strap off the slice edges.
set m7_pitch [expr {0.002 * floor($column_pitch / floor($column_pitch / 10.8) / 0.002)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0

# A second M7 pair straddles each slice's centre line, 0.4 um apart so that the slice's clock leg runs
# between them. The drop analysis draws a block's current from the middle of each of its supply pins, and
# the M6 run from the nearest regular strap to that point held most of the drop.
set centre_gap 0.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $centre_gap -pitch $column_pitch \
    -offset [expr {$slice_width / 2 - 0.272 - $centre_gap / 2}] -starts_with POWER

# M8 and M9 carry power alone: 2 um straps, the widest the deck allows, 1.2 um apart, so that each 16 um
# bump pad covers two or three M9 straps of its rail
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch on V6 and V8 breaks the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins join the M7 straps
define_pdn_grid -name slices -macro -cells rce_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies

write_db $out/pdn.odb
write_def $out/pdn.def
