# Abstract LEF read-back

source [file join [file dirname [file normalize [info script]]] readback_ports.tcl]
set failures 0

proc fail {message} {
    global failures
    puts "lef: FAIL, $message"
    incr failures
}

# Check the inputs
foreach name {READBACK_TECH_LEF READBACK_LEF READBACK_RTL READBACK_NETLIST READBACK_PG_NETLIST} {
    if {![file exists $::env($name)]} {
        puts "lef: FAIL, no file $::env($name)"
        exit 1
    }
}

# Read the technology, then the abstract
puts "lef: reading $::env(READBACK_LEF)"
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster soria_mdr]
if {$master eq "NULL"} {
    puts "lef: FAIL, the abstract has no macro soria_mdr"
    exit 1
}

# Check the class and the size
lassign $::env(READBACK_DIE) die_width die_height
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "lef: class %s, size %.3f x %.3f um" [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "size differs from the die of $die_width x $die_height um"
}

# Compare the pins with the RTL and the netlist
set rtl_ports [module_ports $::env(READBACK_RTL) soria_mdr]
set netlist_ports [module_ports $::env(READBACK_NETLIST) soria_mdr]
set pg_ports [module_ports $::env(READBACK_PG_NETLIST) soria_mdr]
puts "lef: [dict size $rtl_ports] RTL ports, [dict size $netlist_ports] netlist ports, [dict size $pg_ports] with supplies"
set expected [dict merge $rtl_ports $netlist_ports]
dict for {name direction} $expected {
    if {![dict exists $netlist_ports $name]} {
        fail "RTL port $name is not in the netlist"
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no pin"
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
        fail "pin $name is [$mterm getIoType], the port is $direction"
    }
}

# Compare with the netlist with supplies
dict for {name direction} $pg_ports {
    if {![dict exists $expected $name] && $name ni {VDD VSS}} {
        fail "port $name of the netlist with supplies is not in the netlist"
    }
}
foreach name [concat [dict keys $expected] VDD VSS] {
    if {![dict exists $pg_ports $name]} {
        fail "the netlist with supplies has no port $name"
    }
}

# Sort the signal pins by edge
# A pin belongs to the edge its shapes lie nearest. The project places the samples on the west
# edge, the aligned stream and the results on the east edge and every other signal on the north.
set edges {west {} east {} north {} south {}}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected $name]} {
        fail "pin $name is no port of the RTL or the netlist"
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} {
        fail "pin $name has no shapes"
        continue
    }
    set box [lindex $boxes 0]
    set distances [list \
        [$box xMin] west \
        [expr {[$master getWidth] - [$box xMax]}] east \
        [$box yMin] south \
        [expr {[$master getHeight] - [$box yMax]}] north]
    set edge [lindex [lsort -integer -stride 2 $distances] 1]
    dict lappend edges $edge [list $name [[$box getTechLayer] getName]]
    switch -glob $name {
        adc_* {set wanted west}
        aln_* - res_* {set wanted east}
        default {set wanted north}
    }
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not the $wanted"
    }
}
dict for {edge pins} $edges {
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    puts [format "lef: %-5s %3d signal pins on %s" $edge [llength $pins] [expr {[llength $layers] ? [join $layers ", "] : "no layer"}]]
}

# Check the supply pins
set supply_layers {}
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fail "no $type pin $name"
        continue
    }
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
    set shapes [llength [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    puts "lef: $name has $shapes shapes on [join $layers {, }]"
    if {"M9" ni $layers} {
        fail "$name has no shape on M9"
    }
    lappend supply_layers {*}$layers
}

# Check the obstructions
# Every routing layer up to the supply pins' top layer carries wires of the block, so each must
# be obstructed.
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "lef: obstructions on [join $obstructed {, }]"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] ni $obstructed} {
        fail "routing layer [$layer getName] has no obstruction"
    }
    if {[$layer getName] in $supply_layers} {
        break
    }
}

if {$failures > 0} {
    puts "lef: FAIL"
    exit 1
}
puts "lef: PASS"
