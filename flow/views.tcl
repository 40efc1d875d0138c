source [file join [file dirname [info script]] common.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set step views_${mode}_$corner

# One mode and one corner a session, because with several corners loaded the
# fast view takes the slow corner's clock-to-output delays.
read_corner_libraries [list $corner] [expr {$mode eq "shift" ? "_test" : ""}]
open_database $out_dir/final.odb
set ::clock_tree_built 1
read_constraints constraints/fennel_ldq_$mode.sdc
read_spef $out_dir/final.spef

# The model must not carry the constraint's input driver inside every arc,
# so the inputs are switched to ideal transitions before it is written.
set_input_transition 0 [all_inputs]

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name fennel_ldq_${mode}_$corner -cell_name fennel_ldq \
    $views/fennel_ldq_${mode}_$corner.lib
if {$corner eq "SS"} {
    write_sdc -no_timestamp $views/fennel_ldq_$mode.sdc
}
