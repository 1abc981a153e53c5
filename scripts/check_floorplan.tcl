# soria_mdr floorplan and scan check
# Run with openroad on the placed database (build/flow/6_place.odb, or CHECK_DATABASE). Each rule
# prints one line, the figures go to build/flow/reports/check_floorplan.txt, and any failed or
# missing figure makes the exit status 1.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set database $build_dir/6_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set utilization_tolerance 0.005
set ratio_tolerance 0.005
set edge_tolerance 0.05

set results {}
set failures 0
proc judge {rule passed figure} {
    global results failures
    set verdict [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    lappend results [list $rule $verdict $figure]
    puts [format "check_floorplan: %-4s %-28s %s" $verdict $rule $figure]
}

if {![file exists $database]} {
    judge database 0 "$database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Sort the instances
set macros {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
        lappend other_flops $inst
    }
}

# Starting utilization
# Cells, taps and macros over the core, after scan replacement and taps and before repair.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2; target %.0f%% +- %.1f)" \
        [expr {100 * $utilization}] $cell_area $tap_area $macro_area $core_area \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {abs($ratio - $target_aspect) <= $ratio_tolerance * $target_aspect}] \
    [format "die %.3f x %.3f um, %.3f:1, long axis east-west" [um [$die dx]] [um [$die dy]] $ratio]

# Macro rows and orientation
# Set 0 and the tone table stand flush with the south core edge and set 1 and the twiddle table
# with the north one, each row in the order below from west to east.
set expected_rows {
    south {set0_ref_even MY set0_ref_odd R0 set0_test_even MY set0_test_odd R0 tone_table MY}
    north {set1_ref_even MY set1_ref_odd R0 set1_test_even MY set1_test_odd R0 twiddle_table MY}
}
judge macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
dict for {row members} $expected_rows {
    set previous_x ""
    set problems {}
    foreach {memory orientation} $members {
        set inst [$block findInst u_memory.$memory.u_macro]
        if {$inst eq "NULL"} {
            lappend problems "$memory missing"
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            lappend problems "$memory in [$inst getOrient]"
        }
        if {$row eq "south" && abs([um [$box yMin]] - [um [$core yMin]]) > $edge_tolerance} {
            lappend problems "$memory [format %.3f [expr {[um [$box yMin]] - [um [$core yMin]]}]] um off the south edge"
        }
        if {$row eq "north" && abs([um [$core yMax]] - [um [$box yMax]]) > $edge_tolerance} {
            lappend problems "$memory [format %.3f [expr {[um [$core yMax]] - [um [$box yMax]]}]] um off the north edge"
        }
        if {$previous_x ne "" && [$box xMin] < $previous_x} {
            lappend problems "$memory out of order"
        }
        set previous_x [$box xMax]
    }
    judge "macros_$row" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "order, orientation and edge as planned"}]
}

# Keep-outs
# No row comes within the halo of a macro, so no cell can be legalized there, and every pin
# channel has its soft blockage.
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo - 1 && [$macro_box xMin] - $halo + 1 < [$box xMax]
            && [$box yMin] < [$macro_box yMax] + $halo - 1 && [$macro_box yMin] - $halo + 1 < [$box yMax]} {
            incr intrusions
        }
    }
}
judge halo_rows [expr {$intrusions == 0}] "$intrusions rows inside a macro halo of $macro_halo um"

set channels 0
set blocked 0
foreach macro $macros {
    if {[$macro getOrient] ne "MY"} continue
    set box [$macro getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] ne "R0" || [$other_box yMin] != [$box yMin]} continue
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$gap <= 0 || $gap > round(20 * $dbu)} continue
        incr channels
        foreach blockage [$block getBlockages] {
            set blockage_box [$blockage getBBox]
            if {[$blockage isSoft] && [$blockage_box xMin] >= [$box xMax] && [$blockage_box xMax] <= [$other_box xMin]
                && [$blockage_box yMin] <= [$box yMin] + $halo && [$blockage_box yMax] >= [$box yMax] - $halo} {
                incr blocked
                break
            }
        }
    }
}
judge channel_blockages [expr {$channels == 4 && $blocked == $channels}] "$blocked of $channels pin channels blocked"

# Pin sides and order
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    return [$bterm getBBox]
}
proc pin_centre {name} {
    set box [pin_box $name]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set problems {}
set west_pins {adc_valid}
set east_pins {aln_valid res_valid res_ready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_pins adc_data\[$bit\]
    lappend east_pins aln_data\[$bit\] res_data\[$bit\]
}
foreach name $west_pins {
    set box [pin_box $name]
    if {$box eq "" || [$box xMin] != [$die xMin]} { lappend problems "$name not on the west edge" }
}
foreach name $east_pins {
    set box [pin_box $name]
    if {$box eq "" || [$box xMax] != [$die xMax]} { lappend problems "$name not on the east edge" }
}
if {![llength $problems]} {
    for {set bit 0} {$bit < 64} {incr bit} {
        set west_y [lindex [pin_centre adc_data\[$bit\]] 1]
        set east_y [lindex [pin_centre aln_data\[$bit\]] 1]
        set result_y [lindex [pin_centre res_data\[$bit\]] 1]
        if {abs($west_y - $east_y) > round($edge_tolerance * $dbu)} {
            lappend problems "aln_data\[$bit\] not level with adc_data\[$bit\]"
        }
        if {$bit > 0 && $west_y <= [lindex [pin_centre adc_data\[[expr {$bit - 1}]\]] 1]} {
            lappend problems "adc_data\[$bit\] below bit [expr {$bit - 1}]"
        }
        set next_y [expr {$bit < 63 ? [lindex [pin_centre aln_data\[[expr {$bit + 1}]\]] 1] : [lindex [pin_centre aln_valid] 1]}]
        if {$result_y <= $east_y || $result_y >= $next_y} {
            lappend problems "res_data\[$bit\] not beside aln_data\[$bit\]"
        }
    }
}
set west_region_end [$die xMax]
foreach macro $macros {
    set west_region_end [expr {min($west_region_end, [[$macro getBBox] xMin])}]
}
set north_west_pins {hclk hresetn hsel hwrite hready hreadyout hresp irq scan_en}
foreach {bus width} {haddr 15 htrans 2 hsize 3 hwdata 32 hrdata 32 scan_in 9 scan_out 9} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_west_pins $bus\[$bit\]
    }
}
foreach name $north_west_pins {
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax] || [$box xMax] > $west_region_end} {
        lappend problems "$name not on the north edge over the west region"
    }
}
foreach name {clk rst_n} {
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax] || abs([lindex [pin_centre $name] 0] - ([$die xMax] + [$die xMin]) / 2) > [$die dx] / 6} {
        lappend problems "$name not on the north edge near the middle"
    }
}
set placed_pins [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_west_pins] + 2}]
set all_signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr all_signal_pins
    }
}
if {$placed_pins != $all_signal_pins} {
    lappend problems "$all_signal_pins signal pins, $placed_pins checked"
}
judge pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {, }] : "$placed_pins pins on their edges and in bit order"}]

# Routing layers
# Signals and clocks must stay within M1 to M7, and supply straps reach M9 and no higher.
set layer_numbers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
    }
}
set problems {}
foreach layer [concat $signal_layers $clock_layers] {
    if {![dict exists $layer_numbers $layer] || [dict get $layer_numbers $layer] > [dict get $layer_numbers M7]} {
        lappend problems "flow routes on $layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set signal [expr {[[$bterm getNet] getSigType] ni {POWER GROUND}}]
            if {$signal && [dict get $layer_numbers $layer] > [dict get $layer_numbers M7]} {
                lappend problems "pin [$bterm getName] on $layer"
            }
            if {!$signal && $layer ne $supply_top_layer} {
                lappend problems "supply pin [$bterm getName] on $layer"
            }
        }
    }
}
set top_supply ""
foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    if {$net_object eq "NULL"} {
        lappend problems "no $net net"
        continue
    }
    foreach wire [$net_object getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set level [dict get $layer_numbers [[$box getTechLayer] getName]]
            if {$top_supply eq "" || $level > [dict get $layer_numbers $top_supply]} {
                set top_supply [[$box getTechLayer] getName]
            }
        }
    }
}
if {$top_supply ne $supply_top_layer} {
    lappend problems "supply reaches '$top_supply'"
}
judge routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {, }] : "signals [join $signal_layers -], clocks [join $clock_layers -], supply up to $top_supply"}]

# Scan replacement and chains
set problems {}
if {[llength $other_flops]} {
    lappend problems "[llength $other_flops] flops without scan, first [[lindex $other_flops 0] getName]"
}
# Repair may buffer scan_en, so each SE is traced back through buffers to the port.
proc enable_source {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [enable_source [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}
set open_inputs 0
foreach flop $flops {
    if {[enable_source [[$flop findITerm SE] getNet]] ne "scan_en"} {
        lappend problems "[$flop getName] SE not on scan_en"
    }
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {$open_inputs} {
    lappend problems "$open_inputs flops with SI open"
}
for {set chain 0} {$chain < 9} {incr chain} {
    set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set drives_si 0
    foreach iterm [$input_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set drives_si 1
        }
    }
    if {!$drives_si} {
        lappend problems "scan_in\[$chain\] starts no chain"
    }
    set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driven 0
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set driven 1
        }
    }
    if {!$driven} {
        lappend problems "scan_out\[$chain\] ends no chain"
    }
}
judge scan [expr {![llength $problems] && [llength $flops] > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {, }] : "[llength $flops] SDFH flops on scan_en in 9 stitched chains"}]

# Write the figures
file mkdir $build_dir/reports
set report [open $build_dir/reports/check_floorplan.txt w]
puts $report "database\t$database"
foreach result $results {
    puts $report [join $result \t]
}
close $report

if {$failures} {
    puts "check_floorplan: FAIL ($failures of [llength $results] rules)"
    exit 1
}
puts "check_floorplan: PASS ([llength $results] rules)"
