# Estimated against extracted timing
# CORRELATE_STEP routed reports the worst setup endpoints of the routed block at SS on its extracted
# parasitics. CORRELATE_STEP estimate times the paths listed in paths.txt, one line of pins each,
# on the global route's estimate from the guides that the route stage saved. Reports go to
# CORRELATE_OUT.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {CORRELATE_STEP CORRELATE_OUT} {
    if {![info exists ::env($variable)]} {
        error "correlate: $variable is unset"
    }
}
set step $::env(CORRELATE_STEP)
set out $::env(CORRELATE_OUT)
set count 20
if {[info exists ::env(CORRELATE_COUNT)]} {
    set count $::env(CORRELATE_COUNT)
}
file mkdir $out
set ::clock_tree_built 1
set fields {input_pins slew cap fanout}

# Report the worst extracted paths
if {$step eq "routed"} {
    load_stage $build_dir/11_route.odb
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/11_route.spef
    }
    puts [format "correlate: extracted, slow setup WNS %.1f ps" \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 2 > $out/extracted.txt
    puts "correlate: wrote $out/extracted.txt"
    exit
}

# Time the same paths on the estimate
if {$step eq "estimate"} {
    load_stage $build_dir/10_groute.odb
    if {![grt::have_routes]} {
        error "correlate: 10_groute.odb holds no global routes"
    }
    estimate_parasitics -global_routing
    puts [format "correlate: estimated, slow setup WNS %.1f ps" \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    set file [open $out/paths.txt]
    set report $out/estimated.txt
    file delete $report
    while {[gets $file line] >= 0} {
        set through {}
        foreach pin [lrange $line 1 end-1] {
            lappend through -through $pin
        }
        report_checks -path_delay max -scenes slow -from [lindex $line 0] {*}$through \
            -to [lindex $line end] -format full_clock_expanded -fields $fields -digits 2 >> $report
    }
    close $file
    puts "correlate: wrote $report"
    exit
}
error "correlate: unknown step $step"
