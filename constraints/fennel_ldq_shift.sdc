set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
# Both root muxes pass scan_clk, so paths between the clk and reg_clk domains are timed on it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# The root muxes select scan_clk and the macros are deselected.
set_case_analysis 1 [get_ports test_mode]
# The BIST engine stays idle.
set_case_analysis 0 [get_ports mbist_mode]

source $constraints_dir/fennel_ldq_common.sdc

# PORTS
# scan_en is left free, so shift and capture are both timed, and hold between groups
# is checked on the common edge. The tester drives every port on scan_clk, the resets too.
# clk and reg_clk end at the root muxes here and take a delay only so that no input is left open.
set outside [at_mean_arrival scan_clk]
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
