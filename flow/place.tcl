source [file join [file dirname [info script]] common.tcl]
set step $::env(PLACE_STEP)

read_corner_libraries {SS}
if {$step eq "global"} {
    open_database $out_dir/pdn.odb
} else {
    open_database $out_dir/global_place.odb
}
set_layers
set_repair_cells

proc check_macros {} {
    set core [$::block getCoreArea]
    set macros [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach row [$::block getRows] {
        set rbox [$row getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] &&
                [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
                lappend faults "row [$row getName] runs under [$inst getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        fail "[llength $faults] macro placement faults"
    }
    puts "macros: [llength $macros] fixed inside the core, no overlaps"
}

if {$step eq "global"} {

    check_macros
    check_supplies 0
    elapsed "macro and supply checks"

    # SCAN FLOPS
    # Every register swaps to the scan flop of its drive strength and Vt. The
    # phase ring and the reset synchronizers stay plain and outside the chains.
    set excluded $::env(SCAN_EXCLUDE)
    set scan_flops {}
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {$skip} {
            incr kept
            continue
        }
        set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ($master_name)"
        }
        # swapMaster refuses masters with more pins, so the flop is rebuilt
        # under its own name with its own nets.
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
        }
        lappend scan_flops $inst
    }
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            set name [$inst getName]
            set listed 0
            foreach pattern $excluded {
                if {[string match $pattern $name]} { set listed 1 }
            }
            if {!$listed} { error "flop $name ([[$inst getMaster] getName]) has no scan twin" }
        }
    }
    global_connect
    puts "scan: [llength $scan_flops] flops swapped, $kept kept plain"
    elapsed "scan flops"

    # The constraints are read only now, because exceptions on the pins of a
    # swapped flop would otherwise point at the instance it replaced.
    read_constraints $::env(FLOW_SDC)

    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
        -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
    elapsed "global placement"

    # TIE CELLS
    # Synthesis gives every constant pin its own tie cell, and the payload
    # macros' write masks alone took 368. The ties on the pins of one macro
    # are merged into one cell at the mean of their places.
    set macro_ties [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} continue
        set output [$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]]
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
        dict lappend macro_ties "[[[lindex $loads 0] getInst] getName] $level" $inst
    }
    set merged 0
    dict for {key ties} $macro_ties {
        set pin [expr {[lindex $key 1] eq "HI" ? "H" : "L"}]
        set kept [lindex $ties 0]
        set kept_net [[$kept findITerm $pin] getNet]
        set sum_x 0
        set sum_y 0
        foreach tie $ties {
            lassign [$tie getLocation] x y
            incr sum_x $x
            incr sum_y $y
            if {$tie eq $kept} continue
            set net [[$tie findITerm $pin] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $kept_net
                }
            }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr merged
        }
        $kept setLocation [expr {$sum_x / [llength $ties]}] [expr {$sum_y / [llength $ties]}]
    }
    puts "tie cells: $merged merged into [dict size $macro_ties] on macro pins"

    # The low-density strips beside the macro pins only steer global placement.
    # The detailed placer reads any blockage as hard, so they go before it runs.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
    }

    # SCAN GROUPS
    # Flops are ranked west to east and cut into four strips of equal count, and
    # each flop's clock gate must belong to the flop's own strip. A gate whose
    # flops fall into several strips is cloned once for each further strip.
    # A synchronizer pair stays together, so its first stage only feeds its second.
    set chains $::env(SCAN_CHAINS)
    set groups $::env(SCAN_GROUPS)
    set per_group [expr {$chains / $groups}]
    set flop_count [llength $scan_flops]

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set units {}
    set paired {}
    foreach inst $scan_flops {
        if {[regexp {^(.*)\.first(\\?\[\d+\\?\])?$} [$inst getName] -> prefix bit]} {
            set second [$block findInst "$prefix.second$bit"]
            if {$second eq "NULL" || [lsearch -exact $scan_flops $second] < 0} {
                error "synchronizer [$inst getName] has no scan second stage"
            }
            dict set paired $second 1
            lassign [center $inst] x1 y1
            lassign [center $second] x2 y2
            lappend units [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list $inst $second]]
        }
    }
    foreach inst $scan_flops {
        if {[dict exists $paired $inst] || [regexp {\.first(\\?\[\d+\\?\])?$} [$inst getName]]} continue
        lassign [center $inst] x y
        lappend units [list $x $y [list $inst]]
    }
    set units [lsort -real -index 0 $units]

    # Chain lengths differ by one at most, and the longer chains are dealt out
    # across the groups, so group sizes differ by one at most too.
    set base [expr {$flop_count / $chains}]
    set extra [expr {$flop_count % $chains}]
    for {set g 0} {$g < $groups} {incr g} {
        for {set k 0} {$k < $per_group} {incr k} {
            set length($g,$k) [expr {$base + (($k * $groups + $g) < $extra ? 1 : 0)}]
        }
        set target($g) 0
        for {set k 0} {$k < $per_group} {incr k} {
            incr target($g) $length($g,$k)
        }
    }

    for {set g 0} {$g < $groups} {incr g} { set members($g) {} }
    set g 0
    set filled 0
    foreach unit $units {
        if {$filled >= $target($g) && $g < $groups - 1} {
            incr g
            set filled 0
        }
        lappend members($g) $unit
        incr filled [llength [lindex $unit 2]]
    }
    # A pair at a strip edge can leave a group one over: hand its easternmost
    # single flop to the next group, or take the westernmost one back.
    proc group_size {list} {
        set size 0
        foreach unit $list { incr size [llength [lindex $unit 2]] }
        return $size
    }
    for {set g 0} {$g < $groups - 1} {incr g} {
        set next [expr {$g + 1}]
        while {[group_size $members($g)] != $target($g)} {
            if {[group_size $members($g)] > $target($g)} {
                set index [lindex [lsearch -all -index 2 -regexp $members($g) {^\S+$}] end]
                lappend members($next) [lindex $members($g) $index]
                set members($g) [lreplace $members($g) $index $index]
            } else {
                set index [lindex [lsearch -all -index 2 -regexp $members($next) {^\S+$}] 0]
                lappend members($g) [lindex $members($next) $index]
                set members($next) [lreplace $members($next) $index $index]
            }
        }
        set members($next) [lsort -real -index 0 $members($next)]
    }
    if {[group_size $members([expr {$groups - 1}])] != $target([expr {$groups - 1}])} {
        error "scan groups do not add up to $flop_count flops"
    }
    for {set g 0} {$g < $groups} {incr g} {
        foreach unit $members($g) {
            foreach inst [lindex $unit 2] { set group_of($inst) $g }
        }
    }

    # CLOCK GATES BY GROUP
    # Escaped names keep their brackets as \[ and \] in the database
    set te_nets {}
    for {set g 0} {$g < $groups} {incr g} {
        set net [$block findNet "u_clocks.group_te\\\[$g\\\]"]
        if {$net eq "NULL"} { error "test enable net u_clocks.group_te\[$g\] not found" }
        lappend te_nets $net
    }

    proc pin {inst name} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
        return $iterm
    }

    # A copy of a leaf gate, named and netted with the suffix, on the same
    # clock and enable, that clocks the given flops from the centre of them
    proc copy_gate {gate master suffix test_enable flops} {
        set clone [odb::dbInst_create $::block $master "[$gate getName]$suffix"]
        set net [odb::dbNet_create $::block "[[[pin $gate GCLK] getNet] getName]$suffix"]
        [pin $clone CLK] connect [[pin $gate CLK] getNet]
        [pin $clone ENA] connect [[pin $gate ENA] getNet]
        [pin $clone SE] connect $test_enable
        [pin $clone GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            [pin $inst CLK] connect $net
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
        $clone setPlacementStatus PLACED
        return $clone
    }

    set gate_count 0
    set clone_count 0
    foreach inst $scan_flops {
        set clock_net [[pin $inst CLK] getNet]
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "flop [$inst getName] is not clocked by a leaf clock gate"
        }
        dict lappend gate_flops [$driver getInst] $inst
    }
    dict for {gate flops} $gate_flops {
        set by_group {}
        foreach inst $flops { dict lappend by_group $group_of($inst) $inst }
        set home [lindex [lsort -integer -decreasing -index 1 \
            [lmap {g list} $by_group {list $g [llength $list]}]] 0 0]
        [pin $gate SE] connect [lindex $te_nets $home]
        incr gate_count
        dict for {g list} $by_group {
            if {$g == $home} continue
            copy_gate $gate [$gate getMaster] _group$g [lindex $te_nets $g] $list
            incr clone_count
        }
    }
    puts "scan groups: $gate_count leaf gates, $clone_count clones for flops across strip edges"

    # LEAF GATE FANOUT
    # Every leaf gate drives its flops without a buffer below it, so that all
    # flops sit one gate delay after the root tree. That keeps skew between
    # neighbouring flops to the root tree's, and costs the gate enables only
    # the gate's own delay. A gate with more flops than the limit, or with
    # flops spread wider than the span (half the perimeter of their box), is
    # split by location, halving its flops across the longer side of their
    # box, and each part gets a copy of the gate at the centre of its flops.
    proc split_by_location {flops limit span} {
        set points [lmap inst $flops {concat [center $inst] [list $inst]}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $flops] == 1 ||
            ([llength $flops] <= $limit && $width + $height <= $span * $::dbu)} {
            return [list $flops]
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
        set half [expr {[llength $sorted] / 2}]
        return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                    [split_by_location [lrange $sorted $half end] $limit $span]]
    }

    set leaf_master [[ord::get_db] findMaster $::env(LEAF_GATE_CELL)]
    set split_count 0
    set leaf_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend leaf_gates $inst }
    }
    foreach gate $leaf_gates {
        $gate swapMaster $leaf_master
        set loads {}
        foreach iterm [[[pin $gate GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                if {[$iterm getInst] ne $gate} { lappend loads [$iterm getInst] }
            }
        }
        set flops [lmap inst $loads {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
        if {[llength $flops] != [llength $loads]} continue
        set parts [split_by_location $flops $::env(LEAF_GATE_FLOPS) $::env(LEAF_GATE_SPAN)]
        set part_index 0
        foreach part [lrange $parts 1 end] {
            incr part_index
            copy_gate $gate $leaf_master _part$part_index [[pin $gate SE] getNet] $part
            incr split_count
        }
        # The gate itself keeps the first part and moves to the centre of
        # it, as each copy stands at the centre of its own part. Left where
        # placement put it for the whole group, it stood up to 168 um from
        # its flops (route-g).
        if {[llength $parts] > 1} {
            set sum_x 0
            set sum_y 0
            foreach inst [lindex $parts 0] {
                lassign [center $inst] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength [lindex $parts 0]]
            $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
    # The gates of each group, clones included, for the shift simulation
    set gate_names {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set index [lsearch -exact $te_nets [[pin $inst SE] getNet]]
        if {$index >= 0} { dict lappend gate_names $index [$inst getName] }
    }
    puts "leaf gates: $split_count copies added, at most $::env(LEAF_GATE_FLOPS) flops and $::env(LEAF_GATE_SPAN) um a gate"

    # CHAINS
    # A chain takes the flops of one leaf gate after another, so that a shift
    # link crosses between gates, and sees the skew between them, only where
    # the chain moves on to the next gate. The gates of a group follow a snake
    # through its strip in rows of 10.8 um from north to south, and the chains
    # take them in that order, each up to its length, which cuts the strip
    # into four bands. Inside a gate the flops snake in rows of 2.16 um. SDFH
    # has only QN, so every flop inverts the shifted data.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set row_pitch [expr {round(2.16 * $dbu)}]
    set gate_row_pitch [expr {round(10.8 * $dbu)}]

    proc snake {items pitch} {
        set order {}
        foreach item $items {
            lassign $item x y payload
            set row [expr {int($y / $pitch)}]
            lappend order [list $row [expr {$row % 2 ? -$x : $x}] $payload]
        }
        set order [lsort -integer -decreasing -index 0 [lsort -real -index 1 $order]]
        return [lmap item $order {lindex $item 2}]
    }
    proc leaf_gate {inst} {
        return [[[[pin $inst CLK] getNet] getFirstOutput] getInst]
    }
    set report [open $out_dir/scan_chains.txt w]
    puts $report [format "%-6s %-6s %-7s %-11s %-50s %s" chain group length inversions first last]
    set json_chains {}

    proc drop_dangling {net} {
        # Remove a net left without loads, and the driver chain that fed only it
        while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
            set iterms [$net getITerms]
            set upstream "NULL"
            if {[llength $iterms] == 1} {
                set inst [[lindex $iterms 0] getInst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    set gate_links 0
    for {set g 0} {$g < $groups} {incr g} {
        set gate_units [dict create]
        foreach unit $members($g) {
            dict lappend gate_units [leaf_gate [lindex $unit 2 0]] $unit
        }
        set gate_points {}
        dict for {gate list} $gate_units {
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $list {
                set sum_x [expr {$sum_x + [lindex $unit 0]}]
                set sum_y [expr {$sum_y + [lindex $unit 1]}]
            }
            lappend gate_points [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}] $gate]
        }
        set group_units {}
        foreach gate [snake $gate_points $gate_row_pitch] {
            set points [lmap unit [dict get $gate_units $gate] {list [lindex $unit 0] [lindex $unit 1] $unit}]
            lappend group_units {*}[snake $points $row_pitch]
        }
        set start 0
        for {set k 0} {$k < $per_group} {incr k} {
            set chain [expr {$g * $per_group + $k}]
            # Take whole units until the chain has its length
            set band {}
            set size 0
            while {$size < $length($g,$k) && $start < [llength $group_units]} {
                set unit [lindex $group_units $start]
                if {$size + [llength [lindex $unit 2]] > $length($g,$k)} {
                    # A pair would overshoot: take the next single flop first
                    set single [lsearch -start $start -index 2 -regexp $group_units {^\S+$}]
                    if {$single < 0} break
                    set unit [lindex $group_units $single]
                    set group_units [lreplace $group_units $single $single]
                    set group_units [linsert $group_units $start $unit]
                }
                lappend band $unit
                incr size [llength [lindex $unit 2]]
                incr start
            }
            if {$k == $per_group - 1} {
                while {$start < [llength $group_units]} {
                    lappend band [lindex $group_units $start]
                    incr start
                }
            }
            set flops [concat {*}[lmap unit $band {lindex $unit 2}]]

            # The register port's flops run on reg_clk_root. They go first in
            # their chain, so that a chain steps between the two trees once
            # and never ends on them: scan_out is timed on clk in func, and a
            # reg_clk flop at a chain's end would make it a crossing.
            set core_flops {}
            set port_flops {}
            foreach inst $flops {
                set gate [[[pin $inst CLK] getNet] getFirstOutput]
                if {[[[pin [$gate getInst] CLK] getNet] getName] eq "reg_clk_root"} {
                    lappend port_flops $inst
                } else {
                    lappend core_flops $inst
                }
            }
            set flops [concat $port_flops $core_flops]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                [$block findBTerm "scan_in\[$chain\]"] connect $previous
            }
            set previous_gate ""
            foreach inst $flops {
                set gate [leaf_gate $inst]
                if {$previous_gate ne "" && $gate ne $previous_gate} { incr gate_links }
                set previous_gate $gate
                [pin $inst SI] connect $previous
                [pin $inst SE] connect $scan_enable
                set previous [[pin $inst QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    [pin $inst QN] connect $previous
                }
            }
            set last [lindex $flops end]
            if {[regexp {\.first(\\?\[\d+\\?\])?$} [$last getName]]} {
                error "chain $chain ends on synchronizer first stage [$last getName]"
            }
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set old_net [$out_port getNet]
            $out_port disconnect
            drop_dangling $old_net
            $out_port connect $previous

            set length_now [llength $flops]
            puts $report [format "%-6d %-6d %-7d %-11d %-50s %s" $chain $g $length_now $length_now \
                [plain [[lindex $flops 0] getName]] [plain [$last getName]]]
            set names [lmap inst $flops {format {"%s"} [plain [$inst getName]]}]
            lappend json_chains [format {{"chain": %d, "group": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inversions": %d, "flops": [%s]}} \
                $chain $g $chain $chain $length_now $length_now [join $names ", "]]
        }
    }
    close $report

    # Machine-readable chains for the shift simulation. Flop k (from 0 at
    # scan_in) is loaded through k inversions, and scan_out shows the last
    # flop's QN, so a bit shifted in leaves inverted once per flop.
    set json [open $out_dir/scan_chains.json w]
    set group_json {}
    for {set g 0} {$g < $groups} {incr g} {
        set gates [lmap name [dict get $gate_names $g] {format {"%s"} [plain $name]}]
        lappend group_json [format {{"group": %d, "test_enable": "u_clocks.group_te[%d]", "flops": %d, "gates": [%s]}} \
            $g $g $target($g) [join $gates ", "]]
    }
    puts $json "{\"scan_enable\": \"scan_en\", \"shift_pin\": \"SI\", \"shift_from\": \"QN\","
    puts $json " \"groups\": \[[join $group_json ",\n  "]\],"
    puts $json " \"chains\": \[[join $json_chains ",\n  "]\]}"
    close $json
    puts "scan chains: $chains chains in $groups groups, $gate_links shift links between flops of different leaf gates"
    elapsed "scan groups and chains"

    # PORT BUFFERS
    # Every switching port gets its own buffer. buffer_ports skips inputs held
    # by case analysis in this mode, so those get one by insert_buffer. Clock
    # ports are left to the clock tree.
    buffer_ports -inputs -outputs
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set port_buffer BUFx2_ASAP7_75t_$::env(SYNTH_FLOP_VT)
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        set box [$bterm getBBox]
        set port [string map {[ _ ] {}} [$bterm getName]]
        # insert_buffer crashes when it has to make up the names itself
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name port_buffer_$port -net_name ${port}_buffered \
            -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr added
    }
    puts "port buffers: $added added by insert_buffer"

    # The registers behind the dispatch, flush and register-port inputs are
    # clocked up to about 30 ps after the mean arrival that their budgets
    # count from, so with a minimum input delay of 0 each input needs that
    # much hold delay at FF, which took three to four BUFx2 an input in
    # route-i.
    # Their setup budgets leave over 400 ps, so the port buffer of each is a
    # hold cell instead.
    set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
    set swapped 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set listed 0
        foreach pattern $::env(PORT_DELAY_INPUTS) {
            if {[string match $pattern [$bterm getName]]} { set listed 1 }
        }
        set iterms [[$bterm getNet] getITerms]
        if {!$listed || [llength $iterms] == 0} continue
        set buffer [[lindex $iterms 0] getInst]
        if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "input [$bterm getName] has no port buffer of its own"
        }
        $buffer swapMaster $delay_master
        incr swapped
    }
    puts "port buffers: $swapped inputs given $::env(PORT_DELAY_CELL)"

    check_timing_setup
    check_supplies 0
    elapsed "checks"

    write_db $out_dir/global_place.odb
    exit
}

# TIMING REPAIR
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
check_timing_setup
report_tns
report_wns

# repair_design leaves nets that case analysis holds constant alone, and in
# this mode that is the scan enable and the test enables. The test pins are
# let go while it runs, so those nets are buffered for shift too, and the
# constraints are read again afterwards.
unset_case_analysis [get_ports {test_mode scan_en mbist_mode scan_in*}]
repair_design
read_constraints $::env(FLOW_SDC)
elapsed "repair_design"
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
elapsed "repair_timing"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies 1
elapsed "detailed placement and checks"

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/place_paths.txt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/place_endpoints.txt
report_tns > $out_dir/place_summary.txt
report_wns >> $out_dir/place_summary.txt
report_worst_slack -max >> $out_dir/place_summary.txt
set counts [dict create cells 0 slvt 0 flops 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
    if {[string match SDF* [$master getName]]} { dict incr counts flops }
}
set core [$block getCoreArea]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set handle [open $out_dir/place_summary.txt a]
puts $handle [format "utilization: %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]
puts $handle "placed cells (taps aside): [dict get $counts cells]"
puts $handle "scan flops: [dict get $counts flops]"
puts $handle [format "SLVT cells: %d (%.1f%%, limit %s%%)" [dict get $counts slvt] $slvt_share $::env(SLVT_MAX_PCT)]
close $handle
puts [exec cat $out_dir/place_summary.txt]
if {$slvt_share >= $::env(SLVT_MAX_PCT)} {
    fail "SLVT cells are [format %.1f $slvt_share]% of all cells"
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
