THREADS ?= 8
export THREADS

SIGNOFF_CONFIG := signoff/fbd.toml
PYTHON ?= python3

.PHONY: all test model bench-check xcheck early signoff clean

all: place

include flow/flow.mk
include eco/eco.mk

# landing checks, run by CI
test: model bench-check xcheck ci-flow early check-floorplan

model:
	$(PYTHON) -m model.selftest

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci_function

xcheck:
	bash scripts/xcheck.sh build/xcheck

early: $(BUILD_DIR)/3_1_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS)

# the whole sign-off and the project's own checks on the final layout
signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/fbd $(SIGNOFF_FLAGS) || status=1; \
	bash scripts/scan_flush.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/3_2_scan_chains.json build/scan_flush || status=1; \
	bash scripts/xcheck.sh build/xcheck || status=1; \
	bash scripts/xcheck.sh build/xcheck_netlist $(BUILD_DIR)/6_final.v || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/settings.mk $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_1_place_gp.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(BUILD_DIR)/6_final.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/power_sources.py $(BUILD_DIR)/2_floorplan.odb build/fbd.power.toml && \
	  cmp build/fbd.power.toml signoff/fbd.power.toml || { echo "signoff/fbd.power.toml is not the floorplan's"; status=1; }; \
	exit $$status

clean:
	rm -rf build/fbd build/signoff build/xcheck
