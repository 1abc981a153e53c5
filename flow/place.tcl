# soria_mdr global placement and scan chains
source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/5_slices.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place the cells round the slices
# Placement is routability-driven only. The timing-driven mode reruns repair_design at each of its
# overflow steps, which took 13 of the 14 minutes at 60,000 cells, and the slices already fix the
# long aligned-stream path. Timing is repaired in the next stage.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Trace each flop's clock to its port
# A gated clock belongs to the clock that feeds its gate.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        return [clock_port [$input getNet]]
    }
    return ""
}

# Follow a net through buffers and inverters to the pins that it really drives
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[real_loads [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Follow a net back through buffers and inverters to its source
proc real_source {net} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                return [real_source [$input getNet]]
            }
        }
        return $iterm
    }
    return ""
}

# Sort the flops by clock
set domain_flops {clk {} hclk {}}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $port]} {
        error "[$inst getName] is clocked from '$port', not from clk or hclk"
    }
    dict lappend domain_flops $port $inst
    dict set domain_of $inst $port
}

# Keep each synchronizer's stages together
# A first stage takes its D straight from a port or from a flop of the other clock and drives a
# single flop. The second stage follows it directly in the chain, so the first stage feeds
# nothing but the next stage and no chain ends on it.
set follower {}
foreach inst [dict keys $domain_of] {
    set source [real_source [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    if {[string match *dbBTerm* $source]} {
        if {[$source getName] in {clk hclk}} continue
    } else {
        set source_inst [$source getInst]
        if {![dict exists $domain_of $source_inst] || [dict get $domain_of $source_inst] eq [dict get $domain_of $inst]} continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set loads [real_loads $output]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
    set next [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $domain_of $next]
        && [dict get $domain_of $next] eq [dict get $domain_of $inst]} {
        dict set follower $inst $next
    }
}
puts "place: [dict size $follower] synchronizer pairs kept together"

# Order one chain
# The chain runs south down the west half of its strip and back north up the east half, so it
# starts and ends near the scan pins on the north edge.
proc chain_order {units} {
    set positions {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        lappend positions [list $x $y $unit]
    }
    set by_x [lsort -integer -index 0 $positions]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach entry [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]] {
        lappend order {*}[lindex $entry 2]
    }
    foreach entry [lsort -integer -index 1 [lrange $by_x $half end]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Build the chains
# Chains 0 to 7 split the clk flops into strips from west to east, and chain 8 holds the hclk flops.
proc chain_units {flops} {
    global follower
    set followers [dict values $follower]
    set units {}
    foreach inst $flops {
        if {$inst in $followers} continue
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}
set clk_units {}
foreach unit [chain_units [dict get $domain_flops clk]] {
    lassign [[lindex $unit 0] getLocation] x y
    lappend clk_units [list $x $unit]
}
set clk_units [lsort -integer -index 0 $clk_units]
set chains {}
set total [llength [dict get $domain_flops clk]]
set strip {}
set count 0
foreach entry $clk_units {
    set unit [lindex $entry 1]
    lappend strip $unit
    incr count [llength $unit]
    if {$count >= ([llength $chains] + 1) * $total / 8.0 && [llength $chains] < 7} {
        lappend chains [chain_order $strip]
        set strip {}
    }
}
lappend chains [chain_order $strip]
lappend chains [chain_order [chain_units [dict get $domain_flops hclk]]]

# End each chain on a flop that the reset clears
# scan_out follows the chain's last flop, so a last flop without a reset leaves scan_out unknown
# after reset in the functional mode. Synthesis names a flop with a synchronous reset $_SDFF*, and
# the nearest such flop that is not part of a synchronizer moves to the end of its chain.
proc end_on_reset {chain} {
    global follower
    set paired [concat [dict keys $follower] [dict values $follower]]
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {[string match {*$_SDFF*} [$inst getName]] && $inst ni $paired} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "chain has no flop with a reset to end on"
}
set chains [lmap chain $chains {end_on_reset $chain}]

# Remove a net that drives nothing any more, with the buffers and ties that fed only it
proc remove_dead_net {net} {
    if {[$net getBTermCount] > 0} return
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_net $input
    }
}

# Stitch the chains
# SDFH has only QN, so each flop's SI takes the inverted state of the one before it. The scan
# outputs were tied low in the RTL, so each port moves to its chain's last net and the old net
# goes with its tie and any buffer on it, which would otherwise drive the port's name twice.
set index 0
foreach chain $chains {
    set previous [$block findNet scan_in\[$index\]]
    if {$previous eq "NULL"} {
        error "no net on scan_in\[$index\]"
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }
    set port [$block findBTerm scan_out\[$index\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_net $tied
    puts "place: chain $index has [llength $chain] flops"
    incr index
}

write_db $build_dir/6_place.odb
puts "place: done"
