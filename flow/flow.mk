DESIGN ?= fbd
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/$(DESIGN)
PYTHON ?= python3

include flow/settings.mk

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES ?= constraints/fbd_func.sdc constraints/fbd_shift.sdc
SDC_FILE ?= $(firstword $(SDC_FILES))
SHIFT_SDC_FILE ?= $(lastword $(SDC_FILES))

section = $(shell sed -n '/^\# $(1)$$/,/^$$/s/^\([A-Z_0-9]*\) *=.*/\1/p' flow/settings.mk)
KIT_SETTINGS := $(call section,kit)
SYNTH_SETTINGS := $(KIT_SETTINGS) $(call section,synthesis)
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) $(call section,floorplan) $(call section,power grid) $(call section,routing layers)
PLACE_SETTINGS := $(KIT_SETTINGS) $(call section,placement) $(call section,routing layers)
PLACE_REPAIR_SETTINGS := $(PLACE_SETTINGS) $(call section,placement repair)
CTS_SETTINGS := $(PLACE_SETTINGS) $(call section,clock tree)
ROUTE_SETTINGS := $(CTS_SETTINGS) $(call section,global route) $(call section,detailed route)
ROUTE_REPAIR_SETTINGS := $(call section,route repair)
FINAL_SETTINGS := $(call section,final)
GDS_SETTINGS := $(KIT_SETTINGS) $(call section,gds)
values = $(foreach name,$(1),'--$(name)=$($(name))')
# A stage's script may be wrapped in a hook (HOOK_STAGE), which sources the stage's script, named in
# STAGE_TCL, itself. The hook and the settings of every hook then join the stage's stamp. Unset, a
# stage runs its own script.
HOOK_SETTINGS := $(call section,hooks)
hook = $(if $(HOOK_$(1)),$(HOOK_$(1)) $(call values,$(HOOK_SETTINGS)))
stage_script = STAGE_TCL=$(2) $(3) $(or $(HOOK_$(1)),$(2))

export DESIGN THREADS FLOW_HOME BUILD_DIR RTL_FILES SDC_FILE
export $(HOOK_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PLACE_REPAIR_SETTINGS) $(ROUTE_SETTINGS) $(ROUTE_REPAIR_SETTINGS) $(FINAL_SETTINGS) \
  $(GDS_SETTINGS)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit
STAMP = $(PYTHON) flow/stamp.py

.DELETE_ON_ERROR:

.PHONY: synth floorplan global_place scan place cts global_route route route_repair final gds ci-flow check-floorplan slvt-share ir-estimate pictures FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global_place: $(BUILD_DIR)/3_1_place_gp.odb
scan: $(BUILD_DIR)/3_2_scan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
route_repair: $(BUILD_DIR)/5_3_repair.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR):
	mkdir -p $@

# each stage runs again only when the content of its inputs changes
$(BUILD_DIR)/1_synth.stamp: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ flow/synth.tcl $(RTL_FILES) $(call values,$(SYNTH_SETTINGS))

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ flow/load.tcl flow/floorplan.tcl flow/macros.py flow/pdn.tcl flow/pins.py $< \
	  $(call values,$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/3_1_place_gp.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call hook,GLOBAL_PLACE) flow/load.tcl flow/global_place.tcl $(SDC_FILE) $< $(call values,$(PLACE_SETTINGS))

$(BUILD_DIR)/3_2_scan.stamp: $(BUILD_DIR)/3_1_place_gp.odb FORCE
	@$(STAMP) $@ flow/scan.py $< $(call values,$(PLACE_SETTINGS) SCAN_ENABLE_PORT SCAN_PORT_BUFFER)

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/3_2_scan.odb FORCE
	@$(STAMP) $@ $(call hook,PLACE) flow/load.tcl flow/regions.tcl flow/place.tcl $(SDC_FILE) $< $(call values,$(PLACE_REPAIR_SETTINGS))

$(BUILD_DIR)/4_1_cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(call hook,CTS) flow/load.tcl flow/regions.tcl flow/reports.tcl flow/cts.tcl $(SDC_FILE) $< $(call values,$(CTS_SETTINGS))

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(call hook,SHIFT_HOLD) flow/load.tcl flow/regions.tcl flow/reports.tcl flow/shift_hold.tcl $(SHIFT_SDC_FILE) $< $(call values,$(CTS_SETTINGS))

$(BUILD_DIR)/5_1_grt.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(call hook,GLOBAL_ROUTE) flow/load.tcl flow/regions.tcl flow/reports.tcl flow/global_route.tcl $(SDC_FILE) $< $(call values,$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_2_route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ flow/load.tcl flow/detail_route.tcl flow/shift_check.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) $< \
	  $(call values,$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_3_repair.stamp: $(BUILD_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $(call hook,ROUTE_REPAIR) flow/load.tcl flow/regions.tcl flow/reports.tcl flow/route_repair.tcl $(SDC_FILE) $(RCX_RULES) $< \
	  $(call values,$(ROUTE_SETTINGS) $(ROUTE_REPAIR_SETTINGS))

$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_3_repair.odb FORCE
	@$(STAMP) $@ flow/final.tcl $< $(call values,$(FINAL_SETTINGS))

$(BUILD_DIR)/6_gds.stamp: $(BUILD_DIR)/6_final.def FORCE
	@$(STAMP) $@ flow/gds.sh $< $(call values,$(GDS_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	INPUT=$(BUILD_DIR)/1_synth.v OUTPUT=$(BUILD_DIR)/2_1_floorplan.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/2_1_floorplan.log flow/floorplan.tcl
	INPUT=$(BUILD_DIR)/2_1_floorplan.odb OUTPUT=$(BUILD_DIR)/2_2_macros.odb \
	  $(OPENROAD_PYTHON) flow/macros.py > $(BUILD_DIR)/2_2_macros.log 2>&1; status=$$?; cat $(BUILD_DIR)/2_2_macros.log; exit $$status
	INPUT=$(BUILD_DIR)/2_2_macros.odb OUTPUT=$(BUILD_DIR)/2_3_pdn.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/2_3_pdn.log flow/pdn.tcl
	INPUT=$(BUILD_DIR)/2_3_pdn.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/pins.py > $(BUILD_DIR)/2_4_pins.log 2>&1; status=$$?; cat $(BUILD_DIR)/2_4_pins.log; exit $$status

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/3_1_place_gp.stamp
	INPUT=$(BUILD_DIR)/2_floorplan.odb OUTPUT=$@ \
	  $(call stage_script,GLOBAL_PLACE,flow/global_place.tcl,$(OPENROAD) -log $(BUILD_DIR)/3_1_place_gp.log)

# chains are stitched by location once the cells have their places
$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/3_2_scan.stamp
	INPUT=$(BUILD_DIR)/3_1_place_gp.odb OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/scan.py > $(BUILD_DIR)/3_2_scan.log 2>&1; status=$$?; tail -20 $(BUILD_DIR)/3_2_scan.log; exit $$status

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	INPUT=$(BUILD_DIR)/3_2_scan.odb OUTPUT=$@ \
	  $(call stage_script,PLACE,flow/place.tcl,$(OPENROAD) -log $(BUILD_DIR)/3_place.log)

# hold is repaired at the fast corner from the clock tree on
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/4_1_cts.stamp
	INPUT=$(BUILD_DIR)/3_place.odb OUTPUT=$@ CORNERS="slow fast" \
	  $(call stage_script,CTS,flow/cts.tcl,$(OPENROAD) -log $(BUILD_DIR)/4_1_cts.log)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	INPUT=$(BUILD_DIR)/4_1_cts.odb OUTPUT=$@ CORNERS="slow fast" SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(call stage_script,SHIFT_HOLD,flow/shift_hold.tcl,$(OPENROAD) -log $(BUILD_DIR)/4_2_shift_hold.log)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.stamp
	INPUT=$(BUILD_DIR)/4_cts.odb OUTPUT=$@ CORNERS="slow fast" \
	  $(call stage_script,GLOBAL_ROUTE,flow/global_route.tcl,$(OPENROAD) -log $(BUILD_DIR)/5_1_grt.log)

# the functional repairs of global route must leave shift hold met before the long route starts
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.stamp
	INPUT=$(BUILD_DIR)/5_1_grt.odb STAGE=5_1_grt CORNERS="slow fast" SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(OPENROAD) -log $(BUILD_DIR)/5_1_grt_shift.log flow/shift_check.tcl
	INPUT=$(BUILD_DIR)/5_1_grt.odb OUTPUT=$@ CORNERS="slow fast" \
	  $(OPENROAD) -log $(BUILD_DIR)/5_2_route.log flow/detail_route.tcl

# the last repair reads parasitics extracted from the routed wires, as sign-off does
$(BUILD_DIR)/5_3_repair.odb: $(BUILD_DIR)/5_3_repair.stamp
	INPUT=$(BUILD_DIR)/5_2_route.odb OUTPUT=$@ CORNERS="slow fast" RCX_RULES=$(RCX_RULES) \
	  $(call stage_script,ROUTE_REPAIR,flow/route_repair.tcl,$(OPENROAD) -log $(BUILD_DIR)/5_3_repair.log)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	INPUT=$(BUILD_DIR)/5_3_repair.odb OUTPUT=$@ \
	  $(OPENROAD) -log $(BUILD_DIR)/6_final.log flow/final.tcl

# the DEF and the netlist are written with the database
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_gds.stamp
	INPUT=$(BUILD_DIR)/6_final.def OUTPUT=$@ PYTHON=$(PYTHON) \
	  flow/gds.sh > $(BUILD_DIR)/6_gds.log 2>&1; status=$$?; cat $(BUILD_DIR)/6_gds.log; exit $$status

ci-flow: $(BUILD_DIR)/3_1_place_gp.odb
	for sdc in $(SDC_FILES); do \
	  INPUT=$< SDC_FILE=$$sdc $(OPENROAD) -log $(BUILD_DIR)/3_1_constraints_$$(basename $$sdc .sdc).log flow/check_constraints.tcl || exit 1; \
	done

# floorplan targets on the database that CI places
check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_1_place_gp.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/settings.mk $^

# static IR drop of the placed grid, from a table of instance powers (POWER_TABLE=file, watts in the last column)
ir-estimate: $(BUILD_DIR)/3_place.odb
	test -f "$(POWER_TABLE)"
	INPUT=$< OUTPUT=$(BUILD_DIR)/reports/3_place_ir SUPPLY_VOLTAGE=0.7 POWER_TABLE=$(POWER_TABLE) \
	  $(OPENROAD) -log $(BUILD_DIR)/reports/3_place_ir.log flow/ir_estimate.tcl

slvt-share: $(BUILD_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/slvt_share.py $<

pictures: $(BUILD_DIR)/2_floorplan.png $(BUILD_DIR)/3_place.png $(BUILD_DIR)/6_final.png $(BUILD_DIR)/6_congestion.png

$(BUILD_DIR)/6_congestion.png: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def flow/congestion.py flow/png.py
	INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/congestion.py > $(BUILD_DIR)/6_congestion.log 2>&1; status=$$?; cat $(BUILD_DIR)/6_congestion.log; exit $$status

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.py flow/png.py
	INPUT=$< OUTPUT=$@ $(OPENROAD_PYTHON) flow/picture.py
FORCE:
