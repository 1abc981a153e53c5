# soria_mdr timing ECO
# FLOW_ECO selects the step. repair passes the routed block and its parasitics on when only setup
# fails, and otherwise edits the block and writes 12_eco_placed.odb, which route routes and
# extracts. swap and apply then alternate: swap times 12_eco.odb on its extracted parasitics and
# either marks it closed or lists threshold-voltage swaps, and apply makes them on the database
# and extracts it again.
source [file join [file dirname [info script]] settings.tcl]

set step repair
if {[info exists ::env(FLOW_ECO)]} {
    set step $::env(FLOW_ECO)
}
set ::clock_tree_built 1
file mkdir $build_dir/reports

# Report slack at both corners
proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

# Record the master of every cell
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Write the threshold-voltage swaps for the apply step
# A swap made in a session with the resizer and the global router loaded removes the routed wire
# of the net that the swapped cell drives: run r10's swaps left 275 nets open with no router
# marker. The swaps are therefore listed here and made in a session of their own.
proc write_swaps {block masters file_name} {
    set file [open $file_name w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
            puts $file "$name\t$master"
            incr count
        }
    }
    close $file
    puts "eco: $count threshold-voltage swaps listed in $file_name"
}

if {$step eq "repair"} {
    load_stage $build_dir/11_route.odb
    set block [ord::get_db_block]
    file delete $build_dir/12_eco_placed.odb $build_dir/12_eco.odb $build_dir/12_eco.spef \
        $build_dir/12_eco_swaps.tsv $build_dir/12_eco.closed

    # Time on the extracted parasitics of the route stage
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/11_route.spef
    }
    report_corners "routed"
    set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
        [sta::worst_slack_scene [sta::find_scene fast] min])}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $electrical slew and capacitance violations"

    # Pass the routed block on when only setup fails, or nothing
    # Setup alone is mended by threshold-voltage swaps in the swap rounds below, which keep every
    # wire, so the routed block and its extracted parasitics are their starting point.
    if {$hold_slack >= 0 && $electrical == 0} {
        file copy $build_dir/11_route.odb $build_dir/12_eco.odb
        file copy $build_dir/11_route.spef $build_dir/12_eco.spef
        puts "eco: no hold or electrical violation, 12_eco.odb is the routed block"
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
    # The global router loads its routes from the guides before the first edit, since a resize
    # otherwise crashes in its callback. Incremental routing is not used, because it can't
    # rebuild some detail-routed nets from their guides (RSZ-0074), so changed nets are
    # estimated from placement and routed in the next step, and the swap rounds after it close
    # setup on the extraction of the new routes. Slew comes first, because the routed wires took
    # 378 pins over the 320 ps limit at SS.
    est::set_parasitics_src placement
    repair_design
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 5
    connect_supplies

    # Legalize the new and resized cells alone
    # Every cell that the repair left in place with the same footprint is locked, so the
    # legalizer moves only the others. A swap to another threshold voltage keeps the footprint
    # and the wires.
    proc footprint {master_name} {
        return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
            && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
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

    # Remove the wires of the touched nets
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    write_db $build_dir/12_eco_placed.odb
    puts "eco: repair done"
    exit
}

# Swap threshold voltages on extracted parasitics
# Each round reads the block and the parasitics that were extracted from it. The resizer
# re-estimates the nets of every cell that it swaps from placement, which read 17 ps better than
# extracted in run r10, so after each pass the extracted parasitics are read again. A swap keeps
# the footprint and every wire, so they stay exact, and the pass repeats until the slow corner
# meets setup on them. The apply step then makes the swaps on the database and extracts it again,
# and the next round starts from that extraction. The round that finds setup and hold met
# marks the block closed.
if {$step eq "swap"} {
    load_stage $build_dir/12_eco.odb
    file delete $build_dir/12_eco_swaps.tsv
    proc read_extracted {} {
        global build_dir
        foreach corner {slow fast} {
            read_spef -corner $corner $build_dir/12_eco.spef
        }
    }
    read_extracted
    report_corners "extracted"
    proc closed {} {
        expr {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0
            && [sta::worst_slack_scene [sta::find_scene slow] min] >= 0
            && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0}
    }
    if {[closed]} {
        set file [open $build_dir/12_eco.closed w]
        close $file
        puts "eco: closed on extracted parasitics"
        exit
    }
    if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
        error "eco: setup met but hold missed after the swaps, which threshold-voltage swaps can't mend"
    }

    set block [ord::get_db_block]
    set masters [cell_masters $block]
    grt::have_routes
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -setup -setup_margin 0 -sequence vt_swap
        read_extracted
        report_corners "swap pass $pass, extracted parasitics"
        if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0} break
    }
    write_swaps $block $masters $build_dir/12_eco_swaps.tsv
    puts "eco: swap done"
    exit
}

# Make the listed swaps on the database and extract it again
# The database is read alone, so no wire is touched. A swap keeps the cell's footprint and pins.
if {$step eq "apply"} {
    if {![file exists $build_dir/12_eco_swaps.tsv]} {
        error "eco: no swap list"
    }
    read_db $build_dir/12_eco.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set file [open $build_dir/12_eco_swaps.tsv]
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "swap $name to $master_name: no such cell or master"
        }
        if {![$inst swapMaster $master]} {
            error "swap $name to $master_name failed"
        }
        incr count
    }
    close $file
    if {$count == 0} {
        error "eco: the swap list is empty, so the round can't gain"
    }
    write_db $build_dir/12_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/12_eco.spef
    puts "eco: $count swaps made and extracted"
    exit
}

if {![file exists $build_dir/12_eco_placed.odb]} {
    puts "eco: nothing to route"
    exit
}
load_stage $build_dir/12_eco_placed.odb
set block [ord::get_db_block]

# Route the touched nets
# In a fresh session the global router gives every net new guides, and the detailed router then
# routes the whole block again: tried on the first routed block, its first pass took the full
# 22 GB and the run was stopped (run r07). This step is therefore taken only when a violation
# needs new, resized or moved cells, and it is as long as the route stage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_eco.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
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
