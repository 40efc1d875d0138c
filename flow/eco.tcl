source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] footprint.tcl]
set mode $::env(ECO_MODE)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "eco_$mode"}]

# POST-ROUTE ECO, ONE MODE A SESSION
# The routed database is mended in sessions, each on the database of the one
# before:
#   func   repairs slew, setup and hold
#   shift  repairs hold in shift, with the Liberty copies that have plain
#          clock gates, as the mode repair stage does
#   shift_gated  repairs hold in shift with the kit's Liberty, as
#          sign-off times shift (flow/common.tcl, MODE SESSIONS)
#   mbist  repairs hold in mbist
# The sessions read the wires extracted from their input database
# and take one mode each, because a mode's constraints cannot be unloaded.
# Each session reroutes the nets it touched globally and strips their wires,
# and the ECO route stage then routes them in detail.

# CONSTRAINTS AND PARASITICS
# The extraction stage ran just before on the input database. In func, every
# net is first estimated from placement and the extracted wires are then
# read over it, so a net that the SPEF holds reads its extracted wires, and
# a net that the setup repair adds or changes is estimated again from
# placement instead of reading as its pin loads alone (route-k's func
# session sized a BUFx2 on pin loads and read +15.3 ps where the routed
# wires gave -54.6 ps). The hold sessions read the extracted wires alone:
# with the estimate, route-l's mbist session left -1.6 ps of hold at a
# payload macro's ren_in unrepaired, because the resizer's trial re-estimated
# the source flop's net from placement (8.5 fF against 3.0 fF extracted) and
# then read the path as met. New nets there read as pin loads, which gives a
# hold buffer less delay than its wires will. Nets that an earlier session
# of this stage stripped have no wires and keep the estimate or their pin
# loads, whichever the SPEF leaves them, until the next extraction.
# The parasitics are read before the constraints, so that the mean clock
# arrivals that place the port budgets are measured on the extracted wires,
# and again after them, as sign-off does.
proc read_parasitics {} {
    if {$::mode eq "func"} {
        estimate_parasitics -placement
    }
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
open_mode_session $mode $::env(ECO_IN) read_parasitics
read_parasitics
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The plain shift session checks the shift constraints' coverage.
if {$mode ne "shift_gated"} {
    check_timing_setup
}
set summary $out_dir/${step}_summary.txt
file delete $summary
report_slack $summary "$mode on extracted wires, before the ECO"
elapsed "constraints and parasitics"

# The closing check of the stage only reports: the worst slack of each kind
# at each corner, one line each.
if {[info exists ::env(ECO_REPORT)]} {
    set handle [open $::env(ECO_REPORT) w]
    foreach scene [sta::scenes] {
        foreach {kind min_max} {setup max hold min} {
            puts $handle [format "%s %s %s %.1f" $mode $scene $kind \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
        }
    }
    # The worst slack against the slew limits, over every corner: the ECO
    # route can lengthen a net that it routes again (route-l's scan_in[10]
    # link, 352 ps at sign-off), and only the extracted wires show it.
    report_check_types -max_slew -digits 1 > $out_dir/${step}_slew.txt
    set worst ""
    foreach {line slack} [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} [read [set slew_handle [open $out_dir/${step}_slew.txt]]]] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    close $slew_handle
    if {$worst eq ""} { fail "no slew check in $out_dir/${step}_slew.txt" }
    puts $handle [format "%s all slew %.1f" $mode $worst]
    close $handle
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/${step}_paths.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/${step}_hold_paths.txt
    exit
}

# SNAPSHOT
# Every cell's master and place, and every net's pins, so that the nets whose
# pins changed or moved can be found after the edits.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before
# A copy of every net's wires, kept apart from the nets: the setup repair
# strips the wires of a cell's nets when it swaps the cell's Vt, and the
# nets of a cell that only took a master of the same footprint get their
# wires back below.
set wire_copies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block 0]
    $copy append $wire
    dict set wire_copies [$net getName] $copy
}
global_route -start_incremental

# SLEW ON THE EXTRACTED WIRES
# repair_design finds a pin over the slew limit on the wires that the SPEF
# holds, but judges its repair on its own estimate of the net from placement,
# and where the router took a longer way than that, it leaves the net as it
# is (route-m's second round: a repair buffer of the first round, BUFx16f at
# x = 67 um, drove five placement buffers out to x = 173 um, whose input
# read 362.7 ps against 320 ps on the routed wires, and repair_design
# counted the net repaired without a change). Such a net is split here: the
# loads farther from the driver than half of the farthest one get a buffer
# of their own half way from the driver to their centroid, which
# repair_design then sizes.
proc split_slow_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set nets {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
    set split 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [list $x $y] } else { lappend loads [list $iterm $x $y] }
        }
        if {$driver eq "" || [llength $loads] < 1} continue
        lassign $driver dx dy
        set far 0
        foreach load $loads { lassign $load - x y; set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}] }
        set moved {}
        set sx 0
        set sy 0
        foreach load $loads {
            lassign $load iterm x y
            if {abs($x - $dx) + abs($y - $dy) <= $far / 2.0} continue
            lappend moved [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $moved]
        set location [list [um [expr {($dx + $sx / $count) / 2}]] [um [expr {($dy + $sy / $count) / 2}]]]
        insert_buffer -buffer_cell $::env(SLEW_SPLIT_CELL) -load_pins $moved -location $location \
            -buffer_name ${::step}_slew_$split -net_name ${::step}_slew_net_$split
        puts [format "slew split: net %s, %d of %d loads to a buffer at (%.1f, %.1f) um" \
            $name $count [llength $loads] {*}$location]
        incr split
    }
    if {$split > 0} {
        repair_design -slew_margin 5
    }
    return $split
}

# FUNCTION MODE EDITS
if {$mode eq "func"} {
    # Slew, capacitance and fanout first, on the extracted wires, with a
    # margin because sign-off read route-h's worst data pin 2 ps over the
    # 320 ps limit after this repair had passed it
    repair_design -slew_margin 5
    split_slow_nets
    elapsed "repair_design"

    # Without buffer removal: on route-m's routed database the removal of a
    # buffer stopped the session in the incremental global route (GRT-0703,
    # no segment of the net's route at a pin), in two runs of the session
    # from the same inputs; without it the repair ran to +15.0 ps. The
    # routes that the incremental mode starts from are not consistent with
    # every net: without the slew repair before it, the same session stopped
    # on a placement buffer's net whose route reached 1 of its 8 pins
    # (RSZ-0074).
    #
    # The resizer estimates from placement every net whose cell it resizes,
    # and a long routed net then reads far better than its wires: in
    # route-n's second round, the net from a repair buffer (wire16599, a
    # BUFx12 at x = 92 um) to two placement buffers at x = 163 and 167 um
    # read 15.1 fF and 20 ps of wire delay on the estimate and 32.6 fF and
    # 83 ps extracted (routed about twice its half perimeter). After each
    # pass the extracted wires are read again over every net that the SPEF
    # holds, and the repair goes on while the worst setup slack on them is
    # negative. A Vt swap keeps its nets' wires (below), so the SPEF still
    # holds them after the ECO route; the nets of a cell resized to another
    # footprint are routed again, and the closing check reads them.
    unset_dont_use *_ASAP7_75t_SL
    for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
        repair_timing -setup -skip_buffer_removal -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
        foreach corner {SS FF} {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "setup pass %d: worst %.1f ps with the extracted wires read again" $pass $worst]
        if {$worst >= 0} break
    }
    set_dont_use *_ASAP7_75t_SL
    elapsed "setup repair"
}
# Slew in the test modes: the scan links and test paths are constant under
# func's case analysis, so repair there does not see them (route-l's
# scan_in[10] link).
if {$mode in {shift mbist}} {
    repair_design -slew_margin 5
    split_slow_nets
    elapsed "repair_design"
}
repair_hold $::env(ECO_HOLD_MARGIN)
elapsed "hold repair"


# LEGALIZATION
# Cells that the edits left alone are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
check_supplies 1

# NETS TO ROUTE AGAIN
# A net is stripped of its wires when its pins changed or one of its cells
# was added, resized to another footprint or moved. A cell that only took a
# master of the same footprint (a Vt swap) keeps its nets' wires, and the
# wires that the setup repair stripped from such nets are put back from the
# copies after the incremental global route: routed again, such a net can
# take another way than the one that the session read from the SPEF.
set touched [dict create]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name]} {
        set before [dict get $cells_before $name]
        if {$before eq $now} continue
        if {[footprint_swap $before $now]} { incr swapped; continue }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set stripped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
set added_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco $mode: $added_cells cells added, $swapped swapped within their footprint, [dict size $touched] nets touched, $stripped stripped of their wires"
global_route -end_incremental -congestion_report_file $out_dir/${step}_congestion.rpt
elapsed "incremental global route"
set restored 0
dict for {name copy} $wire_copies {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] eq "NULL"} {
        $copy attach $net
        incr restored
    } else {
        odb::dbWire_destroy $copy
    }
}
puts "eco $mode: wires of $restored nets put back from their copies"

# The touched nets are estimated from placement until the next extraction,
# so these figures are a guide only.
report_slack $summary "$mode after the ECO (touched nets [expr {$mode eq "func" ? "estimated from placement" : "as pin loads"}])"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/${step}_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/${step}_hold_paths.txt
write_db $::env(ECO_OUT)
