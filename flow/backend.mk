# ------------------------------------------------------------------
# backend.mk   floorplan, power grid and placement stages
# ------------------------------------------------------------------

# Included by the top Makefile, which defines RESULT, REPORT, LOG,
# STAMP, FLOW_TCL, FLOW_SDC, OPENROAD, THREADS and the run macro.

.PHONY: floorplan pdn place ci-place check-floorplan check-floorplan-early \
        test-check-floorplan placement-image

OPENROAD_RUN     = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_PYTHON  = $(OPENROAD) -python -exit -no_init -no_splash
FLOORPLAN_CHECK  = scripts/check_floorplan.py
FLOORPLAN_TARGET = flow/floorplan_targets.toml

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline was fixed at RTL freeze at 532 rows of core (die 291.60 x
# 145.80 um). A later release keeps it, although its own netlist area
# would give another row count.
CORE_ROWS ?= 532

SETTINGS_floorplan := CORE_ROWS=$(CORE_ROWS)
export CORE_ROWS

$(STAMP)/floorplan.sha: flow/floorplan.tcl flow/pins.tcl $(FLOW_TCL) $(RESULT)/2_scan.odb

$(RESULT)/3_1_floorplan.odb: $(STAMP)/floorplan.sha
	@mkdir -p $(LOG)
	@$(call run,$(OPENROAD_RUN) flow/floorplan.tcl,$(LOG)/3_1_floorplan.log)

floorplan: $(RESULT)/3_1_floorplan.odb

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

$(STAMP)/pdn.sha: flow/pdn.tcl $(FLOW_TCL) $(RESULT)/3_1_floorplan.odb

$(RESULT)/3_2_pdn.odb: $(STAMP)/pdn.sha
	@mkdir -p $(LOG)
	@$(call run,$(OPENROAD_RUN) flow/pdn.tcl,$(LOG)/3_2_pdn.log)

pdn: $(RESULT)/3_2_pdn.odb

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(STAMP)/place.sha: flow/place.tcl flow/pins.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/3_2_pdn.odb

$(RESULT)/4_place.odb $(RESULT)/4_place.def &: $(STAMP)/place.sha
	@mkdir -p $(LOG)
	@$(call run,$(OPENROAD_RUN) flow/place.tcl,$(LOG)/4_place.log)

place: $(RESULT)/4_place.odb

# CI stops after global placement. The stage itself fails on an
# unmatched constraint, an unconstrained endpoint, an illegal macro or
# an unconnected supply pin.
$(RESULT)/4_1_global_place.odb: $(STAMP)/place.sha
	@mkdir -p $(LOG)
	@$(call run,PLACE_STOP=global $(OPENROAD_RUN) flow/place.tcl,$(LOG)/4_1_global_place.log)

# The chains are stitched on the global placement too, so that CI
# judges them and the scan-port constraints have their paths.
$(STAMP)/global_stitched.sha: flow/scan_stitch.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/4_1_global_place.odb

$(RESULT)/4_2_global_stitched.odb: $(STAMP)/global_stitched.sha
	@mkdir -p $(LOG)
	@$(call run,STITCH_IN=4_1_global_place STITCH_OUT=4_2_global_stitched $(OPENROAD_RUN) flow/scan_stitch.tcl,$(LOG)/4_2_global_stitched.log)

ci-place: $(RESULT)/4_2_global_stitched.odb check-floorplan-early

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# The newest placed database is checked. Chains are stitched after
# placement, so before that the chains are reported as not judged.
PLACED_DB = $(firstword $(shell ls -t $(wildcard $(RESULT)/5_scan_chains.odb $(RESULT)/4_place.odb \
                                    $(RESULT)/4_1_global_place.odb) 2>/dev/null))

check-floorplan:
	@test -n "$(PLACED_DB)" || { echo "check-floorplan: no placed database in $(RESULT)"; exit 1; }
	$(OPENROAD_PYTHON) $(FLOORPLAN_CHECK) --targets $(FLOORPLAN_TARGET) \
	    --floorplan $(RESULT)/3_1_floorplan.odb --placed $(PLACED_DB) \
	    $(if $(findstring 5_scan_chains,$(PLACED_DB)),,--before-stitching) \
	    --report $(REPORT)/floorplan_check.txt

check-floorplan-early: $(RESULT)/3_1_floorplan.odb $(RESULT)/4_2_global_stitched.odb
	$(OPENROAD_PYTHON) $(FLOORPLAN_CHECK) --targets $(FLOORPLAN_TARGET) \
	    --floorplan $(RESULT)/3_1_floorplan.odb --placed $(RESULT)/4_2_global_stitched.odb \
	    --report $(REPORT)/floorplan_check_early.txt

# The check must refuse targets that the floorplan does not meet.
test-check-floorplan: $(RESULT)/3_1_floorplan.odb $(RESULT)/4_1_global_place.odb
	@out=$$($(OPENROAD_PYTHON) $(FLOORPLAN_CHECK) --targets tests/cases/floorplan_targets_bad.toml \
	    --floorplan $(RESULT)/3_1_floorplan.odb --placed $(RESULT)/4_1_global_place.odb \
	    --before-stitching 2>&1); status=$$?; \
	  echo "$$out"; \
	  test $$status -ne 0 && grep -q '^FAIL *pin_side' <<< "$$out" \
	    && grep -q '^FAIL *utilization' <<< "$$out" \
	    && grep -q '^FAIL *outline_frozen' <<< "$$out"
	@echo "check_floorplan refused the bad targets"

# ------------------------------------------------------------------
# Placement picture
# ------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The final placement by default; PLACEMENT_DEF=build/invar_emb/4_place.def
# gives the placement stage's.
PLACEMENT_DEF ?= $(RESULT)/8_final.def

placement-image: $(PLACEMENT_DEF)
	$(KLAYOUT_PYTHON) scripts/placement_image.py $(PLACEMENT_DEF) runs/placement.png \
	    $(LIB)/lef/*.lef
