# Unit map of a placed database

proc fail {message} {
    puts "units: FAIL, $message"
    exit 1
}

# Inputs
foreach variable {PICTURE_DATABASE PICTURE_UNITS} {
    if {![info exists ::env($variable)]} {
        fail "$variable is unset"
    }
}
set database $::env(PICTURE_DATABASE)
set output $::env(PICTURE_UNITS)
if {![file exists $database]} {
    fail "no file $database"
}

# Units by top-level instance
# The clock gates go with the clock tree, because they are placed with its buffers and not with
# the logic that they gate.
set units {
    u_aligner     aligner
    u_averager    averager
    u_correlator  correlator
    u_transform   transform
    u_tone        tone
    u_sequencer   sequencer
    u_registers   sequencer
    u_ahb_slave   bus_slave
    u_memory      memory
    u_rst_sync    reset_sync
    u_hrst_sync   reset_sync
    u_corr_gate   clock_tree
    u_xform_gate  clock_tree
    u_tone_gate   clock_tree
}
set unit_order [lsort -unique [dict values $units]]

# Nets above this fanout (resets, enables) say nothing about where a cell belongs
set fanout_limit 64

puts "units: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc microns {box} {
    global dbu
    return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Class the cells by name
set cells {}
set macros {}
set seeds {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        incr unplaced
        continue
    }
    lappend cells $inst
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> top]} {
        if {![dict exists $units $top]} {
            fail "$name belongs to no known unit ($top)"
        }
        set unit($inst) [dict get $units $top]
        set source($inst) name
        if {$unit($inst) ne "clock_tree"} {
            lappend seeds $inst
        }
    } elseif {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
        set unit($inst) clock_tree
        set source($inst) clock
    } else {
        set cell($inst) 1
    }
}
if {![llength $cells]} {
    fail "$database holds no placed standard cell"
}
if {$unplaced} {
    puts "units: $unplaced cells are not placed and are left out"
}
puts "units: [llength $cells] cells, [llength $seeds] named, [array size cell] to assign by netlist distance"

# Spread units over the netlist
# Each search starts from a set of cells at once and goes out one net at a time. A cell reached
# from several units in the same step takes the unit that reaches it over the most nets. Scan
# pins are skipped, because the chains run from unit to unit without carrying data. With
# direction fanin the search runs from cell inputs back to the drivers only.
proc usable_pin {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SE SI}}]
}

proc usable_net {net} {
    global usable fanout_limit
    if {![info exists usable($net)]} {
        set usable($net) [expr {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= $fanout_limit}]
    }
    return $usable($net)
}

proc spread {frontier direction} {
    global unit source cell unit_order
    array set expanded {}
    set step 0
    set total 0
    while {[llength $frontier]} {
        incr step
        array unset net_votes
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [info exists expanded($net)] || ![usable_pin $iterm]} continue
                if {$direction eq "fanin" && ![$iterm isInputSignal]} continue
                if {![usable_net $net]} continue
                lappend net_votes($net) $unit($inst)
            }
        }
        array unset votes
        foreach net [array names net_votes] {
            set expanded($net) 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![info exists cell($inst)] || [info exists unit($inst)] || ![usable_pin $iterm]} continue
                if {$direction eq "fanin" && ![$iterm isOutputSignal]} continue
                foreach vote $net_votes($net) {
                    incr votes($inst,$vote)
                }
            }
        }
        array unset best
        foreach key [array names votes] {
            lassign [split $key ,] inst vote
            if {![info exists best($inst)] || $votes($key) > [lindex $best($inst) 1]
                || ($votes($key) == [lindex $best($inst) 1]
                    && [lsearch $unit_order $vote] < [lsearch $unit_order [lindex $best($inst) 0]])} {
                set best($inst) [list $vote $votes($key)]
            }
        }
        set frontier {}
        foreach inst [array names best] {
            set unit($inst) [lindex $best($inst) 0]
            set source($inst) $direction
            lappend frontier $inst
        }
        incr total [llength $frontier]
    }
    puts "units: $total cells assigned by $direction distance in $step steps"
}

# Give each cell the unit of the registers and macros that it feeds
foreach inst $macros {
    set unit($inst) memory
}
spread [concat $seeds $macros] fanin

# Give the rest the unit of the nearest cell in either direction
set assigned {}
foreach inst $cells {
    if {[info exists unit($inst)] && $unit($inst) ne "clock_tree"} {
        lappend assigned $inst
    }
}
spread $assigned any

# Count the units
set counts {}
foreach inst $cells {
    if {![info exists unit($inst)]} {
        set unit($inst) unassigned
        set source($inst) none
    }
    dict incr counts "$unit($inst) $source($inst)"
}

proc count {name how} {
    global counts
    return [expr {[dict exists $counts "$name $how"] ? [dict get $counts "$name $how"] : 0}]
}

set total [llength $cells]
puts [format "units: %-12s %8s %8s %8s %8s" unit name fanin any total]
foreach name [concat $unit_order unassigned] {
    set named [expr {[count $name name] + [count $name clock]}]
    set sum [expr {$named + [count $name fanin] + [count $name any] + [count $name none]}]
    puts [format "units: %-12s %8d %8d %8d %8d" $name $named [count $name fanin] [count $name any] $sum]
    if {$name ne "unassigned" && $sum == 0} {
        fail "no cell belongs to $name"
    }
}
foreach how {name clock fanin any none} {
    set share($how) 0
    foreach name [concat $unit_order unassigned] {
        incr share($how) [count $name $how]
    }
    set share($how) [expr {100.0 * $share($how) / $total}]
}
puts [format "units: %d cells, %.1f %% by name, %.1f %% by clock tree name, %.1f %% by fan-in distance," \
    $total $share(name) $share(clock) $share(fanin)]
puts [format "units: %.1f %% by distance either way, %.2f %% unassigned" $share(any) $share(none)]

# Write the map
# The map is written under a temporary name and renamed at the end, so a failed run leaves none.
puts "units: writing $output"
file mkdir [file dirname $output]
set file [open $output.partial w]
puts $file "kind\tname\tunit\tsource\tx0_um\ty0_um\tx1_um\ty1_um"
puts $file "die\t[$block getName]\t-\t-\t[microns [$block getDieArea]]"
foreach inst $macros {
    puts $file "macro\t[$inst getName]\tmemory\tname\t[microns [$inst getBBox]]"
}
set straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            puts $file "strap\t[$net getName]\t-\t-\t[microns $wire]"
            incr straps
        }
    }
}
foreach inst $cells {
    puts $file "cell\t[$inst getName]\t$unit($inst)\t$source($inst)\t[microns [$inst getBBox]]"
}
close $file
file rename -force $output.partial $output
puts "units: wrote [llength $cells] cells, [llength $macros] macros and $straps M9 straps"
puts "units: done"
