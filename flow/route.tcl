# soria_mdr routing
# FLOW_ROUTE selects the step: global writes 10_groute.odb, detail reads it and writes 11_route.odb.
source [file join [file dirname [info script]] settings.tcl]

set step global
if {[info exists ::env(FLOW_ROUTE)]} {
    set step $::env(FLOW_ROUTE)
}
set ::clock_tree_built 1
file mkdir $build_dir/reports

# Report slack at both corners
proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "route: %s, %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

if {$step eq "global"} {
    load_stage $build_dir/9_cts.odb
    set block [ord::get_db_block]

    # Set the layers
    # Signals route on M2 to M7 and reach M1 only at cell pins. M8 and M9 hold the grid. M2 and
    # M3 carry most pin access under the rows, so the router is given less of them.
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15

    # Route
    # Congestion is allowed to remain so that the stage can write its report and database, and
    # the overflow is read from the router's own summary. The report file holds the congestion
    # that the router met before its extra iterations.
    set congestion_report $build_dir/reports/congestion.rpt
    file delete {*}[glob -nocomplain $build_dir/reports/congestion*.rpt]
    pin_access
    utl::teeStringBegin
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose
    set summary [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} $summary -> overflow]} {
        error "no congestion summary in the global route log"
    }
    puts "route: overflow $overflow after global route, congestion report in $congestion_report"
    estimate_parasitics -global_routing
    report_corners "global route"

    # Repair on the routed parasitics
    # Each repair moves cells, so the moved nets are routed again incrementally.
    # The slew margin is for the routed wires: the first full route left 160 pins over the
    # 320 ps limit at SS, the worst at 427 ps on a hold buffer's net (run r06).
    repair_design -slew_margin 20 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing
    # No setup margin is kept for the router. The estimate reads the layer values fitted to
    # extraction (layer_rc.tcl), which on run r10's twenty worst endpoints read 13 ps worse than
    # extracted on average, where the platform's values had read 73 ps better.
    repair_timing -setup -repair_tns 100
    # The hold margin covers what the router takes: with 10 ps here, the routed block read
    # -3.0 ps at FF, and those few picoseconds sent the ECO down the path of new cells and a
    # full reroute (run r09). The delay cells are freed for it, as in the clock tree stage.
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 20
    set_dont_use $delay_cells

    # Repair slew again, then hold again
    # The hold buffers are weak delay cells, so their nets are repaired for slew once more, with a
    # larger margin: at 20% two pins still ended over the limit once routed (run r09). This repair
    # resizes some delay cells into buffers, which took FF hold from +20 ps to -22 ps at the SRAM
    # data pins, so hold is repaired once more after it. Holding the delay cells with
    # set_dont_touch instead stops repair_design (RSZ-3006), which then can't buffer their loads.
    repair_design -slew_margin 30 -cap_margin 30
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 20
    set_dont_use $delay_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
    connect_supplies
    check_placement -verbose

    # Report
    estimate_parasitics -global_routing
    set timing_report $build_dir/reports/groute_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 > $timing_report
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
    report_design_area >> $timing_report
    report_corners "after repair"

    # Count what the incremental routes left
    # They print no summary and write their report only when congestion remains.
    foreach report [glob -nocomplain $build_dir/reports/congestion_*.rpt] {
        set file [open $report]
        set overflow [expr {$overflow + [regexp -all -line {^violation type:} [read $file]]}]
        close $file
    }
    puts "route: overflow $overflow after repair"

    write_guides $build_dir/route.guide
    write_db $build_dir/10_groute.odb
    if {$overflow > 0} {
        error "global route left congestion, so detailed routing is not started"
    }
    puts "route: global done"
    exit
}

load_stage $build_dir/10_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route the wires
# The router stops after twenty rounds of repair. With the grid's full-width stacks a round took
# 3 to 14 minutes at 8 threads, and ten rounds left 1,072 markers, 1,026 of them on M3 against
# the stacks (run r06). Rounds with few markers left take about a minute.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set file [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "route: $violations routing violations"

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing today. It runs so that a
# rule added to the kit is seen.
check_antennas -report_file $build_dir/reports/antennas.rpt

write_db $build_dir/11_route.odb

# Time the routed block
# Extraction comes after write_db, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/11_route.spef
}
set timing_report $build_dir/reports/route_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
report_corners "detailed route, extracted"
puts "route: detail done"
