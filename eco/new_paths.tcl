# ECO path slack against the release
# PATHS_CORNER slow times setup and fast times hold, each with only that corner's libraries. The
# release database gives its ten worst endpoints, and the ECO database the slack of those and of
# every path into and out of the new registers.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(PATHS_CORNER)
set check [dict get {slow max fast min} $corner]
set corner_process [dict create $corner [dict get {slow SS fast FF} $corner]]
set ::clock_tree_built 1

# Slack of the worst path to or from a pin set, over every path group
proc worst {args} {
    global check
    set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Release: its ten worst endpoints
if {$::env(PATHS_STEP) eq "release"} {
    load_stage $::env(PATHS_RELEASE).odb
    read_spef $::env(PATHS_RELEASE).spef
    set output [open $::env(PATHS_OUT).release w]
    foreach path [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [get_property $path endpoint]]
        puts $output "$pin\t[worst -to [get_pins $pin]]"
    }
    close $output
    puts "paths: release $corner $check endpoints in $::env(PATHS_OUT).release"
    exit
}

# ECO: the same endpoints, then the new registers
load_stage $::env(PATHS_ECO).odb
read_spef $::env(PATHS_ECO).spef
set release {}
foreach line [split [string trim [read [open $::env(PATHS_OUT).release]]] \n] {
    lassign [split $line \t] pin slack
    dict set release $pin $slack
}
set output [open $::env(PATHS_OUT) w]
puts $output "kind\tpin\trelease_ps\teco_ps"
dict for {pin slack} $release {
    puts $output "release\t$pin\t$slack\t[worst -to [get_pins $pin]]"
}
set block [ord::get_db_block]
foreach name [split [string trim [read [open $::env(PATHS_ADDED)]]] \n] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set cell [get_cells [string map {\\ {}} $name]]
    puts $output "new_to\t[get_full_name $cell]/D\t-\t[worst -to [get_pins -of_objects $cell -filter "name == D"]]"
    puts $output "new_from\t[get_full_name $cell]/QN\t-\t[worst -from $cell]"
}
close $output
puts [format "paths: ECO %s %s worst slack %.1f ps, table in %s" $corner $check \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e12}] $::env(PATHS_OUT)]
