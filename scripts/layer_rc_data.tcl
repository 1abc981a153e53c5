# Wire capacitance against length, by net
# Reads a routed stage database, routes it globally again as the route stage does, and writes
# each signal net's estimated and extracted wire capacitance (caps.tsv) and its global and
# detailed route length by layer (lengths.csv) to LAYER_RC_OUT.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {LAYER_RC_DB LAYER_RC_SPEF LAYER_RC_OUT} {
    if {![info exists ::env($variable)]} {
        error "layer_rc: $variable is unset"
    }
}
set out $::env(LAYER_RC_OUT)
file mkdir $out
set ::clock_tree_built 1
load_stage $::env(LAYER_RC_DB)

# Route globally as the route stage does
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing

# Record the estimate
set scene [sta::find_scene slow]
set nets {}
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
        lappend nets $net
    }
}
puts "layer_rc: [llength $nets] signal nets"
set estimated {}
foreach net $nets {
    dict set estimated [get_full_name $net] [sta::Net_wire_capacitance $net $scene max]
}

# Record the extraction
read_spef -corner slow $::env(LAYER_RC_SPEF)
set file [open $out/caps.tsv w]
foreach net $nets {
    set name [get_full_name $net]
    puts $file "$name\t[dict get $estimated $name]\t[sta::Net_wire_capacitance $net $scene max]"
}
close $file

# Record the lengths of both routes
report_wire_length -net [lmap net $nets {get_full_name $net}] -global_route -detailed_route -verbose \
    -file $out/lengths.csv
puts "layer_rc: wrote $out/caps.tsv and $out/lengths.csv"
