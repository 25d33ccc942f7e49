source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/rce_slice/procs.tcl
source tools/layout_hooks.tcl
set results $::env(RESULTS_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_libraries {SS FF}
read_db $results/placed.odb
read_sdc_checked constraints/rce_slice.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# clock wires are priced on M5, not by the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# register file clock pins off the tree while it is built
# The tree builder would otherwise balance them with the registers. They are
# hung back on an earlier branch below, so that hold into the macros is met by
# skew rather than by buffers.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
      error "[$inst getName]/$pin is not clocked"
    }
    lappend macro_clock_pins $term
    $term disconnect
  }
}

# register tree
# LVT buffers keep the insertion delay inside the slice's share. The slew aim
# lets each clock gate drive its few registers behind one small buffer.
set tree_cells [lmap size {16f 12f 8 6f 4f 3 2} { string cat BUFx$size _ASAP7_75t_L }]
build_register_tree BUFx16f_ASAP7_75t_L $tree_cells 40 55
report_cts
estimate_parasitics -placement

# register file clocks from the clock port
# Three trunk buffers beside the root take the clock port's net, one for each
# half of the peer row and one for the descriptor and free-list macros, and
# each macro gets its own buffer at its clock pins. Two more stages ahead of
# the register tree's root, which the macros skip, then let the macro pins lead
# the registers' mean arrival by 30 ps or more at the fast corner. The lead is
# about 2.5 times that at the slow corner, because wire delay takes a larger
# share of the macro branch.
set clock_net [[$block findBTerm clk] getNet]
set root [$block findInst clkbuf_0_clk]
lassign [$root getLocation] root_x root_y
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set groups {}
foreach {read_clock write_clock} $macro_clock_pins {
  lassign [$read_clock getAvgXY] found pin_x pin_y
  set master [[[$read_clock getInst] getMaster] getName]
  if {$master ne "fakeregfile_128x64"} {
    set group other
  } elseif {$pin_x < $centre_x} {
    set group west
  } else {
    set group east
  }
  dict lappend groups $group [list $read_clock $write_clock $pin_x $pin_y]
}
dict for {group members} $groups {
  set trunk_net [odb::dbNet_create $block macro_clock_$group]
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_clock_trunk_$group]
  [$trunk findITerm A] connect $clock_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $root_x $root_y
  $trunk setPlacementStatus PLACED
  foreach member $members {
    lassign $member read_clock write_clock pin_x pin_y
    $read_clock connect $trunk_net
    $write_clock connect $trunk_net
    set name [[$read_clock getInst] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
      -load_pins [list "$name/rclk" "$name/wclk"] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name macro_clock_buffer -net_name macro_clock
  }
}

# Two stages usually give the lead. A third is added when the fast corner's
# lead comes within 5 ps of the 30 ps, since the register tree's depth moves
# with the placement.
set ::clock_tree_built 1
read_sdc_checked constraints/rce_slice.func.sdc
set stages 0
while {1} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins clkbuf_0_clk/A \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name register_clock_root -net_name register_clock_root
  incr stages
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set figures [report_tree_figures]
  if {$stages >= 2 && ([dict get $figures ff lead] >= 35.0 || $stages >= 4)} break
}
puts "register tree root: $stages stages ahead of the macro branch"

# port budgets against the built tree
set figures [report_tree_figures $results/cts_clock.txt]
if {[dict get $figures ff lead] < 30.0} {
  error "register file clock pins lead the registers by [format %.1f [dict get $figures ff lead]] ps at the fast corner, under 30"
}

# checks
check_placement
check_macros
check_supplies
check_constrained

write_db $results/cts.odb
write_def $results/cts.def
