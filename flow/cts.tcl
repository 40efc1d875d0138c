source [file join [file dirname [info script]] common.tcl]
set step cts

read_corner_libraries {SS FF}
open_database $out_dir/place.odb
set_layers
set_repair_cells
read_constraints $::env(FLOW_SDC)

# CLOCK TREE
# Clock nets are estimated on M5, which the clock routing layers favour, at
# about a third of the platform's default clock resistance. The tree is built
# from LVT buffers, like the flops. Trees are built on the root nets only,
# with the leaf clock gates and the phase ring as sinks. Each leaf gate
# drives its own few flops or its macro pin directly, as placement made them.
set_wire_rc -clock -layer M5
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
clock_tree_synthesis -clk_nets $::env(CTS_NETS) \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -balance_levels
repair_clock_nets
elapsed "clock tree"

# The constraints are read again with the tree in place, so that clocks are
# propagated and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# PHASE RING DELAY
# In shift the leaf gates latch their group test enable when scan_clk rises
# at their clock pins, deep in the clk_root tree, while the phase ring sits
# on the short scan_clk tree and would change the enables before the gates
# have closed. Buffers on the ring's clock move its edge past the latest
# gate, so the enables change only after every gate has taken the old one.
proc worst_arrival {pins} {
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $worst} { set worst $arrival }
    }
    return $worst
}
set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set ring_clocks [get_pins u_clocks.phase*/CLK]
set target [expr {[worst_arrival $gate_clocks] + $::env(RING_CLOCK_MARGIN)}]
# The tree may split the four flops over two leaf nets. They are joined on
# the first one, so that one chain of buffers delays them all.
set ring_net [get_nets -of_objects [lindex $ring_clocks 0]]
foreach pin [lrange $ring_clocks 1 end] {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne [get_full_name $ring_net]} {
        disconnect_pin $net $pin
        connect_pin $ring_net $pin
    }
}
set ring_inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $ring_clocks 0]]]
set ring_location [lmap value [$ring_inst getLocation] {um $value}]
estimate_parasitics -placement
set added 0
while {[worst_arrival $ring_clocks] < $target} {
    insert_buffer -buffer_cell $::env(RING_DELAY_CELL) -load_pins $ring_clocks \
        -buffer_name ring_delay_$added -net_name ring_clock_$added -location $ring_location
    estimate_parasitics -placement
    incr added
    if {$added > 40} { fail "the phase ring's clock does not reach the gates' latest edge" }
}
detailed_placement
puts [format "phase ring: %d delay buffers, ring clock %.1f ps, latest gate clock %.1f ps" \
    $added [worst_arrival $ring_clocks] [worst_arrival $gate_clocks]]
estimate_parasitics -placement
file delete $out_dir/cts_summary.txt
report_slack $out_dir/cts_summary.txt "after the clock tree, before repair"
report_clock_skew -digits 1 > $out_dir/cts_skew.txt
elapsed "legalization"

# TIMING REPAIR
# Setup first with SLVT freed, then hold at both corners with a margin for
# the difference between placement estimates and extracted wires.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
set_dont_use *_ASAP7_75t_SL
elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
elapsed "hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
report_slack $out_dir/cts_summary.txt "after repair"
report_clock_skew -digits 1 >> $out_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/cts_hold_paths.txt
elapsed "detailed placement and reports"

write_db $out_dir/cts.odb
