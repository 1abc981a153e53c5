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
# otherwise count into every arc of the clock ports, and without the case analysis on scan_en,
# which would leave that port with no arc. It is read after the parasitics, because the port
# delays refer to the register at the mean clock arrival, which moves once the wires are known.
if {$view in {slow typical fast}} {
    set corner_process [dict create $view [dict get {slow SS typical TT fast FF} $view]]
    read_libraries
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    set sdc_file [open $project_dir/constraints/func.sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    set sdc_text [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
    if {[regsub -all -line {^set_case_analysis 0 \$scan_enable$} $sdc_text {} sdc_text] != 1} {
        error "finish: no case analysis on scan_en in func.sdc to leave out"
    }
    set sdc_file [open $views_dir/func_for_views.sdc w]
    puts $sdc_file $sdc_text
    close $sdc_file
    read_sdc $views_dir/func_for_views.sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name soria_mdr_$view -cell_name soria_mdr $views_dir/soria_mdr_$view.lib
    puts "finish: Liberty view $views_dir/soria_mdr_$view.lib"
    exit
}

# SDC of the shift mode
# The shift SDC names the register nearest the mean clock arrival of each clock, so the session
# must time the registers behind the clock gates, which scan_en at 1 holds open. The sequential
# libraries are read as copies whose clock-gate arcs carry no condition (clock_gate_liberty.tcl);
# with the kit's files those registers have no arrival, and the mean is taken over the rest.
if {$view eq "shift"} {
    source $flow_dir/clock_gate_liberty.tcl
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $corner_process]
    dict for {corner process} $corner_process {
        foreach vt $vt_flavors {
            foreach {group date suffix} $library_files {
                set library $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.$suffix
                if {$group eq "SEQ"} {
                    set copy $build_dir/clock_gate_liberty/[file tail $library]
                    puts "finish: [clock_gate_liberty $library $copy] clock-gate arcs freed in $copy"
                    set library $copy
                }
                read_liberty -corner $corner $library
            }
        }
        foreach sram $sram_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
        }
    }
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    read_sdc $project_dir/constraints/shift.sdc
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

# Copy the parasitics for each corner
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
foreach corner {slow typical fast} {
    file copy -force $build_dir/6_final.spef $views_dir/soria_mdr_$corner.spef
}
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
# The SDC is read again on the extracted parasitics, which move the reference register of the
# port delays.
write_abstract_lef -bloat_occupied_layers $views_dir/soria_mdr.lef
read_sdc $project_dir/constraints/func.sdc
write_sdc -no_timestamp $views_dir/soria_mdr_func.sdc

puts "finish: done"
