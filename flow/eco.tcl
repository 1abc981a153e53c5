# soria_mdr timing ECO
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $build_dir/11_route.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Time on the extracted parasitics of the route stage
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_route.spef
}
proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}
report_corners "routed"
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]

# Pass the routed block through when nothing fails
if {$setup_slack >= 0 && $hold_slack >= 0} {
    file copy -force $build_dir/11_route.odb $build_dir/12_eco.odb
    puts "eco: no setup or hold violation, 12_eco.odb is the routed block"
    exit
}

# Record the placement before the edits
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus] $nets]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
connect_supplies

# Legalize the new and resized cells alone
# Every cell that the repair left as it was is locked, so the legalizer moves only the others.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# Find the nets whose pins changed
# A net is touched when it reaches a new, resized or moved cell, or a cell that the repair
# removed, since the loads of a removed buffer join its input net.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach net_name [lindex $record 3] {
        if {[$block findNet $net_name] ne "NULL"} {
            dict set touched $net_name 1
        }
    }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets to route again"

# Route the touched nets again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 5 -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

write_db $build_dir/12_eco.odb

# Time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_eco.spef
}
report_corners "after the ECO, extracted"
puts "eco: done"
