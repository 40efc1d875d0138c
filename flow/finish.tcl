source [file join [file dirname [info script]] common.tcl]
set step finish

read_corner_libraries {SS}
open_database $out_dir/eco_final.odb
set_layers

# FILL
# Plain fillers close every row. Decap cells are left out, because after
# routing their M1 shapes can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies 1

# CHECKS
# ASAP7's technology LEF carries no antenna rules, so this only confirms it
check_antennas -report_file $out_dir/finish_antenna.txt

# OUTPUTS
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out_dir/final_pg.v
elapsed "outputs"
