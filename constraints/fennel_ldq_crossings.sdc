# RESET SYNCHRONIZERS
# Each reset pin reaches only the first stage of its synchronizers outside test mode. The pins
# are asynchronous, so each path is bounded to one core clock period and has no hold check.
set core_reset_sync [get_pins u_clocks.u_core_rst_sync.first*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# The synchronizer absorbs the release edge, so there is no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

set register_reset_sync [get_pins {u_clocks.u_reg_rst_sync.first*/D u_clocks.u_reg_core_rst_sync.first*/D}]
# reg_rst_n enters reg_clk and clk through its own synchronizers, with the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_reset_sync
# The synchronizers absorb the release edge, so there is no hold check.
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_sync

# REGISTER PORT REQUEST
# The request level crosses into clk through a two-flop synchronizer. One core clock period
# keeps the wire short, and the synchronizer takes care of any hold miss.
set request [get_pins u_regs.launch/CLK]
set request_sync [get_pins u_regs.u_launch_sync.first*/D]
set_max_delay 1250 -ignore_clock_latency -from $request -to $request_sync
# Asynchronous to the capturing clock, so the hold check means nothing here.
set_false_path -hold -from $request -to $request_sync

# The command registers hold address, data and write enable from the request until the acknowledge
# falls, so they are stable at least two core clock cycles before the synchronized request uses them.
set command [get_pins u_regs.command_*/CLK]
set_max_delay 1250 -ignore_clock_latency -from $command -to [get_clocks clk]
# Stable under the synchronized request, so there is no hold check.
set_false_path -hold -from $command -to [get_clocks clk]

# REGISTER PORT ACKNOWLEDGE
# The acknowledge level crosses into reg_clk through a two-flop synchronizer, bounded like the request.
set acknowledge [get_pins u_regs.core_done/CLK]
set acknowledge_sync [get_pins u_regs.u_done_sync.first*/D]
set_max_delay 1250 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Asynchronous to the capturing clock, so the hold check means nothing here.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The read data register is written when the core performs the access and holds until the next
# one, so it is stable two reg_clk cycles before the synchronized acknowledge loads reg_rdata.
set read_data [get_pins u_regs.read_hold*/CLK]
set read_capture [get_pins u_regs.reg_rdata*/D]
set_max_delay 1250 -ignore_clock_latency -from $read_data -to $read_capture
# Stable under the synchronized acknowledge, so there is no hold check.
set_false_path -hold -from $read_data -to $read_capture
