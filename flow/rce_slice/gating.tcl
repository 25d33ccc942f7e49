source flow/common/libs.tcl
set results $::env(RESULTS_DIR)

read_libraries {SS}
read_db $results/scan.odb

# clock gates and the flops behind them
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set gated 0
set faults {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] ne $clock} {
    lappend faults "$name is not clocked from the clock port"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend faults "$name has no scan_en on its test enable"
  }
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL" || [regexp {\mTIE} [join [lmap term [$enable getITerms] { [[$term getInst] getMaster] getName }]]]} {
    lappend faults "$name has a constant enable"
  }
  set loads 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} { incr loads }
  }
  if {!$loads} {
    lappend faults "$name gates no flop"
  }
  incr gated $loads
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}

set report [open $results/gating.rpt w]
puts $report [format "clock gates %d\nflops %d\ngated flops %d\ngated share %.1f%%" \
  $gates $flops $gated [expr {100.0 * $gated / max($flops, 1)}]]
foreach fault $faults { puts $report "fault: $fault" }
close $report
puts [format "clock gating: %d gates, %d of %d flops gated (%.1f%%)" $gates $gated $flops [expr {100.0 * $gated / max($flops, 1)}]]
if {[llength $faults] || !$gates} {
  error "clock gating: [llength $faults] faults, such as [lrange $faults 0 4]"
}
