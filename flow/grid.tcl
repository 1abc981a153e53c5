# soria_mdr power grid
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# Connect the supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M9 straps by column
# M2 and M8 both run east-west, so an M8 strap over the rows would stop every stack from the
# rails of the other net beneath it. The rails are therefore stacked straight up to each crossing
# M9 strap of their own net, and M8 is used only over the SRAMs, where there are no rails.
# Each pin channel gets its own VDD and VSS pair, because the rows in a channel are cut off by
# the macros on both sides. An SRAM column gets a pair for every 8 um of its width, spread evenly,
# since a macro's M4 supply stripes reach the grid only where an M9 strap crosses them. A column
# spans the macros of both rows: with one pair centred on the part that both covered, the tone
# table (16.7 um wide, under the 8.4 um twiddle table) had its stacks only over its western third,
# and its VSS drop read 3.32% against the limit of 3% (run r09). The open regions get a pair every
# 20 um, which keeps the rail drop near 0.3%. The M9 straps are the block's supply pins.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set strap_width 1.6
set strap_gap 2.0
set pair_width [expr {2 * $strap_width + $strap_gap}]
set open_pitch 20.0
set column_pitch 8.0

set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set spans [lsort -real -index 0 $spans]
set columns {}
foreach span $spans {
    lassign $span left right
    set last [lindex $columns end]
    if {[llength $last] && $left < [lindex $last 1] - 0.1} {
        # Same column in the other row: the column spans both macros.
        set columns [lreplace $columns end end [list [expr {min($left, [lindex $last 0])}] [expr {max($right, [lindex $last 1])}]]]
    } else {
        lappend columns [list $left $right]
    }
}

set pair_centres {}
set west_edge [lindex $columns 0 0]
for {set x [expr {$core_lx + $open_pitch / 4}]} {$x + $pair_width < $west_edge - $open_pitch / 4} {set x [expr {$x + $open_pitch}]} {
    lappend pair_centres [expr {$x + $pair_width / 2}]
}
set previous_right ""
foreach column $columns {
    lassign $column left right
    if {$previous_right ne "" && $left - $previous_right > $pair_width + 1.0} {
        lappend pair_centres [expr {($previous_right + $left) / 2}]
    }
    set pairs [expr {max(1, int(($right - $left) / $column_pitch))}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        lappend pair_centres [expr {$left + ($pair + 0.5) * ($right - $left) / $pairs}]
    }
    set previous_right $right
}
# East of the macros the pairs are spread evenly, so that the last one stands as near the edge
# as the first does to the macros.
set pairs [expr {int(ceil(($core_ux - $previous_right) / $open_pitch))}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    lappend pair_centres [expr {$previous_right + ($pair + 0.5) * ($core_ux - $previous_right) / $pairs}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach centre $pair_centres {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap \
        -offset [expr {$centre - $pair_width / 2 - $core_lx}] -pitch [expr {$core_ux - $core_lx}] \
        -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
# The stack passes V8, whose cuts are 40 nm wide and 57 nm apart in the technology LEF, so the
# cut pitch is 0.114 um: at 0.078 the layout checks found V8 spacing errors across the grid
# (run r07). It also clears V6's spacing rule. Each stack is two cuts wide.
# Left to fill the strap, every level of it put a pad 1.5 um wide on M3, M5 and M7 at every rail,
# which walled off about 19% of the vertical tracks on those layers: the first full detailed
# route ended with 896 M3 shorts to VDD and VSS, all within 3 um of a strap pair's centre
# (run r06). Two cuts carry a row's current between two pairs with a drop under 1 mV.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
puts "grid: [llength $pair_centres] M9 pairs at [join [lmap centre $pair_centres {format %.1f $centre}] {, }] um"

# SRAM supply pins
# Each SRAM's M4 supply stripes are stacked up to the M9 pair over its column, and M8 straps over
# the macro tie more of the stripes to that pair. The stripes under an M8 strap of the other net
# can't be stacked, which pdngen reports as obstructed vias. The macro grid has no halo, because
# the halo of one macro would block the stacks of its neighbour where two stand back to back.
# Both connections use the cut pitch of 0.114 that V8 needs, so that where a stack meets an M8
# strap of its own net the two arrays put their V8 cuts in the same places. Each stack is four
# cuts wide: filling the strap, its M5 and M7 pads were 1.5 um wide, over M7's largest width of
# 0.64 um across its direction in the layout checks (run r07).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M8 -width $strap_width -pitch 10.5 -spacing [expr {10.5 / 2 - $strap_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# Check both nets
# check_power_grid stops the stage on a floating strap, rail or supply pin.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
puts "grid: done"
