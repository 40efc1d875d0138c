# HAND-OFF VIEWS
# GDS, abstract, netlists with and without supply pins and parasitics of the
# final database, and a timing model with its port constraints for each mode
# at each corner, one session a model. ASAP7 has one set of extraction rules,
# so one SPEF serves every corner.
VIEW_DIR ?= build/handoff
VIEW_MODES := func shift mbist
VIEW_CORNERS := SS TT FF

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb flow/extract.tcl flow/parasitics.tcl
	$(call run,extract,$(OPENROAD) -no_init -no_splash -exit flow/extract.tcl)

$(FLOW_DIR)/final_pg.v: $(FLOW_DIR)/final.odb ;

VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef .v _pg.v .spef) $(VIEW_MODELS) $(VIEW_MODELS:.lib=.sdc)

handoff: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Each session holds the routed database and its parasitics, so they run one
# at a time even under -j.
.NOTPARALLEL: handoff
$(VIEW_FILES): private LOG_DIR = $(VIEW_DIR)/logs

$(VIEW_DIR)/$(DESIGN)%: $(FLOW_DIR)/final%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).lef: $(FLOW_DIR)/final.odb flow/views.tcl flow/bump_points.tcl flow/common.tcl flow/settings.mk
	$(call run,views_abstract,env VIEW=abstract VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl)

define view_model
$(VIEW_DIR)/$(DESIGN)_$(1).lib $(VIEW_DIR)/$(DESIGN)_$(1).sdc &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef \
		flow/views.tcl flow/common.tcl $(SDC_FILES)
	$$(call run,views_$(1),env VIEW=$(1) VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode)_$(corner)))))

# VIEW CHECK
# The views are read as they stand, as integration would read them: the
# abstract over the platform's LEFs, then each mode's model and constraints
# at one corner a session under a generated top level, with one input's path
# to its setup check in the model.
CHECK_VIEW_MODES ?= $(VIEW_MODES)
CHECK_VIEW_CORNERS ?= $(VIEW_CORNERS)
CHECK_VIEW_PORT ?= disp_valid[0]

.PHONY: check_views
check_views:
	@mkdir -p $(CHECKS_DIR)/check_views
	@failed=""; \
	for mode in $(CHECK_VIEW_MODES); do for corner in $(CHECK_VIEW_CORNERS); do \
		echo "== check_views $$mode $$corner"; \
		env VIEW_DIR=$(VIEW_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PORT='$(CHECK_VIEW_PORT)' \
			CHECK_OUT=$(CHECKS_DIR)/check_views PLATFORM_DIR=$(PLATFORM_DIR) \
			$(OPENROAD) -no_init -no_splash -exit flow/check_views.tcl 2>&1 \
			| tee $(CHECKS_DIR)/check_views/$${mode}_$${corner}.log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "check_views failed:$$failed"; exit 1; fi; \
	echo "check_views passed"
