`verilator_config

// Only the nets of the netlist go into the activity dump
tracing_off -file "*/cells.v"
tracing_off -file "*/fakeregfile_*.v"
