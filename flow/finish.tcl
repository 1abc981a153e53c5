# soria_mdr finishing and views
# Without FLOW_VIEW this fills the rows and writes the final database, netlists, parasitics,
# abstract and functional SDC. FLOW_VIEW=slow, typical or fast writes that corner's Liberty view,
# and FLOW_VIEW=shift the SDC of the shift mode.
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set view ""
if {[info exists ::env(FLOW_VIEW)]} {
    set view $::env(FLOW_VIEW)
}
set views_dir $build_dir/views
file mkdir $views_dir

# Liberty view of one corner
# Only that corner's libraries are loaded, because with several the fast view takes the slow
# clock-to-output. The SDC is read without set_driving_cell, which write_timing_model would
# otherwise count into every arc of the clock ports.
if {$view in {slow typical fast}} {
    set corner_process [dict create $view [dict get {slow SS typical TT fast FF} $view]]
    read_libraries
    read_db $build_dir/6_final.odb
    set sdc_file [open $project_dir/constraints/func.sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    set sdc_file [open $views_dir/func_no_drivers.sdc w]
    puts $sdc_file [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
    close $sdc_file
    read_sdc $views_dir/func_no_drivers.sdc
    read_spef $build_dir/6_final.spef
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name soria_mdr_$view -cell_name soria_mdr $views_dir/soria_mdr_$view.lib
    puts "finish: Liberty view $views_dir/soria_mdr_$view.lib"
    exit
}

# SDC of the shift mode
if {$view eq "shift"} {
    load_stage $build_dir/6_final.odb shift
    write_sdc -no_timestamp $views_dir/soria_mdr_shift.sdc
    puts "finish: SDC $views_dir/soria_mdr_shift.sdc"
    exit
}

load_stage $build_dir/12_eco.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach flavour {L R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
connect_supplies

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Write the netlists
# The netlist without supplies leaves out the taps and fillers. The one with supplies keeps the
# taps, which tie the wells.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells [concat $physical TAPCELL_ASAP7_75t_L] $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build_dir/6_final_pg.v

# Extract the parasitics
# ASAP7 has one set of extraction rules, so the same SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "finish: %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# Write the abstract and the functional SDC
write_abstract_lef -bloat_occupied_layers $views_dir/soria_mdr.lef
write_sdc -no_timestamp $views_dir/soria_mdr_func.sdc

puts "finish: done"
