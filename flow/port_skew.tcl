set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set db_path $::env(CHECK_DB)
set out_dir $::env(CHECKS_DIR)/port_skew
set repository [file dirname [file dirname [file normalize [info script]]]]
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]

# The port registers of an interface are the first registers behind its
# inputs and the registers that drive its outputs, traced through the logic
# that case analysis leaves free. Clock ports are left out.
set interfaces {
    dispatch {disp_*}
    flush    {flush_*}
    l1d      {l1d_*}
    issue    {iss_*}
    register {reg_*}
    test     {scan_* test_mode mbist_mode}
    reset    {rst_n}
}

source [file join [file dirname [info script]] check_common.tcl]

# Shift is timed with the flow's test-mode libraries, whose clock gates are
# plain cells (flow/lib.tcl, CLOCK GATES IN SHIFT).
proc library_list {mode corner} {
    set suffix [expr {$mode eq "shift" && [info exists ::env(SHIFT_LIB_SUFFIX)] ? $::env(SHIFT_LIB_SUFFIX) : ""}]
    return $::env(LIB_DIR)/$corner$suffix.list
}

# INPUTS
set modes [setting SKEW_MODES]
set corners [setting SKEW_CORNERS]
require_file $db_path database
if {$spef ne ""} { require_file $spef SPEF }
foreach mode $modes {
    require_file $repository/constraints/fennel_ldq_$mode.sdc constraints
}
foreach mode $modes {
    foreach corner $corners {
        require_file [library_list $mode $corner] "library list"
    }
}
set percent [setting PORT_SKEW_PCT]
set fixed_bar [expr {[info exists ::env(PORT_SKEW_PS)] ? [string trim $::env(PORT_SKEW_PS)] : ""}]
file mkdir $out_dir

if {[info exists ::env(SKEW_MODE)]} {

    # ONE MODE AT ONE CORNER
    # Each pair has a session of its own, because generated clock latencies
    # mix when several corners are loaded together.
    set started [clock seconds]
    set mode $::env(SKEW_MODE)
    set corner $::env(SKEW_CORNER)
    set label ${mode}_$corner

    source $platform/liberty_suppressions.tcl
    set library_list [library_list $mode $corner]
    foreach lib [split [string trim [read_file $library_list]] "\n"] {
        read_liberty [require_file $lib "Liberty file"]
    }
    read_db $db_path
    set block [ord::get_db_block]

    # CLOCK TREE
    # Without a tree the arrivals would be those of the bare clock nets
    set buffered 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            incr buffered
        }
    }
    if {$buffered == 0} {
        error "$db_path has no clock tree (no clock net is driven by a buffer)"
    }

    source $platform/setRC.tcl
    set ::clock_tree_built 1
    tee -variable sdc_text "read_sdc $repository/constraints/fennel_ldq_$mode.sdc"
    set misses [regexp -all -line {^.*(not found|no valid objects|matches no|no matches).*$} $sdc_text]
    if {$misses > 0} {
        error "fennel_ldq_$mode.sdc names $misses objects that do not exist"
    }
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "SPEF $spef"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF given"
    }

    # REGISTER ARRIVALS
    # The arrival of a register's active edge is the mean of its early and
    # late arrival, derates included, less the time of that edge at the clock
    # source. Macros are no registers here.
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend macro_masters [$master getName] }
        }
    }
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {$master in $macro_masters} continue
        if {[regexp {^(ASYNC_DFFH|DFFH|SDFH)} $master]} {
            set edge rise
        } elseif {[regexp {^(DFFL|SDFL)} $master]} {
            set edge fall
        } else {
            error "no active clock edge known for $name ($master)"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            dict set unclocked $name 1
            continue
        }
        if {[llength $clocks] > 1} {
            error "$name is clocked by [lmap clock $clocks {get_name $clock}] at once"
        }
        set clock [lindex $clocks 0]
        set clock_name [get_name $clock]
        # An inverted clock path swaps the order in which the two edges arrive
        set other [expr {$edge eq "rise" ? "fall" : "rise"}]
        set source_gap [expr {[$clock time $edge] - [$clock time $other]}]
        set pin_gap [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_max_$other]}]
        if {$source_gap * $pin_gap <= 0} {
            error "$name sees $clock_name inverted, which this check does not handle"
        }
        set offset [sta::time_sta_ui [$clock time $edge]]
        set period [get_property $clock period]
        set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
        set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
        dict set arrivals $name [list $clock_name $early $late [expr {($early + $late) / 2}]]
        dict lappend members $clock_name $name
        set periods($clock_name) $period
    }
    set clock_means {}
    dict for {clock_name names} $members {
        set sum 0.0
        foreach name $names { set sum [expr {$sum + [lindex [dict get $arrivals $name] 3]}] }
        dict set clock_means $clock_name [list registers [llength $names] mean [expr {$sum / [llength $names]}] \
            period $periods($clock_name)]
    }

    puts "register arrivals: [dict size $arrivals] registers, [dict size $unclocked] unclocked, [expr {[clock seconds] - $started}] s"

    # PORT REGISTERS
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set rows {}
    set groups {}
    set unclocked_ports {}
    set other_ends {}
    foreach {interface patterns} $interfaces {
        set inputs {}
        set outputs {}
        foreach port [get_ports $patterns] {
            if {[get_full_name $port] in $clock_ports} continue
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
        set found {}
        set by_clock($interface) {}
        set cells {}
        if {[llength $inputs] > 0} {
            set cells [get_fanout -from $inputs -flat -endpoints_only -only_cells]
        }
        if {[llength $outputs] > 0} {
            set cells [concat $cells [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name eq ""} continue
            if {[dict exists $arrivals $name]} {
                dict set found $name 1
            } elseif {[dict exists $unclocked $name]} {
                dict set unclocked_ports $interface $name 1
            } else {
                dict set other_ends $interface $name 1
            }
        }
        puts "$interface: [dict size $found] port registers, [expr {[clock seconds] - $started}] s"
        if {[dict size $found] == 0} {
            dict set groups $interface none {}
            continue
        }
        foreach name [dict keys $found] {
            lassign [dict get $arrivals $name] clock_name early late arrival
            dict lappend by_clock($interface) $clock_name [list $name $arrival]
            set reference [dict get $clock_means $clock_name mean]
            lappend rows [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $interface $clock_name $name $label \
                $early $late $arrival [expr {$arrival - $reference}]]
        }
        dict for {clock_name entries} $by_clock($interface) {
            set values [lmap entry $entries {lindex $entry 1}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set reference [dict get $clock_means $clock_name mean]
            set worst_own 0.0
            set worst_clock 0.0
            set worst_register ""
            foreach entry $entries {
                lassign $entry name arrival
                set worst_own [expr {max($worst_own, abs($arrival - $mean))}]
                if {$worst_register eq "" || abs($arrival - $reference) > abs($worst_clock)} {
                    set worst_clock [expr {$arrival - $reference}]
                    set worst_register $name
                }
            }
            dict set groups $interface $clock_name [list count [llength $values] mean $mean \
                min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] \
                from_own_mean $worst_own clock_mean $reference from_clock_mean $worst_clock \
                worst_register $worst_register period [dict get $clock_means $clock_name period]]
        }
    }
    write_file $out_dir/$label.tsv [join [concat [list "interface\tclock\tregister\tsession\tearly_ps\tlate_ps\tarrival_ps\tfrom_clock_mean_ps"] $rows] \n]
    write_file $out_dir/${label}_summary.tcl [list mode $mode corner $corner libraries $library_list \
        parasitics $parasitics clocks $clock_means groups $groups unclocked [dict size $unclocked] \
        unclocked_ports [dict map {interface names} $unclocked_ports {dict keys $names}] \
        other_ends [dict map {interface names} $other_ends {dict keys $names}]]
    exit 0
}

# SESSIONS
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set labels {}
foreach mode $modes {
    foreach corner $corners {
        set label ${mode}_$corner
        file delete $out_dir/${label}_summary.tcl
        set ::env(SKEW_MODE) $mode
        set ::env(SKEW_CORNER) $corner
        set started [clock seconds]
        if {[catch {exec $openroad -no_init -no_splash -exit [info script] >& $out_dir/$label.log}]} {
            puts [exec tail -n 20 $out_dir/$label.log]
            error "the $label session failed (log in $out_dir/$label.log)"
        }
        set summary($label) [read_file [require_file $out_dir/${label}_summary.tcl "$label summary"]]
        puts "$label: session took [expr {[clock seconds] - $started}] s"
        lappend labels $label
    }
}
unset ::env(SKEW_MODE) ::env(SKEW_CORNER)

# VERDICT
# Port budgets count from the mean arrival over all registers of the clock, so
# every register on a port path must lie within the bar of that mean.
set faults {}
set lines {}
lappend lines "database: [file normalize $db_path]"
lappend lines "parasitics: [dict get $summary([lindex $labels 0]) parasitics]"
foreach label $labels {
    lappend lines "libraries for $label: [dict get $summary($label) libraries]"
}
lappend lines "arrival: mean of the early and late arrival of the active edge at the register's clock pin, derates included (ps)"
lappend lines "clock mean: over every register of the clock, macros aside"
if {$fixed_bar ne ""} {
    lappend lines "bar: $fixed_bar ps from the clock mean (PORT_SKEW_PS)"
} else {
    lappend lines "bar: $percent% of the clock period from the clock mean"
}
lappend lines ""
lappend lines [format "%-6s %-3s %-9s %-8s %6s %7s %7s %7s %7s %8s %7s %8s %6s  %s" \
    mode cnr interface clock count mean min max spread own-mean clk-mean offset bar "worst register"]
foreach label $labels {
    set values $summary($label)
    set mode [dict get $values mode]
    set corner [dict get $values corner]
    dict for {interface clocks} [dict get $values groups] {
        if {[dict exists $clocks none]} {
            lappend lines [format "%-6s %-3s %-9s %-8s %6s" $mode $corner $interface - none]
            lappend faults "$mode $corner: no register on a timed path of the $interface ports"
            continue
        }
        dict for {clock_name group} $clocks {
            set period [dict get $group period]
            set bar [expr {$fixed_bar ne "" ? $fixed_bar : $percent * $period / 100.0}]
            set offset [dict get $group from_clock_mean]
            lappend lines [format "%-6s %-3s %-9s %-8s %6d %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %+8.1f %6.1f  %s" \
                $mode $corner $interface $clock_name [dict get $group count] [dict get $group mean] \
                [dict get $group min] [dict get $group max] \
                [expr {[dict get $group max] - [dict get $group min]}] [dict get $group from_own_mean] \
                [dict get $group clock_mean] $offset $bar [string map {\\ {}} [dict get $group worst_register]]]
            if {abs($offset) > $bar} {
                lappend faults [format "%s %s %s on %s: %s lies %.1f ps from the clock mean, bar %.1f ps" \
                    $mode $corner $interface $clock_name [string map {\\ {}} [dict get $group worst_register]] $offset $bar]
            }
        }
    }
    if {[dict get $values unclocked] > 0} {
        lappend lines "$mode $corner: [dict get $values unclocked] registers reached by no clock, left out of the clock means"
    }
    dict for {interface names} [dict get $values unclocked_ports] {
        lappend faults "$mode $corner: [llength $names] $interface port registers are reached by no clock (e.g. [lindex $names 0])"
    }
    dict for {interface names} [dict get $values other_ends] {
        lappend lines "$mode $corner: [llength $names] $interface port cells are no registers (clock gates, macros) and are not judged (e.g. [lindex $names 0])"
    }
}
lappend lines ""
lappend lines [format "%-6s %-3s %-8s %9s %8s %8s" mode cnr clock registers mean period]
foreach label $labels {
    dict for {clock_name values} [dict get $summary($label) clocks] {
        lappend lines [format "%-6s %-3s %-8s %9d %8.1f %8.1f" [dict get $summary($label) mode] \
            [dict get $summary($label) corner] $clock_name [dict get $values registers] \
            [dict get $values mean] [dict get $values period]]
    }
}
if {[llength $faults] == 0} {
    lappend lines "PORT_SKEW PASS"
} else {
    foreach fault $faults { lappend lines "FAIL: $fault" }
    lappend lines "PORT_SKEW FAIL"
}
set report [join $lines \n]
puts $report
write_file $out_dir/port_skew.txt $report
exit [expr {[llength $faults] > 0}]
