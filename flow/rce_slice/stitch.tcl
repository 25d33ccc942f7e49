# four scan chains stitched by location
# The core is cut into four strips of equal flop count, west to east. Each chain
# runs down the west half of its strip and back up the east half, through bands
# 2.16 um high walked in turn each way, so it starts and ends near the spine edge.
# SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set chains 4
set band 2.16
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

proc serpentine {flops band descending} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set order {}
  set east [expr {!$descending}]
  foreach key [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] [dict keys $bands]] {
    lappend order {*}[lsort -real {*}[expr {$east ? "" : "-decreasing"}] -index 1 [dict get $bands $key]]
    set east [expr {!$east}]
  }
  return $order
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lsort -real -index 1 [lrange $flops $first $last]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the chain's end drives its port through a buffer, in place of the tie cell
  set output [port_net scan_out\[$chain\]]
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} { odb::dbInst_destroy [$term getInst] }
  }
  set last_inst [lindex $order end 0]
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[$last_inst getLocation]
  $driver setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0 0] getName] to [$last_inst getName]"
}
global_connect
