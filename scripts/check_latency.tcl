# West-to-east latency check

# Input database
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/flow/6_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}

if {![file exists $database]} {
    puts "latency: FAIL, no database $database"
    exit 1
}
puts "latency: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the register sources of a node
# A node is a port, a flop or a macro. The walk goes back from the node's data inputs through
# combinational cells and stops at flop and macro outputs, input ports and tie cells. Scan and
# clock inputs are not data, so SI, SE and every pin of type CLOCK are left out.
proc sources {node} {
    global block source_cache
    if {[info exists source_cache($node)]} {
        return $source_cache($node)
    }
    lassign $node kind name
    set nets {}
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    } else {
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
            if {[[$iterm getMTerm] getName] in {SI SE}} continue
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set found {}
    set seen {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set found [list port [$bterm getName]] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                dict set found [list register [$inst getName]] 1
            } elseif {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getSigType] ne "CLOCK" && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    set source_cache($node) [dict keys $found]
    return $source_cache($node)
}

# Count the registers on every path from one port to another
# The registers that can reach the output are collected first. A breadth-first walk from the
# input over (node, count) pairs then gives every count at the output up to the depth limit, and
# a count above the limit stands for a loop. Returns the counts and the registers of the shortest
# path.
set depth_limit 24
proc path_counts {from to} {
    global depth_limit
    set target [list port $to]
    set start [list port $from]
    set upstream [dict create $target 1]
    set successors {}
    set pending [list $target]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set node [lindex $pending $index]
        foreach source [sources $node] {
            dict lappend successors $source $node
            if {![dict exists $upstream $source]} {
                dict set upstream $source 1
                lappend pending $source
            }
        }
    }
    if {![dict exists $upstream $start]} {
        return [list {} {}]
    }
    set counts {}
    set shortest {}
    set parent [dict create [list $start 0] {}]
    set pending [list [list $start 0]]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set state [lindex $pending $index]
        lassign $state node count
        if {![dict exists $successors $node]} continue
        foreach next [dict get $successors $node] {
            if {$next eq $target} {
                if {$count ni $counts} {
                    lappend counts $count
                }
                if {$shortest eq ""} {
                    set shortest $state
                }
                continue
            }
            set next_count [expr {min($count + 1, $depth_limit + 1)}]
            set next_state [list $next $next_count]
            if {[dict exists $parent $next_state]} continue
            dict set parent $next_state $state
            if {$next_count <= $depth_limit} {
                lappend pending $next_state
            } elseif {[expr {$depth_limit + 1}] ni $counts} {
                lappend counts [expr {$depth_limit + 1}]
            }
        }
    }
    set path {}
    for {set state $shortest} {$state ne "" && [lindex $state 1] > 0} {set state [dict get $parent $state]} {
        set path [linsert $path 0 [lindex $state 0 1]]
    }
    return [list [lsort -integer $counts] $path]
}

# Check each bit
# Bits 31:0 and the valid must have exactly seven registers on every path. The FIR history gives
# bits 63:32 longer paths to the earlier samples, so only their shortest path is held to seven.
set stages 7
set failures 0
set checked 0
set pairs {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend pairs "adc_data\[$bit\]" "aln_data\[$bit\]" [expr {$bit < 32 ? "every" : "shortest"}]
}
lappend pairs adc_valid aln_valid every
foreach {from to rule} $pairs {
    if {[$block findBTerm $from] eq "NULL" || [$block findBTerm $to] eq "NULL"} {
        puts "latency: FAIL $from -> $to, port missing"
        incr failures
        continue
    }
    lassign [path_counts $from $to] counts path
    incr checked
    if {![llength $counts]} {
        puts [format "latency: FAIL %-13s -> %-13s no path" $from $to]
        incr failures
        continue
    }
    set shortest [lindex $counts 0]
    set longest [lindex $counts end]
    set longest_text [expr {$longest > $depth_limit ? "loop" : $longest}]
    if {$rule eq "every"} {
        set passed [expr {$shortest == $stages && $longest == $stages}]
    } else {
        set passed [expr {$shortest == $stages}]
    }
    set verdict [expr {$passed ? "ok  " : "FAIL"}]
    puts [format "latency: %s %-13s -> %-13s shortest %2d  longest %4s  (%s path)" \
        $verdict $from $to $shortest $longest_text $rule]
    if {!$passed} {
        incr failures
        puts "latency:      shortest path: [join $path {, }]"
    }
}

if {$failures || $checked != 65} {
    puts "latency: FAIL, $failures of 65 port pairs miss $stages registers"
    exit 1
}
puts "latency: PASS, 65 port pairs have $stages registers from the west pins to the east pins"
