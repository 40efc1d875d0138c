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
file mkdir $out_dir

if {$scenario ne ""} {

    # ONE SCENARIO
    # Each scenario has a session of its own, so the modes' constraints never mix.
    if {![dict exists $scenarios $scenario]} {
        error "unknown POWER_SCENARIO $scenario"
    }
    set settings [dict get $scenarios $scenario]

    # Shift uses the flow's test-mode libraries, whose clock gates are plain
    # cells, so that the timer carries the shift clock through the gates.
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
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        if {![dict exists $macro_power $master]} {
            error "[setting POWER_LIMITS] gives no macro power for $master"
        }
        incr macro_count
        if {[dict get $settings macros]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
            set macros [expr {$macros + [dict get $macro_power $master]}]
        }
    }
    set total [expr {$cells + $macros}]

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
        tee -variable grid_text "analyze_power_grid -net $net -vsrc $out_dir/${scenario}_$net.vsrc \
            -voltage_file $out_dir/${scenario}_$net.voltage.csv"
        if {![regexp {Total power\s*:\s*(\S+) W} $grid_text -> grid_power]
            || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_text -> drop]} {
            error "no total power or worst drop in the $net grid report"
        }

        # Worst instance pin from the voltage file, for its location
        set worst_pin ""
        set worst_voltage ""
        set handle [open $out_dir/${scenario}_$net.voltage.csv]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] inst terminal layer x y voltage
            if {$worst_voltage eq "" || ($net eq "VDD" ? $voltage < $worst_voltage : $voltage > $worst_voltage)} {
                set worst_voltage $voltage
                set worst_pin [format "%s/%s at (%.1f, %.1f)" [string map {\\ {}} $inst] $terminal $x $y]
            }
        }
        close $handle
        if {$worst_pin eq ""} {
            error "no instance pin in the $net voltage file"
        }
        dict set grid $net [list power $grid_power drop $drop points [llength $points($net)] \
            bumps $bumps($net) worst_pin $worst_pin]
    }

    write_file $out_dir/${scenario}_summary.tcl [list scenario $scenario sdc [dict get $settings sdc] \
        activity $activity_note parasitics $parasitics libraries $library_list internal $internal switching $switching \
        leakage $leakage cells $cells macros $macros macro_count $macro_count total $total \
        supply $supply grid $grid clock_tree [info exists ::clock_tree_built]]
    set handle [open $out_dir/${scenario}_power.txt a]
    puts $handle "\nactivity: $activity_note"
    puts $handle "parasitics: $parasitics"
    puts $handle "standard cells: [mw $cells] mW"
    puts $handle "macros: [mw $macros] mW ($macro_count instances[expr {[dict get $settings macros] ? ", specification's power at full rate" : ", deselected"}])"
    puts $handle "total: [mw $total] mW"
    close $handle
    exit 0
}

# SCENARIO SESSIONS
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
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
        if {abs($power - [dict get $summary($name) total]) > 0.01 * [dict get $summary($name) total]} {
            lappend faults "$name $net grid was loaded with [mw $power] mW, not the [mw [dict get $summary($name) total]] mW measured"
        }
        set scaled($name,$net) [expr {$scale * [dict get $values drop]}]
        set percent($name,$net) [expr {100.0 * $scaled($name,$net) / $supply}]
        if {$percent($name,$net) > $limit} {
            lappend faults [format "%s %s drop at %s x power is %.2f%% of the supply, above %s%%" \
                $name $net $scale $percent($name,$net) $limit]
        }
    }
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
lappend lines [format "%-10s %-4s %5s %6s %10s %10s %12s %9s  %s" scenario net bumps points "power mW" "drop mV" "x$scale mV" "% supply" "worst instance pin (um)"]
foreach name [dict keys $scenarios] {
    dict for {net values} [dict get $summary($name) grid] {
        lappend lines [format "%-10s %-4s %5d %6d %10s %10.2f %12.2f %8.2f%%  %s" $name $net \
            [dict get $values bumps] [dict get $values points] [mw [dict get $values power]] \
            [expr {1e3 * [dict get $values drop]}] [expr {1e3 * $scaled($name,$net)}] \
            $percent($name,$net) [dict get $values worst_pin]]
    }
}
# Stand-in activity only tries the script out, so it never passes.
if {$standin} {
    lappend faults "stand-in activity was used, so the design's power was not measured"
}
if {[llength $faults] == 0} {
    lappend lines "POWER_IR PASS"
} else {
    foreach fault $faults { lappend lines "FAIL: $fault" }
    lappend lines "POWER_IR FAIL"
}
set report [join $lines \n]
puts $report
write_file $out_dir/power_ir.txt $report
exit [expr {[llength $faults] > 0}]
