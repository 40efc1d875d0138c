set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
# The phase ring runs on scan_clk in every mode, so the clock is declared here too.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# The root muxes pass clk and reg_clk, and the group test enables stay low.
set_case_analysis 0 [get_ports test_mode]
# Flops capture their D inputs.
set_case_analysis 0 [get_ports scan_en]
# The BIST engine owns the macros and the dispatch port stays closed.
set_case_analysis 1 [get_ports mbist_mode]
# Chain inputs are ignored while scan_en is low. Holding them keeps the scan_clk budget of
# scan_in out of the hold check at the first flop of each chain, which runs on clk or reg_clk.
set_case_analysis 0 [get_ports scan_in*]

source $constraints_dir/fennel_ldq_common.sdc
source $constraints_dir/fennel_ldq_ports.sdc
source $constraints_dir/fennel_ldq_crossings.sdc
