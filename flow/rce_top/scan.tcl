source flow/rce_top/views.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# scan flops
# Each DFFHQN or DFFLQN of the spine takes the scan flop of its size, edge and threshold.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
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
puts "scan: $swapped flops swapped"

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    if {[$term getNet] ne $scan_enable} {
        $term disconnect
        $term connect $scan_enable
    }
    incr gates
}
puts "scan: $gates clock gates take scan_en as test enable"

global_connect
check_supplies

write_db $out/scan.odb
