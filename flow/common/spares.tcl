# spare cells for metal-only changes
# Each cluster holds the mix below. ASAP7 has no multiplexer cell, so the
# multiplexer spare is an AO22 whose select is made by a spare inverter.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2 NOR2x1_ASAP7_75t_R 3
  ao21 AO21x1_ASAP7_75t_R 2
  oa21 OA21x2_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 3
  buf BUFx2_ASAP7_75t_R 2
  mux AO22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 10

# the gated clock net of the register nearest to a point, which a spare flop joins
# A gate that clocks other gates, such as the clk_axi divider's, is a clock source rather than a load
# enable, and its registers are passed over.
proc nearest_gated_branch {x y} {
  set best "NULL"
  set best_distance 0
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set sources [[$driver getInst] getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    if {[dict exists $sources [[$driver getInst] getName]]} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no gated register near the spare flops at ($x, $y)"
  }
  return $best
}

# clusters at the given points (name x y, in um), placed but free to be legalized
# Every input is tied low. Spare flops shift on the chains with the others and
# take their clock from the gate of the nearest gated register, so the tree builder balances
# them and they see an edge only while that gate is open.
proc insert_spares {points} {
  global spare_mix spare_tie spare_inputs_per_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set created {}
  foreach point $points {
    lassign $point cluster x_um y_um
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set inputs {}
    set cells {}
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect [nearest_gated_branch $x $y]
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_${kind}_${index}_q]
          lappend inputs [$inst findITerm D]
        } else {
          foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
          }
        }
      }
    }

    # ties, each for up to ten inputs
    set tie_count [expr {([llength $inputs] + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$index]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend cells $tie
      set net [odb::dbNet_create $block spare_${cluster}_low_$index]
      [$tie findITerm L] connect $net
      foreach term [lrange $inputs [expr {$index * $spare_inputs_per_tie}] [expr {($index + 1) * $spare_inputs_per_tie - 1}]] {
        $term connect $net
      }
    }
    dict set created $cluster [list $x $y $cells]
  }
  return $created
}

# spares back at their cluster points, ahead of legalization
proc restore_spares {created} {
  dict for {cluster place} $created {
    lassign $place x y cells
    foreach inst $cells { $inst setLocation $x $y }
  }
}

# repairs leave the spare gates, their ties and tie nets as they are; the flops stay free for the tree builder
proc protect_spares {} {
  set gates {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match SDF* [[$inst getMaster] getName]]} continue
    lappend gates $name
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low_* [$net getName]]} { lappend nets [$net getName] }
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets $nets]
  return [llength $gates]
}
