# Sequential Liberty with the clock gates' enabled arcs unconditional
# The kit's ICG cells give their CLK to GCLK fall arc the condition "(ENA) + (!ENA * SE)". OpenSTA
# then passes no rising clock edge through a gate whose ENA or SE is held at 1 by case analysis,
# so in the shift mode (scan_en at 1) every register behind the three clock gates is left
# untimed and has no clock arrival. A run-time copy without that condition times them, and
# leaves the gates' other arcs and their power groups as the kit gives them. The copy is
# written under the build folder and never committed.

# Write the copy of one sequential Liberty file and return the number of conditions removed.
# Fails if the file holds none, since the kit's file would then not be the one described above.
proc clock_gate_liberty {source target} {
    set input [open $source]
    set lines [split [read $input] \n]
    close $input
    set kept {}
    set removed 0
    set previous ""
    foreach line $lines {
        if {[regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line]
            && [regexp {^\s*timing_type : combinational} $previous]} {
            incr removed
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {$removed == 0} {
        error "clock_gate_liberty: $source has no conditional clock-gate arc to free"
    }
    file mkdir [file dirname $target]
    set output [open $target w]
    puts -nonewline $output [join $kept \n]
    close $output
    return $removed
}
