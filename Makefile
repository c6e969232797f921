THREADS ?= 8
export THREADS

SIGNOFF_CONFIG := signoff/fbd.toml
PYTHON ?= python3

.PHONY: all test model lane-pair rate pause-streams bench-check xcheck early signoff signoff-base signoff-eco1 signoff-eco2 clean

all: place

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
include flow/fbd1200.mk

# landing checks, run by CI
test: model lane-pair rate pause-streams eco-test speed-grade-sdc-check bench-check xcheck ci-flow early check-floorplan

model:
	$(PYTHON) -m model.selftest

# the model's lane pairs through the RTL at every lane count that LANES accepts
LANE_COUNTS = $(shell $(PYTHON) -c 'from model.fbd_cycle import LANE_COUNTS; print(*LANE_COUNTS)')

lane-pair:
	test -n "$(LANE_COUNTS)"
	status=0; \
	for lanes in $(LANE_COUNTS); do bash scripts/lane_pair.sh $$lanes build/lane_pair/$$lanes || status=1; done; \
	exit $$status

# streams of 144 tiles through the RTL at every lane count, one background run each
rate:
	test -n "$(LANE_COUNTS)"
	status=0; \
	runs=""; \
	for lanes in $(LANE_COUNTS); do \
	  mkdir -p build/rate/$$lanes; \
	  bash scripts/rate_runs.sh $$lanes build/rate/$$lanes > build/rate/$$lanes/rate.log 2>&1 & \
	  runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || status=1; done; \
	for lanes in $(LANE_COUNTS); do \
	  cat build/rate/$$lanes/rate.log; \
	  [ "$$(tail -n 1 build/rate/$$lanes/rate.log)" = "RATE PASS" ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "RATE PASS"; else echo "RATE FAIL"; fi; \
	exit $$status

# random streams with source pauses through the RTL and the model, every beat's acceptance compared
pause-streams:
	$(PYTHON) scripts/pause_streams.py

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_function

xcheck:
	bash scripts/xcheck.sh build/xcheck

early: $(BUILD_DIR)/3_2_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS)

# the whole sign-off and the project's own checks on every revision, the ECOs on the base's layout
signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	exit $$status

signoff-base: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/fbd $(SIGNOFF_FLAGS) || status=1; \
	bash scripts/xcheck.sh build/xcheck || status=1; \
	$(call own_checks,$(BUILD_DIR)); \
	exit $$status

# the project's own checks on a layout that the flow's stages built in the folder $(1), their outputs
# under build/ with the suffix $(2): scan flush, four-state check of the netlist, floorplan, SLVT share,
# and the IR sources of the sign-off against the floorplan's; each failure sets status
own_checks = bash scripts/scan_flush.sh $(1)/6_final.v $(1)/3_2_scan_chains.json build/scan_flush$(2) || status=1; \
	bash scripts/xcheck.sh build/xcheck_netlist$(2) $(1)/6_final.v || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/settings.mk $(1)/2_floorplan.odb $(1)/3_1_place_gp.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(1)/6_final.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/power_sources.py $(1)/2_floorplan.odb build/fbd$(2).power.toml && \
	  cmp build/fbd$(2).power.toml signoff/fbd.power.toml || { echo "signoff/fbd.power.toml is not the floorplan's of $(1)"; status=1; }

# an ECO's count and scan flush, its sign-off, and the four-state check on its netlist
define eco_signoff
signoff-$(1): build/$(1)/fbd/6_final.gds build/$(1)/fbd/6_final.v
	status=0; \
	$$(MAKE) $(1)-check || status=1; \
	signoff run signoff/fbd_$(1).toml -j $$(THREADS) --out build/signoff/fbd-$(1) $$(SIGNOFF_FLAGS) || status=1; \
	bash scripts/xcheck.sh build/xcheck_$(1) build/$(1)/fbd/6_final.v || status=1; \
	$$(OPENROAD_PYTHON) scripts/slvt_share.py build/$(1)/fbd/6_final.odb || status=1; \
	exit $$$$status
endef
$(foreach eco,eco1 eco2,$(eval $(call eco_signoff,$(eco))))

clean:
	rm -rf build/fbd build/eco1 build/eco2 build/signoff build/xcheck*
