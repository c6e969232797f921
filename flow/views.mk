# the views take a revision's final stage as it stands and never run the flow, because the ECO
# revisions are not built by its stages
REVISION ?= $(if $(filter build/$(DESIGN),$(BUILD_DIR)),base,$(word 2,$(subst /, ,$(BUILD_DIR))))
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_SETTINGS := $(KIT_SETTINGS) $(call section,views)
export $(VIEWS_SETTINGS) VIEWS_DIR

FINAL_ODB = $(BUILD_DIR)/6_final.odb
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_SPEFS) \
  $(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FILES)))

# write_timing_model adds the clock port's driving cell to every arc
MODEL_SDC_FILTER = /^[[:space:]]*set_driving_cell[[:space:]]/d

.PHONY: views check-views
.PRECIOUS: $(BUILD_DIR)/7_lib_%.stamp $(BUILD_DIR)/7_sdc_%.stamp

views: $(VIEW_FILES)
	@$(check_views)

check-views:
	@$(check_views)

check_views = for corner in $(VIEW_CORNERS); do \
	  VIEW_FILES="$(VIEW_FILES)" LIBERTY=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    $(OPENROAD) -log $(BUILD_DIR)/7_check_views_$$corner.log flow/check_views.tcl || exit 1; \
	done; \
	echo "views: $(REVISION) in $(VIEWS_DIR)"; \
	ls -l $(VIEW_FILES) | awk '{printf "  %12d  %s\n", $$5, $$NF}'

$(VIEWS_DIR):
	mkdir -p $@

# copies of the final stage
$(BUILD_DIR)/7_gds.stamp: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/7_netlist.stamp: FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_final.v

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/7_gds.stamp | $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.gds $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/7_netlist.stamp | $(VIEWS_DIR)
	cp $(BUILD_DIR)/6_final.v $@

# abstract
$(BUILD_DIR)/7_lef.stamp: FORCE
	@$(STAMP) $@ flow/abstract.tcl $(FINAL_ODB) $(call values,ABSTRACT_ARGS)

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/7_lef.stamp | $(VIEWS_DIR)
	INPUT=$(FINAL_ODB) OUTPUT=$@ $(OPENROAD) -log $(BUILD_DIR)/7_lef.log flow/abstract.tcl

# parasitics
# the kit has one set of extraction rules, so every corner gets the same extraction
$(BUILD_DIR)/7_spef.stamp: FORCE
	@$(STAMP) $@ flow/parasitics.tcl $(FINAL_ODB) $(RCX_RULES)

$(BUILD_DIR)/7_final.spef: $(BUILD_DIR)/7_spef.stamp
	INPUT=$(FINAL_ODB) OUTPUT=$@ $(OPENROAD) -log $(BUILD_DIR)/7_spef.log flow/parasitics.tcl

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/7_final.spef | $(VIEWS_DIR)
	cp $< $@

# timing models, one session a corner
$(BUILD_DIR)/7_model_sdc.stamp: FORCE
	@$(STAMP) $@ $(SDC_FILE) $(call values,MODEL_SDC_FILTER)

$(BUILD_DIR)/7_model.sdc: $(BUILD_DIR)/7_model_sdc.stamp
	sed -e '$(MODEL_SDC_FILTER)' $(SDC_FILE) > $@
	@if grep -n set_driving_cell $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(BUILD_DIR)/7_lib_%.stamp: $(BUILD_DIR)/7_model.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef FORCE
	@$(STAMP) $@ flow/timing_views.tcl $(FINAL_ODB) $(BUILD_DIR)/7_model.sdc $(VIEWS_DIR)/$(DESIGN)_$*.spef \
	  $(call values,$(KIT_SETTINGS) REVISION)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/7_lib_%.stamp
	INPUT=$(FINAL_ODB) OUTPUT=$@ VIEW_CORNERS=$* SDC_FILE=$(BUILD_DIR)/7_model.sdc LIBRARY=$(DESIGN)_$(REVISION)_$* \
	  $(OPENROAD) -log $(BUILD_DIR)/7_lib_$*.log flow/timing_views.tcl

# constraints of each mode with the port budgets resolved, from every corner at once
$(BUILD_DIR)/7_sdc_%.stamp: $(VIEW_SPEFS) FORCE
	@$(STAMP) $@ flow/timing_views.tcl $(FINAL_ODB) $(filter %/$(DESIGN)_$*.sdc,$(SDC_FILES)) $(VIEW_SPEFS) \
	  $(call values,$(VIEWS_SETTINGS))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/7_sdc_%.stamp
	INPUT=$(FINAL_ODB) OUTPUT=$@ SDC_FILE=$(filter %/$(DESIGN)_$*.sdc,$(SDC_FILES)) \
	  $(OPENROAD) -log $(BUILD_DIR)/7_sdc_$*.log flow/timing_views.tcl
