source flow/common/libs.tcl
set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)

# scratch session on the edited top, read from its DEF
# Only the nets that gained or lost a pin are routed. Every other net, the clock tree included, is held as
# special wiring so that the router can neither move it nor rip it up; the power grid is special already.
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_lef $::env(SLICE_LEF)
read_def $out/eco_edit.def
set block [ord::get_db_block]

set handle [open $out/eco3_nets.txt]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] { dict set routed $name 1 }
close $handle

# held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco3 route: $held nets held, [dict size $routed] to route"
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "net $name is missing or still wired" }
}

# routing of the changed nets alone, on the signal layers of the top
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out/eco_route_congestion.rpt -verbose
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
write_def $out/eco_scratch.def
