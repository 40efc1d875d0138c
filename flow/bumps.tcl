read_db $::env(FLOW_DIR)/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

# M9 straps of each supply net as {x_min x_max y_min y_max} in microns
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $straps($name)] == 0} {
        error "no M9 straps on $name"
    }
    set points($name) {}
}

# Bumps sit on a checkerboard of the pitch, half a pitch in from the die
# corner, with VDD where the column and row numbers add up to an even number.
# Each bump feeds every M9 strap of its own net under its pad, at three heights.
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set half [expr {$pad / 2.0}]
for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
    for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set count 0
        foreach strap $straps($net) {
            lassign $strap x0 x1 y0 y1
            set center [expr {($x0 + $x1) / 2}]
            if {abs($center - $x) > $half} continue
            foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
                set point_y [expr {$y + $offset}]
                if {$point_y < $y0 || $point_y > $y1} continue
                lappend points($net) [format {["M9", %.3f, %.3f]} $center $point_y]
                incr count
            }
        }
        if {$count == 0} {
            error "bump at $x $y has no $net strap under its pad"
        }
    }
}

foreach name {VDD VSS} {
    puts "sources.$name = \[[join $points($name) {, }]\]"
}
