source [file join [file dirname [info script]] bump_points.tcl]
read_db $::env(FLOW_DIR)/pdn.odb

set points [bump_points [ord::get_db_block] $::env(BUMP_PITCH) $::env(BUMP_PAD)]
foreach name {VDD VSS} {
    set text [lmap point [dict get $points $name] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts "sources.$name = \[[join $text {, }]\]"
}
