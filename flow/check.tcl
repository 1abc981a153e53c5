# soria_mdr placement checks
# The mode comes from FLOW_MODE (func or shift). Every failure is listed before the exit.
source [file join [file dirname [info script]] settings.tcl]

set mode func
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}
set database $build_dir/6_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check: FAIL $message"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "check: $::mode FAIL ([llength $::failures] failures)"
        exit 1
    }
    puts "check: $::mode PASS"
    exit 0
}

# Trap names that match nothing
# Each pattern of each object query in the SDC is looked up on its own, so a bus that lost one
# of several names still fails.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unwrapped_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [::unwrapped_COMMAND {*}$args]
        if {[lsearch -regexp $args {^-(of_objects|filter)$}] >= 0} {
            if {![llength $result]} { lappend ::unmatched "COMMAND $args" }
            return $result
        }
        foreach argument $args {
            if {[string match -* $argument]} continue
            foreach pattern $argument {
                if {![llength [::unwrapped_COMMAND -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $result
    }]
}
load_stage $database $mode
foreach name $unmatched {
    fail "$mode.sdc: $name matches nothing"
}

# Shift mode stops here
# scan_en holds every clock gate's test enable at 1, and OpenSTA then passes no clock through the
# gate, so endpoints are judged in the functional mode alone. Macros and supplies don't depend
# on the mode.
if {$mode eq "shift"} {
    finish
}

# Unconstrained endpoints
file mkdir $build_dir/reports
set report_file $build_dir/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks > $report_file
set report [open $report_file]
set lines [lsearch -all -inline -not [split [read $report] \n] {}]
close $report
if {[llength $lines]} {
    fail "check_setup reports [llength $lines] lines, first: [lindex $lines 0] [lindex $lines 1]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros
# Each macro is fixed (FIRM) inside the core in R0 or MY and overlaps no other macro. Cells are not
# legal yet after global placement, so their overlaps are left to check_placement after detailed
# placement.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        fail "$name is in [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every supply pin must be on its net, and each net's straps, rails, cells and macro pins must
# reach the block pins. Cells are not on their rows until detailed placement, so they are
# legalized in this session alone (nothing is written) before check_power_grid judges them.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 5} {
    fail "$unconnected supply pins in all are not connected"
}
if {[catch {detailed_placement} message]} {
    fail "detailed placement for the grid check: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid on $net: $message"
    }
}

finish
