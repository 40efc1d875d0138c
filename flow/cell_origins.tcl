# STAGE DATABASES
# Standard cells of each database are counted by the name that the stage
# which added them gave, taps, fill and macros aside. A cell counts in the
# first database that holds it.
set stages $::env(ORIGIN_STAGES)
set report $::env(ORIGIN_REPORT)

source [file join [file dirname [info script]] origins.tcl]

set seen [dict create]
set rows {}
set kinds {}
foreach {label path} $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set counts [dict create]
    set masters [dict create]
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} $master_name]} continue
        incr total
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set kind [origin $name $master_name]
        dict incr counts $kind
        regsub {_ASAP7_75t_} $master_name { } family
        dict incr masters "$kind: [regsub {x[0-9p]+f?(DC)? } $family { }]"
        if {$kind ni $kinds} { lappend kinds $kind }
    }
    lappend rows [list $label $total $counts $masters]
    odb::dbDatabase_destroy $db
}

set handle [open $report w]
puts $handle [format "%-28s %s" "cells first seen in" [join [lmap row $rows {format %10s [lindex $row 0]}] ""]]
foreach kind $kinds {
    set line [format "%-28s" $kind]
    foreach row $rows {
        set counts [lindex $row 2]
        append line [format %10s [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : "-"}]]
    }
    puts $handle $line
}
puts $handle [format "%-28s %s" "cells in the database" [join [lmap row $rows {format %10s [lindex $row 1]}] ""]]
puts $handle ""
puts $handle "by cell family and Vt, where first seen"
foreach row $rows {
    set pairs [lsort -integer -decreasing -index 1 [lmap {key count} [lindex $row 3] {list $key $count}]]
    foreach pair $pairs {
        puts $handle [format "%-10s %-48s %6d" [lindex $row 0] {*}$pair]
    }
}
close $handle
puts [exec cat $report]
