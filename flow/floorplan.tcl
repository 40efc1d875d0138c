set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_DIR)

# TECHNOLOGY, CELLS AND MACROS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LIB_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
source $platform/liberty_suppressions.tcl
foreach lib [split [string trim [exec cat $::env(LIB_DIR)/SS.list]] "\n"] {
    read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {round(ceil($value / $grid - 1e-9)) * $grid}] }

# OUTLINE
# Flops are counted at the area of their scan twins, which replace them
# before placement, so the starting utilization is the one placement sees.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
# The die is fixed at RTL freeze (the specification's 2:1 outline at 50%
# starting utilization), and the core sits inside a margin on every side.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]

set derivation [open $out_dir/floorplan.txt w]
foreach {label value} [list \
    "synthesized cell area (um2)" [format %.1f $cell_area] \
    "scan flop increment (um2)" [format %.1f $scan_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "die area (um2)" [format %.1f [expr {$width * $height}]] \
    "die width x height (um)" [format "%.3f x %.3f" $width $height] \
    "core width x height (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "starting utilization (%)" [format %.2f [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts [format "%-30s %s" $label $value]
    puts $derivation [format "%-30s %s" $label $value]
}
close $derivation

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# Macro origins sit on a 2.16 um grid in y, which is both a row multiple and
# an M4 track multiple, so the M4 pins on their left edge land on tracks.
set macro_y_grid 2.16
set macro_x_grid 0.432
set core_left [lindex $core 0]
set core_top [lindex $core 3]

proc place_block {name x y orientation} {
    set x [expr {round($x / $::macro_x_grid) * $::macro_x_grid}]
    set y [expr {round($y / $::macro_y_grid) * $::macro_y_grid}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

proc macro_index {inst pattern} {
    if {![regexp $pattern [$inst getName] -> index]} {
        error "macro [$inst getName] does not match $pattern"
    }
    return $index
}

# Table copies along the north edge, copy k over the k-th quarter, below a band
# for the dispatch input registers. The copies in the west half face east and
# those in the east half face west, toward the shared write port of the trainer.
set tables [lsort -command {apply {{a b} {expr {[macro_index $a {g_table\\?\[(\d+)\\?\]}] - [macro_index $b {g_table\\?\[(\d+)\\?\]}]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]]
if {[llength $tables] != 4} {
    error "expected 4 table copies, found [llength $tables]"
}
foreach inst $tables {
    set copy [macro_index $inst {g_table\\?\[(\d+)\\?\]}]
    set master [$inst getMaster]
    set macro_width [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
    set center [expr {$core_left + $core_width * (2 * $copy + 1) / 8.0}]
    set y [expr {$core_top - $::env(NORTH_REGISTER_BAND) - $macro_height}]
    set orientation [expr {$copy < 2 ? "MY" : "R0"}]
    place_block [$inst getName] [expr {$center - $macro_width / 2}] $y $orientation
}

# Payload macros in the middle band, one bank pair over each quarter. Macro 2b
# holds bits 45:0 of bank b and macro 2b+1 bits 91:46. The pair faces across
# a channel that holds the bank's wait keys, write muxes and requeue select.
set payloads [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]}}]
if {[llength $payloads] != 8} {
    error "expected 8 payload macros, found [llength $payloads]"
}
set channel $::env(BANK_CHANNEL)
foreach inst $payloads {
    set macro [macro_index $inst {g_payload\\?\[(\d+)\\?\]}]
    set bank [expr {$macro / 2}]
    set master [$inst getMaster]
    set macro_width [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
    set center [expr {$core_left + $core_width * (2 * $bank + 1) / 8.0}]
    set y [expr {$margin + $core_height * $::env(PAYLOAD_BAND_CENTER) - $macro_height / 2}]
    if {$macro % 2 == 0} {
        place_block [$inst getName] [expr {$center - $channel / 2 - $macro_width}] $y MY
    } else {
        place_block [$inst getName] [expr {$center + $channel / 2}] $y R0
    }
}

foreach inst [concat $tables $payloads] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# PINS
# Each edge takes its ports in data-flow order: a dispatch slot's pins lie over
# its table copy, a load pipe's issue and result pins side by side.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return 0
}
proc bus_of {name} {
    regsub {\[\d+\]$} $name {} bus
    return $bus
}

# Width of one lane (slot, pipe or event) of each bus
set lane_width [dict create \
    disp_valid 1 disp_lq_id 7 disp_rob_id 8 disp_pc_hash 9 disp_uop 64 \
    iss_valid 1 iss_thread 1 iss_lq_id 7 iss_rob_id 8 iss_uop 64 iss_bank 2 \
    l1d_res_valid 1 l1d_res_status 2 l1d_res_lq_id 7 l1d_res_fill_id 4 l1d_res_bank 2]

set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bus [bus_of $name]
    set bit [bit_of $name]
    if {[string match disp_* $name] || [string match flush_* $name]} {
        # Shared dispatch and flush pins go between slots 1 and 2
        set lane [expr {[dict exists $lane_width $bus] ? $bit / [dict get $lane_width $bus] : 1.5}]
        lappend north [list $lane $bus $bit $name]
    } elseif {[string match l1d_* $name] || [string match iss_* $name]} {
        # Events and bank busy levels feed every wait key, so they sit mid-edge
        set lane [expr {[dict exists $lane_width $bus] ? $bit / [dict get $lane_width $bus] : 1.5}]
        lappend south [list $lane $bus $bit $name]
    } else {
        lappend west [list 0 $bus $bit $name]
    }
}

# West edge from north to south: register port, clocks and resets, test pins
set west_order {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_clk reg_rst_n clk rst_n
    scan_clk test_mode mbist_mode scan_en scan_phase_clear scan_in scan_out}
set west [lmap pin $west {
    set rank [lsearch -exact $west_order [lindex $pin 1]]
    if {$rank < 0} { error "port [lindex $pin 3] has no place on the west edge" }
    lreplace $pin 0 0 $rank
}]

proc pin_order {a b} {
    foreach i {0 1 2} {
        set x [lindex $a $i]
        set y [lindex $b $i]
        if {[string is double -strict $x] && [string is double -strict $y]} {
            if {$x < $y} { return -1 }
            if {$x > $y} { return 1 }
        } else {
            set order [string compare $x $y]
            if {$order != 0} { return $order }
        }
    }
    return 0
}

# Pins are spread evenly along an edge, a few microns clear of the corners,
# on the pin layer's tracks.
proc spread_pins {pins layer_name edge} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] offset count pitch
    } else {
        lassign [$grid getGridPatternY 0] offset count pitch
    }
    set offset [um $offset]
    set pitch [um $pitch]
    set width [um [$layer getWidth]]
    set length [expr {8 * $width}]
    set pins [lsort -command pin_order $pins]
    set count [llength $pins]
    set clearance 5.0
    if {$edge in {north south}} {
        set span [expr {$::width - 2 * $clearance}]
    } else {
        set span [expr {$::height - 2 * $clearance}]
    }
    set step [expr {$span / $count}]
    if {$step < 2 * $pitch} {
        error "$count pins do not fit on the $edge edge"
    }
    set index 0
    foreach pin $pins {
        set along [expr {$clearance + ($index + 0.5) * $step}]
        # West pins run from the top down, and the track snap must apply to
        # the coordinate itself: snapped from the top they sat half a track
        # off the M4 grid (DRT-0421), and an ECO route left one of them open.
        if {$edge eq "west"} {
            set along [expr {$::height - $along}]
        }
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set inside [expr {$length / 2}]
        switch $edge {
            north { set location [list $along [expr {$::height - $inside}]]; set size [list $width $length] }
            south { set location [list $along $inside]; set size [list $width $length] }
            west { set location [list $inside $along]; set size [list $length $width] }
        }
        place_pin -pin_name [lindex $pin 3] -layer $layer_name -location $location \
            -pin_size $size -placed_status
        incr index
    }
    puts "placed $count pins on the $edge edge ($layer_name, [format %.3f $step] um apart)"
}

spread_pins $north $::env(PIN_LAYER_VERTICAL) north
spread_pins $south $::env(PIN_LAYER_VERTICAL) south
spread_pins $west $::env(PIN_LAYER_HORIZONTAL) west

# ROWS AND TAPS
# Rows are cut a halo away from each macro, which keeps cells clear of the
# macro edges. Every row segment, the short ones beside macros too, starts and
# ends with a tap cell.
set tap TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# HOLD BUFFER ROOM
# Every macro input needs several hold buffers at the pin edge, so a strip
# beside it is kept at low density during placement.
set strip $::env(MACRO_PIN_CHANNEL)
foreach inst [concat $tables $payloads] {
    set box [$inst getBBox]
    set halo $::env(MACRO_HALO)
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[um [$box xMax]] + $halo}]
        set x1 [expr {$x0 + $strip}]
    } else {
        set x1 [expr {[um [$box xMin]] - $halo}]
        set x0 [expr {$x1 - $strip}]
    }
    create_blockage -region [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]] \
        -max_density $::env(MACRO_PIN_CHANNEL_DENSITY)
}

write_db $out_dir/floorplan.odb
