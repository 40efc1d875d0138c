# NETLIST SIMULATION
# The targets run on every call. Their simulation builds are kept and reused
# until the netlist, the chains or the test sources change.
NETLIST ?= build/flow/final.v
CHAINS ?= build/flow/scan_chains.json
NETLIST_SIM_DIR ?= build/netlist_sim
NETLIST_SIM_THREADS ?= 4
PYTHON_EXE ?= python3
FAST_ENTRIES ?= 24
# The scripts and benches, which an ECO takes from its patched copy
TESTS_DIR ?= tests

netlist_sim_env = PYTHON_EXE=$(PYTHON_EXE) NETLIST_SIM_THREADS=$(NETLIST_SIM_THREADS) FAST_ENTRIES=$(FAST_ENTRIES)

.PHONY: scan_shift shift_activity workload_activity reset_four_state mbist_netlist

scan_shift: $(NETLIST) $(CHAINS)
	$(netlist_sim_env) bash $(TESTS_DIR)/scan_shift/run.sh check $(NETLIST) $(CHAINS) $(NETLIST_SIM_DIR)

shift_activity: $(NETLIST) $(CHAINS)
	$(netlist_sim_env) bash $(TESTS_DIR)/scan_shift/run.sh activity $(NETLIST) $(CHAINS) $(NETLIST_SIM_DIR)

workload_activity: $(NETLIST)
	$(netlist_sim_env) bash $(TESTS_DIR)/scan_shift/workload_activity.sh $(NETLIST) $(NETLIST_SIM_DIR)

reset_four_state: $(NETLIST) $(CHAINS)
	$(netlist_sim_env) bash $(TESTS_DIR)/reset/run.sh $(NETLIST) $(CHAINS) $(NETLIST_SIM_DIR)

mbist_netlist: $(NETLIST)
	$(netlist_sim_env) bash $(TESTS_DIR)/mbist/run.sh $(NETLIST) $(NETLIST_SIM_DIR)
