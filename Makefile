include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := build/flow
LIB_DIR := build/lib
LOG_DIR := $(FLOW_DIR)/logs

YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

# RTL list from design.json once it exists
json_list = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] $(1)]]' | $(TCLSH))
ifneq ($(wildcard design.json),)
RTL_FILES := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES :=
endif

FLOW_SDC ?= constraints/fennel_ldq_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export DESIGN FAST_ENTRIES THREADS ROUTE_THREADS PLATFORM_DIR FLOW_DIR LIB_DIR LIB_VTS MACROS
export SYNTH_PERIOD_PS SYNTH_CORNER SYNTH_LOGIC_VTS SYNTH_FLOP_VT SYNTH_DONT_USE SLVT_MAX_PCT
export RTL_FILES RTL_INCLUDES
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export NORTH_REGISTER_BAND PAYLOAD_BAND_CENTER BANK_CHANNEL MACRO_HALO
export MACRO_PIN_CHANNEL MACRO_PIN_CHANNEL_DENSITY TAP_DISTANCE
export SIGNAL_LAYERS POWER_ONLY_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUMP_PITCH BUMP_PAD
export PLACE_DENSITY PLACE_ROUTABILITY_TARGET PORT_DELAY_INPUTS PORT_DELAY_CELL SCAN_CHAINS SCAN_GROUPS SCAN_EXCLUDE FLOW_SDC LEAF_GATE_FLOPS LEAF_GATE_SPAN LEAF_GATE_CELL
export CTS_MAX_SLEW CTS_NETS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CLOCK_DELAY_CELL RING_CLOCK_MARGIN RESET_SYNC_CLOCK_PINS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS GRT_ADJUSTMENTS FILL_CELLS
export TMPDIR := /tmp
export TERM ?= xterm

# Run a stage with its log, run time and peak memory
run = @mkdir -p $(LOG_DIR) && echo '$(1): log in $(LOG_DIR)/$(1).log' && \
	/usr/bin/time -f '$(1) %e s %M kB' -o $(LOG_DIR)/$(1).time $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	|| { tail -n 40 $(LOG_DIR)/$(1).log; exit 1; }; cat $(LOG_DIR)/$(1).time

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when the
# contents or the settings that the stage reads have changed, so a rewritten
# file with equal contents redoes nothing.
define stamp
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: lib synth floorplan pdn global_place place cts grt route eco eco_final finish gds handoff bumps check_floorplan images FORCE

# LIBRARIES
lib: $(LIB_DIR)/SS.list

$(eval $(call stamp,lib,flow/lib.tcl,$(LIB_VTS) $(MACROS) $(PLATFORM_DIR)))
$(LIB_DIR)/SS.list: $(FLOW_DIR)/lib.inputs
	$(TCLSH) flow/lib.tcl $(LIB_DIR) $(PLATFORM_DIR) "$(LIB_VTS)" "$(MACROS)"
	@touch $@

# SYNTHESIS
synth: $(FLOW_DIR)/synth.v

$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES) $(LIB_DIR)/SS.list $(FLOW_DIR)/lib.inputs,\
	$(FAST_ENTRIES) $(SYNTH_PERIOD_PS) $(SYNTH_CORNER) $(SYNTH_LOGIC_VTS) $(SYNTH_FLOP_VT) $(SYNTH_DONT_USE) $(RTL_FILES)))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -m1 ' cells$$' $(FLOW_DIR)/synth_stat.txt

# FLOORPLAN
floorplan: $(FLOW_DIR)/floorplan.odb

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_DIR)/synth.v,\
	$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) \
	$(NORTH_REGISTER_BAND) $(PAYLOAD_BAND_CENTER) $(BANK_CHANNEL) $(MACRO_HALO) \
	$(MACRO_PIN_CHANNEL) $(MACRO_PIN_CHANNEL_DENSITY) $(TAP_DISTANCE) $(LIB_VTS) $(MACROS)))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run,floorplan,$(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl)

# POWER GRID
pdn: $(FLOW_DIR)/pdn.odb

$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_DIR)/floorplan.odb,$(SIGNAL_LAYERS) $(POWER_ONLY_LAYERS) $(MACRO_HALO)))
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run,pdn,$(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl)

bumps: $(FLOW_DIR)/pdn.odb
	@$(OPENROAD) -no_init -no_splash -exit flow/bumps.tcl 2>&1 | grep '^sources\.'

# PLACEMENT
# CI stops after global placement, which holds the scan insertion and the
# checks on constraints, macros and supplies.
global_place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb

$(eval $(call stamp,global_place,flow/place.tcl flow/common.tcl $(FLOW_DIR)/pdn.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(PLACE_DENSITY) $(PLACE_ROUTABILITY_TARGET) $(PORT_DELAY_INPUTS) $(PORT_DELAY_CELL) $(SCAN_CHAINS) $(SCAN_GROUPS) $(SCAN_EXCLUDE) $(LEAF_GATE_FLOPS) $(LEAF_GATE_SPAN) $(LEAF_GATE_CELL) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_DONT_USE) $(SYNTH_FLOP_VT) $(FLOW_SDC)))
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call run,global_place,env PLACE_STEP=global $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)

$(eval $(call stamp,place,flow/place.tcl flow/common.tcl $(FLOW_DIR)/global_place.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_DONT_USE) $(SLVT_MAX_PCT) $(FLOW_SDC)))
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(call run,place,env PLACE_STEP=detail $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)

# CLOCK TREE
# The tree and the function mode's repair come first, then hold repair in the
# shift modes (the plain-gate view, then the kit's view, whose port budgets
# sit at the mean arrival over every clock pin) and in mbist, each in a
# session of its own.
cts: $(FLOW_DIR)/cts_modes.odb

$(eval $(call stamp,cts,flow/cts.tcl flow/common.tcl $(FLOW_DIR)/place.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(CTS_MAX_SLEW) $(CTS_NETS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_GATE_CLUSTER_SIZE) $(CTS_GATE_CLUSTER_DIAMETER) $(CLOCK_DELAY_CELL) $(RING_CLOCK_MARGIN) $(RESET_SYNC_CLOCK_PINS) \
	$(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(SYNTH_DONT_USE) $(FLOW_SDC)))
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run,cts,$(OPENROAD) -no_init -no_splash -exit flow/cts.tcl)

$(eval $(call stamp,cts_modes,flow/mode_repair.tcl flow/common.tcl $(FLOW_DIR)/cts.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,$(THREADS) $(HOLD_MARGIN) $(HOLD_CELLS)))
$(FLOW_DIR)/cts_modes.odb: $(FLOW_DIR)/cts_modes.inputs
	$(call run,repair_shift,env REPAIR_MODE=shift REPAIR_IN=$(FLOW_DIR)/cts.odb REPAIR_OUT=$(FLOW_DIR)/cts_shift.odb \
		$(OPENROAD) -no_init -no_splash -exit flow/mode_repair.tcl)
	$(call run,repair_shift_gated,env REPAIR_MODE=shift_gated REPAIR_IN=$(FLOW_DIR)/cts_shift.odb REPAIR_OUT=$(FLOW_DIR)/cts_shift_gated.odb \
		$(OPENROAD) -no_init -no_splash -exit flow/mode_repair.tcl)
	$(call run,repair_mbist,env REPAIR_MODE=mbist REPAIR_IN=$(FLOW_DIR)/cts_shift_gated.odb REPAIR_OUT=$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/mode_repair.tcl)

# ROUTING
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb

$(eval $(call stamp,grt,flow/grt.tcl flow/common.tcl $(FLOW_DIR)/cts_modes.odb $(SDC_FILES),\
	$(THREADS) $(GRT_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(SYNTH_DONT_USE) $(FLOW_SDC)))
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.inputs
	$(call run,grt,$(OPENROAD) -no_init -no_splash -exit flow/grt.tcl)

$(eval $(call stamp,route,flow/route.tcl flow/common.tcl $(FLOW_DIR)/grt.odb,$(ROUTE_THREADS)))
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(call run,route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit flow/route.tcl)

# POST-ROUTE ECO
# Repair on extracted wires, one mode a session (shift twice: with plain
# clock gates, and as sign-off times it), each after an extraction of its
# input database, then a detailed route of the nets that the sessions
# touched (flow/eco.tcl says what each session does).
eco: $(FLOW_DIR)/eco.odb

export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_PASSES SLEW_SPLIT_CELL

define eco_session
$(call run,extract_$(1),env EXTRACT_IN=$(2) EXTRACT_SPEF=$(FLOW_DIR)/eco_$(1).spef \
	$(OPENROAD) -no_init -no_splash -exit flow/extract.tcl)
$(call run,eco_$(1),env ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(FLOW_DIR)/eco_$(1).odb \
	ECO_SPEF=$(FLOW_DIR)/eco_$(1).spef $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl)
endef

# A session that ends with code 3 found pins without an access point, and the
# next one strips their cells' nets before routing.
define eco_route
rm -f $(FLOW_DIR)/$(1)_no_access.txt; \
for attempt in 1 2 3 4; do \
	log=$(LOG_DIR)/$(1)$$([ $$attempt -gt 1 ] && echo _$$attempt).log; \
	echo "$(1): log in $$log"; \
	/usr/bin/time -f "$(1) %e s %M kB" -o $(LOG_DIR)/$(1).time env THREADS=$(ROUTE_THREADS) ECO_IN=$(2) ECO_BASE=$(3) \
		ECO_OUT=$(4) ECO_STEP=$(1) $(OPENROAD) -no_init -no_splash -exit flow/eco_route.tcl > $$log 2>&1; \
	status=$$?; cat $(LOG_DIR)/$(1).time; \
	[ $$status -eq 0 ] && exit 0; \
	[ $$status -eq 3 ] || { tail -n 40 $$log; exit 1; }; \
done; \
echo "$(1): pins without access point after 4 sessions"; exit 1
endef

$(eval $(call stamp,eco_sessions,flow/eco.tcl flow/footprint.tcl flow/extract.tcl flow/parasitics.tcl flow/common.tcl \
	$(FLOW_DIR)/route.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(GRT_ADJUSTMENTS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_PASSES) $(SLEW_SPLIT_CELL) $(HOLD_CELLS) $(SYNTH_DONT_USE) \
	$(FLOW_SDC)))
$(FLOW_DIR)/eco_mbist.odb: $(FLOW_DIR)/eco_sessions.inputs
	$(call eco_session,func,$(FLOW_DIR)/route.odb)
	$(call eco_session,shift,$(FLOW_DIR)/eco_func.odb)
	$(call eco_session,shift_gated,$(FLOW_DIR)/eco_shift.odb)
	$(call eco_session,mbist,$(FLOW_DIR)/eco_shift_gated.odb)

$(eval $(call stamp,eco,flow/eco_route.tcl flow/footprint.tcl flow/common.tcl $(FLOW_DIR)/eco_mbist.odb $(FLOW_DIR)/route.odb,$(ROUTE_THREADS)))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	@mkdir -p $(LOG_DIR)
	@$(call eco_route,eco_route,$(FLOW_DIR)/eco_mbist.odb,$(FLOW_DIR)/route.odb,$@)

# CLOSING CHECK OF THE ECO
# One mode's buffers can cost another mode slack, and the sessions see the
# nets that they add or change without their wires, so every mode is read
# again at both corners on wires extracted from the ECO-routed database.
# While a mode reads negative slack, one more round runs every mode's session
# (func first, whose setup repair can take slack from a hold path of shift,
# as in route-l), then a detailed route of the nets touched, and the check
# again, up to ECO_ROUNDS rounds. A database that still misses after the
# last round goes on to sign-off, which gives the final figures.
ECO_CHECK_MODES := func shift shift_gated mbist
ECO_ROUNDS ?= 3
eco_final: $(FLOW_DIR)/eco_final.odb

$(eval $(call stamp,eco_final,flow/eco.tcl flow/footprint.tcl flow/eco_route.tcl flow/extract.tcl flow/parasitics.tcl flow/common.tcl \
	$(FLOW_DIR)/eco.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(ROUTE_THREADS) $(GRT_ADJUSTMENTS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_PASSES) $(SLEW_SPLIT_CELL) $(HOLD_CELLS) $(SYNTH_DONT_USE) $(FLOW_SDC) $(ECO_ROUNDS)))
$(FLOW_DIR)/eco_final.odb: $(FLOW_DIR)/eco_final.inputs
	@mkdir -p $(LOG_DIR); input=$(FLOW_DIR)/eco.odb; \
	for round in $$(seq 2 $$(( $(ECO_ROUNDS) + 2 ))); do \
		check=$$([ $$round -gt 2 ] && echo $$(( round - 1 ))); \
		spef=$(FLOW_DIR)/eco_check$$check.spef; \
		echo "extract_check$$check: log in $(LOG_DIR)/extract_check$$check.log"; \
		env EXTRACT_IN=$$input EXTRACT_SPEF=$$spef $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl \
			> $(LOG_DIR)/extract_check$$check.log 2>&1 || { tail -n 40 $(LOG_DIR)/extract_check$$check.log; exit 1; }; \
		for mode in $(ECO_CHECK_MODES); do \
			echo "eco_check$${check}_$$mode: log in $(LOG_DIR)/eco_check$${check}_$$mode.log"; \
			env ECO_MODE=$$mode ECO_IN=$$input ECO_SPEF=$$spef ECO_STEP=eco_check$${check}_$$mode \
				ECO_REPORT=$(FLOW_DIR)/eco_check$${check}_$$mode.txt $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl \
				> $(LOG_DIR)/eco_check$${check}_$$mode.log 2>&1 || { tail -n 40 $(LOG_DIR)/eco_check$${check}_$$mode.log; exit 1; }; \
			cat $(FLOW_DIR)/eco_check$${check}_$$mode.txt; \
		done; \
		regressed=$$(cat $(foreach mode,$(ECO_CHECK_MODES),$(FLOW_DIR)/eco_check$${check}_$(mode).txt) \
			| awk '$$4 < 0 && !seen[$$1]++ {print $$1}' | tr '\n' ' '); \
		echo "eco check$$check: modes with negative slack: $${regressed:-none}"; \
		if [ -z "$$regressed" ]; then cp $$input $@; exit 0; fi; \
		if [ $$round -gt $$(( $(ECO_ROUNDS) + 1 )) ]; then \
			echo "eco check: negative slack remains after $(ECO_ROUNDS) rounds; sign-off gives the figures"; \
			cp $$input $@; exit 0; \
		fi; \
		base=$$input; \
		for mode in $(ECO_CHECK_MODES); do \
			if [ $$input != $$base ]; then \
				spef=$(FLOW_DIR)/eco$${round}_$$mode.spef; \
				env EXTRACT_IN=$$input EXTRACT_SPEF=$$spef $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl \
					> $(LOG_DIR)/extract$${round}_$$mode.log 2>&1 || { tail -n 40 $(LOG_DIR)/extract$${round}_$$mode.log; exit 1; }; \
			fi; \
			echo "eco$${round}_$$mode: log in $(LOG_DIR)/eco$${round}_$$mode.log"; \
			env ECO_MODE=$$mode ECO_IN=$$input ECO_OUT=$(FLOW_DIR)/eco$${round}_$$mode.odb ECO_SPEF=$$spef ECO_STEP=eco$${round}_$$mode \
				$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $(LOG_DIR)/eco$${round}_$$mode.log 2>&1 \
				|| { tail -n 40 $(LOG_DIR)/eco$${round}_$$mode.log; exit 1; }; \
			input=$(FLOW_DIR)/eco$${round}_$$mode.odb; \
		done; \
		( $(call eco_route,eco$${round}_route,$$input,$$base,$(FLOW_DIR)/eco$$round.odb) ) || exit 1; \
		input=$(FLOW_DIR)/eco$$round.odb; \
	done

# FINISH AND GDS
# Fill, the final database, DEF and netlists, then the GDS streamed by the
# platform's KLayout script. The register files have no layout, so their
# cells are allowed to stay empty in the GDS.
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(eval $(call stamp,finish,flow/finish.tcl flow/common.tcl $(FLOW_DIR)/eco_final.odb,$(THREADS) $(FILL_CELLS)))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.inputs
	$(call run,finish,$(OPENROAD) -no_init -no_splash -exit flow/finish.tcl)

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(LIB_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(LIB_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_DIR))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	$(call run,gds,env GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(abspath $(FLOW_DIR))/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
		-rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py)

include flow/views.mk

# CHECKS AND PICTURES
# The floorplan check holds a placed database and the settings to the
# floorplan and scan targets. CI points CHECK_DB at the global placement.
CHECK_DB ?= $(FLOW_DIR)/place.odb
CHECK_SETTINGS ?= flow/settings.mk
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECK_START_DB ?= $(FLOW_DIR)/pdn.odb

check_floorplan: $(CHECK_DB) $(CHECK_START_DB)
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_START_DB=$(CHECK_START_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 \
	| grep -v '^\[INFO ODB' | tee $(LOG_DIR)/check_floorplan.log

images: $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/write_images.py
	$(PYTHON_EXE) flow/write_images.py $(FLOW_DIR)/place.def $(FLOW_DIR)/scan_chains.json $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/write_floorplan_image.py
	$(PYTHON_EXE) flow/write_floorplan_image.py $< $@ $(GDS_LEFS)

# CELLS BY ORIGIN
# Standard cells of each stage's database, by the stage that added them
ORIGIN_STAGES ?= synth $(FLOW_DIR)/floorplan.odb gplace $(FLOW_DIR)/global_place.odb place $(FLOW_DIR)/place.odb \
	cts $(FLOW_DIR)/cts.odb shift $(FLOW_DIR)/cts_shift.odb shift_gated $(FLOW_DIR)/cts_shift_gated.odb mbist $(FLOW_DIR)/cts_modes.odb grt $(FLOW_DIR)/grt.odb \
	eco_func $(FLOW_DIR)/eco_func.odb eco_shift $(FLOW_DIR)/eco_shift.odb eco_shift_gated $(FLOW_DIR)/eco_shift_gated.odb eco_mbist $(FLOW_DIR)/eco_mbist.odb \
	eco_final $(FLOW_DIR)/eco_final.odb final $(FLOW_DIR)/final.odb
.PHONY: cell_origins
cell_origins:
	ORIGIN_STAGES="$(ORIGIN_STAGES)" ORIGIN_REPORT=$(FLOW_DIR)/cell_origins.txt \
		$(OPENROAD) -no_init -no_splash -exit flow/cell_origins.tcl | grep -v '^\[INFO'

# PROBE OF THE INCREMENTAL GLOBAL ROUTER
# Removes placement buffers one by one from a routed database under the
# incremental global router, as the ECO's setup repair would, and counts the
# removals that stop (flow/probe_buffer_removal.tcl; runs/route-m.rst).
PROBE_IN ?= $(FLOW_DIR)/route.odb
PROBE_ROUTES ?= stored
PROBE_COUNT ?= 200
.PHONY: probe_buffer_removal
probe_buffer_removal: $(PROBE_IN)
	@mkdir -p $(LOG_DIR)
	PROBE_IN=$(PROBE_IN) PROBE_ROUTES=$(PROBE_ROUTES) PROBE_COUNT=$(PROBE_COUNT) \
		$(OPENROAD) -no_init -no_splash -exit flow/probe_buffer_removal.tcl \
		> $(LOG_DIR)/probe_buffer_removal_$(PROBE_ROUTES).log 2>&1; \
		grep '^PROBE' $(LOG_DIR)/probe_buffer_removal_$(PROBE_ROUTES).log

# PROJECT CHECKS
# The netlist simulations (scan shift, four-state reset, activity for power)
# and the physical checks that the sign-off command does not make.
include tests/netlist.mk
include flow/checks.mk

# SIGN-OFF AND CI
# The function checks need only the sources. CI runs them beside the flow up
# to global placement, then the early constraint check on that database.
SIGNOFF_CONFIG := signoff/fennel_ldq.toml
SIGNOFF_JOBS ?= 6

# FULL SIGN-OFF
# Rebuilds everything to GDS, then writes the hand-off views and runs the
# project's own checks on the final database and netlist beside the sign-off
# command. Every check runs even when another fails, and the target fails if
# any did.
# SIGNOFF_ARGS passes more options to the command, such as --record.
OWN_CHECKS := check_floorplan check_slvt port_skew scan_shift reset_four_state mbist_netlist \
	shift_activity workload_activity power_ir shift_timing
SIGNOFF_ARGS ?=

.PHONY: signoff own_checks signoff_run
own_checks: $(FLOW_DIR)/final.spef
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(FLOW_DIR)/final.odb DB=$(FLOW_DIR)/final.odb \
			SPEF=$(FLOW_DIR)/final.spef || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The command's output goes to a log beside its folder, which it empties
signoff_run: $(FLOW_DIR)/final.gds
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full \
		> build/signoff/full.log 2>&1; status=$$?; tail -n 60 build/signoff/full.log; exit $$status

signoff:
	$(MAKE) --no-print-directory -k -j3 handoff own_checks signoff_run

.PHONY: model model_rotating bench entries ci ci-function ci-flow

model:
	bash model/run_models.sh

model_rotating:
	bash model/run_models.sh rotating

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

entries:
	bash tests/run_entries.sh 32
	bash tests/run_entries.sh 40

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/function

ci-flow: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb -j 2 --out build/ci/early
	$(MAKE) check_floorplan CHECK_DB=$(FLOW_DIR)/global_place.odb

ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	@echo "2 passed, 0 failed"
