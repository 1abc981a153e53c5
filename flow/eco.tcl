# soria_mdr timing ECO
# FLOW_ECO selects the step: repair edits the routed block and writes 12_eco_placed.odb, route
# routes what the repair changed and writes 12_eco.odb, swap mends setup on the rerouted block
# by threshold-voltage swaps alone, and apply makes the swaps on the routed database. When nothing
# fails the repair step writes 12_eco.odb itself, and when swaps alone mend it the route and swap
# steps have nothing to do.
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
        $build_dir/12_eco_swaps.tsv

    # Time on the extracted parasitics of the route stage
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/11_route.spef
    }
    report_corners "routed"
    set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
        [sta::worst_slack_scene [sta::find_scene fast] min])}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $electrical slew and capacitance violations"

    # Pass the routed block through when nothing fails
    if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
        file copy $build_dir/11_route.odb $build_dir/12_eco.odb
        puts "eco: no violation, 12_eco.odb is the routed block"
        exit
    }

    # Swap threshold voltages first
    # A swap keeps the cell's footprint and pins, so the routed wires stay as they are and the
    # block needs no routing. On the first routed block this alone took setup from -61.5 ps to
    # +5.0 ps with 65 swaps (run r07). The global router loads its routes from the guides before
    # the first edit, since a swap otherwise crashes in its callback; the parasitics are read
    # again after that. A swapped cell's nets are estimated from placement once it changes, which
    # reads better than their routed wires: run r10's swaps reached +5.1 ps here and -11.7 ps once
    # made on the database and extracted. The margin of 30 ps covers that.
    grt::have_routes
    est::set_parasitics_src placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/11_route.spef
    }
    set masters [cell_masters $block]
    set swap_margin 30
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $swap_margin -sequence vt_swap
        report_corners "after threshold-voltage swaps"
        set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
    }
    if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
        write_swaps $block $masters $build_dir/12_eco_swaps.tsv
        puts "eco: threshold-voltage swaps only, the routed block needs no routing"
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
    # estimated from placement and routed in the next step. The setup margin covers what the
    # estimate misses: one round read +2 ps after repair and -24 ps once routed. Slew comes
    # first, because the routed wires took 378 pins over the 320 ps limit at SS.
    est::set_parasitics_src placement
    repair_design
    repair_timing -setup -setup_margin 25 -repair_tns 100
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

# Swap threshold voltages on the rerouted block
# The new routes of the route step cost setup again: on run r09 they took SS from +6.1 ps after
# the swaps to -23.0 ps. Swaps on the extracted wires need no routing, so they close that here.
if {$step eq "swap"} {
    if {![file exists $build_dir/12_eco.spef]} {
        puts "eco: nothing was rerouted"
        exit
    }
    load_stage $build_dir/12_eco.odb
    grt::have_routes
    est::set_parasitics_src placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/12_eco.spef
    }
    report_corners "rerouted"
    if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
        puts "eco: no setup violation after the reroute"
        exit
    }
    set block [ord::get_db_block]
    set masters [cell_masters $block]
    set swap_margin 30
    repair_timing -setup -setup_margin $swap_margin -sequence vt_swap
    report_corners "after threshold-voltage swaps on the rerouted block"
    write_swaps $block $masters $build_dir/12_eco_swaps.tsv
    puts "eco: swap done"
    exit
}

# Make the listed swaps on the routed database
# The database is read alone, so no wire is touched. A swap keeps the cell's footprint and pins.
if {$step eq "apply"} {
    if {![file exists $build_dir/12_eco_swaps.tsv]} {
        puts "eco: no swap to make"
        exit
    }
    set database $build_dir/11_route.odb
    if {[file exists $build_dir/12_eco.odb]} {
        set database $build_dir/12_eco.odb
    }
    read_db $database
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
    write_db $build_dir/12_eco.odb
    puts "eco: $count swaps made on [file tail $database], written to 12_eco.odb"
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
