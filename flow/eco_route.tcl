source [file join [file dirname [info script]] common.tcl]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "eco_route"}]

# DETAILED ROUTE OF THE ECO
# The ECO sessions stripped the wires of every net they touched and left
# global routes for them in the database. The router keeps the other wires
# and routes those nets, and the stage fails on any violation left.
read_corner_libraries {SS}
open_database $::env(ECO_IN)
set_layers

proc strip_instance {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# NEIGHBOURS OF CHANGED CELLS
# The router finds a pin's access points with its neighbours in the row in
# view. Beside a new, moved or resized cell, a pin of an untouched net can
# lose the point that its old wire ends on, and the router then stops
# (DRT-1231). The cells that the ECO changed are found against the routed
# database before it, and the nets of their row neighbours are stripped
# too, so that the router gives them new access.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set before [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $base_db
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [lindex [$inst getLocation] 1] $inst
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
}
set reach [expr {round(0.5 * $dbu)}]
set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    foreach other [dict get $rows [lindex [$inst getLocation] 1]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high} {
            dict set neighbours [$other getName] $other
        }
    }
}
set stripped 0
dict for {name inst} $neighbours { incr stripped [strip_instance $inst] }
puts "eco route: [llength $changed] cells changed, [dict size $neighbours] row neighbours, $stripped more nets stripped"

proc unrouted_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}
# A pin that still has no access point stops the router with DRT-1231,
# also on nets that the ECO did not touch. Such pins are written to a file
# and the session ends with code 3. The make recipe then starts a new session,
# which strips every net of those pins' cells before routing.
set no_access_file $out_dir/${step}_no_access.txt
set no_access {}
if {[file exists $no_access_file]} {
    set handle [open $no_access_file]
    set no_access [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach pin_inst $no_access {
    set inst [$block findInst $pin_inst]
    if {$inst eq "NULL"} { fail "$pin_inst had no access point in an earlier session and is not found" }
    puts "eco route: $pin_inst had no access point in an earlier session, [strip_instance $inst] nets of its cell stripped"
}
puts "eco route: [unrouted_nets] nets to route"

utl::teeStringBegin
set status [catch {
    detailed_route -output_drc $out_dir/${step}_drc.rpt -output_maze $out_dir/${step}_maze.log \
        -droute_end_iter 64 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$status} {
    set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $output]
    if {[llength $pins] == 0} { fail "detailed route stopped: $message" }
    set handle [open $no_access_file a]
    foreach {line pin_inst} $pins {
        if {$pin_inst in $no_access} { close $handle; fail "detailed route stopped again at $pin_inst: $message" }
        puts $handle $pin_inst
        puts "eco route: $pin_inst had no access point"
    }
    close $handle
    exit 3
}
elapsed "detailed route"
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
set left [unrouted_nets]
write_db $::env(ECO_OUT)
if {$violations > 0 || $left > 0} {
    fail "the ECO route left $violations violations and $left nets without wires"
}
