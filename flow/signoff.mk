# ------------------------------------------------------------------
# signoff.mk   scan chains, clock trees, routing, fill and GDS
# ------------------------------------------------------------------

# Included by the top Makefile after backend.mk, which defines RESULT,
# REPORT, LOG, STAMP, LIB, FLOW_TCL, FLOW_SDC, OPENROAD, PYTHON,
# THREADS and the run macro.

.PHONY: stitch cts global-route route finish gds layout-image clock-report test-clock-report path-report \
        scan-sim test-scan-sim four-state test-four-state

STAGE_RUN       = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

$(STAMP)/scan_chains.sha: flow/scan_stitch.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/4_place.odb

$(RESULT)/5_scan_chains.odb $(REPORT)/5_scan_chains.txt &: $(STAMP)/scan_chains.sha
	@mkdir -p $(LOG)
	@$(call run,$(STAGE_RUN) flow/scan_stitch.tcl,$(LOG)/5_scan_chains.log)

stitch: $(RESULT)/5_scan_chains.odb

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

$(STAMP)/cts.sha: flow/cts.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/5_scan_chains.odb

$(RESULT)/6_cts.odb: $(STAMP)/cts.sha
	@mkdir -p $(LOG)
	@$(call run,$(STAGE_RUN) flow/cts.tcl,$(LOG)/6_cts.log)

cts: $(RESULT)/6_cts.odb

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global route and its repair are a stage of their own, so that a
# change to them is judged before the hours of detailed routing.
$(STAMP)/global_route.sha: flow/global_route.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/6_cts.odb

$(RESULT)/7_global_route.odb: $(STAMP)/global_route.sha
	@mkdir -p $(LOG)
	@$(call run,$(STAGE_RUN) flow/global_route.tcl,$(LOG)/7_global_route.log)

global-route: $(RESULT)/7_global_route.odb

$(STAMP)/route.sha: flow/route.tcl $(FLOW_TCL) $(FLOW_SDC) $(RESULT)/7_global_route.odb

$(RESULT)/7_route.odb: $(STAMP)/route.sha
	@mkdir -p $(LOG)
	@$(call run,$(STAGE_RUN) flow/route.tcl,$(LOG)/7_route.log)

route: $(RESULT)/7_route.odb

# ------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------

$(STAMP)/finish.sha: flow/finish.tcl $(FLOW_TCL) $(RESULT)/7_eco.odb

$(RESULT)/8_final.odb $(RESULT)/8_final.def $(RESULT)/8_final.v &: $(STAMP)/finish.sha
	@mkdir -p $(LOG)
	@$(call run,$(STAGE_RUN) flow/finish.tcl,$(LOG)/8_finish.log)

finish: $(RESULT)/8_final.odb

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

$(STAMP)/gds.sha: flow/gds.py $(RESULT)/8_final.def $(LIB)/manifest.txt

$(RESULT)/8_final.gds: $(STAMP)/gds.sha
	@mkdir -p $(LOG)
	@$(call run,$(KLAYOUT_PYTHON) flow/gds.py $(RESULT)/8_final.def $@,$(LOG)/8_gds.log)

gds: $(RESULT)/8_final.gds

# Routed picture for the README, M3 to M7 over the macro outlines
layout-image: $(RESULT)/8_final.gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py $< runs/layout.png

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

# Skew, insertion and port-register spread at every corner, clock-pin
# slew at typical. CLOCK_STAGE names the database, 6_cts or 8_final.
CLOCK_STAGE   ?= 8_final
CLOCK_CORNERS := slow typical fast

clock-report: $(RESULT)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOG) $(REPORT)
	@failed=; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$< CLOCK_REPORT=$(REPORT)/clock_$(CLOCK_STAGE)_$$corner.txt \
	        $(STAGE_RUN) scripts/clock_report.tcl > $(LOG)/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || failed=1; \
	    cat $(REPORT)/clock_$(CLOCK_STAGE)_$$corner.txt 2>/dev/null || { echo "no report at $$corner"; failed=1; }; \
	  done; test -z "$$failed"

# A placed database has no tree, and the report must refuse it.
test-clock-report: $(RESULT)/4_place.odb
	@mkdir -p $(LOG) $(REPORT)
	@CLOCK_CORNER=typical CLOCK_DB=$< CLOCK_REPORT=$(REPORT)/clock_no_tree.txt \
	    $(STAGE_RUN) scripts/clock_report.tcl > $(LOG)/clock_no_tree.log 2>&1; status=$$?; \
	  cat $(REPORT)/clock_no_tree.txt; \
	  test $$status -ne 0 && grep -q '^FAIL clock pin slew' $(REPORT)/clock_no_tree.txt
	@echo "clock_report refused the database without a tree"

# ------------------------------------------------------------------
# Worst paths by class
# ------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in each mode, on
# the final database with the hand-off views' parasitics. The SDC files
# of each mode are those that sign-off reads.
PATH_RUNS := func:slow:max func:fast:min shift:slow:max shift:fast:min

path-report: $(RESULT)/8_final.odb $(RESULT)/views/$(DESIGN)_slow.spef $(RESULT)/views/$(DESIGN)_fast.spef
	@mkdir -p $(LOG) $(REPORT)
	@failed=; for run in $(PATH_RUNS); do \
	    IFS=: read mode corner delay <<< "$$run"; \
	    sdc=$$($(PYTHON) -c 'import sys, tomllib; \
	        modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	        print(*[mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]][0])' signoff/$(DESIGN).toml $$mode) \
	      || { echo "no mode $$mode"; failed=1; continue; }; \
	    report=$(REPORT)/paths_$${mode}_$${corner}_$${delay}.txt; \
	    PATH_CORNER=$$corner PATH_MODE=$$mode PATH_DELAY=$$delay PATH_DB=$< \
	    PATH_SPEF=$(RESULT)/views/$(DESIGN)_$$corner.spef PATH_SDC="$$sdc" PATH_REPORT=$$report \
	        $(STAGE_RUN) scripts/path_report.tcl > $(LOG)/paths_$${mode}_$${corner}_$${delay}.log 2>&1 \
	      || { echo "path report failed for $$run"; failed=1; continue; }; \
	    sed -n '1,/^====/p' $$report | sed '$$d'; \
	  done; test -z "$$failed"

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

scan-sim: $(RESULT)/8_final.v $(REPORT)/5_scan_chains.txt
	$(PYTHON) scripts/scan_shift_sim.py $^ $(RESULT)/scan_sim --threads $(THREADS)

# One chain link cut in a copy of the netlist must fail the shift.
test-scan-sim: $(RESULT)/8_final.v $(REPORT)/5_scan_chains.txt
	@out=$$($(PYTHON) scripts/scan_shift_sim.py $^ $(RESULT)/scan_sim_cut --threads $(THREADS) \
	    --cut-link 1000 2>&1); status=$$?; \
	  echo "$$out"; \
	  test $$status -ne 0 && grep -q '^FAIL chain' <<< "$$out"
	@echo "scan_shift_sim refused the netlist with a cut chain"

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

four-state: src
	FOUR_STATE_WORK=$(RESULT)/four_state scripts/four_state_sim.sh

# Without a reset the control outputs stay unknown, which must fail.
test-four-state: src
	@out=$$(FOUR_STATE_WORK=$(RESULT)/four_state_no_reset scripts/four_state_sim.sh --no-reset 2>&1); \
	  status=$$?; \
	  echo "$$out" | tail -n 25; \
	  test $$status -ne 0 && grep -q '^FAIL four_state_sim: control outputs unknown' <<< "$$out"
	@echo "four_state_sim refused the run without a reset"
