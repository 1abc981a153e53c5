# Scan-enable timing in the shift mode

set script [file normalize [info script]]

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# The setup run at the slow corner starts the hold run at the fast corner, whose lines carry "fast".
set corner [setting CHECK_SCAN_ENABLE_CORNER slow]
set check [dict get {slow max fast min} $corner]
set prefix [dict get {slow "scan_enable:" fast "scan_enable: fast"} $corner]

# Print the failure and stop
proc fail {message} {
    global corner prefix
    puts [expr {$corner eq "slow" ? "scan_enable: FAIL, $message" : "$prefix failed, $message"}]
    exit 1
}

set failed [catch {
    source [file join [file dirname $script] .. flow settings.tcl]
    set_thread_count 4

    # Find the inputs
    set database [file normalize [setting CHECK_DATABASE $project_dir/build/flow/6_final.odb]]
    set spef [setting CHECK_SPEF [file rootname $database].spef]
    set work [setting CHECK_SCAN_ENABLE_WORK $project_dir/build/checks/scan_enable]
    set period [setting CHECK_SCAN_ENABLE_PERIOD_PS 5000]
    if {![file exists $database]} {
        fail "no database $database"
    }
    if {$spef ne "none" && ![file exists $spef]} {
        fail "no parasitics $spef, give CHECK_SPEF=none to time without them"
    }
    file mkdir $work/$corner

    # Read this corner's libraries
    # The sequential files are read as copies whose clock-gate arcs carry no condition, as for the
    # shift SDC view. With the kit's files the registers behind the clock gates have no clock.
    source $flow_dir/clock_gate_liberty.tcl
    source $platform_dir/liberty_suppressions.tcl
    set process [dict get {slow SS fast FF} $corner]
    foreach vt $vt_flavors {
        foreach {group date suffix} $library_files {
            set library $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.$suffix
            if {$group eq "SEQ"} {
                clock_gate_liberty $library $work/$corner/[file tail $library]
                set library $work/$corner/[file tail $library]
            }
            read_liberty $library
        }
    }
    foreach sram $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }

    # Read the database
    puts "$prefix reading $database"
    read_db $database
    set block [ord::get_db_block]

    # Open one scan flop's enable for the demonstration
    if {[setting CHECK_SCAN_ENABLE_BREAK ""] eq "pin"} {
        set flops [get_cells -filter "ref_name =~ SDFH*" *]
        set victim [sta::sta_to_db_inst [lindex $flops [expr {[llength $flops] / 2}]]]
        [$victim findITerm SE] disconnect
        puts "$prefix opened [$victim getName]/SE"
    }

    # Read the parasitics
    if {$spef eq "none"} {
        puts "$prefix note: CHECK_SPEF=none, so the wires have no parasitics"
    } else {
        puts "$prefix reading $spef"
        read_spef $spef
    }

    # Read the shift constraints without the constant on scan_en
    # The clocks are propagated once clk drives a tree rather than its thousands of sinks directly.
    # A copy of shift.sdc is read instead of unset_case_analysis after it, because the copy also
    # takes the demonstration's period and a changed line stops the check.
    set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100}]
    set sdc_file [open $project_dir/constraints/shift.sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    if {[regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $sdc_text {} sdc_text] != 1} {
        fail "shift.sdc has no single case analysis on scan_en to lift"
    }
    if {[regsub -all {create_clock (-name \w+) -period 5000 } $sdc_text "create_clock \\1 -period $period " sdc_text] != 2} {
        fail "shift.sdc does not give clk and hclk the 5000 ps period"
    }

    # Time scan_en against hclk too
    # shift.sdc gives scan_en its 2,000 ps on clk only, and the paths to the fabric registers then
    # fall under the clk to hclk bound of 1,000 ps. scan_en gets the same delay on hclk, and the
    # crossings are cut for it.
    append sdc_text {
# scan enable on the fabric clock
set_input_delay {*}$hclk_arrival -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_arrival -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}
    set sdc_file [open $work/$corner/shift_scan_enable.sdc w]
    puts -nonewline $sdc_file $sdc_text
    close $sdc_file
    read_sdc $work/$corner/shift_scan_enable.sdc
    puts "$prefix shift clocks at $period ps, [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

    # Collect the enable pins
    set expected {}
    foreach {kind pattern} {"SDFH SE" SDFH* "ICG SE" ICG*} {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "name == SE"] {
            dict set expected [get_full_name $pin] $kind
        }
        set total($kind) [dict size [dict filter $expected value $kind]]
        puts "$prefix $total($kind) $kind pins in the block"
        if {$total($kind) == 0} {
            fail "the block has no $kind pin"
        }
    }

    # Time every path from scan_en
    # The path ends are read in one pass, because the next search frees them.
    set side [dict get {max setup min hold} $check]
    set reached {}
    set found {}
    set drivers {}
    set worst {}
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $check -unconstrained \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set name [get_full_name $pin]
        if {[$end is_unconstrained]} {
            puts "$prefix unconstrained path end $name"
            continue
        }
        set kind "[get_name [[$pin instance] cell]]/[$pin port_name]"
        if {[dict exists $expected $name]} {
            set kind [dict get $expected $name]
        }
        if {![dict exists $found $name]} {
            dict incr reached $kind
        }
        dict set found $name 1
        dict unset expected $name
        set path [$end path]
        foreach pin [$path pins] {
            if {[$pin is_driver]} {
                dict set drivers [get_full_name $pin] 1
            }
        }
        set slack [expr {[$end slack] * 1e12}]
        lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
        lappend delays [expr {[lindex $arrivals end] - [[$path start_path] arrival] * 1e12}]
        set clock [get_name [$end target_clk]]
        dict incr ends $clock
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack $name]
        }
    }
    if {![dict size $worst]} {
        fail "no timed path from scan_en"
    }
    dict for {clock pair} $worst {
        puts [format "%s %s %d path ends, worst %s slack %.1f ps at %s" $prefix $clock [dict get $ends $clock] $side {*}$pair]
    }
    set slack [tcl::mathfunc::min {*}[lmap {clock pair} $worst {lindex $pair 0}]]
    set arrival [tcl::mathfunc::$check {*}$arrivals]
    set delay [tcl::mathfunc::$check {*}$delays]
    puts [format "%s %s arrival %.1f ps, %.1f ps after the port" $prefix [dict get {max latest min earliest} $check] $arrival $delay]

    # Check that every enable pin is timed
    set problems {}
    dict for {name kind} $expected {
        puts "$prefix untimed $kind pin $name"
    }
    foreach kind {"SDFH SE" "ICG SE"} {
        set missing [dict size [dict filter $expected value $kind]]
        if {$missing} {
            lappend problems "$missing of $total($kind) $kind pins untimed"
        }
    }
    set counts [join [lmap {kind count} $reached {
        expr {[info exists total($kind)] ? "$count/$total($kind) $kind" : "$count $kind"}
    }] ", "]

    # Check the annotation of the scan_en tree
    if {$spef ne "none"} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found \d+ unannotated drivers\.?\n(.*)Found \d+ partially} $annotation -> listing]} {
            fail "cannot read report_parasitic_annotation"
        }
        set bare [lmap name [split [string trim $listing] \n] {
            if {![dict exists $drivers [string trim $name]]} continue
            string trim $name
        }]
        puts "$prefix [dict size $drivers] drivers on the scan_en tree, [llength $bare] without parasitics"
        if {[llength $bare]} {
            lappend problems "[llength $bare] scan_en tree drivers without parasitics, first [lindex $bare 0]"
        }
    }
    # Judge setup only
    # Hold at FF is reported, not judged. The shift constraints give scan_en no minimum delay
    # against hclk, and the 0 ps that this check takes there is its own assumption.
    if {$slack < 0 && $corner eq "slow"} {
        lappend problems [format "worst %s slack %.1f ps" $side $slack]
    }

    # Report the hold run
    if {$corner eq "fast"} {
        puts [format "%s hold slack %.1f ps" $prefix $slack]
        if {[llength $problems]} {
            fail [join $problems ", "]
        }
        exit 0
    }

    # Time hold at the fast corner in a run of its own
    # With both corners loaded in one run, a scene can take the other corner's delays.
    set ::env(CHECK_SCAN_ENABLE_CORNER) fast
    puts "scan_enable: timing hold at the fast corner"
    set hold_status [catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit $script 2>@1} hold_log]
    puts [join [lsearch -all -inline -regexp [split $hold_log \n] {^scan_enable: fast }] \n]
    set hold -
    regexp -line {^scan_enable: fast hold slack (-?[0-9.]+) ps$} $hold_log -> hold
    if {[regexp -line {^scan_enable: fast failed, (.*)$} $hold_log -> reason]} {
        lappend problems "at FF $reason"
    } elseif {$hold_status || $hold eq "-"} {
        lappend problems "the hold run stopped: [lindex [split [string trim $hold_log] \n] end]"
    }

    # Report the result
    set figures [format "setup slack %.1f ps, arrival %.1f ps (%.1f ps after the port), hold slack %s ps at FF (reported), pins %s" \
        $slack $arrival $delay $hold $counts]
    if {[llength $problems]} {
        fail "[join $problems ", "]; $figures"
    }
    puts "scan_enable: PASS, $figures"
} message]
if {$failed} {
    puts $errorInfo
    fail "Tcl error: [lindex [split $message \n] 0]"
}
