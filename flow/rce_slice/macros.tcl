set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# find the register files by master, and the peer banks by their index
set peers {}
set descriptors {}
set free_lists {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {![regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} $name] -> bank]} {
        error "peer macro $name has no bank index"
      }
      lappend peers [list $bank $name]
    }
    fakeregfile_32x46 { lappend descriptors $name }
    fakeregfile_64x64 { lappend free_lists $name }
  }
}
if {[llength $peers] != 8 || [llength $descriptors] != 1 || [llength $free_lists] != 1} {
  error "expected 8 peer, 1 descriptor and 1 free-list macro, found [llength $peers], [llength $descriptors], [llength $free_lists]"
}
set peers [lmap entry [lsort -integer -index 0 $peers] { lindex $entry 1 }]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# peer row
# Banks 0 to 7 stand west to east on the south edge. The west macro of each pair
# is mirrored so that both pin edges face the channel that the pair shares.
#
# The pins are 24 nm squares on M4 at the macro's edge, 48 nm from the
# macro's supply bars. Where a vertical M5 track falls just inside that edge,
# the router's vias into the pins break spacing to the bars and the route does
# not close. Each pin edge is therefore moved to a set distance from the M5
# tracks (offset 12 nm, pitch 48 nm): a mirrored macro's east edge 40 nm, and
# an upright macro's west edge 24 nm, past a multiple of 48 nm.
proc off_track {x residue} {
  set nm [expr {round($x * 1000)}]
  expr {($nm + ($residue - $nm % 48 + 48) % 48) / 1000.0}
}
lassign [macro_size [lindex $peers 0]] peer_width peer_height
set channel [expr {0.048 * floor(($core_ux - $core_lx - 8 * $peer_width - 8 * 0.048) / 4 / 0.048)}]
set x $core_lx
set channels {}
foreach {west east} $peers {
  set x [expr {[off_track [expr {$x + $peer_width}] 40] - $peer_width}]
  place_macro -macro_name $west -location [list $x $core_ly] -orientation MY
  set west_edge [expr {$x + $peer_width}]
  set x [off_track [expr {$west_edge + $channel}] 24]
  lappend channels [format %.3f [expr {$x - $west_edge}]]
  place_macro -macro_name $east -location [list $x $core_ly] -orientation R0
  set x [expr {$x + $peer_width}]
}
puts "peer row: pin channels [join $channels {, }] um"

# descriptor and free list
# Both stand at the east edge with their pins facing west, the descriptor
# nearest the result ports and the free list below it.
set descriptor [lindex $descriptors 0]
set free_list [lindex $free_lists 0]
lassign [macro_size $descriptor] descriptor_width descriptor_height
lassign [macro_size $free_list] free_width free_height
set step 2.16
set descriptor_y [expr {$core_ly + $step * floor(($core_uy - 6.48 - $descriptor_height - $core_ly) / $step)}]
set free_y [expr {$core_ly + $step * floor(($descriptor_y - 4.32 - $free_height - $core_ly) / $step)}]
place_macro -macro_name $descriptor -location [list [expr {$core_ux - $descriptor_width}] $descriptor_y] -orientation R0
place_macro -macro_name $free_list -location [list [expr {$core_ux - $free_width}] $free_y] -orientation R0

foreach name [concat $peers $descriptor $free_list] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-5s %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
