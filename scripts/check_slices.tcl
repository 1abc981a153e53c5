# Slice placement check

# Input database and slice sites
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/flow/6_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
set table [file join [file dirname $database] slices.tsv]
if {[info exists ::env(CHECK_SLICES)]} {
    set table $::env(CHECK_SLICES)
}
set limit_um 2.0

foreach file [list $database $table] {
    if {![file exists $file]} {
        puts "slices: FAIL, no file $file"
        exit 1
    }
}
puts "slices: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the slice sites
puts "slices: reading $table"
set file [open $table]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {[lindex $lines 0] ne "register\tinstance\tx_um\ty_um"} {
    puts "slices: FAIL, $table does not start with the header 'register instance x_um y_um'"
    exit 1
}
set sites {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]]} {
        puts "slices: FAIL, line $number of $table cannot be read: $line"
        exit 1
    }
    lappend sites $fields
}
if {![llength $sites]} {
    puts "slices: FAIL, $table lists no register"
    exit 1
}

# Measure each register against its site
# Both the site and the instance location are the lower left corner of the cell.
set distances {}
set worst {}
set over 0
set problems 0
foreach site $sites {
    lassign $site register name x_um y_um
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "slices: FAIL $name ($register) is not in the database"
        incr problems
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        puts "slices: FAIL $name ($register) is not placed"
        incr problems
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - $x_um, $y / double($dbu) - $y_um)}]
    lappend distances [list $distance $register $name]
    if {$distance > $limit_um} {
        incr over
    }
    if {![dict exists $worst $register] || $distance > [lindex [dict get $worst $register] 0]} {
        dict set worst $register [list $distance $name]
    }
}

# Report the worst registers and each slice
set distances [lsort -real -decreasing -index 0 $distances]
puts "slices: worst distances"
foreach entry [lrange $distances 0 9] {
    lassign $entry distance register name
    puts [format "slices:   %7.3f um  %s" $distance $name]
}
puts "slices: worst distance in each slice"
dict for {register entry} $worst {
    puts [format "slices:   %7.3f um  %s" [lindex $entry 0] $register]
}

set measured [llength $distances]
set largest [expr {$measured ? [lindex $distances 0 0] : 0.0}]
if {$problems || $over} {
    puts [format "slices: FAIL, %d of %d registers more than %.1f um from their sites, %d missing or unplaced, worst %.3f um" \
        $over [llength $sites] $limit_um $problems $largest]
    exit 1
}
puts [format "slices: PASS, %d registers within %.1f um of their sites, worst %.3f um" $measured $limit_um $largest]
