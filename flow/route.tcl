source [file join [file dirname [info script]] common.tcl]
set step route

read_corner_libraries {SS}
open_database $out_dir/grt.odb
set_layers
read_guides $out_dir/grt.guide

# DETAILED ROUTE
# The layers come from set_routing_layers. The stage fails on any violation
# left.
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log \
    -droute_end_iter 64 -verbose 1
elapsed "detailed route"
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

write_db $out_dir/route.odb
if {$violations > 0} {
    fail "detailed route left $violations violations"
}
