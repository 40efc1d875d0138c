source [file join [file dirname [info script]] common.tcl]
set step extract

read_corner_libraries {SS}
open_database $out_dir/final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/final.lef
