# DISPATCH
set outside [at_mean_arrival clk]
set dispatch_inputs [get_ports {disp_valid* disp_thread* disp_lq_id* disp_rob_id* disp_pc_hash* disp_uop*}]
set_input_delay {*}$outside -max 560 $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set_output_delay {*}$outside -max 560 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# FLUSH
set flush_inputs [get_ports flush_*]
set_input_delay {*}$outside -max 500 $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs

# L1D EVENTS AND RESULTS
set l1d_inputs [get_ports l1d_*]
set_input_delay {*}$outside -max 812 $l1d_inputs
set_input_delay {*}$outside -min 0 $l1d_inputs

# ISSUE
set issue_outputs [get_ports iss_*]
set_output_delay {*}$outside -max 812 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# TEST PORTS
# Of the test inputs only scan_phase_clear has paths outside shift. The held ones keep
# the scan_clk budget as well, so every test input reads alike in all modes.
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* scan_en scan_phase_clear test_mode mbist_mode}]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Each chain output carries the last flop of its chain, which runs on clk or reg_clk outside
# shift, so it is timed against clk. A reg_clk flop there is timed as if it were synchronous.
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESETS
# Both reset pins are asynchronous and keep the bound of the crossing file. They also get the
# core clock's port budget, so that the first synchronizer stages count as constrained
# endpoints in the flow's own check_setup. The budget counts inside that bound.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n reg_rst_n}]
