# soria_mdr scan shift mode
# Units are ps and fF, as in the ASAP7 libraries.

# scan enable
# Shift holds scan_en at 1, so every flop takes SI, every clock gate passes its clock and every
# SRAM chip enable is low. No path from scan_en is timed here; the scan-enable check
# (scripts/check_scan_enable.tcl) lifts this constant and times its arrival at the enable pins.
set_case_analysis 1 [get_ports scan_en]

# compute clock, shifting chains 0 to 7
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, shifting chain 8
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port groups
set clock_ports [get_ports {clk hclk}]
set reset_ports [get_ports {rst_n hresetn}]
set compute_inputs [get_ports {adc_valid adc_data[*] res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_outputs [get_ports {aln_valid aln_data[*] res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[8]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[8]}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# compute clock ports
set_input_delay {*}$clk_arrival -max 2000 $compute_inputs
set_input_delay {*}$clk_arrival -min 0 $compute_inputs
set_output_delay {*}$clk_arrival -max 2000 $compute_outputs
set_output_delay {*}$clk_arrival -min 0 $compute_outputs

# fabric clock ports
set_input_delay {*}$hclk_arrival -max 2000 $fabric_inputs
set_input_delay {*}$hclk_arrival -min 0 $fabric_inputs
set_output_delay {*}$hclk_arrival -max 2000 $fabric_outputs
set_output_delay {*}$hclk_arrival -min 0 $fabric_outputs

# resets
# rst_n and hresetn are asynchronous and each enters a two-flop synchronizer. Each gets a zero
# arrival on its own clock only so that its path is timed at all. The bound is the same wire
# bound as in the functional mode, and hold has no meaning for them.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$hclk_arrival 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clk and hclk crossings
# The clocks stay asynchronous in shift and no chain crosses between them. The functional
# crossings keep the same one-clk-period bound as in the functional mode, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
