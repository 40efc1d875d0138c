source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set step extract

# The final database by default, with its abstract. The ECO stage extracts
# its own input databases through EXTRACT_IN and EXTRACT_SPEF.
read_corner_libraries {SS}
set final [expr {![info exists ::env(EXTRACT_IN)]}]
open_database [expr {$final ? "$out_dir/final.odb" : $::env(EXTRACT_IN)}]

# PARASITICS
extract_spef [expr {$final ? "$out_dir/final.spef" : $::env(EXTRACT_SPEF)}]

# ABSTRACT
if {$final} {
    write_abstract_lef -bloat_occupied_layers $out_dir/final.lef
}
