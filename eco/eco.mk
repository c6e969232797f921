# functional ECOs on the routed database, each under build/NAME from the revision before it
ECOS ?= eco1 eco2
ECO_BASE_eco1 ?= $(BUILD_DIR)
ECO_BASE_eco2 ?= build/eco1
ECO_PARASITICS_eco1 ?= build/signoff/fbd/parasitics
ECO_PARASITICS_eco2 ?= build/signoff/fbd_eco1/parasitics
ECO_THREADS ?= 4
ECO_MAX_INSTANCES ?= 1500
ECO_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_ISOLATION_SLACK ?= 30
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: $(ECOS) $(addsuffix -check,$(ECOS))

# $(1) the ECO, $(2) the folder of the revision it follows, $(3) that revision's sign-off parasitics,
# $(4) that revision's own patch if it is an ECO, for the layout names of registers it paired
define eco_stages
$(1): build/$(1)/6_final.gds build/$(1)/6_final.v

$(1)-check: build/$(1)/6_final.odb build/$(1)/6_final.v
	$$(OPENROAD_PYTHON) eco/count.py $(2)/6_final.odb build/$(1)/6_final.odb $(ECO_MAX_INSTANCES) \
	  > build/$(1)/6_count.txt 2>&1; status=$$$$?; cat build/$(1)/6_count.txt; exit $$$$status
	bash scripts/scan_flush.sh build/$(1)/6_final.v build/$(1)/3_2_scan_chains.json build/$(1)/scan_flush

build/$(1)/1_synth.stamp: FORCE
	@mkdir -p build/$(1)
	@$$(STAMP) $$@ flow/synth.tcl $$(addprefix build/$(1)/src/,$$(RTL_FILES)) $$(call values,$$(SYNTH_SETTINGS))

build/$(1)/6_0_patch.stamp: build/$(1)/1_synth.v $(2)/1_synth.v $(2)/6_final.v $(4) FORCE
	@$$(STAMP) $$@ eco/patch.py eco/netlist.py $$(filter-out FORCE,$$^) $$(call values,$$(KIT_SETTINGS))

build/$(1)/6_1_eco.stamp: build/$(1)/6_0_patch.json $(2)/6_final.odb $(2)/3_2_scan_chains.json FORCE
	@$$(STAMP) $$@ eco/apply.py eco/session.py flow/load.tcl flow/regions.tcl flow/reports.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^) \
	  $(3)/SS.spef $(3)/FF.spef $$(call values,$$(CTS_SETTINGS) $$(call section,global route) SCAN_FLOP ECO_BUFFER ECO_ISOLATION_SLACK)

build/$(1)/6_2_shift.stamp: build/$(1)/6_1_eco.odb FORCE
	@$$(STAMP) $$@ eco/shift_hold.py eco/session.py flow/load.tcl flow/regions.tcl flow/reports.tcl $$(SHIFT_SDC_FILE) $$< \
	  build/$(1)/6_1_eco_nets.json $(3)/SS.spef $(3)/FF.spef \
	  $$(call values,$$(CTS_SETTINGS) $$(call section,global route) ECO_BUFFER)

build/$(1)/6_3_route.stamp: build/$(1)/6_2_shift.odb FORCE
	@$$(STAMP) $$@ flow/load.tcl flow/detail_route.tcl $$(SDC_FILE) $$< $$(call values,$$(ROUTE_SETTINGS))

build/$(1)/6_final.stamp: build/$(1)/6_3_route.odb FORCE
	@$$(STAMP) $$@ flow/final.tcl $$< $$(call values,$$(FINAL_SETTINGS))

build/$(1)/6_gds.stamp: build/$(1)/6_final.def FORCE
	@$$(STAMP) $$@ flow/gds.sh $$< $$(call values,$$(GDS_SETTINGS))

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	BUILD_DIR=build/$(1) RTL_FILES="$$(addprefix build/$(1)/src/,$$(RTL_FILES))" \
	  yosys -q -l build/$(1)/1_synth.log -c flow/synth.tcl

build/$(1)/6_0_patch.json: build/$(1)/6_0_patch.stamp
	ECO_NAME=$(1) $$(PYTHON) eco/patch.py $(2)/1_synth.v build/$(1)/1_synth.v $(2)/6_final.v $$@ $(4) \
	  > build/$(1)/6_0_patch.log 2>&1; status=$$$$?; tail -5 build/$(1)/6_0_patch.log; exit $$$$status

# the chains' record is written with the database
build/$(1)/3_2_scan_chains.json: build/$(1)/6_1_eco.odb ;

build/$(1)/6_1_eco.odb: build/$(1)/6_1_eco.stamp
	INPUT=$(2)/6_final.odb OUTPUT=$$@ PATCH=build/$(1)/6_0_patch.json CHAINS=$(2)/3_2_scan_chains.json \
	  PARASITICS=$(3) BUILD_DIR=build/$(1) CORNERS="slow fast" ECO_NAME=$(1) ECO_BUFFER=$(ECO_BUFFER) ECO_ISOLATION_SLACK=$(ECO_ISOLATION_SLACK) \
	  $$(OPENROAD_PYTHON) eco/apply.py > build/$(1)/6_1_eco.log 2>&1; status=$$$$?; tail -20 build/$(1)/6_1_eco.log; exit $$$$status

# new scan links are repaired for hold in shift mode, as the flow's shift stage does
build/$(1)/6_2_shift.odb: build/$(1)/6_2_shift.stamp
	INPUT=build/$(1)/6_1_eco.odb OUTPUT=$$@ NETS=build/$(1)/6_1_eco_nets.json PARASITICS=$(3) BUILD_DIR=build/$(1) \
	  CORNERS="slow fast" SDC_FILE=$$(SHIFT_SDC_FILE) ECO_BUFFER=$(ECO_BUFFER) \
	  $$(OPENROAD_PYTHON) eco/shift_hold.py > build/$(1)/6_2_shift.log 2>&1; status=$$$$?; tail -5 build/$(1)/6_2_shift.log; exit $$$$status

# the router takes about 28 GB at 8 threads on this block
build/$(1)/6_3_route.odb: build/$(1)/6_3_route.stamp
	INPUT=build/$(1)/6_2_shift.odb OUTPUT=$$@ CORNERS="slow fast" BUILD_DIR=build/$(1) \
	  $$(ECO_OPENROAD) -log build/$(1)/6_3_route.log flow/detail_route.tcl

build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	INPUT=build/$(1)/6_3_route.odb OUTPUT=$$@ $$(ECO_OPENROAD) -log build/$(1)/6_final.log flow/final.tcl

build/$(1)/6_final.def build/$(1)/6_final.v: build/$(1)/6_final.odb ;

build/$(1)/6_final.gds: build/$(1)/6_gds.stamp
	INPUT=build/$(1)/6_final.def OUTPUT=$$@ PYTHON=$$(PYTHON) \
	  flow/gds.sh > build/$(1)/6_gds.log 2>&1; status=$$$$?; cat build/$(1)/6_gds.log; exit $$$$status
endef

ECO_PATCH_eco2 ?= build/eco1/6_0_patch.json

$(foreach eco,$(ECOS),$(eval $(call eco_stages,$(eco),$(ECO_BASE_$(eco)),$(ECO_PARASITICS_$(eco)),$(ECO_PATCH_$(eco)))))
