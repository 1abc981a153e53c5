# soria_mdr floorplan
source [file join [file dirname [info script]] settings.tcl]

load_stage $synth_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Remove dead logic
eliminate_dead_logic

# Read the synthesized area
# The report rounds each cell line, so the cell area is the exact total less the SRAMs.
set report [open $synth_report]
set report_text [read $report]
close $report
if {![regexp {Chip area for module '\\soria_mdr': ([0-9.]+)} $report_text -> chip_area]} {
    error "no chip area in $synth_report"
}
set cell_area $chip_area
set widened_flops 0
foreach line [split $report_text \n] {
    if {![regexp {^\s*(\d+)\s+\S+\s+(\S+)\s*$} $line -> count cell]} continue
    if {$cell in $sram_masters} {
        set sram_liberty_area [get_property [lindex [get_lib_cells */$cell] 0] area]
        set cell_area [expr {$cell_area - $count * $sram_liberty_area}]
    }
    if {[string match DFFHQN* $cell]} {
        incr widened_flops $count
    }
}
if {$widened_flops == 0} {
    error "no DFFHQN flops in $synth_report"
}

# Sum the SRAM footprints
set macros {}
set sram_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set master [$inst getMaster]
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core
# Taps are estimated from the outline: one tap for every two tap distances of row outside the
# SRAMs, and an end cap at each end of every row piece. Rows beside the SRAMs are cut into four
# pieces (west region, two pin channels, east region). The size is found by a short iteration.
set tap_master_object [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_master_object getWidth] * [$tap_master_object getHeight] / double($dbu * $dbu)}]
set row_height [expr {[[$tap_master_object getSite] getHeight] / double($dbu)}]
set site_width [expr {[[$tap_master_object getSite] getWidth] / double($dbu)}]
set logic_area [expr {$cell_area + $scan_area_increase * $widened_flops}]
set macro_height 0.0
foreach inst $macros {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($dbu))}]
}
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($logic_area + $tap_total + $sram_area) / $target_utilization}]
    set margin_term [expr {2 * $core_margin * ($target_aspect - 1)}]
    set core_height [expr {(sqrt($margin_term ** 2 + 4 * $target_aspect * $core_area) - $margin_term) / (2 * $target_aspect)}]
    set core_width [expr {$core_area / $core_height}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {0.5 * $rows * $core_width / $tap_distance * (1 - $sram_area / $core_area)}]
    set band_rows [expr {min($rows, 2 * ($macro_height + $macro_halo) / $row_height)}]
    set end_caps [expr {2 * ($rows + 3 * $band_rows)}]
    set tap_total [expr {($taps + $end_caps) * $tap_area}]
}

# Snap the outline
# The die has the 1.6 ratio. The core height is a whole number of rows, and the core width a whole
# number of sites.
set core_rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_sites [expr {int(round(($target_aspect * $die_height - 2 * $core_margin) / $site_width))}]

# Keep the outline of the frozen RTL
# The outline was fixed at RTL freeze from the frozen netlist. The formula's outline is still
# printed, so that a later netlist that no longer fits shows at once.
puts [format "floorplan: the formula gives %d rows of %d sites" $core_rows $core_sites]
set core_rows $frozen_core_rows
set core_sites $frozen_core_sites
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, %d flops widened by scan, taps %.1f um2, SRAM %.1f um2" \
    $cell_area $widened_flops $tap_total $sram_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Place the SRAM rows
# Each row runs east from the west region. A macro in MY has its pins on its east edge and one in
# R0 on its west edge, so an MY macro followed by an R0 macro face each other across a pin
# channel, and the other pairs stand back to back.
set west_region 62.0
set channel_width 12.0
set south_row {set0_ref_even MY set0_ref_odd R0 set0_test_even MY set0_test_odd R0 tone_table MY}
set north_row {set1_ref_even MY set1_ref_odd R0 set1_test_even MY set1_test_odd R0 twiddle_table MY}
set channels {}
foreach {row_name members} [list south $south_row north $north_row] {
    set x [expr {$core_lx + $west_region}]
    set previous ""
    foreach {memory orientation} $members {
        set inst [$block findInst u_memory.$memory.u_macro]
        if {$inst eq "NULL"} {
            error "no macro u_memory.$memory.u_macro"
        }
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$row_name eq "south"} {
            set y $core_ly
        } else {
            set y [expr {$core_uy - $height}]
        }
        if {$previous eq "MY" && $orientation eq "R0"} {
            lappend channels [list $row_name $x [expr {$x + $channel_width}] $y [expr {$y + $height}]]
            set x [expr {$x + $channel_width}]
        }
        # Step back inside the core by one M4 pitch if snapping the pins to the tracks moved the
        # macro over its edge.
        set x [expr {round($x / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] origin_x origin_y
        if {[[$inst getBBox] yMax] > [$core yMax]} {
            $inst setLocation $origin_x [expr {$origin_y - round(0.048 * $dbu)}]
        }
        if {[[$inst getBBox] yMin] < [$core yMin]} {
            $inst setLocation $origin_x [expr {$origin_y + round(0.048 * $dbu)}]
        }
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set previous $orientation
    }
}

# Cut rows round the macros and place taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Keep general logic out of the pin channels
# The soft blockage stops global placement from filling the channels, so the port registers and
# slices placed there by script keep the room and the routes to the SRAM pins.
foreach channel $channels {
    lassign $channel row_name left right bottom top
    if {$row_name eq "south"} {
        set top [expr {$top + $macro_halo}]
    } else {
        set bottom [expr {$bottom - $macro_halo}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($left + $macro_halo) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round(($right - $macro_halo) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# Place the pins
# East and west pins share one set of slots, so aln_data[i] leaves level with adc_data[i], and
# res_data[i] sits half a slot above it.
proc track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set horizontal_pitch 0.048
set horizontal_offset 0.012
set vertical_pitch 0.048
set vertical_offset 0.012
set pin_depth 0.240

set slots 66
set slot_pitch [expr {floor(($core_height - 4.0) / $slots / $horizontal_pitch) * $horizontal_pitch}]
set slot_start [track [expr {$core_ly + ($core_height - ($slots - 1) * $slot_pitch) / 2}] $horizontal_offset $horizontal_pitch]
set half_slot [expr {floor($slot_pitch / 2 / $horizontal_pitch) * $horizontal_pitch}]
proc slot_y {index {shift 0}} {
    return [expr {$::slot_start + $index * $::slot_pitch + $shift}]
}
set west_x [expr {$pin_depth / 2}]
set east_x [expr {$die_width - $pin_depth / 2}]
proc place_side_pin {name x y} {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_depth 0.024] \
        -force_to_die_boundary
}
for {set bit 0} {$bit < 64} {incr bit} {
    place_side_pin adc_data\[$bit\] $west_x [slot_y $bit]
    place_side_pin aln_data\[$bit\] $east_x [slot_y $bit]
    place_side_pin res_data\[$bit\] $east_x [slot_y $bit $half_slot]
}
place_side_pin adc_valid $west_x [slot_y 64]
place_side_pin aln_valid $east_x [slot_y 64]
place_side_pin res_valid $east_x [slot_y 64 $half_slot]
place_side_pin res_ready $east_x [slot_y 65]

# Place the north pins
# The bus, fabric clock, interrupt and scan pins lie over the west region. clk and rst_n sit in
# the pin channel nearest the middle of the die, so their wires reach the centre band between
# macros.
set north_pins {hclk hresetn hsel htrans[0] htrans[1] hwrite hsize[0] hsize[1] hsize[2] hready}
for {set bit 0} {$bit < 15} {incr bit} { lappend north_pins haddr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend north_pins hwdata\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend north_pins hrdata\[$bit\] }
lappend north_pins hreadyout hresp irq scan_en
for {set bit 0} {$bit < 9} {incr bit} { lappend north_pins scan_in\[$bit\] }
for {set bit 0} {$bit < 9} {incr bit} { lappend north_pins scan_out\[$bit\] }
set north_left [expr {$core_lx + 1.0}]
set north_pitch [expr {floor(($west_region - 4.0) / [llength $north_pins] / $vertical_pitch) * $vertical_pitch}]
set index 0
foreach name $north_pins {
    set x [track [expr {$north_left + $index * $north_pitch}] $vertical_offset $vertical_pitch]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth] \
        -force_to_die_boundary
    incr index
}
set middle [expr {$die_width / 2}]
set nearest ""
foreach channel $channels {
    lassign $channel row_name left right bottom top
    set centre [expr {($left + $right) / 2}]
    if {$row_name eq "north" && ($nearest eq "" || abs($centre - $middle) < abs($nearest - $middle))} {
        set nearest $centre
    }
}
place_pin -pin_name clk -layer M5 -location [list [track [expr {$nearest - 1.0}] $vertical_offset $vertical_pitch] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [track [expr {$nearest + 1.0}] $vertical_offset $vertical_pitch] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        error "pin [$bterm getName] is not placed"
    }
}

# Split tie cells by load
foreach {tie_cell tie_pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_pin
}

write_db $build_dir/2_floorplan.odb
puts "floorplan: done"
