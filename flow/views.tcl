source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bump_points.tcl]
set view $::env(VIEW)
set step views_$view
set views $::env(VIEW_DIR)
set design $::env(DESIGN)
file mkdir $views

if {$view eq "abstract"} {

    # ABSTRACT
    # write_abstract_lef puts one obstruction over every layer, M8 and M9 too,
    # which hides the supply straps that the bumps land on. The abstract is
    # written here instead: M1 to M7 blocked over the whole outline, supply
    # pins on the M8 and M9 straps of each bump's net under its pad, and the
    # rest of those straps as obstructions.
    open_database $out_dir/final.odb
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "die area does not start at the origin"
    }
    set width [$die xMax]
    set height [$die yMax]
    set digits [expr {int(ceil(log10($dbu))) + 1}]
    proc lef_um {value} {
        set text [string trimright [format %.*f $::digits [expr {$value / double($::dbu)}]] 0]
        return [string trimright $text .]
    }
    proc lef_rect {box} {
        return "RECT [join [lmap value $box {lef_um $value}]] ;"
    }

    set lef [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
        "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
        "MACRO $design" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $design 0 0 ;" \
        "  SIZE [lef_um $width] BY [lef_um $height] ;"]

    # SIGNAL PINS
    set signal_pins 0
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { dict set bterms [$bterm getName] $bterm }
    }
    foreach bterm [lmap name [lsort -dictionary [dict keys $bterms]] {dict get $bterms $name}] {
        lappend lef "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
        foreach bpin [$bterm getBPins] {
            lappend lef "    PORT"
            foreach box [$bpin getBoxes] {
                lappend lef "      LAYER [[$box getTechLayer] getName] ;" \
                    "        [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            }
            lappend lef "    END"
        }
        lappend lef "  END [$bterm getName]"
        incr signal_pins
    }

    # SUPPLY PINS AT THE BUMPS
    # A strap is under a pad when its center line lies within the pad, the
    # rule that the IR-drop feed points follow, and its pin is the strap's
    # full width over the length of the pad.
    bump_points $block $::env(BUMP_PITCH) $::env(BUMP_PAD)
    set half [expr {round($::env(BUMP_PAD) * $dbu / 2.0)}]
    set top_layers $::env(POWER_ONLY_LAYERS)
    proc piece {vertical box from to} {
        lassign $box x0 y0 x1 y1
        return [expr {$vertical ? [list $x0 $from $x1 $to] : [list $from $y0 $to $y1]}]
    }
    set obstructions {}
    foreach net {VDD VSS} {
        set pads [lmap pad $::bump_pads($net) {lmap value $pad {expr {round($value * $dbu)}}}]
        set covered [lrepeat [llength $pads] {}]
        set shapes {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $top_layers} continue
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign $strap x0 y0 x1 y1
                set vertical [expr {$y1 - $y0 > $x1 - $x0}]
                set across [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
                lassign [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}] start end
                set spans {}
                set index -1
                foreach pad $pads {
                    incr index
                    lassign [expr {$vertical ? $pad : [lreverse $pad]}] pad_across pad_along
                    if {abs($across - $pad_across) > $half} continue
                    set from [expr {max($start, $pad_along - $half)}]
                    set to [expr {min($end, $pad_along + $half)}]
                    if {$from >= $to} continue
                    lappend spans [list $from $to]
                    lset covered $index [lsort -unique [concat [lindex $covered $index] $layer]]
                }
                set at $start
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span from to
                    if {$from > $at} { lappend obstructions [list $layer [piece $vertical $strap $at $from]] }
                    lappend shapes [list $layer [piece $vertical $strap $from $to]]
                    set at $to
                }
                if {$at < $end} { lappend obstructions [list $layer [piece $vertical $strap $at $end]] }
            }
        }
        foreach pad $::bump_pads($net) layers $covered {
            if {$layers ne [lsort $top_layers]} {
                error "$net bump at $pad lands on [expr {$layers eq {} ? "no strap" : "$layers only"}]"
            }
        }
        lappend lef "  PIN $net" "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT"
        foreach layer $top_layers {
            lappend lef "      LAYER $layer ;"
            set count 0
            foreach shape $shapes {
                if {[lindex $shape 0] ne $layer} continue
                lappend lef "        [lef_rect [lindex $shape 1]]"
                incr count
            }
            puts "$net: $count pin shapes on $layer under [llength $pads] bumps"
        }
        lappend lef "    END" "  END $net"
    }

    # OBSTRUCTIONS
    lappend lef "  OBS"
    foreach layer $::env(SIGNAL_LAYERS) {
        lappend lef "    LAYER $layer ;" "      [lef_rect [list 0 0 $width $height]]"
    }
    foreach layer $top_layers {
        lappend lef "    LAYER $layer ;"
        foreach shape $obstructions {
            if {[lindex $shape 0] eq $layer} { lappend lef "      [lef_rect [lindex $shape 1]]" }
        }
    }
    lappend lef "  END" "END $design" "" "END LIBRARY"

    set handle [open $views/$design.lef w]
    puts $handle [join $lef \n]
    close $handle
    puts "abstract: $signal_pins signal pins, [llength $obstructions] strap obstructions on $top_layers"

} else {

    # TIMING MODEL
    # One mode and one corner a session, because with several corners loaded
    # the fast view takes the slow corner's clock-to-output delays.
    lassign [split $view _] mode corner
    read_corner_libraries [list $corner] [expr {$mode eq "shift" ? "_test" : ""}]
    open_database $out_dir/final.odb
    set ::clock_tree_built 1

    # The constraints' input driver is left out. write_timing_model counts the
    # clock port's driving cell into every arc, and the parent drives the
    # ports with its own cells.
    rename set_driving_cell constraint_driving_cell
    proc set_driving_cell {args} {}
    read_constraints constraints/fennel_ldq_$mode.sdc
    rename set_driving_cell {}
    rename constraint_driving_cell set_driving_cell
    read_spef $out_dir/final.spef

    set name ${design}_$view
    write_timing_model -library_name $name -cell_name $design $views/$name.lib
    elapsed "model"

    # The model gives the supply ports as signal inputs. They become supply
    # pins at the library's voltage, so that a parent does not time them.
    set handle [open $views/$name.lib]
    set text [read $handle]
    close $handle
    set supplies 0
    foreach {net type} {VDD primary_power VSS primary_ground} {
        set group "pg_pin(\"$net\") \{\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1\}"
        incr supplies [regsub "\n(\\s*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text "\n\\1$group" text]
    }
    if {$supplies != 2 || ![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
        error "$name.lib: supply pins or nominal voltage not found"
    }
    regsub {\n\s*nom_voltage[^\n]*} $text "&\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);" text
    set handle [open $views/$name.lib w]
    puts -nonewline $handle $text
    close $handle

    # PORT CONSTRAINTS
    # The budgets count from the clock arrival at a register inside the block
    # (the one nearest the mean), named as a reference pin, which a parent
    # cannot see. Its late arrival at this corner is added to each maximum
    # input delay and its early arrival to each minimum, and taken off the
    # output delays, so that every delay counts from the clock port. The
    # exceptions inside the block and the derates are left out, because
    # write_timing_model takes its arcs without derates.
    write_sdc -no_timestamp $views/$name.full.sdc
    set handle [open $views/$name.full.sdc]
    set lines [split [read $handle] \n]
    close $handle
    file delete $views/$name.full.sdc

    set references {}
    set kept {}
    set command ""
    set dropped {}
    foreach line $lines {
        append command $line
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        if {![info complete $command]} {
            append command \n
            continue
        }
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set verb [lindex [split $text] 0]
        switch -- $verb {
            set_input_delay - set_output_delay {
                regexp {^\S+ (\S+) (.*)$} $text -> value options
                if {[regexp {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $options -> before pin after]} {
                    if {![regexp {(?:^| )-(min|max)( |$)} $options -> side]} {
                        error "delay with a reference pin for both minimum and maximum: $text"
                    }
                    regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock_name
                    set shift [get_property [get_pins $pin] arrival_${side}_rise]
                    dict set references "$clock_name $pin" $side $shift
                    set value [expr {$verb eq "set_input_delay" ? $value + $shift : $value - $shift}]
                    set options "$before$after"
                }
                set text [format "%s %.4f %s" $verb $value $options]
            }
            create_clock - set_propagated_clock - set_clock_uncertainty - set_case_analysis - set_load -
            set_max_transition - set_max_capacitance - set_max_fanout {}
            current_design - set_timing_derate - set_max_delay - set_false_path -
            set_multicycle_path - set_input_transition {
                dict incr dropped $verb
                continue
            }
            default {
                error "write_sdc gave $verb, which the port constraints do not handle"
            }
        }
        if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $text]} {
            error "port constraint names an object inside the block: $text"
        }
        lappend kept $text
    }
    set header [list "# Port constraints of $name, written by flow/views.tcl from constraints/fennel_ldq_$mode.sdc." \
        "# Delays count from the clock edge at the clock ports, with the clock arrival at each" \
        "# budget's reference register folded in:"]
    dict for {key sides} $references {
        set arrivals {}
        foreach {side label} {max late min early} {
            if {[dict exists $sides $side]} { lappend arrivals [format "%s %.1f ps" $label [dict get $sides $side]] }
        }
        lappend header "#   [join $key { at }], [join $arrivals {, }]"
    }
    set handle [open $views/$name.sdc w]
    puts $handle [join [concat $header $kept] \n]
    close $handle
    puts "$name.sdc: [llength $kept] commands, left out: $dropped"
    puts [join [lrange $header 3 end] \n]
}
