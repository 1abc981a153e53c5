# soria_mdr clock tree
source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/8_detail.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports

# Buffer the scan enable
# The functional SDC holds scan_en at 0, and repair skips a net under case analysis, so its
# 7,281 pins reach this stage on one unbuffered net. The constant is lifted for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Estimate clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is near M2's. The tree is routed on M4 to M7,
# and M5's figures come close to the routed latency.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers.
# They are hung on the register tree below once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the trees
# Leaf clusters are kept within 20 um. The default let a few leaves gather a handful of flops
# over 40 to 60 um, and those leaves came 50 ps late.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets

# List the leaf nets of the free clk tree
# A leaf net drives flops. The trees behind the clock gates are left out, because the SRAMs
# run on the free clock.
proc clock_leaves {net} {
    set leaves {}
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[clock_leaves $output]
            }
        } elseif {[string match SDF* $master_name]} {
            set drives_flops 1
        }
    }
    if {$drives_flops} {
        lappend leaves $net
    }
    return $leaves
}
set leaves [clock_leaves [$block findNet clk]]
puts "cts: [llength $leaves] leaf nets on the free clk tree"

# Hang each SRAM on the tree
# The nearest leaf is the one that clocks the macro's own port registers in its pin channel.
# The macro gets a buffer of its own on the net that feeds that leaf's buffer, so it sits at
# the flops' depth and its 25 fF pin loads no leaf: two macros on one leaf took that leaf's
# slew at TT to 69 ps, over the limit of 60.
set index 0
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $feed
    set macro_name [[$pin getInst] getName]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$feed getName] -load_pins [get_pins $macro_name/clk] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    puts [format "cts: %s clock buffered from %s, beside %s" $macro_name [$feed getName] [$best getName]]
    incr index
}

# Propagate the clocks
# The SDC is read again with the tree in place, so that the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement

# Report the tree
proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "cts: %s, %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}
set timing_report $build_dir/reports/cts_timing.txt
report_clock_skew -setup > $timing_report
report_clock_skew -hold >> $timing_report
report_corners "before repair"

# Repair setup, then hold
# Both corners are loaded, so setup is repaired at SS and hold at SS and FF. The hold margin
# covers the routed wires as well as the few ps that the block loses when it is timed flat in
# the chip. Hold repair on global-route parasitics updates the routes after every buffer: with
# 3,936 endpoints left under its margin of 20 ps it ran 25 minutes without finishing an
# iteration, so the bulk of the hold buffers goes in here, on placement parasitics.
set setup_margin 10
set hold_margin 25
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Free the delay cells for hold repair
# Most hold misses are on scan paths between the gated and free branches. The HB cells are
# barred elsewhere, but HB4xp67 gives about 35 ps at FF where BUFx2 gives 15, which halved the
# number of hold buffers.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
connect_supplies

# Legalize
# The slice registers are released for legalization and fixed again, as after placement.
set sites [open $build_dir/slices.tsv]
gets $sites
set slice_cells {}
while {[gets $sites line] >= 0} {
    lappend slice_cells [$block findInst [lindex [split $line \t] 1]]
}
close $sites
foreach inst $slice_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $slice_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

# Measure how far each slice register lies from its site
set sites [open $build_dir/slices.tsv]
gets $sites
set worst 0.0
while {[gets $sites line] >= 0} {
    lassign [split $line \t] register name site_x site_y
    lassign [[$block findInst $name] getLocation] x y
    set worst [expr {max($worst, hypot($x / double($dbu) - $site_x, $y / double($dbu) - $site_y))}]
}
close $sites
puts [format "cts: slice registers within %.2f um of their sites" $worst]
if {$worst > 2.0} {
    error "a slice register lies more than 2 um from its site"
}

# Report timing after repair
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_corners "after repair"
puts "cts: timing report in $timing_report"

write_db $build_dir/9_cts.odb
puts "cts: done"
