# CELL ORIGINS
# The stage or repair that added a standard cell, from the name that it gave
# the cell and the cell's master. Taps, fill and macros are left to the
# caller. Used by the cell count by origin and the power by group.
proc origin {name master} {
    set leaf [lindex [split $name /] end]
    if {[regexp {^TIE} $master]} { return ties }
    if {[regexp {^ICG} $master]} { return "leaf gates" }
    if {[regexp {^(SDF|DFF)} $master]} { return flops }
    if {[regexp {^(input|output|port_buffer_)} $leaf]} { return "port buffers" }
    if {[regexp {^place\d} $leaf]} { return "placement buffers" }
    if {[regexp {^(load_slew|wire|split|rebuffer|clone|gate_clone|max_cap|max_length)\d} $leaf]} { return "repair buffers and clones" }
    if {[regexp {^hold\d} $leaf]} { return "hold buffers" }
    if {[regexp {^(clkbuf|clkload)} $leaf] || [regexp {_delay_\d+$} $leaf]} { return "clock tree" }
    if {[regexp {^_\d+_$} $name]} { return "synthesized logic" }
    return other
}
