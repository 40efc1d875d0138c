# Bumps sit on a checkerboard of the pitch, half a pitch in from the die
# corner, with VDD where the column and row numbers add up to an even number.
# Each bump feeds every M9 strap of its own net under its pad, at three
# heights. Returns {net {{x y} ...} ...} in um and, in bump_count and
# bump_pads, the bumps of each net and their pad centers.
proc bump_points {block pitch pad} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach net {VDD VSS} {
        set straps($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
        if {[llength $straps($net)] == 0} {
            error "no M9 straps on $net"
        }
        dict set points $net {}
        set ::bump_count($net) 0
        set ::bump_pads($net) {}
    }
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set half [expr {$pad / 2.0}]
    for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
        for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
            set x [expr {($column + 0.5) * $pitch}]
            set y [expr {($row + 0.5) * $pitch}]
            set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            set found 0
            foreach strap $straps($net) {
                lassign $strap x0 x1 y0 y1
                set center [expr {($x0 + $x1) / 2}]
                if {abs($center - $x) > $half} continue
                foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $y0 || $point_y > $y1} continue
                    dict lappend points $net [list $center $point_y]
                    incr found
                }
            }
            if {$found == 0} {
                error "bump at $x $y has no $net strap under its pad"
            }
            incr ::bump_count($net)
            lappend ::bump_pads($net) [list $x $y]
        }
    }
    return $points
}
