lassign $argv out_dir platform_dir vts macros
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

proc write_if_changed {path text} {
    if {[file exists $path]} {
        set handle [open $path r]
        set old [read $handle]
        close $handle
        if {$old eq $text} return
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc read_text {path} {
    if {[file extension $path] eq ".gz"} {
        set handle [open $path rb]
        zlib push gunzip $handle
    } else {
        set handle [open $path r]
    }
    set text [read $handle]
    close $handle
    return $text
}

# MACRO LIBERTY WITHOUT POWER
# Sign-off adds the specification's macro power to each instance, so the
# copies drop internal_power and leakage groups to count it only once.
proc strip_power {text} {
    set kept {}
    set depth 0
    foreach line [split $text "\n"] {
        if {$depth > 0} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
            set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            continue
        }
        if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
        lappend kept $line
    }
    return [join $kept "\n"]
}

foreach macro $macros {
    set text [strip_power [read_text $lib_dir/$macro.lib]]
    if {[regexp {internal_power|leakage_power\s*\(} $text]} {
        error "power groups left in $macro.lib"
    }
    write_if_changed $out_dir/${macro}_nopower.lib $text
}

# CLOCK GATE ARCS
# OpenSTA turns off the unconditioned rising CLK to GCLK arc of an ICG once
# case analysis holds ENA at 1, and the flops behind it go untimed. The flow's
# copies drop the conditions of the GCLK arcs, so those flops are timed. The
# two falling arcs they leave differ by less than a picosecond.
proc open_clock_gates {text} {
    set kept {}
    set in_gate 0
    set in_output 0
    set timing_depth 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*cell\s*\(\s*(\S+?)\s*\)} $line -> cell]} {
            set in_gate [string match ICG* $cell]
            set in_output 0
        } elseif {$in_gate && [regexp {^\s*pin\s*\(\s*(\S+?)\s*\)} $line -> pin]} {
            set in_output [expr {$pin eq "GCLK"}]
        }
        if {$in_output && $timing_depth == 0 && [regexp {^\s*timing\s*\(} $line]} {
            set timing_depth 0
            set opened 1
        } else {
            set opened 0
        }
        if {$opened || $timing_depth > 0} {
            incr timing_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {[regexp {^\s*(when|sdf_cond)\s*:} $line]} continue
        }
        lappend kept $line
    }
    return [join $kept "\n"]
}

# CLOCK GATES IN SHIFT
# OpenSTA passes no clock edge through an integrated clock gate whose ENA or
# SE is held constant. The flow's shift session reads copies in which the
# gates are plain cells, so that a constant enable can never leave flops
# untimed there; their setup and hold arcs on ENA and SE stay, so the enables
# are still checked. The shift_gated session reads the kit's cells.
proc plain_clock_gates {text} {
    return [regsub -all -line {^\s*(clock_gating_integrated_cell|clock_gate_\w+_pin)\s*:.*$\n} $text {}]
}

# STANDARD CELLS BY CORNER
# Plain copies, because ABC reads no compressed Liberty.
foreach corner {SS TT FF} {
    set paths {}
    set test_paths {}
    foreach vt $vts {
        foreach pattern [list asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
            foreach source [lsort [glob -directory $lib_dir $pattern]] {
                # Skip the multi-bit flop stand-ins and the later partial RVT FF update
                if {[string match *_FAKE.lib $source] || [string match *_250407.lib.gz $source]} continue
                set name [file rootname [file tail $source]]
                if {[file extension $source] ne ".gz"} { set name [file tail $source] }
                set text [read_text $source]
                if {[string match *_SEQ_* $name]} {
                    set text [open_clock_gates $text]
                    file mkdir $out_dir/test
                    write_if_changed $out_dir/test/$name [plain_clock_gates $text]
                    lappend test_paths $out_dir/test/$name
                } else {
                    lappend test_paths $out_dir/$name
                }
                write_if_changed $out_dir/$name $text
                lappend paths $out_dir/$name
            }
        }
    }
    foreach macro $macros {
        lappend paths $out_dir/${macro}_nopower.lib
    }
    write_if_changed $out_dir/$corner.list "[join $paths \n]\n"
    write_if_changed $out_dir/${corner}_test.list "[join [concat $test_paths [lrange $paths end-[expr {[llength $macros] - 1}] end]] \n]\n"
}
