source flow/common/libs.tcl
source flow/common/checks.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_db $results/floorplan.odb
read_sdc_checked constraints/rce_slice.func.sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# nets that reach a register file input, directly or through one buffer or inverter
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    dict set macro_nets [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      if {[regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            dict set macro_nets [[$input getNet] getName] 1
          }
        }
      }
    }
  }
}

# scan flops
# Each DFFHQN or DFFLQN takes the scan flop of its size, edge and threshold.
# Flops that drive a register file pin take RVT, for hold at the typical-only view.
set swapped 0
set macro_drivers 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [dict exists $macro_nets [$output getName]]} {
      set vt R
      incr macro_drivers
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} {
  error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "scan: $swapped flops swapped, $macro_drivers of them RVT beside register file pins"

# clock gate test enables
set ties {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SE]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    dict set ties [$old getName] 1
  }
  $term connect $scan_enable
  incr gates
}
foreach name [dict keys $ties] {
  set net [$block findNet $name]
  set readers 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr readers }
  }
  if {!$readers && ![llength [$net getBTerms]]} {
    foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates clock gates take scan_en as test enable"

global_connect
check_supplies

write_db $results/scan.odb
