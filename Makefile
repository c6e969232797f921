THREADS ?= 8
export THREADS

SIGNOFF_CONFIG := signoff/fbd.toml
PYTHON ?= python3

.PHONY: all test model bench-check xcheck early signoff clean

all: place

include flow/flow.mk

# landing checks, run by CI
test: model bench-check xcheck ci-flow early check-floorplan

model:
	$(PYTHON) -m model.selftest

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_function

xcheck:
	bash scripts/xcheck.sh build/xcheck

early: $(BUILD_DIR)/3_1_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS)

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/fbd

clean:
	rm -rf build/fbd build/signoff build/xcheck
