# soria_mdr scan replacement
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Replace each flop by its scan twin
# DFFHQNxN and SDFHxN share drive, clock and output, and odb can't swap masters with other pins,
# so the twin is made beside the flop, takes its connections and then its name. SI stays open
# until the chains are stitched after global placement.
set replaced 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin scan_replacement]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr area_before [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr replaced
}

# Stop on any flop without a scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
}

set dbu [$block getDefUnits]
puts [format "scan: replaced %d flops, area %.1f -> %.1f um2" $replaced \
    [expr {$area_before / double($dbu * $dbu)}] [expr {$area_after / double($dbu * $dbu)}]]

write_db $build_dir/3_scan.odb
puts "scan: done"
