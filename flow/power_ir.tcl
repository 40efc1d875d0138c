set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set db_path $::env(CHECK_DB)
set out_dir $::env(CHECKS_DIR)/power_ir
set repository [file dirname [file dirname [file normalize [info script]]]]
set scenario [expr {[info exists ::env(POWER_SCENARIO)] ? $::env(POWER_SCENARIO) : ""}]
set standin [expr {[info exists ::env(POWER_STANDIN)] && $::env(POWER_STANDIN) eq "1"}]
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]

# Shift runs with every macro deselected. Full load adds the specification's
# macro power to each instance, because the macro Liberty carries none.
set scenarios {
    shift {
        sdc fennel_ldq_shift.sdc
        vcd SHIFT_VCD
        scope SHIFT_VCD_SCOPE
        standin_activity 0.5
        macros 0
    }
    full_load {
        sdc fennel_ldq_func.sdc
        vcd WORKLOAD_VCD
        scope WORKLOAD_VCD_SCOPE
        standin_activity 0.1
        macros 1
    }
}

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] bump_points.tcl]
source [file join [file dirname [info script]] origins.tcl]

# Toggles and high time of every one-bit signal directly under the scope
# (levels joined by /), as {seconds {name {toggles high_seconds} ...}}
proc vcd_signals {path scope} {
    set text [read_file $path]
    set split_at [string first "\$enddefinitions" $text]
    if {$split_at < 0} {
        error "$path has no \$enddefinitions"
    }
    set header [string range $text 0 $split_at]
    set body [string range $text [string first "\n" $text $split_at] end]
    unset text
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
        error "$path has no timescale"
    }
    set tick [expr {$step * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]

    # Identifiers may hold any printable character, so lines are split on blanks only
    set levels {}
    set names {}
    foreach line [split $header "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            \$scope   { lappend levels [lindex $fields 2] }
            \$upscope { set levels [lrange $levels 0 end-1] }
            \$var {
                if {[join $levels /] ne $scope || [llength $fields] != 6 || [lindex $fields 2] != 1} continue
                dict lappend names [lindex $fields 3] [lindex $fields 4]
            }
        }
    }
    if {[dict size $names] == 0} {
        error "$path has no one-bit signal under scope $scope"
    }
    foreach id [dict keys $names] {
        set value($id) x
        set toggles($id) 0
        set high($id) 0
    }

    set start ""
    set now 0
    foreach line [split $body "\n"] {
        set first [string index $line 0]
        if {$first eq "#"} {
            set now [string range $line 1 end]
            if {$start eq ""} { set start $now }
        } elseif {$first in {0 1 x z X Z}} {
            set id [string range $line 1 end]
            if {![info exists value($id)] || $value($id) eq $first} continue
            if {$value($id) eq "1"} { incr high($id) [expr {$now - $since($id)}] }
            if {"$value($id)$first" in {01 10}} { incr toggles($id) }
            set value($id) $first
            set since($id) $now
        }
    }
    if {$start eq "" || $now <= $start} {
        error "$path covers no time"
    }
    set signals {}
    dict for {id list} $names {
        if {$value($id) eq "1"} { incr high($id) [expr {$now - $since($id)}] }
        foreach name $list {
            dict set signals $name [list $toggles($id) [expr {$high($id) * $tick}]]
        }
    }
    return [list [expr {($now - $start) * $tick}] $signals]
}

# Watts as milliwatts for the reports
proc mw {watts} { return [format %.3f [expr {1e3 * $watts}]] }

# Closest instance to a point in um, fill and taps left out, as
# {name master distance_um}. Instances that touch the point are told apart
# by the distance to their centre.
proc nearest_instance {block x y} {
    set dbu [$block getDbUnitsPerMicron]
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set best ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $point_x, 0, $point_x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $point_y, 0, $point_y - [$box yMax])}]
        set edge [expr {hypot($dx, $dy)}]
        set center [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $point_x, ([$box yMin] + [$box yMax]) / 2.0 - $point_y)}]
        if {$best eq "" || $edge < $best_edge || ($edge == $best_edge && $center < $best_center)} {
            set best [list [string map {\\ {}} [$inst getName]] [$master getName]]
            set best_edge $edge
            set best_center $center
        }
    }
    if {$best eq ""} {
        error "no instance in the block"
    }
    return [concat $best [expr {$best_edge / $dbu}]]
}

# INPUTS
# Every input is checked before the first session starts. Stand-in activity
# is for development only and is named as such in every report.
require_file $db_path database
require_file [setting POWER_LIMITS] limits
if {$spef ne ""} { require_file $spef SPEF }
foreach {name settings} $scenarios {
    require_file $repository/constraints/[dict get $settings sdc] constraints
    if {!$standin} {
        require_file [setting [dict get $settings vcd]] "[dict get $settings vcd] file"
        setting [dict get $settings scope]
    }
}
set python [setting PYTHON_EXE]
set map_script [require_file $repository/flow/write_ir_map.py "map script"]
if {[catch {exec $python -c "import numpy, klayout.db, klayout.lay" 2>@1} message]} {
    error "PYTHON_EXE $python cannot draw the drop maps: $message"
}
file mkdir $out_dir

if {$scenario ne ""} {

    # ONE SCENARIO
    # Each scenario has a session of its own, so the modes' constraints never mix.
    if {![dict exists $scenarios $scenario]} {
        error "unknown POWER_SCENARIO $scenario"
    }
    set settings [dict get $scenarios $scenario]

    # Shift uses the flow's test-mode libraries, whose clock gates are plain
    # cells (flow/lib.tcl, CLOCK GATES IN SHIFT).
    source $platform/liberty_suppressions.tcl
    set suffix [expr {$scenario eq "shift" && [info exists ::env(SHIFT_LIB_SUFFIX)] ? $::env(SHIFT_LIB_SUFFIX) : ""}]
    set library_list $::env(LIB_DIR)/SS$suffix.list
    set libraries [split [string trim [read_file [require_file $library_list "library list"]]] "\n"]
    foreach lib $libraries {
        read_liberty [require_file $lib "Liberty file"]
    }
    read_db $db_path
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # CONSTRAINTS
    if {[setting CLOCK_TREE_BUILT]} {
        set ::clock_tree_built 1
    }
    tee -variable sdc_text "read_sdc $repository/constraints/[dict get $settings sdc]"
    set misses [regexp -all -line {^.*(not found|no valid objects|matches no|no matches).*$} $sdc_text]
    if {$misses > 0} {
        error "[dict get $settings sdc] names $misses objects that do not exist"
    }
    # The shift constraints leave scan_en free for timing. Power is taken
    # while the chains shift.
    if {$scenario eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }

    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF $spef"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF given"
    }

    # ACTIVITY
    if {$standin} {
        set activity [dict get $settings standin_activity]
        set_power_activity -input -activity $activity
        set activity_note "STAND-IN, no VCD read: set_power_activity -input -activity $activity, propagated by OpenSTA"
        set activity_source "stand-in input activity $activity"
        set annotated ""
    } else {
        set vcd [setting [dict get $settings vcd]]
        set scope [setting [dict get $settings scope]]
        tee -variable vcd_text "read_vcd -scope $scope $vcd"
        # A VCD run at another clock rate would scale the power with it
        foreach {line clock vcd_period sdc_period} [regexp -all -inline -line \
                {clock (\S+) vcd period ([0-9.eE+-]+) differs from SDC clock period ([0-9.eE+-]+)} $vcd_text] {
            if {abs($vcd_period - $sdc_period) > 0.01 * $sdc_period} {
                error "$vcd runs $clock at a period of $vcd_period, the constraints at $sdc_period"
            }
        }

        # The timer's VCD reader matches pins by name, and a netlist simulation
        # dumps nets, so read_vcd reaches the ports alone. Every other net gets
        # its toggle density and duty from the dump, on each of its pins.
        lassign [vcd_signals $vcd $scope] seconds signals
        foreach {name counts} $signals {
            if {[get_ports -quiet $name] ne ""} continue
            set net [get_nets -quiet $name]
            if {$net eq ""} continue
            lassign $counts toggles high
            foreach pin [sta::net_pins $net] {
                sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {$high / $seconds}]
            }
        }

        tee -quiet -variable annotation "report_activity_annotation"
        set counts {}
        foreach line [split [string trim $annotation] "\n"] {
            if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
                error "unread line in the activity annotation report: $line"
            }
            dict set counts $source $count
        }
        set pins [tcl::mathop::+ {*}[dict values $counts]]
        set missing [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
        set covered [expr {100.0 * ($pins - $missing) / $pins}]
        set minimum [setting VCD_MIN_ANNOTATED_PCT]
        set activity_note [format "%s (scope %s, %.0f ns), %d of %d pins annotated (%.1f%%)" \
            $vcd $scope [expr {1e9 * $seconds}] [expr {$pins - $missing}] $pins $covered]
        if {$covered < $minimum} {
            error "$activity_note, below the $minimum% that the check needs"
        }
        set activity_source "$vcd (scope $scope)"
        set annotated [format %.1f $covered]
    }

    # POWER
    report_power -digits 4 > $out_dir/${scenario}_power.txt
    set design [sta::design_power [sta::cmd_scene]]
    lassign [lrange $design 0 3] internal switching leakage cells
    if {[lindex $design 19] != 0} {
        error "the macro Liberty carries [mw [lindex $design 19]] mW, which would count macro power twice"
    }

    # Macro power from the specification's limits, by master
    set macro_power {}
    foreach {line master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} \
            [read_file [setting POWER_LIMITS]]] {
        dict set macro_power $master [expr {1e-3 * $milliwatts}]
    }
    set macros 0.0
    set macro_count 0
    set macro_masters {}
    set die [$block getDieArea]
    set outline [list [format "die %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        {expr {$value / double($dbu)}}]]]
    set neighbours {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        if {![dict exists $macro_power $master]} {
            error "[setting POWER_LIMITS] gives no macro power for $master"
        }
        incr macro_count
        dict incr macro_masters $master
        if {[dict get $settings macros]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
            set macros [expr {$macros + [dict get $macro_power $master]}]
        }
        set box [$inst getBBox]
        lappend outline [format "macro %s %s %.4f %.4f %.4f %.4f" [string map {\\ {}} [$inst getName]] $master \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]

        # Cells on the macro's signal pins
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} {
                    dict set neighbours [[$other getInst] getName] 1
                }
            }
        }
    }
    set total [expr {$cells + $macros}]
    write_file $out_dir/${scenario}_outline.txt [join $outline \n]

    # The macros' Liberty is typical only, so the cells that drive or load
    # macro pins draw power that rests on it.
    set neighbour_power 0.0
    foreach name [dict keys $neighbours] {
        set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
        if {[llength $power] < 4 || abs([lindex $power 3] - [lindex $power 0] - [lindex $power 1] - [lindex $power 2]) > 1e-3 * abs([lindex $power 3]) + 1e-12} {
            error "unexpected instance power for $name: $power"
        }
        set neighbour_power [expr {$neighbour_power + [lindex $power 3]}]
    }
    set macro_figures [join [lmap {master count} $macro_masters {
        format "%d x %s at %s mW" $count $master [expr {1e3 * [dict get $macro_power $master]}]
    }] ", "]

    # BUMPS
    # The same points as the flow's bump script
    set bump_points [bump_points $block [setting BUMP_PITCH] [setting BUMP_PAD]]
    foreach net {VDD VSS} {
        set points($net) [dict get $bump_points $net]
        set bumps($net) $::bump_count($net)
    }

    # IR DROP
    # Cells draw the power that the timer gives them. set_pdnsim_inst_power is
    # used for the macros alone, because the grid analysis adds a given power to
    # the timer's own for that instance, and only the macros have none there.
    set supply ""
    foreach lib $libraries {
        set handle [open $lib]
        set head [read $handle 20000]
        close $handle
        if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> supply]} break
    }
    if {$supply eq ""} {
        error "no VDD voltage_map in the SS libraries"
    }
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0
    set grid {}
    foreach net {VDD VSS} {
        # Each feed point is a source square of 0.1 um at the net's own level.
        # VSS is analysed as a rise above 0 V.
        set level [expr {$net eq "VDD" ? $supply : 0}]
        write_file $out_dir/${scenario}_$net.vsrc [join [lmap point $points($net) {format "%.3f,%.3f,0.1,%s" {*}$point $level}] \n]
        set voltage_file $out_dir/${scenario}_$net.voltage.csv
        tee -variable grid_text "analyze_power_grid -net $net -vsrc $out_dir/${scenario}_$net.vsrc \
            -voltage_file $voltage_file"
        if {![regexp {Total power\s*:\s*(\S+) W} $grid_text -> grid_power]
            || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_text -> solver_drop]} {
            error "no total power or worst drop in the $net grid report"
        }

        # Worst instance pin from the voltage file, for its location
        set handle [open [require_file $voltage_file "$net voltage file"]]
        set header [gets $handle]
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            close $handle
            error "unread header in $voltage_file: $header"
        }
        set pins 0
        set worst ""
        while {[gets $handle line] >= 0} {
            if {![regexp {^([^,]+),([^,]+),([^,]+),(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)$} \
                    $line -> inst terminal layer x y voltage]} {
                close $handle
                error "unread line in $voltage_file: $line"
            }
            incr pins
            set pin_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
            if {$worst eq "" || $pin_drop > [dict get $worst drop]} {
                set worst [dict create drop $pin_drop pin [string map {\\ {}} $inst]/$terminal layer $layer x $x y $y]
            }
        }
        close $handle
        if {$worst eq ""} {
            error "no instance pin in $voltage_file"
        }

        # Current is drawn at the pins alone, so the worst node of the grid is
        # a pin node. The file's figure has more digits than the grid report's.
        # A larger gap would put the location on another node.
        set drop [dict get $worst drop]
        if {abs($drop - $solver_drop) > max(1e-5, 0.01 * $solver_drop)} {
            error [format "the worst pin of $voltage_file drops %.3f mV, the grid report %.3f mV" \
                [expr {1e3 * $drop}] [expr {1e3 * $solver_drop}]]
        }
        set nearest [nearest_instance $block [dict get $worst x] [dict get $worst y]]

        # DROP MAP
        set map $out_dir/${scenario}_${net}_drop.png
        file delete $map
        set title [format "%s at %.2f milliwatts" $scenario [expr {1e3 * $grid_power}]]
        if {[catch {exec $python $map_script $voltage_file $out_dir/${scenario}_outline.txt $net $supply \
                [setting IR_POWER_SCALE] $title $map 2>@1} map_text]} {
            error "the $net drop map failed: $map_text"
        }
        if {![regexp -line {^worst_mv (\S+) x (\S+) y (\S+) layer \S+ pin \S+ pins (\d+) bins (\d+)} \
                $map_text -> map_drop map_x map_y map_pins map_bins]} {
            error "unread output of the $net drop map: $map_text"
        }
        if {abs($map_drop - 1e3 * [dict get $worst drop]) > 1e-3 || $map_pins != $pins
                || abs($map_x - [dict get $worst x]) > 1e-3 || abs($map_y - [dict get $worst y]) > 1e-3} {
            error [format "the %s drop map shows %.4f mV at (%s, %s) from %d pins, the check %.4f mV at (%s, %s) from %d" \
                $net $map_drop $map_x $map_y $map_pins [expr {1e3 * [dict get $worst drop]}] \
                [dict get $worst x] [dict get $worst y] $pins]
        }
        if {![file isfile $map] || [file size $map] == 0} {
            error "no drop map in $map"
        }

        dict set grid $net [list power $grid_power drop $drop points [llength $points($net)] bumps $bumps($net) \
            pin [dict get $worst pin] layer [dict get $worst layer] x [dict get $worst x] y [dict get $worst y] \
            nearest $nearest pins $pins map $map]
    }

    write_file $out_dir/${scenario}_summary.tcl [list scenario $scenario sdc [dict get $settings sdc] \
        activity $activity_note parasitics $parasitics libraries $library_list internal $internal switching $switching \
        leakage $leakage cells $cells macros $macros macro_count $macro_count total $total \
        supply $supply grid $grid clock_tree [info exists ::clock_tree_built] activity_source $activity_source \
        annotated $annotated macro_figures $macro_figures macros_selected [dict get $settings macros] \
        neighbours [dict size $neighbours] neighbour_power $neighbour_power]
    set handle [open $out_dir/${scenario}_power.txt a]
    puts $handle "\nactivity: $activity_note"
    puts $handle "parasitics: $parasitics"
    puts $handle "standard cells: [mw $cells] mW"
    puts $handle "macros: [mw $macros] mW ($macro_count instances[expr {[dict get $settings macros] ? ", specification's power at full rate" : ", deselected"}])"
    puts $handle "total: [mw $total] mW"

    # Named parts, by instance name pattern
    foreach {part pattern} [setting POWER_PARTS] {
        set part_power 0.0
        set part_cells 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
            set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
            set part_power [expr {$part_power + [lindex $power 3]}]
            incr part_cells
        }
        if {$part_cells == 0} {
            error "power part $part ($pattern) matches no cell"
        }
        puts $handle "part $part ($pattern): $part_cells cells, [mw $part_power] mW"
    }

    # Standard cells by origin (flow/origins.tcl): internal, switching and
    # leakage power of each group, and leakage by Vt. The groups add up to
    # the standard cells' total.
    set groups [dict create]
    set vt_leakage [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
        set group [expr {[regexp {^(TAPCELL|FILLER)} [$master getName]] ? "taps and fill" \
            : [origin [string map {\\ {}} [$inst getName]] [$master getName]]}]
        if {![dict exists $groups $group]} { dict set groups $group {0 0.0 0.0 0.0 0.0} }
        lassign [dict get $groups $group] count internal switching leak sum
        dict set groups $group [list [incr count] [expr {$internal + [lindex $power 0]}] \
            [expr {$switching + [lindex $power 1]}] [expr {$leak + [lindex $power 2]}] [expr {$sum + [lindex $power 3]}]]
        set vt [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] ? $flavour : "other"}]
        dict set vt_leakage $vt [expr {([dict exists $vt_leakage $vt] ? [dict get $vt_leakage $vt] : 0.0) + [lindex $power 2]}]
    }
    puts $handle [format "\n%-28s %7s %9s %9s %9s %9s" "group (mW)" cells internal switching leakage total]
    set group_sum 0.0
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] count internal switching leak sum
        puts $handle [format "%-28s %7d %9s %9s %9s %9s" $group $count [mw $internal] [mw $switching] [mw $leak] [mw $sum]]
        set group_sum [expr {$group_sum + $sum}]
    }
    puts $handle [format "%-28s %7s %9s %9s %9s %9s" "sum of groups" "" "" "" "" [mw $group_sum]]
    if {abs($group_sum - $cells) > 1e-3 * abs($cells) + 1e-9} {
        error "the groups add up to [mw $group_sum] mW, the standard cells to [mw $cells] mW"
    }
    puts $handle "leakage by Vt (mW): [join [lmap vt [lsort [dict keys $vt_leakage]] {format "%s %s" $vt [mw [dict get $vt_leakage $vt]]}] {, }]"
    close $handle
    exit 0
}

# SCENARIO SESSIONS
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file delete $out_dir/power_ir.txt $out_dir/power_ir_summary.csv
foreach name [dict keys $scenarios] {
    file delete $out_dir/${name}_summary.tcl
    set ::env(POWER_SCENARIO) $name
    set started [clock seconds]
    if {[catch {exec $openroad -no_init -no_splash -exit [info script] >& $out_dir/$name.log}]} {
        puts [exec tail -n 20 $out_dir/$name.log]
        error "the $name session failed (log in $out_dir/$name.log)"
    }
    unset ::env(POWER_SCENARIO)
    set summary($name) [read_file [require_file $out_dir/${name}_summary.tcl "$name summary"]]
    puts "$name: [mw [dict get $summary($name) total]] mW, session took [expr {[clock seconds] - $started}] s"
}

# VERDICT
# The drop of a static resistive grid is linear in its load currents, so the
# drop at the scaled power is the drop at the measured power times the scale.
# Both scenarios are held to the limit, the greater power by the specification.
set scale [setting IR_POWER_SCALE]
set limit [setting IR_DROP_PCT]
set faults {}
set greater [expr {[dict get $summary(shift) total] > [dict get $summary(full_load) total] ? "shift" : "full_load"}]
set supply [dict get $summary($greater) supply]
foreach name [dict keys $scenarios] {
    dict for {net values} [dict get $summary($name) grid] {
        set power [dict get $values power]
        set result($name,$net) pass
        if {abs($power - [dict get $summary($name) total]) > 0.01 * [dict get $summary($name) total]} {
            lappend faults "$name $net grid was loaded with [mw $power] mW, not the [mw [dict get $summary($name) total]] mW measured"
            set result($name,$net) fail
        }
        set scaled($name,$net) [expr {$scale * [dict get $values drop]}]
        set percent($name,$net) [expr {100.0 * $scaled($name,$net) / $supply}]
        if {$percent($name,$net) > $limit} {
            lappend faults [format "%s %s drop at %s x power is %.2f%% of the supply, above %s%%" \
                $name $net $scale $percent($name,$net) $limit]
            set result($name,$net) fail
        }
        require_file [dict get $values map] "$name $net drop map"
    }
}

# Stand-in activity only tries the script out, so it never passes.
if {$standin} {
    lappend faults "stand-in activity was used, so the design's power was not measured"
    foreach key [array names result] { set result($key) fail }
}

# REPORT
set lines {}
lappend lines "database: [file normalize $db_path]"
lappend lines "corner: SS, supply [format %.2f $supply] V, clocks [expr {[dict get $summary(full_load) clock_tree] ? "propagated through the tree" : "ideal (no clock tree)"}]"
lappend lines "parasitics: [dict get $summary(full_load) parasitics]"
if {$standin} {
    lappend lines "STAND-IN ACTIVITY: no VCD was read, so these figures are not the design's power"
}
lappend lines ""
lappend lines [format "%-10s %-22s %9s %9s %9s %9s %9s" scenario constraints internal switching leakage macros total]
foreach name [dict keys $scenarios] {
    set values $summary($name)
    lappend lines [format "%-10s %-22s %9s %9s %9s %9s %9s" $name [dict get $values sdc] \
        [mw [dict get $values internal]] [mw [dict get $values switching]] [mw [dict get $values leakage]] \
        [mw [dict get $values macros]] [mw [dict get $values total]]]
}
lappend lines "(mW; macros at the specification's full-rate power, all [dict get $summary(shift) macro_count] deselected in shift)"
foreach name [dict keys $scenarios] {
    lappend lines "$name activity: [dict get $summary($name) activity]"
    lappend lines "$name libraries: [dict get $summary($name) libraries]"
}
lappend lines ""
lappend lines "Static IR drop, fed at the bump points (BUMP_PITCH [setting BUMP_PITCH] um, BUMP_PAD [setting BUMP_PAD] um) on the M9 straps."
lappend lines "Macros draw their power through set_pdnsim_inst_power, cells the timer's power."
lappend lines "The drop at $scale x power is $scale x the drop analysed at the measured power (linear grid)."
lappend lines "Greater power: $greater. Limit: $limit% of the supply per rail at $scale x power."
lappend lines [format "%-10s %-4s %5s %6s %10s %10s %12s %9s  %s" scenario net bumps points "power mW" "drop mV" "x$scale mV" "% supply" "worst pin (x, y um)"]
foreach name [dict keys $scenarios] {
    dict for {net values} [dict get $summary($name) grid] {
        lappend lines [format "%-10s %-4s %5d %6d %10s %10.2f %12.2f %8.2f%%  %s at (%.1f, %.1f)" $name $net \
            [dict get $values bumps] [dict get $values points] [mw [dict get $values power]] \
            [expr {1e3 * [dict get $values drop]}] [expr {1e3 * $scaled($name,$net)}] \
            $percent($name,$net) [dict get $values pin] [dict get $values x] [dict get $values y]]
    }
}

# Figures on the macros' typical-only Liberty
set estimate_notes {}
foreach name [dict keys $scenarios] {
    set values $summary($name)
    set estimate($name) [expr {[dict get $values macros] > 0 || [dict get $values neighbour_power] > 0}]
    set reasons {}
    if {[dict get $values macros] > 0} {
        lappend reasons "[mw [dict get $values macros]] mW of macro power"
    }
    if {[dict get $values neighbour_power] > 0} {
        lappend reasons "[mw [dict get $values neighbour_power]] mW in the [dict get $values neighbours] cells on macro pins"
    }
    if {$estimate($name)} {
        lappend estimate_notes "$name: [join $reasons { and }]"
    }
}

lappend lines ""
lappend lines "WORST DROP PER RAIL"
if {[llength $estimate_notes] > 0} {
    lappend lines "The macros' Liberty is typical only, so every figure marked ESTIMATE rests on that model,\
        through the macro power on the grid or the loads and slews of the cells on macro pins\
        ([join $estimate_notes {, }])."
}
foreach name [dict keys $scenarios] {
    set values $summary($name)
    if {[dict get $values macros_selected]} {
        set macro_text "[mw [dict get $values macros]] mW macros ([dict get $values macro_figures], the specification's full-rate power)"
    } else {
        set macro_text "no macro power (all [dict get $values macro_count] macros deselected)"
    }
    set annotated [expr {[dict get $values annotated] eq "" ? "stand-in, none annotated" : "[dict get $values annotated]% of pins annotated"}]
    dict for {net rail} [dict get $values grid] {
        lassign [dict get $rail nearest] nearest_name nearest_master nearest_distance
        lappend lines "$name $net[expr {$estimate($name) ? " (ESTIMATE)" : ""}]"
        lappend lines [format "  drop: %.3f mV (%.2f%% of %.2f V) at the analysed power, %.3f mV (%.2f%%) at %s x power, %s" \
            [expr {1e3 * [dict get $rail drop]}] [expr {100.0 * [dict get $rail drop] / [dict get $values supply]}] \
            [dict get $values supply] [expr {1e3 * $scaled($name,$net)}] $percent($name,$net) $scale $result($name,$net)]
        lappend lines [format "  location: x %.3f um, y %.3f um, layer %s, pin %s" \
            [dict get $rail x] [dict get $rail y] [dict get $rail layer] [dict get $rail pin]]
        lappend lines [format "  nearest instance: %s (%s), %.2f um away" $nearest_name $nearest_master $nearest_distance]
        lappend lines "  power: [mw [dict get $values total]] mW = [mw [dict get $values cells]] mW cells (timer) + $macro_text,\
            grid loaded with [mw [dict get $rail power]] mW"
        lappend lines "  activity: [dict get $values activity_source], $annotated"
        lappend lines "  map: [dict get $rail map]"
    }
}

# SUMMARY TABLE
package require csv
set rows [list [list scenario rail estimate result supply_v power_mw cells_mw macros_mw drop_mv drop_pct scale \
    scaled_drop_mv scaled_drop_pct limit_pct x_um y_um layer worst_pin nearest_instance nearest_master nearest_um \
    activity annotated_pct macro_figures macro_pin_cells macro_pin_cells_mw map]]
foreach name [dict keys $scenarios] {
    set values $summary($name)
    dict for {net rail} [dict get $values grid] {
        lassign [dict get $rail nearest] nearest_name nearest_master nearest_distance
        lappend rows [list $name $net [expr {$estimate($name) ? "yes" : "no"}] $result($name,$net) [dict get $values supply] \
            [mw [dict get $values total]] [mw [dict get $values cells]] [mw [dict get $values macros]] \
            [format %.3f [expr {1e3 * [dict get $rail drop]}]] \
            [format %.3f [expr {100.0 * [dict get $rail drop] / [dict get $values supply]}]] $scale \
            [format %.3f [expr {1e3 * $scaled($name,$net)}]] [format %.3f $percent($name,$net)] $limit \
            [dict get $rail x] [dict get $rail y] [dict get $rail layer] [dict get $rail pin] \
            $nearest_name $nearest_master [format %.3f $nearest_distance] [dict get $values activity_source] \
            [dict get $values annotated] [expr {[dict get $values macros_selected] ? [dict get $values macro_figures] : "deselected"}] \
            [dict get $values neighbours] [mw [dict get $values neighbour_power]] [dict get $rail map]]
    }
}
if {[llength $faults] == 0} {
    lappend lines "POWER_IR PASS"
} else {
    foreach fault $faults { lappend lines "FAIL: $fault" }
    lappend lines "POWER_IR FAIL"
}
# Printed a line at a time, because the console repeats a few characters
# where a single long puts crosses 4 KB.
foreach line $lines { puts $line }
write_file $out_dir/power_ir.txt [join $lines \n]
write_file $out_dir/power_ir_summary.csv [join [lmap row $rows {csv::join $row}] \n]
exit [expr {[llength $faults] > 0}]
