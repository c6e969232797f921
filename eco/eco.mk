# ECO sources: the frozen base with the patches of the ECO and of every ECO before it applied
# in order, in build/NAME/src
ECO_BASE := $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' -not -name '*.pyc')) design.json

# the copy and its synthesis with the block's own flow settings, for the ECO named $(1) with the
# patches $(2)
define eco_sources
.PHONY: $(1)-src $(1)-synth

$(1)-src: build/$(1)/src/design.json

build/$(1)/src.stamp: FORCE
	@mkdir -p build/$(1)
	@$$(STAMP) $$@ $(2) eco/reroot.py $$(ECO_BASE)

build/$(1)/src/design.json: build/$(1)/src.stamp
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	@cp --parents $$(ECO_BASE) build/$(1)/src
	for patch in $(2); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d build/$(1)/src -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	$$(PYTHON) eco/reroot.py build/$(1)/src

$(1)-synth: build/$(1)/fbd/1_synth.v

# the flow's own rule makes the netlist in the ECO's synthesis
ifneq ($$(BUILD_DIR),build/$(1)/fbd)
build/$(1)/fbd/1_synth.v: build/$(1)/src/design.json FORCE
	$$(MAKE) synth BUILD_DIR=build/$(1)/fbd \
	  RTL_FILES="$$$$($$(PYTHON) -c 'import json; print(" ".join(json.load(open("build/$(1)/src/design.json"))["files"]))')"
endif
endef

# ECO 2 is made on ECO 1's database, so its patch is written against the base with ECO 1
$(eval $(call eco_sources,eco1,eco/eco1.patch))
$(eval $(call eco_sources,eco2,eco/eco1.patch eco/eco2.patch))

.PHONY: eco1-model eco2-model eco-test

# the readers of the router's report and log that the ECO routes use, on good and bad text
eco-test:
	$(PYTHON) eco/route_log_test.py


eco1-model: build/eco1/src/design.json
	cd build/eco1/src && FBD_REVISION=base $(PYTHON) -m model.selftest
	cd build/eco1/src && FBD_REVISION=eco1 $(PYTHON) -m model.selftest

eco2-model: build/eco2/src/design.json
	cd build/eco2/src && FBD_REVISION=base $(PYTHON) -m model.selftest
	cd build/eco2/src && FBD_REVISION=eco1 $(PYTHON) -m model.selftest
	cd build/eco2/src && FBD_REVISION=eco2 $(PYTHON) -m model.selftest

# physical ECOs on the routed database, each under build/NAME/fbd from the revision before it
ECOS ?= eco1 eco2
ECO_BASE_eco1 ?= $(BUILD_DIR)
ECO_BASE_eco2 ?= build/eco1/fbd
ECO_PARASITICS_eco1 ?= build/signoff/fbd/parasitics
ECO_PARASITICS_eco2 ?= build/signoff/fbd-eco1/parasitics
ECO_PATCH_eco2 ?= build/eco1/fbd/6_0_patch.json
# the synthesis that the earlier ECO's patch was made on: with that patch, the netlist that the earlier
# ECO's layout holds, under the layout's names (eco/patch.py)
ECO_EARLIER_SYNTH_eco2 ?= $(ECO_BASE_eco1)/1_synth.v
ECO_THREADS ?= $(THREADS)
ECO_MAX_INSTANCES ?= 1500
ECO_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_ISOLATION_SLACK ?= 30
ECO_ISOLATION_GAIN ?= 2
ECO_DELAY_SLACK ?= 50
ECO_POINT_SLACK ?= 50
ECO_STAGE_DELAY ?= 35
ECO_SWEEP ?= 0
ECO_SNAP_ROWS ?= 6
ECO_SNAP_UM ?= 10
ECO_TIE_UM ?= 15
ECO_CLOCK_UM ?= 5
# a new flop farther than this from every base sink of its clock leaf goes beside one in the apply stage
# (eco/apply.py)
ECO_CLOCK_FAR_UM ?= 20
# new flops that may join one clock leaf (eco/apply.py)
ECO_LEAF_NEW ?= 8
ECO_CLOCK_SLEW ?= 60
# a buffer of the route repair's slew repair farther from the middle of its loads moves there (eco/route_repair.py)
ECO_BUFFER_UM ?= 5
# an input under the route repair's setup margin on the last net of a chain of base buffers moves to the earliest
# net of the chain with a pin this close, when that is at least ECO_TAP_GAIN (ps) earlier (eco/route_repair.py)
ECO_TAP_UM ?= 10
ECO_TAP_GAIN ?= 20
# The global router's capacity over every macro is lowered by these layer and fraction pairs in the ECO's
# incremental global routes (eco/session.py). Over plane_banks.macro[6] the grid straps leave four or five
# M6 tracks in every 1.08 um, fewer than the global router counted: with no adjustment, a trial of ECO 1's
# apply stage on the base's global route gave 61 nets M6 guides across that memory, with M6 0.5 or 0.7 it
# gave 40 (the base's global route has 19).
ECO_MACRO_ADJUSTMENTS ?= M6 0.5
export ECO_MACRO_ADJUSTMENTS
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_OPENROAD_PYTHON = openroad -python -no_splash -threads $(ECO_THREADS) -exit
# The first route of an ECO: 'full' routes every signal net again along its guides (eco/route.tcl), 'keep'
# keeps the wires of the revision before away from the ECO's cells (eco/route_keep.py). ECO 1's first
# route is full; the second route of every ECO, and ECO 2's first, keep wires.
ECO_ROUTE_eco1 ?= full
ECO_ROUTE_eco2 ?= keep
# The route repair's setup margin of an ECO, where it is not ROUTE_SETUP_MARGIN. At 20 ps the resizer
# tries base paths of the header parser whose cells the repair holds, and can stop with RSZ-0074 on a
# base net whose global route guides do not reach all its pins. The setup repair of ECO 2's cells
# works to 10 ps.
ECO_ROUTE_SETUP_MARGIN_eco2 ?= 10
ECO_CLEAR_UM ?= 1
ECO_ROUTE_RUNS ?= 4
# Iterations of each run of a route that keeps wires. Its last violations sit in one spot and the
# router then works on one thread, and more iterations seldom clear them, so a run stops after 20. A run
# that ends with violations is followed by one that also routes again the nets at and near its markers.
ECO_KEEP_ITERATIONS ?= 20
# 0 keeps the pins that an earlier run of the stage wrote, to go on from its last run
ECO_ROUTE_FRESH ?= 1
ROUTE_KEEP_SETTINGS = $(call values,$(ROUTE_SETTINGS)) --ECO_CLEAR_UM=$(ECO_CLEAR_UM) --ECO_ROUTE_RUNS=$(ECO_ROUTE_RUNS) \
  --ECO_KEEP_ITERATIONS=$(ECO_KEEP_ITERATIONS)

# Trial only, off unless ECO_TRIAL_FROM names a build folder that has reached global route: ECO 1 then
# runs on a stand-in base in build/trial-base, with the netlist written from 5_1_grt.odb and parasitics
# estimated from the global route instead of the sign-off extraction.
ifneq ($(ECO_TRIAL_FROM),)
ECO_TRIAL_BASE := build/trial-base
ECO_BASE_eco1 := $(ECO_TRIAL_BASE)
ECO_PARASITICS_eco1 := $(ECO_TRIAL_BASE)/parasitics

$(ECO_TRIAL_BASE)/6_final.v: $(addprefix $(ECO_TRIAL_FROM)/,5_1_grt.odb 1_synth.v 3_2_scan_chains.json) eco/trial_base.tcl
	rm -rf $(ECO_TRIAL_BASE)
	mkdir -p $(ECO_TRIAL_BASE)
	ln -s $(abspath $(ECO_TRIAL_FROM))/5_1_grt.odb $(ECO_TRIAL_BASE)/6_final.odb
	ln -s $(abspath $(ECO_TRIAL_FROM))/1_synth.v $(ECO_TRIAL_BASE)/1_synth.v
	ln -s $(abspath $(ECO_TRIAL_FROM))/3_2_scan_chains.json $(ECO_TRIAL_BASE)/3_2_scan_chains.json
	INPUT=$(ECO_TRIAL_BASE)/6_final.odb OUTPUT=$(ECO_TRIAL_BASE) CORNERS="slow fast" \
	  $(ECO_OPENROAD) -log $(ECO_TRIAL_BASE)/trial_base.log eco/trial_base.tcl

$(addprefix $(ECO_TRIAL_BASE)/,6_final.odb 1_synth.v 3_2_scan_chains.json parasitics/SS.spef parasitics/FF.spef): \
  $(ECO_TRIAL_BASE)/6_final.v ;
endif

.PHONY: $(ECOS) $(addsuffix -check,$(ECOS)) $(addsuffix -patch-check,$(ECOS))

# $(1) the ECO, $(2) the folder of the revision it follows, $(3) that revision's sign-off parasitics,
# $(4) that revision's own patch if it is an ECO, $(5) the first route's kind, $(6) the synthesis that
# patch was made on
define eco_stages
$(1): build/$(1)/fbd/6_final.gds build/$(1)/fbd/6_final.v

# the base layout with the patch applied, proved against the ECO's netlist
$(1)-patch-check: build/$(1)/fbd/6_0_patch.json
	$$(PYTHON) eco/check_patch.py build/$(1)/fbd/1_synth.v $(2)/6_final.v $$< > build/$(1)/fbd/6_0_patch_check.txt 2>&1; \
	  status=$$$$?; cat build/$(1)/fbd/6_0_patch_check.txt; exit $$$$status

$(1)-check: build/$(1)/fbd/6_final.odb build/$(1)/fbd/6_final.v
	$$(OPENROAD_PYTHON) eco/count.py $(2)/6_final.odb build/$(1)/fbd/6_final.odb $(ECO_MAX_INSTANCES) \
	  > build/$(1)/fbd/6_count.txt 2>&1; status=$$$$?; cat build/$(1)/fbd/6_count.txt; exit $$$$status
	bash scripts/scan_flush.sh build/$(1)/fbd/6_final.v build/$(1)/fbd/3_2_scan_chains.json build/$(1)/fbd/scan_flush

build/$(1)/fbd/6_0_patch.stamp: build/$(1)/fbd/1_synth.v $(2)/1_synth.v $(2)/6_final.v $(2)/6_final.odb $(4) $(6) FORCE
	@$$(STAMP) $$@ eco/patch.py eco/netlist.py eco/base_timing.tcl flow/load.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^) \
	  $(3)/SS.spef $$(call values,$$(KIT_SETTINGS) SYNTH_VT SYNTH_DONT_USE ECO_DELAY_SLACK ECO_STAGE_DELAY ECO_POINT_SLACK)

build/$(1)/fbd/6_1_eco.stamp: build/$(1)/fbd/6_0_patch.json $(2)/6_final.odb $(2)/3_2_scan_chains.json FORCE
	@$$(STAMP) $$@ eco/apply.py eco/session.py flow/load.tcl flow/regions.tcl flow/reports.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^) \
	  $(3)/SS.spef $(3)/FF.spef $$(call values,$$(CTS_SETTINGS) $$(call section,global route) SCAN_FLOP ECO_BUFFER ECO_ISOLATION_SLACK ECO_ISOLATION_GAIN \
	    ECO_SWEEP ECO_SNAP_ROWS ECO_SNAP_UM ECO_CLOCK_FAR_UM ECO_TIE_UM ECO_MACRO_ADJUSTMENTS MACRO_HALO ECO_LEAF_NEW)

build/$(1)/fbd/6_2_shift.stamp: build/$(1)/fbd/6_1_eco.odb FORCE
	@$$(STAMP) $$@ eco/shift_hold.py eco/session.py flow/load.tcl flow/regions.tcl flow/reports.tcl $$(SHIFT_SDC_FILE) $$< \
	  build/$(1)/fbd/6_1_eco_nets.json $(3)/SS.spef $(3)/FF.spef \
	  $$(call values,$$(CTS_SETTINGS) $$(call section,global route) ECO_BUFFER ECO_SNAP_ROWS ECO_SNAP_UM ECO_MACRO_ADJUSTMENTS)

ifeq ($(5),full)
build/$(1)/fbd/6_3_route.stamp: build/$(1)/fbd/6_2_shift.odb FORCE
	@$$(STAMP) $$@ flow/load.tcl flow/reports.tcl eco/route.tcl eco/route_common.tcl $$(SDC_FILE) $$< $$(call values,$$(ROUTE_SETTINGS))
else
build/$(1)/fbd/6_3_route.stamp: build/$(1)/fbd/6_2_shift.odb $(2)/6_final.odb FORCE
	@$$(STAMP) $$@ flow/load.tcl flow/reports.tcl eco/route_keep.py eco/route_keep.sh eco/route_log.py eco/route_common.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^) \
	  $$(wildcard eco/$(1)_route1_pins.txt) $$(ROUTE_KEEP_SETTINGS)
endif

build/$(1)/fbd/6_4_repair.stamp: build/$(1)/fbd/6_3_route.odb $(2)/6_final.odb FORCE
	@$$(STAMP) $$@ eco/route_repair.py eco/session.py flow/load.tcl flow/regions.tcl flow/reports.tcl $$(SDC_FILE) \
	  $$(filter-out FORCE,$$^) $$(call values,$$(CTS_SETTINGS) $$(call section,global route) $$(ROUTE_REPAIR_SETTINGS) \
	  ECO_SNAP_ROWS ECO_SNAP_UM ECO_TIE_UM ECO_BUFFER ECO_CLOCK_UM ECO_CLOCK_SLEW ECO_BUFFER_UM ECO_TAP_UM ECO_TAP_GAIN ECO_MACRO_ADJUSTMENTS) \
	  $$(if $$(ECO_ROUTE_SETUP_MARGIN_$(1)),--ECO_ROUTE_SETUP_MARGIN_$(1)=$$(ECO_ROUTE_SETUP_MARGIN_$(1)))

build/$(1)/fbd/6_5_route.stamp: build/$(1)/fbd/6_4_repair.odb build/$(1)/fbd/6_3_route.odb FORCE
	@$$(STAMP) $$@ flow/load.tcl flow/reports.tcl eco/route_keep.py eco/route_keep.sh eco/route_log.py eco/route_common.tcl $$(SDC_FILE) $$(filter-out FORCE,$$^) \
	  $$(wildcard eco/$(1)_route2_pins.txt) $$(ROUTE_KEEP_SETTINGS)

build/$(1)/fbd/6_final.stamp: build/$(1)/fbd/6_5_route.odb $(2)/6_final.odb FORCE
	@$$(STAMP) $$@ eco/refill.py flow/final.tcl $$(filter-out FORCE,$$^) $$(call values,$$(FINAL_SETTINGS))

build/$(1)/fbd/6_gds.stamp: build/$(1)/fbd/6_final.def FORCE
	@$$(STAMP) $$@ flow/gds.sh $$< $$(call values,$$(GDS_SETTINGS))

# Python's string hashing is fixed in the patch, apply and shift stages: with it free, two runs of the
# patch gave the same gates named in another order
build/$(1)/fbd/6_0_patch.json: build/$(1)/fbd/6_0_patch.stamp
	PYTHONHASHSEED=0 ECO_NAME=$(1) BASE_ODB=$(2)/6_final.odb PARASITICS=$(3) ECO_EARLIER_SYNTH=$(6) ECO_DELAY_SLACK=$(ECO_DELAY_SLACK) ECO_STAGE_DELAY=$(ECO_STAGE_DELAY) ECO_POINT_SLACK=$(ECO_POINT_SLACK) \
	  $$(PYTHON) eco/patch.py $(2)/1_synth.v build/$(1)/fbd/1_synth.v $(2)/6_final.v $$@ $(4) \
	  > build/$(1)/fbd/6_0_patch.log 2>&1; status=$$$$?; tail -5 build/$(1)/fbd/6_0_patch.log; exit $$$$status

# the chains' record is written with the database
build/$(1)/fbd/3_2_scan_chains.json: build/$(1)/fbd/6_1_eco.odb ;

build/$(1)/fbd/6_1_eco.odb: build/$(1)/fbd/6_1_eco.stamp
	PYTHONHASHSEED=0 INPUT=$(2)/6_final.odb OUTPUT=$$@ PATCH=build/$(1)/fbd/6_0_patch.json CHAINS=$(2)/3_2_scan_chains.json \
	  PARASITICS=$(3) BUILD_DIR=build/$(1)/fbd CORNERS="slow fast" ECO_NAME=$(1) ECO_BUFFER=$(ECO_BUFFER) ECO_ISOLATION_SLACK=$(ECO_ISOLATION_SLACK) \
	  ECO_ISOLATION_GAIN=$(ECO_ISOLATION_GAIN) ECO_SWEEP=$(ECO_SWEEP) ECO_SNAP_ROWS=$(ECO_SNAP_ROWS) ECO_SNAP_UM=$(ECO_SNAP_UM) \
	  ECO_CLOCK_FAR_UM=$(ECO_CLOCK_FAR_UM) ECO_TIE_UM=$(ECO_TIE_UM) ECO_LEAF_NEW=$(ECO_LEAF_NEW) $$(OPENROAD_PYTHON) eco/apply.py > build/$(1)/fbd/6_1_eco.log 2>&1; status=$$$$?; tail -20 build/$(1)/fbd/6_1_eco.log; exit $$$$status

# new scan links are repaired for hold in shift mode, as the flow's shift stage does
build/$(1)/fbd/6_2_shift.odb: build/$(1)/fbd/6_2_shift.stamp
	PYTHONHASHSEED=0 ECO_NAME=$(1) INPUT=build/$(1)/fbd/6_1_eco.odb OUTPUT=$$@ NETS=build/$(1)/fbd/6_1_eco_nets.json PARASITICS=$(3) BUILD_DIR=build/$(1)/fbd \
	  CORNERS="slow fast" SDC_FILE=$$(SHIFT_SDC_FILE) ECO_BUFFER=$(ECO_BUFFER) ECO_SNAP_ROWS=$(ECO_SNAP_ROWS) ECO_SNAP_UM=$(ECO_SNAP_UM) \
	  $$(OPENROAD_PYTHON) eco/shift_hold.py > build/$(1)/fbd/6_2_shift.log 2>&1; status=$$$$?; tail -5 build/$(1)/fbd/6_2_shift.log; exit $$$$status

# the router takes about 28 GB at 8 threads on this block
build/$(1)/fbd/6_3_route.odb: build/$(1)/fbd/6_3_route.stamp
ifeq ($(5),full)
	INPUT=build/$(1)/fbd/6_2_shift.odb OUTPUT=$$@ CORNERS="slow fast" BUILD_DIR=build/$(1)/fbd \
	  $$(ECO_OPENROAD) -log build/$(1)/fbd/6_3_route.log eco/route.tcl
else
	PINS_SEED=$$(wildcard eco/$(1)_route1_pins.txt) \
	  $$(call route_keep,build/$(1)/fbd/6_2_shift.odb,$$@,$(2)/6_final.odb,build/$(1)/fbd,build/$(1)/fbd/6_3_route.log)
endif

# repair on the route stage's own extraction, which both corners read, since the kit has one set of
# extraction rules
build/$(1)/fbd/6_4_repair.odb: build/$(1)/fbd/6_4_repair.stamp
	mkdir -p build/$(1)/fbd/6_3_parasitics
	ln -sf ../reports/6_3_routed.spef build/$(1)/fbd/6_3_parasitics/SS.spef
	ln -sf ../reports/6_3_routed.spef build/$(1)/fbd/6_3_parasitics/FF.spef
	$$(if $$(ECO_ROUTE_SETUP_MARGIN_$(1)),ROUTE_SETUP_MARGIN=$$(ECO_ROUTE_SETUP_MARGIN_$(1))) \
	PYTHONHASHSEED=0 INPUT=build/$(1)/fbd/6_3_route.odb OUTPUT=$$@ BASE=$(2)/6_final.odb PARASITICS=build/$(1)/fbd/6_3_parasitics \
	  BUILD_DIR=build/$(1)/fbd CORNERS="slow fast" ECO_NAME=$(1) ECO_SNAP_ROWS=$(ECO_SNAP_ROWS) ECO_SNAP_UM=$(ECO_SNAP_UM) \
	  ECO_TIE_UM=$(ECO_TIE_UM) ECO_BUFFER=$(ECO_BUFFER) ECO_CLOCK_UM=$(ECO_CLOCK_UM) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_BUFFER_UM=$(ECO_BUFFER_UM) ECO_TAP_UM=$(ECO_TAP_UM) ECO_TAP_GAIN=$(ECO_TAP_GAIN) \
	  $$(OPENROAD_PYTHON) eco/route_repair.py > build/$(1)/fbd/6_4_repair.log 2>&1; \
	  status=$$$$?; grep -v '^swig' build/$(1)/fbd/6_4_repair.log | tail -8; exit $$$$status

# eco/NAME_route1_pins.txt, where it exists, does the same for the first route.
# the second route writes its reports under 6_5/reports, with the names of the first. eco/NAME_route2_pins.txt,
# where it exists, lists the pins that stopped the second route's first run with DRT-1231 in an earlier build;
# their cells are cleared from the first run, which saves a run (about 30 minutes on ECO 1).
build/$(1)/fbd/6_5_route.odb: build/$(1)/fbd/6_5_route.stamp
	mkdir -p build/$(1)/fbd/6_5
	PINS_SEED=$$(wildcard eco/$(1)_route2_pins.txt) \
	  $$(call route_keep,build/$(1)/fbd/6_4_repair.odb,$$@,build/$(1)/fbd/6_3_route.odb,build/$(1)/fbd/6_5,build/$(1)/fbd/6_5_route.log)

# the fill of the revision before goes back in place first, so that only the gaps the ECO opened get new fill
build/$(1)/fbd/6_final.odb: build/$(1)/fbd/6_final.stamp
	BASE=$(2)/6_final.odb INPUT=build/$(1)/fbd/6_5_route.odb OUTPUT=build/$(1)/fbd/6_3_refill.odb \
	  $$(OPENROAD_PYTHON) eco/refill.py > build/$(1)/fbd/6_3_refill.log 2>&1; status=$$$$?; tail -3 build/$(1)/fbd/6_3_refill.log; \
	  [ $$$$status -eq 0 ] || exit $$$$status
	INPUT=build/$(1)/fbd/6_3_refill.odb OUTPUT=$$@ $$(ECO_OPENROAD) -log build/$(1)/fbd/6_final.log flow/final.tcl

build/$(1)/fbd/6_final.def build/$(1)/fbd/6_final.v: build/$(1)/fbd/6_final.odb ;

build/$(1)/fbd/6_final.gds: build/$(1)/fbd/6_gds.stamp
	INPUT=build/$(1)/fbd/6_final.def OUTPUT=$$@ PYTHON=$$(PYTHON) \
	  flow/gds.sh > build/$(1)/fbd/6_gds.log 2>&1; status=$$$$?; cat build/$(1)/fbd/6_gds.log; exit $$$$status
endef

# A route that keeps wires (eco/route_keep.sh): $(1) the input, $(2) the output, $(3) the routed database
# before the stage's changes, $(4) the stage's folder, $(5) the log. The pins that the router named in
# DRT-1231 in earlier runs of the stage are cleared again unless ECO_ROUTE_FRESH is 1.
define route_keep
INPUT=$(1) OUTPUT=$(2) BEFORE=$(3) BUILD_DIR=$(4) LOG=$(5) CORNERS="slow fast" ECO_CLEAR_UM=$(ECO_CLEAR_UM) DRT_END_ITERATION=$(ECO_KEEP_ITERATIONS) \
  ECO_ROUTE_RUNS=$(ECO_ROUTE_RUNS) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH) OPENROAD_PYTHON="$(ECO_OPENROAD_PYTHON)" bash eco/route_keep.sh
endef

# a synthesis of an ECO runs the flow in its folder, whose rules it keeps
$(foreach eco,$(filter-out $(patsubst build/%/fbd,%,$(BUILD_DIR)),$(ECOS)),$(eval $(call eco_stages,$(eco),$(ECO_BASE_$(eco)),$(ECO_PARASITICS_$(eco)),$(ECO_PATCH_$(eco)),$(ECO_ROUTE_$(eco)),$(ECO_EARLIER_SYNTH_$(eco)))))
