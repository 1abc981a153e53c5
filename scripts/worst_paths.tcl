# Worst paths of a routed block at one corner
# PATHS_DB and PATHS_SPEF name the database and its parasitics, PATHS_CORNER slow, typical or fast,
# PATHS_MODE the mode, PATHS_CHECK max or min, PATHS_COUNT the number of endpoints and PATHS_OUT
# the report. Only that corner's libraries are read. The cell locations go beside the report.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {PATHS_DB PATHS_SPEF PATHS_CORNER PATHS_MODE PATHS_CHECK PATHS_COUNT PATHS_OUT} {
    if {![info exists ::env($variable)]} {
        error "paths: $variable is unset"
    }
}
set corner $::env(PATHS_CORNER)
set corner_process [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::clock_tree_built 1
load_stage $::env(PATHS_DB) $::env(PATHS_MODE)
read_spef $::env(PATHS_SPEF)

# Report the paths
report_checks -path_delay $::env(PATHS_CHECK) -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 > $::env(PATHS_OUT)
puts [format "paths: %s %s %s worst slack %.1f ps" $::env(PATHS_MODE) $corner $::env(PATHS_CHECK) \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] $::env(PATHS_CHECK)] * 1e12}]]

# Write the cell locations
set file [open $::env(PATHS_OUT).locations w]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $file [format "%s\t%.2f\t%.2f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $file
puts "paths: wrote $::env(PATHS_OUT)"
