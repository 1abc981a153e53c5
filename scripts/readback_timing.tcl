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
puts "timing: $label reading [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}

# Read the views
puts "timing: $label reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design -no_black_boxes soria_mdr
puts "timing: $label reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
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

# Show where the port delays count from
# The SDC's port delays count from the clock arrival at a reference register, which the flow chose
# to lie near the mean of all registers. The mean comes from the sign-off helper that the source
# constraints use, so a port path that differs from sign-off can be traced to its reference.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc_file [open $::env(READBACK_SDC)]
set references [regexp -all -inline {get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_file]]
close $sdc_file
set pairs {}
foreach {match clock name} $references {
    dict set pairs [list $clock $name] 1
}
foreach pair [dict keys $pairs] {
    lassign $pair clock name
    set mean [mean_clock_arrival $clock]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] $clock]
    set arrival [expr {[lindex $arrival 1] * 1e12}]
    puts [format "timing: %s %s ports count from %s at %.1f ps, the registers' mean is %.1f ps (%+.1f ps)" \
        $label $clock $name $arrival $mean [expr {$arrival - $mean}]]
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
