# Speed grade at 1.2 GHz (release 1.1): the final revision's sources (the base with eco/eco1.patch and
# eco/eco2.patch, make eco2-src) implemented anew from synthesis at a core period of 833.3 ps, in
# build/fbd1200. Each setting here overrides one of flow/settings.mk, whose value stays release 1.0's.
FBD1200_DIR := build/fbd1200
FBD1200_SRC := build/eco2/src
FBD1200_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FBD1200_SRC)/design.json"))["files"]))')

# one spare group: two scan flops and the gates that synthesis maps most, which made the ECO patches too
FBD1200_SPARE_KINDS = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L \
  OA21x2_ASAP7_75t_L OA211x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L

# the clock tree's inverters stay out of the data paths (release 1.0's netlists held 42 to 103 CKINVDC)
FBD1200_SETTINGS = CLOCK_PERIOD=833.3 \
  SDC_FILES='constraints/fbd1200/fbd_func.sdc constraints/fbd1200/fbd_shift.sdc' SDC_FILE=constraints/fbd1200/fbd_func.sdc \
  SHIFT_SDC_FILE=constraints/fbd1200/fbd_shift.sdc \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE) CKINVDC*' \
  PLACE_DONT_USE='$(PLACE_DONT_USE) CKINVDC*' \
  HOOK_GLOBAL_PLACE=flow/spares.tcl SPARE_KINDS='$(FBD1200_SPARE_KINDS)' SPARE_BIN_UM=15 SPARE_MIN_CELLS=300

.PHONY: fbd1200-%

# any flow target of the speed grade, for example make fbd1200-synth or make fbd1200-gds
fbd1200-%: $(FBD1200_SRC)/design.json
	$(MAKE) --no-print-directory $* BUILD_DIR=$(FBD1200_DIR) RTL_FILES="$(FBD1200_RTL)" $(FBD1200_SETTINGS)

# the speed grade's constraints are generated from release 1.0's and committed; this writes them
# again and compares
.PHONY: speed-grade-sdc-check
speed-grade-sdc-check:
	rm -rf build/speed_grade_sdc
	$(PYTHON) scripts/speed_grade_sdc.py build/speed_grade_sdc
	for name in fbd_func.sdc fbd_shift.sdc; do \
	  cmp build/speed_grade_sdc/$$name constraints/fbd1200/$$name || \
	    { echo "constraints/fbd1200/$$name is not what scripts/speed_grade_sdc.py writes"; exit 1; }; \
	done

# the speed grade from its sources to GDS, its sign-off, and the project's own checks on its netlist and
# floorplan; from an empty build folder it runs every stage
.PHONY: signoff-fbd1200
signoff-fbd1200: $(FBD1200_SRC)/design.json
	$(MAKE) --no-print-directory fbd1200-gds fbd1200-final
	status=0; \
	signoff run signoff/fbd1200.toml -j $(THREADS) --out build/signoff/fbd1200 $(SIGNOFF_FLAGS) || status=1; \
	$(call own_checks,$(FBD1200_DIR),_fbd1200); \
	exit $$status
