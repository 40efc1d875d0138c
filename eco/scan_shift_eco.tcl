source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] footprint.tcl]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "scan_shift_eco"}]

# SCAN SHIFT GATING ECO
# Brings the routed release 1.1 database to the RTL in which the leaf clock
# gates force their functional enable off with scan_shift = test_mode &
# scan_en instead of test_mode. One AND gate forms scan_shift beside the two
# port buffers, and every gate enable cone takes scan_shift where it took
# test_mode. Synthesis merged the force with other uses of test_mode (the
# reset bypass, the macro deselect, the group test enables), so a cell on the
# way from test_mode to a gate enable that also feeds other logic is cloned,
# and the clone takes the enable side. The session reads the shift
# constraints with the kit's Liberty, as sign-off times shift, and fails
# unless every register is clocked there after the edit.
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
open_mode_session shift_gated $::env(ECO_IN) read_parasitics
read_parasitics
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
elapsed "session"

proc clocked_registers {} {
    set clocked 0
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        if {[llength [get_property $pin clocks]] > 0} { incr clocked } else { incr unclocked }
    }
    return [list $clocked $unclocked]
}
proc worst_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -digits 1
    set text [sta::redirect_string_end]
    set worst ""
    foreach {line pin slack} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} $text] {
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $pin $slack] }
    }
    if {$worst eq ""} { fail "no slew check found" }
    return $worst
}
set summary $out_dir/${step}_summary.txt
file delete $summary
set handle [open $summary w]
lassign [clocked_registers] clocked unclocked
puts $handle "before: $clocked registers clocked in shift, $unclocked unclocked"
puts $handle "before: worst slew slack [lindex [worst_slew] 1] ps at [lindex [worst_slew] 0] (shift, estimates over the extracted wires)"
close $handle
report_slack $summary "shift as sign-off times it, before the ECO"

# SNAPSHOT
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# NETLIST QUERIES
proc outputs {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
}
proc input_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
}
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "port $name not found" }
    return [$bterm getNet]
}

# TARGETS
# The enable pins of the leaf gates that clock flops. The macro gates keep
# their enable as it is: their enable is forced low for the whole of test
# mode by the macro deselect too, so the new force changes nothing there.
set targets [dict create]
set macro_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set to_macro 0
    foreach iterm [input_loads $gclk] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set to_macro 1 }
    }
    if {$to_macro} { incr macro_gates; continue }
    dict set targets [$inst getName]/ENA 1
}
puts "targets: [dict size $targets] leaf gate enables, $macro_gates macro gates left as they are"

# TEST MODE TREE
# The port net and every net behind buffers of it carry test_mode itself.
set tm_nets [dict create]
set tm_buffers {}
set queue [list [port_net test_mode]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    dict set tm_nets [$net getName] $net
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend tm_buffers $inst
            lappend queue [[lindex [outputs $inst] 0] getNet]
        }
    }
}
puts "test_mode tree: [dict size $tm_nets] nets, [llength $tm_buffers] buffers"

# ENABLE CONES
# reaches(net) is 1 when a leaf gate enable lies ahead of the net through
# logic. S holds the cells on the way from the test_mode tree to a target.
set reach [dict create]
proc reaches {net} {
    set name [$net getName]
    if {[dict exists $::reach $name]} { return [dict get $::reach $name] }
    dict set ::reach $name 0
    set result 0
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $::targets $pin]} { set result 1; continue }
        if {[is_boundary $inst]} continue
        foreach out [outputs $inst] {
            if {[reaches [$out getNet]]} { set result 1 }
        }
    }
    dict set ::reach $name $result
    return $result
}
set cone [dict create]
set queue {}
dict for {name net} $tm_nets {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_boundary $inst] || [lsearch -exact $tm_buffers $inst] >= 0} continue
        lappend queue $inst
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $cone [$inst getName]]} continue
    set on_way 0
    foreach out [outputs $inst] {
        if {[reaches [$out getNet]]} { set on_way 1 }
    }
    if {!$on_way} continue
    dict set cone [$inst getName] $inst
    foreach out [outputs $inst] {
        foreach iterm [input_loads [$out getNet]] {
            set load [$iterm getInst]
            if {![is_boundary $load]} { lappend queue $load }
        }
    }
}

# A cone cell is shared when one of its loads is neither a target nor a cone
# cell that is itself not shared. Shared cells are cloned, the others are
# edited in place.
set shared [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $cone {
        if {[dict exists $shared $name]} continue
        foreach out [outputs $inst] {
            foreach iterm [input_loads [$out getNet]] {
                set load [$iterm getInst]
                set pin [$load getName]/[[$iterm getMTerm] getName]
                if {[dict exists $targets $pin]} continue
                if {[dict exists $cone [$load getName]] && ![dict exists $shared [$load getName]]} continue
                dict set shared $name 1
                set changed 1
                break
            }
            if {[dict exists $shared $name]} break
        }
    }
}
puts "enable cones: [dict size $cone] cells between test_mode and the leaf gate enables, [dict size $shared] of them shared with other logic"
if {[dict size $cone] == 0} { fail "no cell lies between test_mode and a leaf gate enable" }

# SCAN SHIFT GATE
# Beside the port buffers of test_mode and scan_en, fed from their outputs
proc port_buffer_output {port} {
    set loads [input_loads [port_net $port]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        fail "$port does not drive exactly one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    return [list $buffer [[lindex [outputs $buffer] 0] getNet]]
}
lassign [port_buffer_output test_mode] tm_buffer tm_net
lassign [port_buffer_output scan_en] se_buffer se_net
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $and_master scan_shift_gate]
set scan_shift [odb::dbNet_create $block scan_shift]
[$gate findITerm A] connect $tm_net
[$gate findITerm B] connect $se_net
[$gate findITerm Y] connect $scan_shift
lassign [$tm_buffer getLocation] x0 y0
lassign [$se_buffer getLocation] x1 y1
$gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$gate setPlacementStatus PLACED

# CLONES AND REWIRING
# Each shared cell gets a clone whose output takes the loads on the enable
# side. An input on the test_mode tree takes scan_shift, an input from a
# shared cell takes that cell's clone.
set clone_of [dict create]
set index 0
dict for {name inst} $cone {
    if {![dict exists $shared $name]} continue
    set clone [odb::dbInst_create $block [$inst getMaster] scan_shift_clone_$index]
    $clone setLocation {*}[$inst getLocation]
    $clone setOrient [$inst getOrient]
    $clone setPlacementStatus PLACED
    dict set clone_of $name $clone
    incr index
}
proc source_net {net} {
    if {[dict exists $::tm_nets [$net getName]]} { return $::scan_shift }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $::clone_of [[$driver getInst] getName]]} {
        set clone [dict get $::clone_of [[$driver getInst] getName]]
        return [[$clone findITerm [[$driver getMTerm] getName]] getNet]
    }
    return $net
}
# Clone outputs first, so that source_net finds them
set index 0
dict for {name clone} $clone_of {
    set inst [dict get $cone $name]
    foreach out [outputs $inst] {
        set net [odb::dbNet_create $block scan_shift_net_$index]
        incr index
        [$clone findITerm [[$out getMTerm] getName]] connect $net
    }
}
set rewired 0
dict for {name clone} $clone_of {
    set inst [dict get $cone $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [source_net $net]
    }
    # Loads on the enable side move to the clone
    foreach out [outputs $inst] {
        set clone_net [[$clone findITerm [[$out getMTerm] getName]] getNet]
        foreach iterm [input_loads [$out getNet]] {
            set load [$iterm getInst]
            set pin [$load getName]/[[$iterm getMTerm] getName]
            if {[dict exists $targets $pin] || ([dict exists $cone [$load getName]] && ![dict exists $shared [$load getName]])} {
                $iterm disconnect
                $iterm connect $clone_net
                incr rewired
            }
        }
    }
}
set edited 0
dict for {name inst} $cone {
    if {[dict exists $shared $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set new [source_net $net]
        if {$new ne $net} {
            $iterm disconnect
            $iterm connect $new
            incr edited
        }
    }
}
puts "rewiring: [dict size $clone_of] clones, $rewired loads moved to clones, $edited inputs of cells edited in place"

# Buffers of the test_mode tree that now drive nothing are removed
set removed {}
set again 1
while {$again} {
    set again 0
    foreach inst $tm_buffers {
        if {[lsearch -exact $removed [$inst getName]] >= 0} continue
        set out [[lindex [outputs $inst] 0] getNet]
        if {[llength [input_loads $out]] > 0 || [llength [$out getBTerms]] > 0} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set again 1
    }
}
puts "test_mode tree: [llength $removed] buffers left without loads removed: $removed"

# REPAIR
# scan_shift now drives every edited cell. repair_design buffers it and the
# clones' nets for slew, capacitance and fanout, on placement estimates for
# the new nets and the extracted wires elsewhere.
set cells_before_repair [llength [$block getInsts]]
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
repair_design -slew_margin 5
puts "repair_design: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added"

# Hold in shift on every flop, now that the timer clocks them. The input
# budgets sit at the mean clock arrival over every register instead of the
# ten before the gates, and paths from the ports to the flops read up to
# 21 ps short of hold on route-n's database (runs/eco-scan-shift.rst).
set cells_before_repair [llength [$block getInsts]]
repair_hold $::env(ECO_HOLD_MARGIN)
puts "hold repair: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added"

# A start cell that the repair resized to another footprint takes its old
# master back, so that the legalizer need not move it: in eco-o a port
# buffer resized from HB4xp67 to BUFx2 moved one site, which the frozen
# placement forbids. A swap within the footprint (a Vt swap) stays. Holding
# the start cells dont_touch instead stopped repair_design, which cannot
# buffer a net in front of a dont_touch load (RSZ-3006). The closing check
# reads the result.
set restored {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set before [dict get $cells_before $name]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$before eq $now || [footprint_swap $before $now]} continue
    lappend restored "$name ([lindex $now 0] to [lindex $before 0])"
    $inst swapMaster [[ord::get_db] findMaster [lindex $before 0]]
    $inst setLocation [lindex $before 1] [lindex $before 2]
    $inst setOrient [lindex $before 3]
}
puts "start cells resized by the repair and put back: [llength $restored] $restored"
elapsed "edits and repair"

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 1 end] eq [lrange $now 1 end]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
check_supplies 1
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set before [dict get $cells_before $name]
    if {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
if {[llength $moved] > 0} { fail "[llength $moved] cells of the start database moved: [lrange $moved 0 9]" }

# NETS TO ROUTE AGAIN
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name]} {
        set before [dict get $cells_before $name]
        if {$before eq $now || [footprint_swap $before $now]} continue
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
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "scan shift eco: $added cells added net, [llength $removed] removed, [dict size $touched] nets touched, $stripped stripped of their wires"
global_route -end_incremental -congestion_report_file $out_dir/${step}_congestion.rpt
elapsed "incremental global route"

# CHECKS
# Every register must now be clocked in shift as sign-off times it.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
lassign [clocked_registers] clocked unclocked
set handle [open $summary a]
puts $handle "after: $clocked registers clocked in shift, $unclocked unclocked"
puts $handle "after: worst slew slack [lindex [worst_slew] 1] ps at [lindex [worst_slew] 0] (shift, touched nets estimated from placement)"
puts $handle "edit: [dict size $cone] cone cells, [dict size $clone_of] cloned, $edited inputs edited in place, [llength $removed] tree buffers removed, $added cells added net"
close $handle
report_slack $summary "shift as sign-off times it, after the ECO (touched nets estimated from placement)"
puts [exec cat $summary]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/${step}_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/${step}_hold_paths.txt
write_db $::env(ECO_OUT)
if {$unclocked > 0 || $clocked == 0} {
    fail "$unclocked registers are still unclocked in shift after the ECO"
}
