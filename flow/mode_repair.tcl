source [file join [file dirname [info script]] common.tcl]
set mode $::env(REPAIR_MODE)
set step repair_$mode

# Each test mode is repaired in a session of its own, because the
# constraints of one mode cannot be unloaded before reading the next. Hold
# comes first, and setup repair then takes back any path that the new hold
# buffers made too slow.
open_mode_session $mode $::env(REPAIR_IN)
estimate_parasitics -placement
check_timing_setup

set summary $out_dir/${step}_summary.txt
file delete $summary
report_slack $summary "$mode before repair"
repair_hold $::env(HOLD_MARGIN)
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
set_dont_use *_ASAP7_75t_SL
detailed_placement
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
report_slack $summary "$mode after repair"
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/${step}_hold_paths.txt

write_db $::env(REPAIR_OUT)
