# soria_mdr functional mode
# Units are ps and fF, as in the ASAP7 libraries.

# compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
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
set sample_inputs [get_ports {adc_valid adc_data[*]}]
set aligned_outputs [get_ports {aln_valid aln_data[*]}]
set result_outputs [get_ports {res_valid res_data[*]}]
set result_ready [get_ports res_ready]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_input [get_ports {scan_in[8]}]
set fabric_scan_output [get_ports {scan_out[8]}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# converter interface, west edge
set_input_delay {*}$clk_arrival -max 350 $sample_inputs
set_input_delay {*}$clk_arrival -min 0 $sample_inputs

# aligned stream and results, east edge
set_output_delay {*}$clk_arrival -max 400 $aligned_outputs
set_output_delay {*}$clk_arrival -min 0 $aligned_outputs
set_output_delay {*}$clk_arrival -max 500 $result_outputs
set_output_delay {*}$clk_arrival -min 0 $result_outputs
set_input_delay {*}$clk_arrival -max 500 $result_ready
set_input_delay {*}$clk_arrival -min 0 $result_ready

# AHB-Lite and interrupt, north edge
set_input_delay {*}$hclk_arrival -max 1800 $bus_inputs
set_input_delay {*}$hclk_arrival -min 0 $bus_inputs
set_output_delay {*}$hclk_arrival -max 1800 $bus_outputs
set_output_delay {*}$hclk_arrival -min 0 $bus_outputs

# scan
# scan_en is held at 0 in functional use and changes only in test. The shift constraints hold
# it at 1, so neither mode times it, and scripts/check_scan_enable.tcl times its arrival at every
# scan-enable and clock-gate enable pin at the 200 MHz shift clock instead. Holding it here keeps
# the functional repair on the functional paths. With it free, 7,276 scan-enable pins took
# repair's effort and left the data paths 23 ps short.
set_case_analysis 0 $scan_enable
set_input_delay {*}$clk_arrival -max 500 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 500 $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs
set_input_delay {*}$hclk_arrival -max 1800 $fabric_scan_input
set_input_delay {*}$hclk_arrival -min 0 $fabric_scan_input
set_output_delay {*}$hclk_arrival -max 1800 $fabric_scan_output
set_output_delay {*}$hclk_arrival -min 0 $fabric_scan_output

# resets
# rst_n and hresetn are asynchronous and each enters a two-flop synchronizer. Each gets a zero
# arrival on its own clock only so that its path is timed at all. The bound of one clk period
# keeps the pin-to-first-stage wire short, and hold has no meaning for them.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$hclk_arrival 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clk and hclk crossings
# The clocks are asynchronous. Each crossing goes through a toggle synchronizer with its data held
# stable, so the paths are bounded to one clk period instead of being timed, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
