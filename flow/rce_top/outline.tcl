# outline
# Every offset is a whole number of 0.432 um steps (8 sites, 9 M5 tracks) and 0.27 um rows, so the slices'
# spine-edge pins sit on the top's tracks in both orientations. The spine band holds the header, command
# and result chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster rce_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set channel 11.664
set edge_x 3.888
set edge_y 3.78
set spine_height 24.03
set column_pitch [expr {$slice_width + $channel}]
set spine_bottom [expr {$edge_y + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_width [expr {2 * $edge_x + 4 * $slice_width + 3 * $channel}]
set die_height [expr {2 * $edge_y + 2 * $slice_height + $spine_height}]
