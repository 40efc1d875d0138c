source [file join [file dirname [info script]] common.tcl]
set step cts

read_corner_libraries {SS FF}
open_database $out_dir/place.odb
set_layers
set_repair_cells
read_constraints $::env(FLOW_SDC)

# ROOT MUXES
# Synthesis maps each root mux to small gates, and the last of them drives
# the root buffer of a whole tree, so it is sized up first.
foreach net {clk_root reg_clk_root} {
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set stronger [[ord::get_db] findMaster [regsub {x[0-9p]+_ASAP7} $master x2_ASAP7]]
    if {$stronger eq "NULL"} { fail "no x2 drive of $master for the $net mux" }
    $driver swapMaster $stronger
}

# The placer pulls a root mux to the centre of its loads, far from its clock
# pin and the gates in front of it. In route-h the clk_root mux stood at the
# die centre, and its test-mode input read 331 ps of slew at SS. Each mux
# and the gates that drive it therefore move beside the mux's clock pin,
# and the tree starts there. The tree builder moves the mux again, to the
# centre of its tree (route-l's clk_root mux ended 105 um from its clk pin
# and its test-mode inverter, with 346 ps of slew on that net at sign-off),
# so the muxes are put back after it, and the clock net repair then buffers
# the root net from the mux to the tree.
proc place_root_muxes {} {
    foreach {net port} {clk_root clk reg_clk_root reg_clk} {
        set mux [[[$::block findNet $net] getFirstOutput] getInst]
        set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {[$box xMax] + round(3.0 * $::dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set was [$mux getLocation]
        set gates [list $mux]
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[$iterm getNet] getBTermCount] == 0} { lappend gates [$driver getInst] }
        }
        foreach gate $gates {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        }
        puts [format "root mux of %s and %d input gates moved beside %s, from (%.1f, %.1f) um" $net \
            [expr {[llength $gates] - 1}] $port {*}[lmap v $was {expr {$v / double($::dbu)}}]]
    }
}
place_root_muxes

# CLOCK TREE
# Clock nets are estimated on M5, which the clock routing layers favour, at
# about a third of the platform's default clock resistance. The tree is built
# from LVT buffers, like the flops. Trees are built on the root nets only,
# with the leaf clock gates and the phase ring as sinks. Each leaf gate
# drives its own few flops or its macro pin directly, as placement made them.
set_wire_rc -clock -layer M5

# A leaf gate's net is a clock net that the tree does not build, and the
# repairs below would buffer it like data (route-g got a long-wire buffer on
# the issue registers' gate, 283 ps of port skew). The nets are kept as
# placement made them.
set leaf_nets [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == GCLK"]]
set_dont_touch $leaf_nets
puts "leaf gate nets kept from repair: [llength $leaf_nets]"
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
clock_tree_synthesis -clk_nets $::env(CTS_NETS) \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -balance_levels
place_root_muxes
repair_clock_nets
foreach net {clk_root reg_clk_root} {
    set mux [[[$block findNet $net] getFirstOutput] getInst]
    puts [format "root mux of %s at (%.1f, %.1f) um after the clock net repair" $net \
        {*}[lmap v [$mux getLocation] {expr {$v / double($dbu)}}]]
}
elapsed "clock tree"

# The constraints are read again with the tree in place, so that clocks are
# propagated and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# CLOCK DELAYS
# The leaf gates of clk_root sit deepest. Other sinks are brought to their
# depth by delay buffers on their clock (delay_clock in common.tcl).
set core_gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set register_gates {}
set other_gates {}
foreach pin $core_gates {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] reg_clk] >= 0} {
        lappend register_gates $pin
    } else {
        lappend other_gates $pin
    }
}
set core_gates $other_gates

# In shift both roots carry scan_clk, and the paths from the register port
# into the core are timed as capture paths on one clock. The reg_clk_root
# tree, with its few gates, is therefore brought to the mean depth of the
# clk_root gates. In func the two clocks are asynchronous, and the register
# port's budgets count from its own mean arrival, so the delay costs nothing.
set register_root [get_pins -of_objects [get_nets reg_clk_root] -filter "direction == input"]
delay_clock register $register_root $register_gates mean [arrival $core_gates mean]

# The reset synchronizers' first flops are the registers of the reset ports.
# They hang on the clk_root tree beside the leaf gates, a gate delay ahead of
# the flops, so each is delayed to the mean clock arrival of the clk flops,
# from which the port budgets count. Done here rather than after routing,
# hold repair in every mode sees the delayed clock on placed wires.
set clk_flops {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend clk_flops [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
}
foreach pin $::env(RESET_SYNC_CLOCK_PINS) {
    set name [string map {. _ / _} [regsub {/CLK$} $pin {}]]
    delay_clock $name [get_pins $pin] [get_pins $pin] mean [arrival $clk_flops mean]
}

# In shift the leaf gates latch their group test enable when scan_clk rises
# at their clock pins, while the phase ring sits on the short scan_clk tree
# and would change the enables before the gates have closed. The ring's
# edge is moved past the latest gate, so the enables change only after every
# gate has taken the old one. The tree may split the four flops over two
# leaf nets, so they are first joined on one.
set ring_clocks [get_pins u_clocks.phase*/CLK]
set ring_net [get_nets -of_objects [lindex $ring_clocks 0]]
foreach pin [lrange $ring_clocks 1 end] {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] ne [get_full_name $ring_net]} {
        disconnect_pin $net $pin
        connect_pin $ring_net $pin
    }
}
delay_clock ring $ring_clocks $ring_clocks latest \
    [expr {[arrival [concat $core_gates $register_gates] latest] + $::env(RING_CLOCK_MARGIN)}]
detailed_placement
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
repair_hold $::env(HOLD_MARGIN)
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
