# PHYSICAL CHECKS
# Each check reads DB as it stands and never rebuilds it, and fails on a
# missing input. Reports go to CHECKS_DIR/<check>/.
DB ?= $(FLOW_DIR)/final.odb
CHECKS_DIR ?= build
CHECK_THREADS ?= 4
# Shift is analysed with the flow's test-mode libraries, whose clock gates are
# plain cells.
SHIFT_LIB_SUFFIX ?= _test
CHECK_ENV = CHECK_DB=$(DB) CHECKS_DIR=$(CHECKS_DIR) THREADS=$(CHECK_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) SHIFT_LIB_SUFFIX=$(SHIFT_LIB_SUFFIX) OPENROAD=$(OPENROAD)

# POWER AND IR DROP
# Both VCDs come from the netlist simulations (shift_activity and
# workload_activity). Scopes are written with / between levels. SPEF may be
# left empty, and parasitics are then estimated from placement.
SHIFT_VCD ?= build/netlist_sim/shift_activity.vcd
WORKLOAD_VCD ?= build/netlist_sim/workload_activity.vcd
SHIFT_VCD_SCOPE ?= scan_shift_tb/dut
WORKLOAD_VCD_SCOPE ?= workload_activity/bench/dut
SPEF ?=
VCD_MIN_ANNOTATED_PCT ?= 95
# The specification allows 3% of the supply per rail at 1.25 times the greater
# of shift and full-load power. The block holds itself to 2% and leaves the
# rest to the chip's grid, bumps and package.
IR_DROP_PCT ?= 2
IR_POWER_SCALE ?= 1.25
CLOCK_TREE_BUILT ?= 1
# Parts whose power each report lists, as name and instance pattern pairs
POWER_PARTS ?= picker_entries u_fast_picker.g_entry*

# PORT SKEW
# Registers on port paths stay within this share of the clock period of the
# clock's mean arrival, which the port budgets count from. PORT_SKEW_PS, when
# set, replaces it by a fixed bar in ps.
PORT_SKEW_PCT ?= 5
PORT_SKEW_PS ?=
SKEW_MODES ?= func shift mbist
SKEW_CORNERS ?= SS FF

.PHONY: power_ir port_skew check_slvt shift_timing

# SHIFT TIMING
# Reads the final database on its extracted wires in both shift views of the
# flow (flow/common.tcl, MODE SESSIONS), at SS and FF, and fails on any
# negative setup, hold or slew slack, or on a report that is missing or
# unread.
SHIFT_TIMING_VIEWS ?= shift shift_gated
shift_timing:
	@mkdir -p $(CHECKS_DIR)/shift_timing
	@test -s "$(SPEF)" || { echo "shift_timing: SPEF is not set or empty"; exit 1; }
	@for view in $(SHIFT_TIMING_VIEWS); do \
		rm -f $(CHECKS_DIR)/shift_timing/$$view.txt; \
		env FLOW_DIR=$(CHECKS_DIR)/shift_timing ECO_MODE=$$view ECO_IN=$(DB) ECO_SPEF=$(SPEF) ECO_STEP=$$view \
			ECO_REPORT=$(CHECKS_DIR)/shift_timing/$$view.txt THREADS=$(CHECK_THREADS) \
			$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $(CHECKS_DIR)/shift_timing/$$view.log 2>&1 \
			|| { tail -n 20 $(CHECKS_DIR)/shift_timing/$$view.log; exit 1; }; \
	done; \
	cat $(foreach view,$(SHIFT_TIMING_VIEWS),$(CHECKS_DIR)/shift_timing/$(view).txt) | awk -v views="$(SHIFT_TIMING_VIEWS)" ' \
		{ print } \
		NF != 4 || $$4 !~ /^-?[0-9]+\.[0-9]+$$/ { print "shift_timing: unread line: " $$0; bad = 1; next } \
		{ seen[$$1 " " $$3]++; if ($$4 < 0) { print "shift_timing: negative slack: " $$0; bad = 1 } } \
		END { n = split(views, v, " "); \
			for (i = 1; i <= n; i++) foreach_kind(v[i]); \
			if (bad) { print "shift_timing: FAIL"; exit 1 } print "shift_timing: pass" } \
		function foreach_kind(view) { \
			if (seen[view " setup"] != 2 || seen[view " hold"] != 2 || seen[view " slew"] != 1) { \
				print "shift_timing: " view " lacks a setup or hold line per corner or its slew line"; bad = 1 } }'

power_ir:
	@mkdir -p $(CHECKS_DIR)/power_ir
	env $(CHECK_ENV) SPEF=$(SPEF) SHIFT_VCD=$(SHIFT_VCD) WORKLOAD_VCD=$(WORKLOAD_VCD) \
		SHIFT_VCD_SCOPE=$(SHIFT_VCD_SCOPE) WORKLOAD_VCD_SCOPE=$(WORKLOAD_VCD_SCOPE) \
		VCD_MIN_ANNOTATED_PCT=$(VCD_MIN_ANNOTATED_PCT) IR_DROP_PCT=$(IR_DROP_PCT) \
		IR_POWER_SCALE=$(IR_POWER_SCALE) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) POWER_PARTS="$(POWER_PARTS)" \
		POWER_LIMITS=signoff/fennel_ldq.limits.toml BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
		PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -no_init -no_splash -exit flow/power_ir.tcl 2>&1 | tee $(CHECKS_DIR)/power_ir/power_ir.log

port_skew:
	@mkdir -p $(CHECKS_DIR)/port_skew
	env $(CHECK_ENV) SPEF=$(SPEF) PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_PS=$(PORT_SKEW_PS) \
		SKEW_MODES="$(SKEW_MODES)" SKEW_CORNERS="$(SKEW_CORNERS)" \
		$(OPENROAD) -no_init -no_splash -exit flow/port_skew.tcl 2>&1 | tee $(CHECKS_DIR)/port_skew/port_skew.log

check_slvt:
	@mkdir -p $(CHECKS_DIR)/check_slvt
	env $(CHECK_ENV) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		$(OPENROAD) -no_init -no_splash -exit flow/check_slvt.tcl 2>&1 | tee $(CHECKS_DIR)/check_slvt/check_slvt.log
