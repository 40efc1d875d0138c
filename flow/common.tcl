set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)

# LIBRARIES
# The slow corner sets up every stage. Stages after the clock tree add the
# fast corner, where hold is repaired too. Shift mode reads the copies with
# plain clock gates (flow/lib.tcl says why).
source $platform/liberty_suppressions.tcl
proc read_corner_libraries {corners {kind ""}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [split [string trim [exec cat $::env(LIB_DIR)/$corner$kind.list]] "\n"] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain {name} { return [string map {\\ {}} $name] }

proc open_database {path} {
    read_db $path
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
}

# CONSTRAINTS
# read_sdc only warns about a name that matches nothing, so its messages are
# caught and any such warning stops the stage.
proc read_constraints {path} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $path} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$failed} {
        error "reading $path failed: $message"
    }
    set misses [regexp -all -line {^.*(not found|no valid objects|matches no|no matches).*$} $text]
    if {$misses > 0} {
        error "$path names $misses objects that do not exist"
    }
}

# PARASITICS AND LAYERS
proc set_layers {} {
    source $::platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock M4-$::env(MAX_ROUTING_LAYER)
}

# CELLS FOR REPAIR
# SLVT is held back from buffering and sizing, and freed only for setup repair.
proc set_repair_cells {} {
    set_dont_use [lsearch -all -inline -not -regexp $::env(SYNTH_DONT_USE) {^(SDF|ICG)}]
    set_dont_use *_ASAP7_75t_SL
}

# The bar on xp cells also keeps out the kit's hold buffers (HBnxp67), which
# give two to three times the delay of a BUFx2 in little more area. Hold
# repair alone may use them.
proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin
    set_dont_use $::env(HOLD_CELLS)
}

# CHECKS
proc fail {message} {
    write_db $::out_dir/$::step.failed.odb
    error $message
}

set start_time [clock seconds]
proc elapsed {label} {
    puts [format "elapsed %4d s: %s" [expr {[clock seconds] - $::start_time}] $label]
}

# check_setup can list an endpoint that only a set_max_delay bounds, such as
# a reset synchronizer fed straight from its pin. Sign-off takes that bound as
# a constraint, so such an endpoint passes when a path delay path reaches it.
proc check_timing_setup {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set text [string trim [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_checks -path_delay max -path_group {path delay} -group_path_count 100000 -format end
    set bounded_text [sta::redirect_string_end]
    set bounded {}
    foreach line [split $bounded_text "\n"] {
        dict set bounded [lindex $line 0] 1
    }
    set faults {}
    set accepted 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*unconstrained endpoint*" $section]} { lappend faults $line }
            continue
        }
        set pin [string trim $line]
        if {$pin eq "" || ![string match "*unconstrained endpoint*" $section]} continue
        if {[dict exists $bounded $pin]} {
            incr accepted
        } else {
            lappend faults "unconstrained endpoint $pin"
        }
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        fail "check_setup reports [llength $faults] unconstrained or unclocked items"
    }
    puts "check_setup: clean ($accepted endpoints bounded by set_max_delay alone)"
}

# The grid itself is checked in the power grid stage. Until the cells are
# legalized onto the rails only the supply nets of the pins are checked, and
# after it every cell must reach the grid too.
proc check_supplies {grid} {
    global_connect
    set missing 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr missing
            }
        }
    }
    if {$missing > 0} {
        fail "$missing supply pins are unconnected"
    }
    if {!$grid} {
        puts "supplies: every supply pin on its net"
        return
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "$net grid check failed: $message"
        }
    }
    puts "supplies: every supply pin on its net, VDD and VSS pass check_power_grid"
}

# TIMING SUMMARY
# Worst and total slack for setup and hold at each loaded corner, into a file
proc report_slack {path label} {
    set handle [open $path a]
    puts $handle "== $label"
    foreach scene [sta::scenes] {
        foreach {kind min_max} {setup max hold min} {
            set worst [sta::worst_slack_scene $scene $min_max]
            set total [sta::total_negative_slack_scene_cmd $scene $min_max]
            puts $handle [format "%-4s %-5s worst %9.1f ps  total %11.1f ps" $scene $kind \
                [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
    close $handle
    puts [exec tail -n [expr {2 * [llength [sta::scenes]] + 1}] $path]
}

# MODE SESSIONS
# A session after the clock tree that reads one mode at both corners. Shift
# reads the Liberty copies with plain clock gates, and shift_gated reads the
# kit's Liberty, as sign-off times shift. The gates' ENA follows scan_en,
# which the shift constraints leave free, so both views clock every flop,
# but the gated view also holds the gates' own enable checks and places the
# port budgets at the mean arrival that sign-off measures.
# A parasitics script, when given, runs before the constraints, so that a
# clock arrival that the constraints ask for is measured on the same wires
# as the paths, as sign-off reads the parasitics before its constraints.
proc mode_constraints {mode} {
    if {$mode eq "func"} { return $::env(FLOW_SDC) }
    return constraints/fennel_ldq_[string map {_gated ""} $mode].sdc
}
proc open_mode_session {mode path {parasitics ""}} {
    read_corner_libraries {SS FF} [expr {$mode eq "shift" ? "_test" : ""}]
    open_database $path
    set_layers
    set_repair_cells
    set ::clock_tree_built 1
    if {$parasitics ne ""} { uplevel #0 $parasitics }
    read_constraints [mode_constraints $mode]
}

# CLOCK DELAYS
# Delay buffers go on the clock of the load pins until the measured pins'
# latest or mean arrival reaches the target. The second buffer gives the
# delay of one (the first also unloads the driver), and most of the rest of
# the shortfall is then inserted at once before the last ones are added one
# by one, because every estimate of the parasitics takes about twenty seconds.
proc arrival {pins kind} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {$kind eq "latest"} { return [tcl::mathfunc::max {*}$values] }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc delay_clock {name loads measured kind target} {
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] {um $value}]
    estimate_parasitics -placement
    set added 0
    set step 1
    while {[set now [arrival $measured $kind]] < $target} {
        for {set k 0} {$k < $step} {incr k} {
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $loads \
                -buffer_name ${name}_delay_$added -net_name ${name}_clock_$added -location $location
            incr added
        }
        estimate_parasitics -placement
        if {$added == 2} {
            set each [expr {max([arrival $measured $kind] - $now, 1.0)}]
            set step [expr {max(int(($target - [arrival $measured $kind]) / $each) - 1, 1)}]
        } else {
            set step 1
        }
        if {$added > 60} { fail "the $name clock does not reach its target of $target ps" }
    }
    puts [format "%s: %d delay buffers, %s clock arrival %.1f ps, target %.1f ps" \
        $name $added $kind [arrival $measured $kind] $target]
}
