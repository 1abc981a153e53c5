# soria_mdr placement repair
source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/6_place.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100

# Connect the new cells' supplies
connect_supplies

report_design_area
write_db $build_dir/7_repair.odb
puts "repair: done"
