# SLVT share check

# Input database
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/flow/6_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set limit_pct 32.0

if {![file exists $database]} {
    puts "slvt: FAIL, no database $database"
    exit 1
}
puts "slvt: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count the standard cells by flavour
# Logic, flops, clock gates, buffers and tie cells count. Taps, end caps, fill and decap (LEF
# classes CORE WELLTAP, ENDCAP and CORE SPACER), antenna cells and macros do not.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
set counts {L 0 R 0 SL 0 other 0}
set areas {L 0.0 R 0.0 SL 0.0 other 0.0}
set left_out {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type ni $counted_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        dict incr left_out $type
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        set flavour other
        dict incr others [$master getName]
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour]
        + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts "slvt: counting cells of LEF class CORE (logic, flops, clock gates, buffers) and tie cells"
puts "slvt: leaving out taps, end caps, fill, decap, antenna cells and macros"
dict for {type count} $left_out {
    puts [format "slvt: left out %6d instances of class %s" $count $type]
}
dict for {name count} $others {
    puts [format "slvt: counted  %6d instances of %s, which has no ASAP7 flavour suffix" $count $name]
}

# Report the shares
set total 0
set total_area 0.0
foreach flavour {L R SL other} {
    incr total [dict get $counts $flavour]
    set total_area [expr {$total_area + [dict get $areas $flavour]}]
}
if {$total == 0} {
    puts "slvt: FAIL, no standard cells counted in $database"
    exit 1
}
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
    puts [format "slvt: %-5s %6d cells %5.1f%%  %9.1f um2 %5.1f%%" $label [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "slvt: FAIL, %d of %d standard cells are SLVT (%.2f%%, limit %.0f%%)" \
        [dict get $counts SL] $total $share $limit_pct]
    exit 1
}
puts [format "slvt: PASS, %d of %d standard cells are SLVT (%.2f%%, limit %.0f%%)" \
    [dict get $counts SL] $total $share $limit_pct]
