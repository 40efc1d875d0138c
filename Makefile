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

export DESIGN FAST_ENTRIES THREADS PLATFORM_DIR FLOW_DIR LIB_DIR LIB_VTS MACROS
export SYNTH_PERIOD_PS SYNTH_CORNER SYNTH_LOGIC_VTS SYNTH_FLOP_VT SYNTH_DONT_USE SLVT_MAX_PCT
export RTL_FILES RTL_INCLUDES
export CORE_UTILIZATION DIE_ASPECT CORE_MARGIN PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export NORTH_REGISTER_BAND PAYLOAD_BAND_CENTER BANK_CHANNEL MACRO_HALO
export MACRO_PIN_CHANNEL MACRO_PIN_CHANNEL_DENSITY TAP_DISTANCE
export SIGNAL_LAYERS POWER_ONLY_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUMP_PITCH BUMP_PAD
export PLACE_DENSITY PLACE_ROUTABILITY_TARGET SCAN_CHAINS SCAN_GROUPS SCAN_EXCLUDE FLOW_SDC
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

.PHONY: lib synth floorplan pdn global_place place bumps check_floorplan images FORCE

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
	$(CORE_UTILIZATION) $(DIE_ASPECT) $(CORE_MARGIN) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) \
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

$(eval $(call stamp,global_place,flow/place.tcl $(FLOW_DIR)/pdn.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(PLACE_DENSITY) $(PLACE_ROUTABILITY_TARGET) $(SCAN_CHAINS) $(SCAN_GROUPS) $(SCAN_EXCLUDE) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_DONT_USE) $(SYNTH_FLOP_VT) $(FLOW_SDC)))
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call run,global_place,env PLACE_STEP=global $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)

$(eval $(call stamp,place,flow/place.tcl $(FLOW_DIR)/global_place.odb $(SDC_FILES) $(FLOW_DIR)/lib.inputs,\
	$(THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SYNTH_DONT_USE) $(SLVT_MAX_PCT) $(FLOW_SDC)))
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(call run,place,env PLACE_STEP=detail $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)

# CHECKS AND PICTURES
# The floorplan check holds a placed database and the settings to the
# floorplan and scan targets. CI points CHECK_DB at the global placement.
CHECK_DB ?= $(FLOW_DIR)/place.odb
CHECK_SETTINGS ?= flow/settings.mk
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

check_floorplan: $(CHECK_DB) $(FLOW_DIR)/pdn.odb
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_START_DB=$(FLOW_DIR)/pdn.odb CHECK_SETTINGS=$(CHECK_SETTINGS) \
	CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 \
	| grep -v '^\[INFO ODB' | tee $(LOG_DIR)/check_floorplan.log

images: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/write_images.py
	$(PYTHON_EXE) flow/write_images.py $(FLOW_DIR)/place.def $(FLOW_DIR)/scan_chains.json $@

# SIGN-OFF AND CI
# The function checks need only the sources. CI runs them beside the flow up
# to global placement, then the early constraint check on that database.
SIGNOFF_CONFIG := signoff/fennel_ldq.toml
SIGNOFF_JOBS ?= 6

.PHONY: model bench entries ci ci-function ci-flow

model:
	bash model/run_models.sh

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
