# Port list of a Verilog module

# Return a dict of port bit to direction for one module of an RTL or netlist file
# Both the ANSI header of the RTL and the declarations of a netlist are read, the latter only up
# to the first wire, which keeps a large netlist quick. A module without ports, or a name in a
# netlist header without a declaration, is an error.
proc module_ports {file module} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "module $module" $text]
    if {$start < 0} {
        error "$file has no module $module"
    }
    set end [string first endmodule $text $start]
    set wires [string first "\n wire " $text $start]
    if {$wires > 0 && $wires < $end} {
        set end $wires
    }
    set body [string range $text [expr {$start + [string length "module $module"]}] $end]
    regsub -all {//[^\n]*} $body {} body
    set ports {}
    set pattern {\m(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)}
    foreach {match direction msb lsb name} [regexp -all -inline $pattern $body] {
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports $name\[$bit\] $direction
        }
    }
    if {[dict size $ports] == 0} {
        error "$file declares no ports of $module"
    }
    if {[regexp {^\s*\(([^;]*)\)\s*;} $body -> header] && ![string match *input* $header]} {
        foreach name [split [string map {\n {} " " {}} $header] ,] {
            if {![dict exists $ports $name] && ![dict exists $ports $name\[0\]]} {
                error "$file names port $name of $module without declaring it"
            }
        }
    }
    return $ports
}
