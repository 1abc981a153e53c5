# Netlist and SPEF read-back

set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set tolerance_ps $::env(READBACK_TOLERANCE_PS)
set label "$mode $corner"
set failures 0

proc fail {message} {
    global failures
    puts "timing: FAIL, $message"
    incr failures
}

# Check the inputs
foreach name {READBACK_NETLIST READBACK_SPEF READBACK_SDC READBACK_SIGNOFF} {
    if {![file exists $::env($name)]} {
        puts "timing: FAIL, $label has no file $::env($name)"
        exit 1
    }
}

# Read this corner's libraries
# The file names carry the kit's release dates, as in the flow's settings, because the kit holds
# more than one release of some groups. The SRAM views are typical only and serve every corner.
# Warning 1212 is the kit's timing group on an output port, as in the platform's suppressions.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
}
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeram7_256x32.lib
foreach library $libraries {
    if {![file exists $library]} {
        puts "timing: FAIL, $label has no Liberty file $library"
        exit 1
    }
}
# The sequential files are read as copies whose clock-gate arcs carry no condition, since with the
# kit's files a gate held open by scan_en in the shift mode passes no rising edge and the registers
# behind it go untimed (flow/clock_gate_liberty.tcl).
source [file join [file dirname [file normalize [info script]]] .. flow clock_gate_liberty.tcl]
puts "timing: $label reading [llength $libraries] Liberty files"
foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
        set copy $::env(READBACK_OUTPUT)/liberty/[file tail $library]
        puts "timing: $label [clock_gate_liberty $library $copy] clock-gate arcs freed in [file tail $library]"
        set library $copy
    }
    read_liberty $library
}

# Read the views
puts "timing: $label reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design -no_black_boxes soria_mdr
# Read the SDC view with the sign-off's reference registers
# Every port delay counts from the clock arrival at one register (-reference_pin). The view names
# the register that lay nearest the mean arrival when the view was written, and the sign-off
# chooses its own at each corner; thousands of registers lie within 0.1 ps of the mean, so the two
# are seldom the same register, and their early arrivals differ by a few picoseconds. To compare
# like with like, the view is read with the sign-off's register of this mode and corner in place
# of its own, taken from the sign-off's effective SDC. Every other line of the view is read as it
# stands. The difference that the view's own register makes is printed below.
set process_dir [file join [file dirname $::env(READBACK_SIGNOFF)] timing $mode $process]
set effective_sdc $process_dir/effective.sdc
if {![file exists $effective_sdc]} {
    puts "timing: FAIL, $label has no sign-off SDC $effective_sdc"
    exit 1
}
set pattern {(get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{)([^\}]+)(\}\])}
set sdc_file [open $effective_sdc]
set signoff_references {}
foreach {match head clock name tail} [regexp -all -inline $pattern [read $sdc_file]] {
    dict lappend signoff_references $clock $name
}
close $sdc_file
set sdc_file [open $::env(READBACK_SDC)]
set view_text [read $sdc_file]
close $sdc_file
set view_references {}
foreach {match head clock name tail} [regexp -all -inline $pattern $view_text] {
    dict lappend view_references $clock $name
}
if {[dict size $view_references] == 0} {
    puts "timing: FAIL, $label view $::env(READBACK_SDC) has no port delay with a reference register"
    exit 1
}
dict for {clock names} $view_references {
    if {[llength [lsort -unique $names]] != 1} {
        fail "$label view counts $clock port delays from [llength [lsort -unique $names]] registers"
    }
    if {![dict exists $signoff_references $clock] || [llength [lsort -unique [dict get $signoff_references $clock]]] != 1} {
        puts "timing: FAIL, $label sign-off SDC $effective_sdc names no single $clock reference register"
        exit 1
    }
    dict set view_references $clock [lindex $names 0]
    dict set signoff_references $clock [lindex [dict get $signoff_references $clock] 0]
}
set count 0
set swapped ""
set rest $view_text
while {[regexp -indices $pattern $rest whole head clock name tail]} {
    set clock_name [string range $rest {*}$clock]
    append swapped [string range $rest 0 [lindex $head 1]] [dict get $signoff_references $clock_name]
    set rest [string range $rest [lindex $tail 0] end]
    incr count
}
append swapped $rest
set swapped_sdc $::env(READBACK_OUTPUT)/${mode}_${corner}_signoff_reference.sdc
set sdc_file [open $swapped_sdc w]
puts -nonewline $sdc_file $swapped
close $sdc_file
puts "timing: $label reading $::env(READBACK_SDC) with the sign-off's reference registers in its $count port delays"
read_sdc $swapped_sdc
puts "timing: $label reading $::env(READBACK_SPEF)"
read_spef $::env(READBACK_SPEF)

# Count the loads on a pin's net
proc loads {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Find a pin or a top-level port by name
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    return $pin
}

# Check the annotation
# A driver without parasitics fails only when its net has a load. The clock tree's dummy loads
# and unused inputs drive nothing and are not annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*)Found \d+ partially} $annotation -> unannotated listing]} {
    fail "$label cannot read report_parasitic_annotation"
    set listing ""
}
set bare 0
foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    set pin [find_pin $name]
    if {$pin eq ""} {
        fail "$label cannot find the unannotated driver $name"
    } elseif {[loads $pin] > 0} {
        fail "$label net of $name has loads but no parasitics"
    } else {
        incr bare
    }
}
puts "timing: $label every loaded net is annotated, $bare drivers without loads"

# Check the ports listed as unused
foreach name $::env(READBACK_UNUSED_PORTS) {
    set pin [find_pin $name]
    if {$pin eq ""} {
        fail "unused port $name is not in the netlist"
    } elseif {[loads $pin] > 0} {
        fail "$name is listed as unused but reaches [loads $pin] pins"
    }
}

# Show what the view's own reference registers change
# The view's port paths differ from those above by the difference in clock arrival between its
# register and the sign-off's: the late arrival for setup and the early arrival for hold.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc clock_arrival {name clock side} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] eq $clock} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathfunc::[dict get {min min max max} $side] {*}$times] * 1e12}]
}
dict for {clock view_name} $view_references {
    set signoff_name [dict get $signoff_references $clock]
    set mean [mean_clock_arrival $clock]
    set arrivals {}
    foreach name [list $view_name $signoff_name] {
        foreach side {min max} {
            set arrival [clock_arrival $name $clock $side]
            if {$arrival eq ""} {
                fail "$label $clock reference register $name has no clock arrival"
                set arrival 0.0
            }
            lappend arrivals $arrival
        }
    }
    lassign $arrivals view_early view_late signoff_early signoff_late
    puts [format "timing: %s %s view counts from %s at %.1f ps (the registers' mean %.1f ps), sign-off from %s; the view's register arrives %+.1f ps late and %+.1f ps early against sign-off's, and the view's port delays move by as much" \
        $label $clock $view_name [expr {($view_early + $view_late) / 2}] $mean $signoff_name \
        [expr {$view_late - $signoff_late}] [expr {$view_early - $signoff_early}]]
}

# Compare with sign-off
set report_file [open $::env(READBACK_SIGNOFF)]
set report [read $report_file]
close $report_file
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(READBACK_OUTPUT)/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(READBACK_OUTPUT)/hold_${mode}_${corner}.rpt
foreach {side check} {max setup min hold} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
    if {![regexp "\"${check}_slack_${mode}_${process}_ns\": (\[-0-9.e]+)" $report -> signoff]} {
        fail "$label has no $check figure in $::env(READBACK_SIGNOFF)"
        continue
    }
    set signoff [expr {$signoff * 1e3}]
    set difference [expr {round(($slack - $signoff) * 10) / 10.0}]
    set line [format "%s %s WNS %+.1f ps, sign-off %+.1f ps, difference %+.1f ps" $label $check $slack $signoff $difference]
    if {abs($difference) > $tolerance_ps} {
        fail "$line, more than $tolerance_ps ps"
    } else {
        puts "timing: $line"
    }
    set path [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts "timing: $label worst $check path ends at [get_full_name [$path pin]]"
}

if {$failures > 0} {
    puts "timing: FAIL $label"
    exit 1
}
puts "timing: PASS $label"
