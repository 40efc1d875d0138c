source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] footprint.tcl]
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
# too, so that the router gives them new access. A cell that only took a
# master of the same footprint (a Vt swap, flow/common.tcl) changes nothing
# that the router sees and is not counted.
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
    if {![dict exists $before $name]} { lappend changed $inst; continue }
    set was [dict get $before $name]
    if {$was ne $now && ![footprint_swap $was $now]} { lappend changed $inst }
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

# PIN SHAPES ON A WORKER LINE
# The detailed router works in windows of global-route cells and cuts each
# wire where a window ends, so the main route leaves wire points on the
# grid's lines. Where such a point lies on the net's own pin shape (the M2
# bars of the scan flops' D, SE and SI pins) and the pin's access point
# lies across the line, the window of the ECO route that holds the point
# takes the pin as a terminal of the net but finds no access point of it
# inside, and stops with DRT-1231. Both stops seen on this design were such
# points. Those nets are stripped too, so that the router routes them anew
# from their access points.
proc transform_point {orient ox oy width height x y} {
    switch $orient {
        R0 { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
        MX { return [list [expr {$ox + $x}] [expr {$oy + $height - $y}]] }
        MY { return [list [expr {$ox + $width - $x}] [expr {$oy + $y}]] }
        R180 { return [list [expr {$ox + $width - $x}] [expr {$oy + $height - $y}]] }
        default { fail "orientation $orient of a cell is not handled" }
    }
}

# The first pin of the net that holds a wire point on a grid line inside
# one of its shapes, other than at its preferred access point, or "".
proc pin_on_grid_line {net candidates} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$iterm getBBox]
        set near {}
        foreach candidate $candidates {
            lassign $candidate layer x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend near $candidate
            }
        }
        if {$near eq {}} continue
        lassign [$inst getLocation] ox oy
        set place [list [$inst getOrient] $ox $oy [$master getWidth] [$master getHeight]]
        set access {}
        foreach ap [$iterm getPrefAccessPoints] {
            lappend access [list [[$ap getLayer] getName] {*}[transform_point {*}$place {*}[$ap getPoint]]]
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                lassign [transform_point {*}$place [$shape xMin] [$shape yMin]] x0 y0
                lassign [transform_point {*}$place [$shape xMax] [$shape yMax]] x1 y1
                if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
                if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
                foreach candidate $near {
                    lassign $candidate point_layer x y
                    if {$point_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                    if {$candidate in $access} continue
                    return "[$inst getName]/[[$iterm getMTerm] getName] $layer ($x, $y)"
                }
            }
        }
    }
    return ""
}

proc strip_grid_line_pins {} {
    set grid [$::block getGCellGrid]
    set xs [dict create]
    foreach x [$grid getGridX] { dict set xs $x 1 }
    set ys [dict create]
    foreach y [$grid getGridY] { dict set ys $y 1 }
    set decoder [odb::dbWireDecoder]
    set points 0
    set stripped {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set candidates {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {[dict exists $xs $x] || [dict exists $ys $y]} {
                lappend candidates [list [[$decoder getLayer] getName] $x $y]
            }
        }
        if {$candidates eq {}} continue
        incr points [llength $candidates]
        set pin [pin_on_grid_line $net $candidates]
        if {$pin eq ""} continue
        lappend stripped "[$net getName] at $pin"
        odb::dbWire_destroy $wire
    }
    puts "eco route: $points wire points on grid lines, [llength $stripped] on a pin shape of their net, those nets stripped"
    foreach line $stripped { puts "  $line" }
}
strip_grid_line_pins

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
