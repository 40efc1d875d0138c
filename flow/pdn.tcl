set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)

read_db $out_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 straps cross the macros and pick up their
# M4 supply pins. M6 and M7 spread the current between M5 and the top pair.
# M8 and M9 carry VDD and VSS straps interleaved at 5.4 um, so that every bump
# of the 50 um checkerboard lands on several straps of its own net under its pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut arrays break the deck's V6 and V8 spacing, so the cut
# pitches are given here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $::env(MACROS) -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin, macros and taps included, must sit on its net.
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr missing
        }
    }
}
if {$missing > 0} {
    error "$missing supply pins are unconnected"
}

# No cell is placed yet, so this checks that every strap, rail and macro pin
# of each net reaches the M9 pins. The grid stays as it is from here on.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
