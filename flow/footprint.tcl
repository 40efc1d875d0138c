# FOOTPRINTS
# A cell can change master on a routed database without new wires when the
# two masters have the same size, and the same pin shapes and obstructions on
# the routing and cut layers. The kit's three Vt flavors of a cell differ only
# in their implant layers (RVTN/RVTP against LVTN/LVTP and SLVTN/SLVTP), so a
# Vt swap of the setup repair keeps its nets' wires.
proc footprint {master_name} {
    if {[info exists ::footprints($master_name)]} { return $::footprints($master_name) }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "master $master_name not found" }
    set shapes [list "size [$master getWidth] [$master getHeight]"]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list obstruction [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::footprints($master_name) [lsort $shapes]
    return $::footprints($master_name)
}
# Whether a cell recorded as {master x y orient} before an edit and now only
# changed its master to one of the same footprint
proc footprint_swap {before now} {
    return [expr {[lrange $before 1 end] eq [lrange $now 1 end]
        && [footprint [lindex $before 0]] eq [footprint [lindex $now 0]]}]
}
