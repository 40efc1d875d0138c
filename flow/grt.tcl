source [file join [file dirname [info script]] common.tcl]
set step grt

read_corner_libraries {SS FF}
open_database $out_dir/cts_modes.odb
set_layers
set_repair_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# ROUTING RESOURCES
# M2 carries the cell pins' access and the M1 rail vias, so it keeps more
# room than the upper layers.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out_dir/grt_congestion.rpt -verbose
elapsed "global route"
estimate_parasitics -global_routing
set summary $out_dir/grt_summary.txt
file delete $summary
report_slack $summary "after global route, before repair"

# TIMING REPAIR ON ROUTED ESTIMATES
# An incremental route after repair ended with overflow in the tiles beside
# the table macros, where the first route had needed eleven extra rounds. The
# whole design is therefore routed again after repair.
repair_design
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
set_dont_use *_ASAP7_75t_SL
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
elapsed "repair"
global_route -congestion_iterations 50 -congestion_report_file $out_dir/grt_congestion_repair.rpt -verbose
elapsed "global route after repair"

check_supplies 1
estimate_parasitics -global_routing
report_slack $summary "after repair"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/grt_hold_paths.txt

# ASAP7's technology LEF carries no antenna rules, so this only confirms it
check_antennas -report_file $out_dir/grt_antenna.txt

write_db $out_dir/grt.odb
write_guides $out_dir/grt.guide
