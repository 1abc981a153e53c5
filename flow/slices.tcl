# soria_mdr slice placement
source [file join [file dirname [info script]] settings.tcl]

# Slice table
# Each entry names a register (a bus or a single bit), the column it stands in and how its bits
# are set out along that column. Bit i goes level with bit i + OFFSET of the port or macro pin
# named in the rows rule, so every slice keeps the west edge's bit order. An entry takes only the
# bits that land on a pin, so one register can be split over several entries.
#
#   columns: {west D} and {east D} are D um inside the core edge, {pins MACRO} is beside the
#            macro's pin edge, {channel MACRO} is the middle of the pin channel that the macro
#            faces, repeater is the pin channel nearest the middle of the aligned stream's run
#            from the west region to the east edge, {middle D} is D um east of the die's middle.
#   rows:    {port NAME}, {macro MACRO PIN OFFSET}, or band (spread over the centre band, bit 0
#            south).
# Names are the synthesized flops' names without the escapes. Yosys names a register that drives
# a port after the port, so the aligner's stage 1, stage 5 and output registers go by in_valid,
# avg_* and aln_*, and an unpacked array keeps one index per dimension but the last.
set slices {
    u_aligner.stage1_data      {west 1.0}      {port adc_data}
    u_aligner.in_valid         {west 1.0}      {port adc_valid}
    u_aligner.avg_data         {west 56.0}     {port adc_data}
    u_aligner.avg_valid        {west 56.0}     {port adc_valid}
    u_aligner.repeat_data      repeater        {port aln_data}
    u_aligner.repeat_valid     repeater        {port aln_valid}
    u_aligner.aln_data         {east 1.0}      {port aln_data}
    u_aligner.aln_valid        {east 1.0}      {port aln_valid}
    u_averager.write_sum[0]    {channel u_memory.set0_ref_even.u_macro}   {macro u_memory.set0_ref_even.u_macro wd_in 0}
    u_averager.write_sum[1]    {channel u_memory.set0_ref_even.u_macro}   {macro u_memory.set0_ref_even.u_macro wd_in 32}
    u_averager.write_sum[2]    {channel u_memory.set0_test_even.u_macro}  {macro u_memory.set0_test_even.u_macro wd_in 0}
    u_averager.write_sum[3]    {channel u_memory.set0_test_even.u_macro}  {macro u_memory.set0_test_even.u_macro wd_in 32}
    u_transform.write_word     {middle 0.0}    band
}

# SRAM port registers, level with the pins that they drive
# The data port registers are indexed by set and then by macro (ref_even, ref_odd, test_even,
# test_odd), each macro's bits following the last one's. Synthesis merges port registers that
# always hold the same value, so an entry here may match nothing.
set port_slices {}
foreach set {0 1} {
    foreach memory {ref_even ref_odd test_even test_odd} {
        set macro u_memory.set${set}_$memory.u_macro
        set number [lsearch {ref_even ref_odd test_even test_odd} $memory]
        lappend port_slices u_memory.port_wdata\[$set\] [list pins $macro] [list macro $macro wd_in [expr {-64 * $number}]]
        lappend port_slices u_memory.port_addr\[$set\]  [list pins $macro] [list macro $macro addr_in [expr {-8 * $number}]]
        lappend port_slices u_memory.port_we\[$set\]    [list pins $macro] [list macro $macro we_in [expr {-$number}]]
        lappend port_slices u_memory.port_ce\[$set\]    [list pins $macro] [list macro $macro ce_in [expr {-$number}]]
    }
}
foreach {register macro pin} {
    u_memory.tone_wdata    u_memory.tone_table.u_macro    wd_in
    u_memory.tone_addr     u_memory.tone_table.u_macro    addr_in
    u_memory.tone_we       u_memory.tone_table.u_macro    we_in
    u_memory.tone_ce       u_memory.tone_table.u_macro    ce_in
    u_memory.twiddle_addr  u_memory.twiddle_table.u_macro addr_in
    u_memory.twiddle_we    u_memory.twiddle_table.u_macro we_in
    u_memory.twiddle_ce    u_memory.twiddle_table.u_macro ce_in
} {
    lappend port_slices $register [list pins $macro] [list macro $macro $pin 0]
}

read_db $build_dir/4_grid.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# Index the rows and what already stands in them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM PLACED LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Macro pin channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc pin_edge {macro} {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        return [list east [$box xMax]]
    }
    return [list west [$box xMin]]
}
proc facing_channel {macro} {
    global macros block
    lassign [pin_edge $macro] side edge
    set box [$macro getBBox]
    set limit [expr {$side eq "east" ? [[$block getCoreArea] xMax] : [[$block getCoreArea] xMin]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {$side eq "east" && [$other_box xMin] >= $edge} {
            set limit [expr {min($limit, [$other_box xMin])}]
        }
        if {$side eq "west" && [$other_box xMax] <= $edge} {
            set limit [expr {max($limit, [$other_box xMax])}]
        }
    }
    return [lsort -integer [list $edge $limit]]
}

# Find the repeater channel
set stream_start [expr {[$core xMin] + round(56.0 * $dbu)}]
set stream_end [$core xMax]
set stream_middle [expr {($stream_start + $stream_end) / 2}]
set repeater_x ""
foreach macro $macros {
    lassign [facing_channel $macro] left right
    if {$right - $left > round(20.0 * $dbu)} continue
    set centre [expr {($left + $right) / 2}]
    if {$repeater_x eq "" || abs($centre - $stream_middle) < abs($repeater_x - $stream_middle)} {
        set repeater_x $centre
    }
}
puts [format "slices: repeater column at x = %.2f um" [expr {$repeater_x / double($dbu)}]]

# Column and row rules
proc column_x {rule width} {
    global core die dbu macro_halo repeater_x block
    set arguments [lrange $rule 1 end]
    switch [lindex $rule 0] {
        west { return [expr {[$core xMin] + round([lindex $arguments 0] * $dbu)}] }
        east { return [expr {[$core xMax] - round([lindex $arguments 0] * $dbu) - $width}] }
        middle { return [expr {([$die xMax] + [$die xMin]) / 2 + round([lindex $arguments 0] * $dbu) - $width / 2}] }
        repeater { return [expr {$repeater_x - $width / 2}] }
        pins {
            set macro [$block findInst [lindex $arguments 0]]
            lassign [pin_edge $macro] side edge
            if {$side eq "east"} {
                return [expr {$edge + round($macro_halo * $dbu)}]
            }
            return [expr {$edge - round($macro_halo * $dbu) - $width}]
        }
        channel {
            lassign [facing_channel [$block findInst [lindex $arguments 0]]] left right
            return [expr {($left + $right - $width) / 2}]
        }
    }
    error "unknown column rule $rule"
}

proc row_y {rule bit bits} {
    global block core macros macro_halo dbu
    set arguments [lrange $rule 1 end]
    switch [lindex $rule 0] {
        port {
            set name [lindex $arguments 0]
            set bterm [$block findBTerm [expr {$bit eq "" ? $name : "$name\[$bit\]"}]]
            if {$bterm eq "NULL"} {
                return ""
            }
            set box [$bterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        macro {
            lassign $arguments macro_name pin offset
            set macro [$block findInst $macro_name]
            if {$macro eq "NULL"} {
                error "no macro $macro_name"
            }
            set index [expr {$bit eq "" ? 0 : $bit + $offset}]
            set iterm [$macro findITerm "$pin\[$index\]"]
            if {$iterm eq "NULL" && $index == 0} {
                set iterm [$macro findITerm $pin]
            }
            if {$iterm eq "NULL"} {
                return ""
            }
            set box [$iterm getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        band {
            set bottom [$core yMin]
            set top [$core yMax]
            foreach macro $macros {
                set box [$macro getBBox]
                if {[$box yMin] == [$core yMin] || [$box yMax] - [$core yMin] < ([$core yMax] - [$core yMin]) / 2} {
                    set bottom [expr {max($bottom, [$box yMax] + round($macro_halo * $dbu))}]
                } else {
                    set top [expr {min($top, [$box yMin] - round($macro_halo * $dbu))}]
                }
            }
            set index [expr {$bit eq "" ? 0 : $bit}]
            return [expr {$bottom + round(($index + 0.5) * ($top - $bottom) / $bits)}]
        }
    }
    error "unknown row rule $rule"
}

# Place one register at the free site nearest to its target
# The search runs along the target row and then outwards row by row, so a register never lands on
# a tap, an end cap or a register placed before it.
proc place_register {inst x y} {
    global rows taken row_height site_width dbu core
    set width [[$inst getMaster] getWidth]
    set nearest_row [expr {int(round(double($y - [$core yMin] - $row_height / 2) / $row_height))}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
        set row_y [expr {[$core yMin] + ($nearest_row + $offset) * $row_height}]
        if {![dict exists $rows $row_y]} continue
        foreach segment [dict get $rows $row_y] {
            lassign $segment low high orientation
            set start [expr {$low + round(double($x - $low) / $site_width) * $site_width}]
            for {set shift 0} {$shift < 200} {incr shift} {
                foreach direction {1 -1} {
                    set left [expr {$start + $direction * $shift * $site_width}]
                    set right [expr {$left + $width}]
                    if {$left < $low || $right > $high} continue
                    set free 1
                    if {[dict exists $taken $row_y]} {
                        foreach interval [dict get $taken $row_y] {
                            if {$left < [lindex $interval 1] && $right > [lindex $interval 0]} {
                                set free 0
                                break
                            }
                        }
                    }
                    if {$free} {
                        $inst setOrient $orientation
                        $inst setLocation $left $row_y
                        $inst setPlacementStatus FIRM
                        dict lappend taken $row_y [list $left $right]
                        return [list $left $row_y]
                    }
                }
            }
        }
    }
    error "no free site near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
}

# Group the flops by register name
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[regexp {^(.*?)(?:\\\[(\d+)\\\])?\$} [$inst getName] -> register bit]} {
            dict lappend registers [string map {\\ {}} $register] [list $bit $inst]
        }
    }
}

# Place the slices
set sites [open $build_dir/slices.tsv w]
puts $sites "register\tinstance\tx_um\ty_um"
set placed {}
foreach {register column rows_rule} [concat $slices $port_slices] {
    set count 0
    if {[dict exists $registers $register]} {
        set bits [dict get $registers $register]
        foreach entry [lsort -integer -index 0 [lmap entry $bits {list [expr {[lindex $entry 0] eq "" ? 0 : [lindex $entry 0]}] {*}$entry}]] {
            lassign $entry order bit inst
            set y [row_y $rows_rule $bit [llength $bits]]
            if {$y eq "" || [dict exists $placed $inst]} continue
            set x [column_x $column [[$inst getMaster] getWidth]]
            lassign [place_register $inst $x $y] site_x site_y
            puts $sites [format "%s\t%s\t%.3f\t%.3f" $register [$inst getName] [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
            dict set placed $inst 1
            incr count
        }
    }
    if {$count == 0 && $register in $slices} {
        error "slice register $register matches no flop"
    }
    if {$count == 0} {
        puts "slices: $register matches no flop for [lindex $rows_rule 1], left to the placer"
    } else {
        puts [format "slices: %-28s %3d bits, %s" $register $count [lrange $rows_rule 0 2]]
    }
}
close $sites
puts "slices: [dict size $placed] registers placed"

write_db $build_dir/5_slices.odb
puts "slices: done"
