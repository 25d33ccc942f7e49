# kit paths
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours
# RVT comes first and sets the tap, tie and filler cells. SLVT is left out of
# both synthesis and repair, which keeps its share at zero against the 25% limit.
if {![info exists vt_list]} {
  set vt_list {RVT LVT}
}
proc vt_tag {vt} {
  string map {SLVT SL LVT L RVT R} $vt
}

set macro_names {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}

# lef views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# liberty views by corner (SS, TT, FF)
proc cell_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# the macro views are typical only and serve every corner
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# cells kept out of synthesis and repair
# Flops with a Q output or an asynchronous control have no scan twin, so only
# DFFHQN and DFFLQN are left for the scan swap. The x1p and xp cells are barred
# as in the kit's own setup, to keep pin access easy.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQN*
  DHL* DLL*
}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set site_name asap7sc7p5t

# layout: read every view for the corners given, the first being the default
proc read_libraries {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  foreach file $macro_lefs { read_lef $file }
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners { string tolower $corner }]
    foreach corner $corners {
      foreach file [concat [cell_libs $corner] $macro_libs] {
        read_liberty -corner [string tolower $corner] $file
      }
    }
  } else {
    foreach file [concat [cell_libs [lindex $corners 0]] $macro_libs] {
      read_liberty $file
    }
  }
}
