set db_path $::env(CHECK_DB)
set start_path $::env(CHECK_START_DB)
set settings_path $::env(CHECK_SETTINGS)
set chains_path $::env(CHECK_CHAINS)

set failures 0
set opens 0

# OPEN ITEMS
# A miss listed in the pending file under floorplan_<name> (spaces as
# underscores) is printed as OPEN and does not fail the check. A listed item
# that passes fails, so that its row is removed.
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file readable $pending_path]} {
    foreach line [split [read [set handle [open $pending_path]]] "\n"] {
        if {[regexp {^(floorplan_\S+)\s} $line -> key]} { lappend pending $key }
    }
    close $handle
}
proc verdict {name ok detail} {
    set listed [expr {"floorplan_[string map {{ } _} $name]" in $::pending}]
    if {$ok && !$listed} {
        puts "PASS $name: $detail"
    } elseif {$ok} {
        puts "FAIL $name: $detail; passes, but is listed in $::pending_path"
        incr ::failures
    } elseif {$listed} {
        puts "OPEN $name: $detail; listed in $::pending_path"
        incr ::opens
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

foreach path [list $db_path $start_path $settings_path $chains_path] {
    if {![file readable $path]} {
        puts "FAIL input: $path cannot be read"
        exit 1
    }
}

# SETTINGS
set settings [dict create]
set handle [open $settings_path r]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name [regsub -all {\s+} $value " "]
    }
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        verdict settings 0 "$name is missing from $::settings_path"
        return ""
    }
    return [dict get $::settings $name]
}

verdict "settings outline" [expr {abs([setting DIE_WIDTH] - 2.0 * [setting DIE_HEIGHT]) < 0.01}] \
    "DIE_WIDTH [setting DIE_WIDTH], DIE_HEIGHT [setting DIE_HEIGHT], target 2:1"
verdict "settings signal layers" [expr {[setting SIGNAL_LAYERS] eq "M1 M2 M3 M4 M5 M6 M7"}] \
    "SIGNAL_LAYERS [setting SIGNAL_LAYERS], target M1 to M7"
verdict "settings power layers" [expr {[setting POWER_ONLY_LAYERS] eq "M8 M9"}] \
    "POWER_ONLY_LAYERS [setting POWER_ONLY_LAYERS], target M8 M9"
verdict "settings routing range" [expr {[setting MAX_ROUTING_LAYER] eq "M7" &&
    [setting MIN_ROUTING_LAYER] in {M1 M2}}] \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
verdict "settings chains" [expr {[setting SCAN_CHAINS] == 16 && [setting SCAN_GROUPS] == 4}] \
    "SCAN_CHAINS [setting SCAN_CHAINS], SCAN_GROUPS [setting SCAN_GROUPS], targets 16 and 4"

# DATABASE
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# OUTLINE
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - 2.0) < 0.005}] \
    [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

# UTILIZATION
# The starting figure comes from the database before placement, with every
# flop counted at the area of the scan flop that replaces it: cells, taps and
# macros over the core, fill left out.
proc utilization {block scan} {
    set db [[$block getChip] getDb]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {$scan && [regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
            set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
            if {$twin ne "NULL"} { set master $twin }
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start_utilization [utilization [[$start_db getChip] getBlock] 1]
set final_utilization [utilization $block 0]
verdict "starting utilization" [expr {abs($start_utilization - 50.0) <= 1.0}] \
    [format "%.3f%% at the start of placement (target 50%% within 1 point), %.2f%% in this database" \
        $start_utilization $final_utilization]

# MACROS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set tables [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
set payloads [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]}}]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set middle [expr {$core_left + $core_width / 2}]
proc center_x {inst} { set box [$inst getBBox]; return [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
proc center_y {inst} { set box [$inst getBBox]; return [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
proc quarter {x} { return [expr {int(floor(($x - $::core_left) / ($::core_width / 4)))}] }
# A fakeregfile has its pins on the left edge, so R0 faces west and MY east
proc faces {inst} {
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
    }
    return none
}

set faults {}
set quarters {}
foreach inst $tables {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend quarters [quarter [center_x $inst]]
    if {[um [$box yMin]] < $core_bottom + 0.5 * $core_height} {
        lappend faults "$name is not in the north band"
    }
    set toward [expr {[center_x $inst] < $middle ? "east" : "west"}]
    if {[faces $inst] ne $toward} {
        lappend faults "$name faces [faces $inst], not $toward toward the trainer"
    }
}
verdict "table copies" [expr {[llength $tables] == 4 && [lsort -unique $quarters] eq {0 1 2 3} &&
    [llength $faults] == 0}] "[llength $tables] copies in quarters [lsort $quarters] [join $faults {; }]"

set faults {}
set pairs {}
foreach inst $payloads {
    if {![regexp {g_payload\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend faults "[$inst getName] has no macro index"
        continue
    }
    dict set pairs [expr {$index / 2}] [expr {$index % 2}] $inst
    set y [center_y $inst]
    if {$y < $core_bottom + 0.3 * $core_height || $y > $core_bottom + 0.7 * $core_height} {
        lappend faults "[$inst getName] is not in the middle band"
    }
}
dict for {bank pair} $pairs {
    if {[dict size $pair] != 2} {
        lappend faults "bank $bank has [dict size $pair] macros"
        continue
    }
    set low [dict get $pair 0]
    set high [dict get $pair 1]
    if {[center_x $low] > [center_x $high]} {
        lassign [list $high $low] low high
    }
    if {[faces $low] ne "east" || [faces $high] ne "west"} {
        lappend faults "bank $bank macros face [faces $low] and [faces $high], not each other"
    }
    if {[$low getBBox] ne "" && [[$low getBBox] yMin] != [[$high getBBox] yMin]} {
        lappend faults "bank $bank macros are not level"
    }
    if {[quarter [expr {([center_x $low] + [center_x $high]) / 2}]] != $bank} {
        lappend faults "bank $bank is not over quarter $bank"
    }
}
verdict "payload pairs" [expr {[llength $payloads] == 8 && [dict size $pairs] == 4 && [llength $faults] == 0}] \
    "[llength $payloads] macros in [dict size $pairs] facing pairs [join $faults {; }]"

# KEEP-OUTS
# No row comes within the halo of a macro. Beside each macro's pin edge a strip
# is left at low density for hold buffers.
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set strip_width [expr {round([setting MACRO_PIN_CHANNEL] * $dbu)}]
set strip_limit [setting MACRO_PIN_CHANNEL_DENSITY]
set faults {}
set densities {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            lappend faults "row [$row getName] enters the halo of [$inst getName]"
        }
    }
    if {[faces $inst] eq "east"} {
        set strip [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $strip_width}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $halo - $strip_width}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
    }
    dict set strips $inst $strip
    dict set strip_area $inst 0.0
}
foreach inst [$block getInsts] {
    # Fill closes every row of a finished database and is left out
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set cbox [$inst getBBox]
    set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
    set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
    dict for {macro strip} $strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$cx >= $sx0 && $cx < $sx1 && $cy >= $sy0 && $cy < $sy1} {
            dict set strip_area $macro [expr {[dict get $strip_area $macro] + [um [$cbox getDX]] * [um [$cbox getDY]]}]
        }
    }
}
dict for {macro strip} $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set density [expr {100.0 * [dict get $strip_area $macro] / ([um [expr {$sx1 - $sx0}]] * [um [expr {$sy1 - $sy0}]])}]
    lappend densities [format %.0f $density]
    if {$density > $strip_limit} {
        lappend faults [format "strip beside %s is %.0f%% full, limit %s%%" [$macro getName] $density $strip_limit]
    }
}

# Cells are held clear of the halos only once they are legalized, which shows
# as every cell origin on a row site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [[lindex [$block getRows] 0] getOrigin]
set off_grid 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {([lindex [$inst getOrigin] 0] - [lindex $row_x 0]) % $site_width != 0} { incr off_grid }
}
set legalized [expr {$off_grid == 0}]
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cbox xMax] &&
            [$cbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cbox yMax]} {
            lappend faults "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}
set scope [expr {$legalized ? "rows and cells" : "rows only, $off_grid of $cells cells not yet legalized"}]
verdict keep-outs [expr {[llength $faults] == 0}] \
    "[format %.2f [setting MACRO_HALO]] um halo around [llength $macros] macros ($scope), pin strips [join $densities /]% full [join [lrange $faults 0 9] {; }]"

# PINS
set faults {}
set sides [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    # Supply pins are the grid's own M9 straps
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match disp_* $name] || [string match flush_* $name]} {
        set want north
    } elseif {[string match l1d_* $name] || [string match iss_* $name]} {
        set want south
    } else {
        set want west
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pin shapes"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    dict incr sides $side
    set want_layer [expr {$want eq "west" ? [setting PIN_LAYER_HORIZONTAL] : [setting PIN_LAYER_VERTICAL]}]
    if {$side ne $want} {
        lappend faults "$name is on the $side edge, not $want"
    } elseif {$layer ne $want_layer} {
        lappend faults "$name is on $layer, not $want_layer"
    }
}
verdict "pin sides" [expr {[llength $faults] == 0 && [dict get $sides east] == 0}] \
    "north [dict get $sides north], south [dict get $sides south], west [dict get $sides west], east [dict get $sides east] [join [lrange $faults 0 9] {; }]"

# ROUTING LAYERS
# Signal pins and wires stay on M1 to M7, and only supply nets use M8 and M9.
set power_layers [setting POWER_ONLY_LAYERS]
set faults {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && !$supply && [$layer getName] in $power_layers} {
                lappend faults "signal net [$net getName] has a special wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] in $power_layers} {
                lappend faults "signal net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $power_layers} {
                lappend faults "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_top 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "supply net $name is missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} { set supply_top 1 }
        }
    }
}
if {!$supply_top} {
    lappend faults "no supply straps on M9"
}
verdict "routing layers" [expr {[llength $faults] == 0}] "[join [lrange $faults 0 9] {; }]"

# SCAN CHAINS
# The chain report is held against the database: each chain is traced from
# its scan_in port through SI and QN to its scan_out port.
set handle [open $chains_path r]
set report_lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set reported [dict create]
foreach line $report_lines {
    if {[llength $line] != 6 || ![string is integer [lindex $line 0]]} {
        verdict "chain report" 0 "unreadable line: $line"
        continue
    }
    dict set reported [lindex $line 0] $line
}

proc plain {name} { return [string map {\\ {}} $name] }
# Buffers are the BUF cells and the HB hold cells, both single-input and
# non-inverting; repair puts either on chain links and enable nets.
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }

# Loads of a net, seen through any buffers that repair put on it
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[loads $out] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Ports a net reaches, seen through buffers
proc ports {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[ports $out] }
        }
    }
    return $found
}

# The port that drives a net, seen back through buffers
proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# A flop's group is the test enable on its clock gate, seen back through
# the buffers that repair puts on the enable nets and, where a long gated
# clock net got one, on the clock net
proc group_of_flop {inst} {
    set gate [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$gate ne "NULL" && [is_buffer [$gate getInst]]} {
        set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gate eq "NULL"} { return -1 }
    set enable [[$gate getInst] findITerm SE]
    if {$enable eq "NULL"} { return -1 }
    set net [$enable getNet]
    while {$net ne "NULL"} {
        if {[regexp {group_te\\?\[(\d)\\?\]$} [$net getName] -> group]} { return $group }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return -1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return -1
}

set faults {}
set lengths {}
set group_counts [dict create]
set seen [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set groups {}
    while {1} {
        set next [lmap iterm [loads $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend faults "chain $chain forks at [plain [$net getName]]"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            lappend faults "chain $chain loops at [plain [$inst getName]]"
            break
        }
        dict set seen $inst 1
        lappend flops $inst
        lappend groups [group_of_flop $inst]
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend faults "[plain [$inst getName]] has no scan enable from scan_en"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[llength $flops] == 0 || $net eq "NULL" || "scan_out\[$chain\]" ni [ports $net]} {
        lappend faults "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[llength $flops] > 0 && [regexp {\.first(\\?\[\d+\\?\])?$} [[lindex $flops end] getName]]} {
        lappend faults "chain $chain ends on a synchronizer first stage"
    }
    set group [lindex $groups 0]
    if {[llength [lsort -unique $groups]] != 1 || $group < 0} {
        lappend faults "chain $chain spans groups [lsort -unique $groups]"
    }
    dict incr group_counts $group [llength $flops]
    lappend lengths [llength $flops]
    if {![dict exists $reported $chain]} {
        lappend faults "chain $chain is missing from the report"
    } else {
        lassign [dict get $reported $chain] number report_group length inversions first last
        if {$length != [llength $flops] || $report_group != $group || $inversions != [llength $flops] ||
            $first ne [plain [[lindex $flops 0] getName]] || $last ne [plain [[lindex $flops end] getName]]} {
            lappend faults "chain $chain in the report differs from the database"
        }
    }
}
set chain_count [llength $lengths]
set spread [expr {$chain_count ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict "chain count" [expr {$chain_count == 16 && [dict size $reported] == 16}] \
    "$chain_count chains traced, [dict size $reported] in the report"
verdict "chain balance" [expr {$spread >= 0 && $spread <= 1}] "lengths [lsort -integer -unique $lengths]"
verdict "chain coverage" [expr {[dict size $seen] == $scan_flops}] "[dict size $seen] of $scan_flops scan flops in chains"
set counts [dict values $group_counts]
verdict "scan groups" [expr {[dict size $group_counts] == 4 && [lsearch $counts -1] < 0 &&
    [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}] \
    "flops per group: [join [lmap {g n} [lsort -stride 2 -dictionary -index 0 $group_counts] {format "%s:%s" $g $n}] { }]"
verdict "chain structure" [expr {[llength $faults] == 0}] "[join [lrange $faults 0 9] {; }]"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
if {$opens > 0} {
    puts "check_floorplan: no check failed, $opens open"
    exit 0
}
puts "check_floorplan: all checks passed"
