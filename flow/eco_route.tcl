source [file join [file dirname [info script]] common.tcl]
set step eco_route

# DETAILED ROUTE OF THE ECO
# The ECO sessions stripped the wires of every net they touched and left
# global routes for them in the database. The router keeps the other wires
# and routes those nets, and the stage fails on any violation left.
read_corner_libraries {SS}
open_database $::env(ECO_IN)
set_layers
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets without wires"
detailed_route -output_drc $out_dir/eco_route_drc.rpt -output_maze $out_dir/eco_route_maze.log \
    -droute_end_iter 64 -verbose 1
elapsed "detailed route"
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
set left 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr left
    }
}
write_db $::env(ECO_OUT)
if {$violations > 0 || $left > 0} {
    fail "the ECO route left $violations violations and $left nets without wires"
}
