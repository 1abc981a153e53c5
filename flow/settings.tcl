# soria_mdr flow settings

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
    set build_dir $project_dir/build/flow
}
# FLOW_HOME names the OpenROAD-flow-scripts flow folder, whose platforms/asap7 holds the kit's views.
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    error "FLOW_HOME is unset: set it to the OpenROAD-flow-scripts flow folder (the one that holds platforms/asap7)"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![file isdirectory $platform_dir]} {
    error "FLOW_HOME=$::env(FLOW_HOME) has no platforms/asap7"
}
set synth_dir $build_dir/orfs/results/asap7/soria_mdr/base
set synth_report $build_dir/orfs/reports/asap7/soria_mdr/base/synth_stat.txt

set_thread_count 12

# libraries by corner
set vt_flavors {LVT RVT SLVT}
set library_files {
    AO      211120 lib.gz
    INVBUF  220122 lib.gz
    OA      211120 lib.gz
    SIMPLE  211120 lib.gz
    SEQ     220123 lib
}
set corner_process {slow SS fast FF}
set sram_masters {fakeram_256x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# floorplan targets
set target_utilization 0.54
set target_aspect 1.6

# outline fixed at RTL freeze: 511 rows of 4,112 sites, a core of 222.048 x 137.970 um and a die of
# 224.208 x 140.130 um (31,418 um2), from the frozen netlist's 54% starting utilization (run r04)
set frozen_core_rows 511
set frozen_core_sites 4112
set core_margin 1.08
set scan_area_increase 0.0729
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_top_layer M9

# placement
set place_density 0.62

# Read the liberty views for both corners, so that setup is repaired at SS and hold can be
# judged at FF from the same session.
proc read_libraries {} {
    global platform_dir vt_flavors library_files corner_process sram_masters
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $corner_process]
    dict for {corner process} $corner_process {
        foreach vt $vt_flavors {
            foreach {group date suffix} $library_files {
                read_liberty -corner $corner \
                    $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.$suffix
            }
        }
        foreach sram $sram_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
        }
    }
}

# Load a stage database with both corners, the wire models and the mode's constraints.
proc load_stage {database {mode func}} {
    global platform_dir project_dir dont_use_cells signal_layers clock_layers
    read_libraries
    read_db $database
    read_sdc $project_dir/constraints/$mode.sdc
    source $platform_dir/setRC.tcl
    # The platform's layer capacitance read 13 to 30% below extraction on the long M5 to M7 nets
    # of this block's critical paths (run r10), so the estimate takes values fitted to extraction.
    global flow_dir
    source $flow_dir/layer_rc.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    }
}

# Tie every supply pin to its net, cells added by repair included.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
