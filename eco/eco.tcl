# soria_mdr release 1.1 functional ECO
# ECO_STEP selects the step; each reads the database of the one before it under build/eco/flow.
source [file join [file dirname [info script]] .. flow settings.tcl]

set step $::env(ECO_STEP)
set eco_dir [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
file mkdir $build_dir/reports

# Report slack of one mode at both corners
proc report_corners {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s, %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

# Read a list of instance names
proc read_names {file_name} {
    set file [open $file_name]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# Write a list of instance names
proc write_names {file_name names} {
    set file [open $file_name w]
    puts $file [join $names \n]
    close $file
}

# Database name of a register
# The database keeps the bus bits of hierarchical names escaped, as in u_registers.irq_status\[4\].
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Driver of a net, through buffers and delay cells
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Root of a clock net: a port or a clock gate's output
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Remove a net that drives nothing any more, with the gates that fed only it
proc remove_dead_net {net} {
    global removed_cells lost_nets
    if {[$net getBTermCount] > 0 || [$net isSpecial]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} return
        foreach output [$driver getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} return
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend inputs [$input getNet]
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        lappend lost_nets [$input getName]
        remove_dead_net $input
    }
}

# Copy the cones into the release database
# The edit list names every new gate and register, and each pin's net: a new one, the output of
# a register, clock gate or macro of the release, a port, or a clock root. New registers are made
# as their scan twins with the enable on scan_en. Clock pins and scan inputs are connected once
# the cells are placed.
if {$step eq "edit"} {
    load_stage $::env(ECO_START)
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $::env(ECO_START)].spef
    }
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Find the release's outputs that need a buffer for their new loads
    # The new loads and the rerouted wire of the bus read mux took 4.1 fF onto proc_set_delay2,
    # whose path to response_rdata then missed setup at SS by 28 ps. An output whose setup slack
    # is under the margin below therefore drives the new cells through one buffer of its own
    # beside it, and its net gains only that buffer's pin.
    set isolation_margin 60.0
    set isolate {}
    set edits [open $::env(ECO_EDITS)]
    while {[gets $edits line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "inst"} continue
        set key "[database_name [lindex $fields 4]]/[lindex $fields 5]"
        if {[dict exists $isolate $key]} continue
        set slack [get_property [get_pins [string map {\\ {}} $key]] slack_max]
        dict set isolate $key [expr {$slack < $isolation_margin}]
    }
    close $edits
    set isolated [llength [lmap {key flag} $isolate {expr {$flag ? $key : [continue]}}]]
    puts "eco: $isolated of [dict size $isolate] release outputs that the new cells read get a buffer"
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    set isolation_nets {}
    set isolation_drivers {}

    # Remove the fillers
    # The finish step filled every free site, and the new cells need room.
    set fillers 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "eco: $fillers fillers removed"

    set scan_enable [$block findNet scan_en]
    set edits [open $::env(ECO_EDITS)]
    set new_cells {}
    set new_registers {}
    set clocks {}
    set rewired {}
    set removed_cells {}
    set lost_nets {}
    set removals {}
    while {[gets $edits line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        switch [lindex $fields 0] {
            cell - register {
                lassign $fields kind name master_name
                set name [database_name $name]
                if {$kind eq "register"} {
                    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
                        error "eco: register $name is a $master_name, which has no scan twin here"
                    }
                    set master_name SDFHx${drive}_ASAP7_75t_$flavor
                }
                set master [$db findMaster $master_name]
                if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                    error "eco: can't make $name ($master_name)"
                }
                set inst [odb::dbInst_create $block $master $name]
                lappend new_cells $name
                if {$kind eq "register"} {
                    [$inst findITerm SE] connect $scan_enable
                    lappend new_registers $name
                }
            }
            pin - rewire {
                lassign $fields kind name pin reference
                set name [database_name $name]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: no cell $name"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: no pin $name/$pin"
                }
                switch $reference {
                    new {
                        set net_name [lindex $fields 4]
                        set net [$block findNet $net_name]
                        if {$net eq "NULL"} {
                            set net [odb::dbNet_create $block $net_name]
                        }
                    }
                    inst {
                        lassign [lrange $fields 4 5] driver_name driver_pin
                        set driver_name [database_name $driver_name]
                        set driver [$block findInst $driver_name]
                        if {$driver eq "NULL"} {
                            error "eco: $name/$pin reads $driver_name, which the release database lacks"
                        }
                        set net [[$driver findITerm $driver_pin] getNet]
                        if {$net eq "NULL"} {
                            set net [odb::dbNet_create $block ${driver_name}_$driver_pin]
                            [$driver findITerm $driver_pin] connect $net
                        }
                        set key $driver_name/$driver_pin
                        if {[dict exists $isolate $key] && [dict get $isolate $key]} {
                            if {![dict exists $isolation_nets $key]} {
                                set index [dict size $isolation_nets]
                                set buffer [odb::dbInst_create $block $buffer_master eco_isolate_$index]
                                [$buffer findITerm A] connect $net
                                set buffered [odb::dbNet_create $block eco_isolate_net_$index]
                                [$buffer findITerm Y] connect $buffered
                                lappend new_cells eco_isolate_$index
                                dict set isolation_nets $key $buffered
                                dict set isolation_drivers eco_isolate_$index $driver_name
                            }
                            set net [dict get $isolation_nets $key]
                        }
                    }
                    port {
                        set net [[$block findBTerm [lindex $fields 4]] getNet]
                    }
                    clock {
                        dict set clocks $name [lindex $fields 4]
                        continue
                    }
                    default {
                        error "eco: unknown reference in '$line'"
                    }
                }
                if {$kind eq "rewire"} {
                    set old_net [$iterm getNet]
                    $iterm disconnect
                    lappend rewired $name
                    $iterm connect $net
                    remove_dead_net $old_net
                } else {
                    $iterm connect $net
                }
            }
            remove {
                lappend removals [database_name [lindex $fields 1]]
            }
            default {
                error "eco: unknown edit '$line'"
            }
        }
    }
    close $edits

    # Remove the registers that the change drops
    # The register goes first and its next state cone is swept, which can read the register
    # itself. Its output then feeds only the scan chain, so those loads take its scan input instead
    # and the chain closes over the gap.
    foreach name $removals {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no register $name to remove"
        }
        set scan_net [[$inst findITerm SI] getNet]
        set output_name [[[$inst findITerm QN] getNet] getName]
        set data_net [[$inst findITerm D] getNet]
        foreach pin {SI D CLK SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                lappend lost_nets [$net getName]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        remove_dead_net $data_net
        set output_net [$block findNet $output_name]
        if {$output_net eq "NULL"} continue
        set chain_loads [$output_net getITerms]
        foreach iterm $chain_loads {
            set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                error "eco: $name is removed but $load_name still reads it"
            }
        }
        foreach iterm $chain_loads {
            $iterm disconnect
            $iterm connect $scan_net
            puts "eco: $name removed, [[$iterm getInst] getName] takes its scan input"
        }
        odb::dbNet_destroy $output_net
    }
    connect_supplies
    puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers),\
        [llength $rewired] registers rewired, [llength $removals] registers and\
        [expr {[llength $removed_cells] - [llength $removals]}] dead gates removed"

    write_names $build_dir/eco_added.txt $new_cells
    write_names $build_dir/eco_removed.txt $removed_cells
    write_names $build_dir/eco_lost_pins.txt [lsort -unique [lmap name $lost_nets {
        expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
    }]]
    set file [open $build_dir/eco_isolation.tsv w]
    dict for {buffer driver} $isolation_drivers {
        puts $file "$buffer\t$driver"
    }
    close $file
    set file [open $build_dir/eco_clocks.tsv w]
    dict for {name root} $clocks {
        puts $file "$name\t$root"
    }
    close $file
    write_db $build_dir/13_eco_edit.odb
    puts "eco: edit done"
    exit
}

# Place the new cells with every start cell locked
# Each new cell starts at the mean of the placed cells that it connects to, new cells last, and
# the legalizer then moves only the new cells, into the sites that the fillers left.
if {$step eq "place"} {
    load_stage $build_dir/13_eco_edit.odb
    set block [ord::get_db_block]
    set added [lmap name [read_names $build_dir/eco_added.txt] {$block findInst $name}]
    set is_added {}
    foreach inst $added {
        dict set is_added $inst 1
    }

    # Seed the locations
    # A buffer that isolates a release output starts on its driver.
    set location {}
    set file [open $build_dir/eco_isolation.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] buffer driver
        dict set location [$block findInst $buffer] [[$block findInst $driver] getLocation]
    }
    close $file
    set seeded [dict keys $location]
    # Mean location of the cells that a new cell connects to, leaving out clock and scan pins
    # and new cells that have no location yet
    proc neighbour_mean {inst is_added locations} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $is_added $neighbour]} {
                    if {![dict exists $locations $neighbour]} continue
                    lassign [dict get $locations $neighbour] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            return ""
        }
        return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $added {
            if {$inst in $seeded} continue
            set point [neighbour_mean $inst $is_added $location]
            if {$point ne ""} {
                dict set location $inst $point
            }
        }
    }
    foreach inst $added {
        if {![dict exists $location $inst]} {
            error "eco: [$inst getName] connects to no placed cell"
        }
    }

    # Spread the seeds under a density cap
    # Seeded at their neighbours' mean and legalized into the nearest free sites, 1,169 new cells
    # (the kept and copy muxes of the correlator sums) filled a 20 x 30 um region to 90-97% and
    # its detailed route stopped at 1,057 violations (run r19). The release's own placement lies
    # at 46% on average and at most 85% in a 5 um bin. So each new cell takes the bin of its seed
    # while the bin's cells stay under the cap, and otherwise the nearest bin that has room, at
    # the point of that bin nearest its seed. The seeds of the new cells are then taken again
    # from their neighbours' spread locations, and the cells spread again, twice. With a cap of
    # 0.70 the legalized bins reached 87% where the new cells crowd; with 0.60, 80%, at most
    # 24 um from the seeds (placement trials of run r20).
    set spread_cap 0.60
    set bin [expr {5 * [$block getDefUnits]}]
    set core [$block getCoreArea]
    set core_x [$core xMin]
    set core_y [$core yMin]
    set bins_x [expr {([$core xMax] - $core_x + $bin - 1) / $bin}]
    set bins_y [expr {([$core yMax] - $core_y + $bin - 1) / $bin}]
    # The site area of each bin, from the rows, and the area that start cells take in it
    set base_room {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set i [expr {max(0, ([$box xMin] - $core_x) / $bin)}]} {$i < $bins_x && $core_x + $i * $bin < [$box xMax]} {incr i} {
            set x0 [expr {max([$box xMin], $core_x + $i * $bin)}]
            set x1 [expr {min([$box xMax], $core_x + ($i + 1) * $bin)}]
            set j [expr {([$box yMin] - $core_y) / $bin}]
            dict incr base_room $i,$j [expr {int($spread_cap * ($x1 - $x0) * [$box dy] / double($bin))}]
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $is_added $inst] || [$inst getPlacementStatus] eq "NONE"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set key [expr {([$box xMin] - $core_x) / $bin}],[expr {([$box yMin] - $core_y) / $bin}]
        dict incr base_room $key [expr {-[$box getDX] * [$box getDY] / $bin}]
    }
    proc spread_cells {cells seeds room_name} {
        upvar $room_name room
        upvar bin bin core_x core_x core_y core_y bins_x bins_x bins_y bins_y
        set placed {}
        foreach inst $cells {
            lassign [dict get $seeds $inst] x y
            set master [$inst getMaster]
            set need [expr {[$master getWidth] * [$master getHeight] / $bin}]
            set i0 [expr {min($bins_x - 1, max(0, ($x - $core_x) / $bin))}]
            set j0 [expr {min($bins_y - 1, max(0, ($y - $core_y) / $bin))}]
            set best ""
            for {set ring 0} {$ring < max($bins_x, $bins_y) && $best eq ""} {incr ring} {
                set best_distance 0
                for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
                    for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
                        if {max(abs($i - $i0), abs($j - $j0)) != $ring || $i < 0 || $j < 0 || $i >= $bins_x || $j >= $bins_y} continue
                        if {![dict exists $room $i,$j] || [dict get $room $i,$j] < $need} continue
                        set bin_x [expr {min(max($x, $core_x + $i * $bin), $core_x + ($i + 1) * $bin - [$master getWidth])}]
                        set bin_y [expr {min(max($y, $core_y + $j * $bin), $core_y + ($j + 1) * $bin - [$master getHeight])}]
                        set distance [expr {abs($bin_x - $x) + abs($bin_y - $y)}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best [list $i,$j $bin_x $bin_y]
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best eq ""} {
                error "eco: no bin has room for [$inst getName]"
            }
            lassign $best key bin_x bin_y
            dict incr room $key [expr {-$need}]
            dict set placed $inst [list $bin_x $bin_y]
        }
        return $placed
    }
    set spread $location
    for {set round 0} {$round < 3} {incr round} {
        if {$round > 0} {
            foreach inst $added {
                if {$inst in $seeded} continue
                set point [neighbour_mean $inst $is_added $spread]
                if {$point ne ""} {
                    dict set location $inst $point
                }
            }
        }
        set room $base_room
        set spread [spread_cells $added $location room]
        set dbu [$block getDefUnits]
        set farthest 0.0
        foreach inst $added {
            lassign [dict get $location $inst] x y
            lassign [dict get $spread $inst] new_x new_y
            set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
        }
        puts [format "eco: spreading round %d under a density of %.2f, the farthest %.1f um from its seed" \
            [expr {$round + 1}] $spread_cap $farthest]
    }
    foreach inst $added {
        lassign [dict get $spread $inst] x y
        dict set location $inst [list $x $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Legalize the new cells alone
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $is_added $inst]} continue
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement -verbose
    set dbu [$block getDefUnits]
    set moved 0.0
    foreach inst $added {
        lassign [dict get $location $inst] x y
        lassign [$inst getLocation] new_x new_y
        set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    }
    puts [format "eco: %d new cells placed, the farthest %.1f um from its seed" [llength $added] $moved]

    # Find the clock root and chain neighbours of every register
    set roots {}
    set chain_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_added $inst]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        dict lappend roots $root $inst
        if {$root ne "hclk" && [source_of [[$inst findITerm SI] getNet]] ne [source_of [[$inst findITerm D] getNet]]} {
            dict lappend chain_flops $root $inst
        }
    }

    # Hang each new register on the nearest leaf of its clock root
    # Its scan enable moves from the port to the same neighbour's buffered scan_en net.
    set clocks {}
    set file [open $build_dir/eco_clocks.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name root
        dict set clocks $name $root
    }
    close $file
    proc nearest {inst candidates} {
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach other $candidates {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        return $best
    }
    set groups {}
    dict for {name root} $clocks {
        set inst [$block findInst $name]
        if {![dict exists $roots $root]} {
            error "eco: no register of the release is clocked from $root"
        }
        set leaf [nearest $inst [dict get $roots $root]]
        dict lappend groups [[$leaf findITerm CLK] getNet] $inst
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect [[$leaf findITerm SE] getNet]
        puts "eco: $name clocked beside [$leaf getName] from $root"
    }

    # Give a large group of new registers a copy of its leaf buffer
    # Hung on the leaves themselves, the kept registers of release 1.1 would add up to 35 sinks
    # to a leaf of 31 and slow the release's registers on it. A group of more than eight
    # therefore gets a buffer of the leaf's own type, fed from the leaf buffer's input net and
    # placed at the group's centre, so that it sees about the leaf's insertion delay.
    set leaf_share 8
    set clock_buffers {}
    dict for {leaf_net members} $groups {
        if {[llength $members] <= $leaf_share} {
            foreach inst $members {
                [$inst findITerm CLK] connect $leaf_net
            }
            continue
        }
        set driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "eco: the leaf [$leaf_net getName] has no buffer to copy"
        }
        set index [llength $clock_buffers]
        set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_$index]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set net [odb::dbNet_create $block eco_clock_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            [$inst findITerm CLK] connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        puts "eco: eco_clock_$index, a copy of [$driver getName], clocks [llength $members] new registers"
    }
    connect_supplies

    # Legalize the leaf copies alone
    if {[llength $clock_buffers] > 0} {
        set status {}
        foreach inst [$block getInsts] {
            if {$inst in $clock_buffers} continue
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        dict for {inst placement} $status {
            $inst setPlacementStatus $placement
        }
        check_placement -verbose
    }
    set names [lmap inst $clock_buffers {$inst getName}]
    write_names $build_dir/eco_clock_buffers.txt $names
    set edited [lsearch -all -inline -not -glob [read_names $build_dir/eco_added.txt] eco_clock_*]
    write_names $build_dir/eco_added.txt [concat $edited $names]

    # Splice each new register into the nearest clk chain
    # The new register goes ahead of the nearest chain flop on its own clock root, whose scan
    # input it takes over. A flop behind another root differs in clock arrival by up to 30 ps,
    # which broke hold on the first try (run_clipped ahead of a transform flop, -11.6 ps at FF).
    # Second stages of synchronizers are left out, so that no first stage feeds two flops.
    dict for {name root} $clocks {
        set inst [$block findInst $name]
        set next [nearest $inst [dict get $chain_flops $root]]
        set scan_net [[$next findITerm SI] getNet]
        [$next findITerm SI] disconnect
        [$inst findITerm SI] connect $scan_net
        [$next findITerm SI] connect [[$inst findITerm QN] getNet]
        puts "eco: $name spliced in ahead of [$next getName]"
    }

    write_db $build_dir/14_eco_place.odb
    puts "eco: place done"
    exit
}

# Repair the new cells and route
# Every start cell is held by its do-not-touch flag, so the repair sizes and buffers new cells
# alone, and the legalizer moves only those. The global router starts from the release's guides
# and routes again only the nets that reach a new cell or lost a pin to a removed gate. The
# detailed router then routes every signal net outside the clock tree.
if {$step eq "route"} {
    load_stage $build_dir/14_eco_place.odb
    set block [ord::get_db_block]
    set added {}
    foreach name [read_names $build_dir/eco_added.txt] {
        dict set added $name 1
    }
    set start_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $added [$inst getName]]} {
            lappend start_cells $inst
        }
    }
    set start_names [lmap inst $start_cells {$inst getName}]
    foreach inst $start_cells {
        $inst setDoNotTouch 1
    }

    # Repair slew and capacitance on placement parasitics
    estimate_parasitics -placement
    report_corners "placed"
    repair_design
    connect_supplies

    # Repair the new cones' setup and hold on placement parasitics
    # The cones come from the resynthesized netlist unsized, and the sweep took the release's own
    # sizing and hold buffers away with the old cones. Only the data pins of the new and rewired
    # registers stay timed for this repair, because the placement estimate reads the release's
    # own paths up to 22 ps short that pass once extracted, and repair would then buffer them.
    # Their setup and hold are judged on the extraction of the routed block.
    set repaired {}
    foreach name [read_names $build_dir/eco_added.txt] {
        set inst [$block findInst $name]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set repaired $name 1
        }
    }
    set edits [open $::env(ECO_EDITS)]
    while {[gets $edits line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "rewire"} {
            dict set repaired [database_name [lindex $fields 1]] 1
        }
    }
    close $edits
    # One name at a time, since get_pins reads escaped brackets in a list of names as wildcards
    set timed {}
    foreach name [dict keys $repaired] {
        set pin [get_pins $name/D]
        dict set timed [get_full_name $pin] 1
    }
    set untimed [lmap pin [sta::endpoints] {expr {[dict exists $timed [get_full_name $pin]] ? [continue] : $pin}}]
    set_false_path -to $untimed
    puts "eco: [dict size $timed] data pins of new and rewired registers timed for the cone repair,\
        [llength $untimed] other endpoints left out"
    report_corners "new cones placed"
    repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence sizeup,vt_swap,swap
    repair_timing -hold -hold_margin 5
    report_corners "new cones repaired"
    unset_path_exceptions -to $untimed
    connect_supplies

    # Legalize the cells that the repair added or resized
    set status {}
    foreach inst $start_cells {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement -verbose
    foreach inst $start_cells {
        $inst setDoNotTouch 0
    }

    # Find the nets to route again
    set start_set {}
    foreach name $start_names {
        dict set start_set $name 1
    }
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_set [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [read_names $build_dir/eco_lost_pins.txt] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    write_names $build_dir/eco_global.txt [dict keys $touched]
    puts "eco: [dict size $touched] nets to route again globally: they connect to new cells or lost a pin"

    # Route them globally
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15
    # The incremental route takes up only the nets that change in its own session. A net that
    # the release had is marked by reconnecting one pin, and a new net, which has no guide yet,
    # is made again with its pins: marked like the others, the 1,189 new nets got no guide and
    # were left unrouted (run r13).
    global_route -start_incremental
    set remade 0
    dict for {name net} $touched {
        if {[llength [$net getGuides]] == 0} {
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
            set net [odb::dbNet_create $block $name]
            foreach iterm $iterms {
                $iterm connect $net
            }
            incr remade
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
    set unguided 0
    dict for {name net} $touched {
        if {[llength [[$block findNet $name] getGuides]] == 0} {
            incr unguided
        }
    }
    puts "eco: $remade new nets made again for the router, $unguided touched nets without a guide"
    if {$unguided > 0} {
        error "eco: $unguided nets to route have no guide"
    }

    # Take up the wires of every signal net outside the clock tree
    # Routed in detail around the new cells with the release's wires kept, 12,536 nets ended at
    # 673 violations that 15 more iterations left unchanged, 282 of them over 5 um from any new
    # cell (run r20). The release's routed wires and the new cells' pins leave the router no way
    # through, and a retry on the nets in violation came back to the same count in run r19.
    # Every signal net outside the clock tree is therefore routed again in detail from its guide,
    # as in the release's own route, which ended clean. The clock tree keeps its wires, except on
    # the nets that reach new registers.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
    }
    write_names $build_dir/eco_rerouted.txt [dict keys $touched]
    puts "eco: [dict size $touched] nets to route in detail"

    # Route in detail, again after a pin without an access point
    # The router can stop with DRT-1231 on a pin whose net it did not route (run r14: the scan
    # enable pin of a start flop, on a leaf net that gained new pins). The nets of such pins lose
    # their wires too and the route runs again, at most three times.
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [lsort -unique [lmap {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"] {set pin_name}]]
        if {$attempt == 3 || [llength $pins] == 0} {
            error "eco: detailed route failed: $message"
        }
        foreach pin_name $pins {
            # The router prints the name with its brackets escaped, as the database may hold it.
            set separator [string last / $pin_name]
            set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: detailed route stopped at $pin_name, whose instance is not in the database"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: detailed route stopped at $pin_name, which has no net"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: detailed route stopped at $pin_name, net [$net getName] routed again"
        }
    }
    # Route again the nets that the router left in violation
    # A net named in the router's report loses its wires and keeps its guide, and the route runs
    # once more; violations left after that stop the stage.
    for {set round 1} {$round <= 2} {incr round} {
        set report [open $build_dir/reports/eco_drc.rpt]
        set markers 0
        set nets {}
        while {[gets $report line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets $name $net
                    }
                }
            }
        }
        close $report
        puts "eco: detailed route left $markers violations on [dict size $nets] signal nets"
        if {$markers == 0} break
        if {$round == 2 || [dict size $nets] == 0} {
            error "eco: detailed route left $markers violations"
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched $name $net
        }
        write_names $build_dir/eco_rerouted.txt [dict keys $touched]
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
    }
    write_db $build_dir/15_eco_route.odb

    # Extract and time
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/15_eco_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/15_eco_route.spef
    }
    report_corners "routed, extracted"
    read_sdc $project_dir/constraints/shift.sdc
    report_corners "routed, extracted, shift"
    puts "eco: route done"
    exit
}

error "eco: unknown step $step"
