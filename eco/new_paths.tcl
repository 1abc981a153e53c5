# ECO path slack against the release
# PATHS_CORNER slow times setup and fast times hold, each with only that corner's libraries. The
# release database gives its ten worst endpoints and the margin of every port, and the ECO
# database the slack of those, and of every path into and out of the new registers.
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
    return [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# Worst slack of each data port: from an input, to an output
proc port_margins {} {
    set margins {}
    set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        if {[get_property $port direction] eq "input"} {
            dict set margins $name [worst -from $port]
        } else {
            dict set margins $name [worst -to $port]
        }
    }
    return $margins
}

# Release: its ten worst endpoints and its port margins
if {$::env(PATHS_STEP) eq "release"} {
    load_stage $::env(PATHS_RELEASE).odb
    read_spef $::env(PATHS_RELEASE).spef
    read_sdc $project_dir/constraints/func.sdc
    set output [open $::env(PATHS_OUT).release w]
    # The path ends are read before the next search, which frees them.
    set pins [lmap path [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        get_full_name [$path pin]
    }]
    set slacks [lmap pin $pins {list $pin [worst -to [get_pins $pin]]}]
    foreach pair [lrange [lsort -real -index 1 $slacks] 0 9] {
        puts $output [join $pair \t]
    }
    close $output
    set output [open $::env(PATHS_OUT).release_ports w]
    dict for {name slack} [port_margins] {
        puts $output "$name\t$slack"
    }
    close $output
    puts "paths: release $corner $check endpoints in $::env(PATHS_OUT).release"
    exit
}

# ECO: the same endpoints, then the new registers
load_stage $::env(PATHS_ECO).odb
read_spef $::env(PATHS_ECO).spef
# Read the SDC again once the wires are known, because its port delays refer to the register at
# the mean clock arrival. Read before the parasitics only, run r20's port margins differed from
# the sign-off's by up to 16 ps (scan_in[6] hold at FF, -2.2 against +13.8 ps).
read_sdc $project_dir/constraints/func.sdc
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
set moved 0
set ports 0
foreach line [split [string trim [read [open $::env(PATHS_OUT).release_ports]]] \n] {
    lassign [split $line \t] name slack
    set margin [worst [expr {[get_property [get_ports $name] direction] eq "input" ? "-from" : "-to"}] [get_ports $name]]
    incr ports
    if {$margin ne $slack} {
        incr moved
        puts $output "port\t$name\t$slack\t$margin"
    }
}
close $output
puts "paths: ECO $corner $check: $moved of $ports port margins differ from the release's"
puts [format "paths: ECO %s %s worst slack %.1f ps, table in %s" $corner $check \
    [expr {[sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e12}] $::env(PATHS_OUT)]
