# Liberty read-back

source [file join [file dirname [file normalize [info script]]] readback_ports.tcl]
set liberty $::env(READBACK_LIBERTY)
set view [file rootname [file tail $liberty]]
set failures 0

proc fail {message} {
    global failures view
    puts "liberty: FAIL, $view $message"
    incr failures
}

# Check the inputs
foreach file [list $liberty $::env(READBACK_NETLIST)] {
    if {![file exists $file]} {
        puts "liberty: FAIL, no file $file"
        exit 1
    }
}

# Read the view
puts "liberty: reading $liberty"
read_liberty $liberty
set libraries [sta::liberty_library_iterator]
set library [$libraries next]
$libraries finish
set cell [$library find_liberty_cell soria_mdr]
if {$cell eq "NULL"} {
    puts "liberty: FAIL, $view has no cell soria_mdr"
    exit 1
}

# Collect the port bits
# write_timing_model gives VDD and VSS as plain input pins, so they are told apart by name.
set supplies {VDD VSS}
set bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port name] in $supplies} {
        continue
    }
    if {![$port is_bus]} {
        dict set bits [$port name] [sta::liberty_port_direction $port]
        continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
        set member [$members next]
        dict set bits [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
}
$ports finish

# Compare with the netlist
set netlist_ports [module_ports $::env(READBACK_NETLIST) soria_mdr]
puts "liberty: $view has [dict size $bits] signal pins, the netlist [dict size $netlist_ports] ports"
dict for {name direction} $netlist_ports {
    if {![dict exists $bits $name]} {
        fail "has no pin $name"
    } elseif {[dict get $bits $name] ne $direction} {
        fail "pin $name is [dict get $bits $name], the port is $direction"
    }
}
foreach name [dict keys $bits] {
    if {![dict exists $netlist_ports $name]} {
        fail "pin $name is no port of the netlist"
    }
}

# Check the clock pins
set clocks {clk hclk}
foreach name $clocks {
    if {![dict exists $bits $name] || ![get_property [get_lib_pins [$library name]/soria_mdr/$name] is_clock]} {
        fail "$name is no clock pin"
    }
}

# Sort the arcs by pin
# An input needs a setup or hold check and an output a clock-to-output arc, each from clk or hclk.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] eq "NULL" || [[$arc_set from] name] ni $clocks} {
        continue
    }
    dict lappend arcs [[$arc_set to] name] [$arc_set role]
}
set unused $::env(READBACK_UNUSED_PORTS)
dict for {name direction} $bits {
    if {$name in $clocks} {
        continue
    }
    set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set found 0
    foreach role $roles {
        if {$role in $wanted} {
            incr found
        }
    }
    if {$found == 0 && $name in $unused} {
        puts "liberty: $view $name has no arc and is listed as unused"
    } elseif {$found == 0} {
        fail "$name has no timing arc"
    }
}

# Instantiate the view to read its arc values
set wrapper $::env(READBACK_OUTPUT)/wrapper_$view.v
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {$name in $supplies} {
        continue
    }
    set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] {}] : ""}]
    lappend names $name
    lappend declarations "[sta::liberty_port_direction $port] $range $name;"
    lappend connections ".$name\($name\)"
}
$ports finish
set handle [open $wrapper w]
puts $handle "module wrapper ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "soria_mdr u_macro ([join $connections {, }]);"
puts $handle endmodule
close $handle
read_verilog $wrapper
link_design wrapper

# Create the clocks of the specification, in ps
set periods {clk 1000 hclk 4000}
dict for {name period} $periods {
    create_clock -name $name -period $period [get_ports $name]
}

# Take the mean clock arrival inside as the midpoint of the view's clock tree path
sta::redirect_string_begin
report_clock_latency -include_internal_latency
set latency_report [sta::redirect_string_end]
set tree {}
set clock ""
set edge ""
foreach line [split $latency_report \n] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^(rise|fall) -> } $line -> edge
    if {$edge eq "rise" && ![dict exists $tree $clock]
            && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $line -> early late]} {
        dict set tree $clock [expr {($early + $late) / 2}]
        puts [format "liberty: %s %s clock tree path %.1f to %.1f ps" $view $clock $early $late]
    }
}
foreach name $clocks {
    if {![dict exists $tree $name]} {
        fail "has no clock tree path for $name"
        dict set tree $name 0.0
    }
}

# Collect the arc values of one pin, in ps
proc pin_arcs {name} {
    set found {}
    set vertex [lindex [[get_pins u_macro/$name] vertices] 0]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {setup hold {Reg Clk to Q}}} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            foreach delay [$edge arc_delays $arc] {
                dict lappend found $role [expr {$delay * 1e12}]
            }
        }
    }
    $edges finish
    return $found
}

# Print the port timing against the budgets
# Budgets count from the mean clock arrival at the registers, a minimum delay of 0 outside
# included. A margin is what is left of the period once the budget and the view's own time are
# taken, before clock uncertainty.
set groups {
    samples {adc_valid adc_data*} clk 350
    aligned {aln_valid aln_data*} clk 400
    results {res_valid res_data*} clk 500
    ready {res_ready} clk 500
    bus {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq} hclk 1800
    resets {rst_n hresetn} {} {}
    scan {scan_en scan_in* scan_out*} {} {}
}
proc in_group {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

puts "liberty: $view margins count from the midpoint of the clock tree path, before clock uncertainty"
set grouped {}
foreach {group patterns clock budget} $groups {
    foreach direction {input output} {
        set values {}
        set count 0
        dict for {name pin_direction} $bits {
            if {$pin_direction ne $direction || ![in_group $name $patterns]} {
                continue
            }
            dict set grouped $name 1
            incr count
            dict for {role delays} [pin_arcs $name] {
                dict lappend values $role {*}$delays
            }
        }
        if {$count == 0} {
            continue
        }
        set line [format "liberty: %s %-7s %-3s %3d pins" $view $group [string range $direction 0 2] $count]
        set period [expr {$clock eq "" ? 0 : [dict get $periods $clock]}]
        set inside [expr {$clock eq "" ? 0 : [dict get $tree $clock]}]
        if {[dict exists $values setup]} {
            set setup [tcl::mathfunc::max {*}[dict get $values setup]]
            append line [format ", setup %.1f ps" $setup]
            if {$budget ne ""} {
                append line [format " (margin %+.1f ps at %d ps outside)" [expr {$period - $inside - $budget - $setup}] $budget]
            }
        }
        if {[dict exists $values hold]} {
            set hold [tcl::mathfunc::max {*}[dict get $values hold]]
            append line [format ", hold %.1f ps" $hold]
            if {$budget ne ""} {
                append line [format " (margin %+.1f ps)" [expr {$inside - $hold}]]
            }
        }
        if {[dict exists $values {Reg Clk to Q}]} {
            set delays [dict get $values {Reg Clk to Q}]
            set slowest [tcl::mathfunc::max {*}$delays]
            set fastest [tcl::mathfunc::min {*}$delays]
            append line [format ", clock to output %.1f to %.1f ps" $fastest $slowest]
            if {$budget ne ""} {
                append line [format " (margin %+.1f ps at %d ps outside, hold margin %+.1f ps)" \
                    [expr {$period + $inside - $budget - $slowest}] $budget [expr {$fastest - $inside}]]
            }
        }
        if {$budget eq ""} {
            append line ", no budget"
        }
        puts $line
    }
}
foreach name [dict keys $bits] {
    if {$name ni $clocks && ![dict exists $grouped $name]} {
        fail "pin $name is in no port group"
    }
}

if {$failures > 0} {
    puts "liberty: FAIL $view"
    exit 1
}
puts "liberty: PASS $view"
