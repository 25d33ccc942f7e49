source flow/rce_top/views.tcl

read_top_views
read_verilog $out/synth.v
link_design rce_top
read_sdc_checked constraints/rce_top.func.sdc

source flow/rce_top/outline.tcl
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices: south row R0, north row MX, so every slice has its ports on the spine
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rce_slice"} continue
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [expr {$edge_x + $column * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.432 -halo_width_y 0.54

# channels take repeaters only
# Soft blockages mark the channels for the repair stages; placement closes them with hard copies.
for {set column 1} {$column < 4} {incr column} {
    set left [expr {$edge_x + $column * $column_pitch - $channel}]
    set right [expr {$left + $channel}]
    foreach {bottom top} [list $edge_y $spine_bottom $spine_top [expr {$die_height - $edge_y}]] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}

# pins
proc spread_pins {names layer edge from to} {
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

set band_low [expr {$spine_bottom + 0.5}]
set band_high [expr {$spine_top - 0.5}]

# headers and commands, west; results, east
spread_pins [port_names {hdr_valid hdr_data[*] hdr_credit hdr_online}] M4 west $band_low $band_high
spread_pins [port_names {cmd_valid cmd_data[*] cmd_ready}] M6 west $band_low $band_high
spread_pins [port_names {res_valid res_data[*]}] M4 east $band_low $band_high

# clock at the centre of the south edge, resets and scan beside it in the centre channel
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
spread_pins [port_names {scan_in[*] scan_en rst_n}] M5 south [expr {$centre - 5.5}] [expr {$centre - 0.5}]
spread_pins [port_names {axi_rst_n scan_out[*]}] M5 south [expr {$centre + 0.5}] [expr {$centre + 5.5}]

# axi under the column-0 south slice; its wires run north to the spine on M7
set axi_ports {axi_clk axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata[*] axi_rresp[*]}
spread_pins [port_names $axi_ports] M5 south [expr {$edge_x + 1.0}] [expr {$edge_x + $slice_width - 1.0}]

check_macros

write_db $out/floorplan.odb
write_def $out/floorplan.def
