# soria_mdr detailed placement
source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/7_repair.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Legalize
# The slice registers stay FIRM through global placement and repair. Repair may have resized
# some, so they are legalized with the rest and then fixed again, and their distance from the
# slice sites is measured below.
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
optimize_mirroring
foreach inst $slice_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# Report timing at the slow corner
# The clocks are still ideal here, so the report shows the data paths with the 5% derates and
# the setup uncertainty of the SDC.
file mkdir $build_dir/reports
estimate_parasitics -placement
set timing_report $build_dir/reports/detail_timing_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report
report_wns -max >> $timing_report
report_tns -max >> $timing_report
report_wns -min >> $timing_report
report_design_area >> $timing_report
puts "detail: timing report in $timing_report"
report_wns -max
report_tns -max

# Measure how far each slice register lies from its site
set sites [open $build_dir/slices.tsv]
gets $sites
set worst 0.0
set worst_name ""
while {[gets $sites line] >= 0} {
    lassign [split $line \t] register name site_x site_y
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $site_x, $y / double($dbu) - $site_y)}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
}
close $sites
puts [format "detail: slice registers within %.2f um of their sites %s" $worst $worst_name]
if {$worst > 2.0} {
    error "a slice register lies more than 2 um from its site"
}

write_db $build_dir/8_detail.odb
puts "detail: done"
