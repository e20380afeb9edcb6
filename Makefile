# ------------------------------------------------------------------
# Makefile   Invar-EMB library set and implementation flow
# ------------------------------------------------------------------

SHELL     := bash
THREADS   := 8
RECORD    := 0
RELEASE   := 0
PYTHON    ?= python3
YOSYS     ?= yosys
OPENROAD  ?= openroad

DESIGN    := invar_emb
LIB       := build/lib
RESULT    := build/$(DESIGN)
REPORT    := $(RESULT)/reports
LOG       := $(RESULT)/logs
STAMP     := $(RESULT)/stamps

FLOW_TCL  := flow/common.tcl
FLOW_SDC  := constraints/flow.sdc constraints/invar_emb.sdc constraints/interfaces.sdc constraints/scan.sdc

export THREADS

.DELETE_ON_ERROR:
.PHONY: all libs synth scan check-vt check-vt-all test-count-vt ci signoff clean-flow FORCE

all: place

# ------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and the stage's settings,
# and is rewritten only when that hash changes. A stage depends on its
# stamp alone, so it is redone when an input's content changes and not
# when only its date does.
$(STAMP)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Runs a tool with its output in a log, and adds the wall time to the end
run = start=$$(date +%s); \
      $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }; \
      echo "elapsed $$(( $$(date +%s) - start )) s" | tee -a $(2)

# ------------------------------------------------------------------
# Library set
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7

$(STAMP)/libs.sha: scripts/make_libs.py $(wildcard $(KIT)/lib/NLDM/* $(KIT)/lef/*.lef $(KIT)/gds/*.gds)

$(LIB)/manifest.txt: $(STAMP)/libs.sha
	$(PYTHON) scripts/make_libs.py --kit $(KIT) --out $(LIB)

libs: $(LIB)/manifest.txt

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Synthesis reads the top and the file list of design.json. The stamp
# hashes those files by name and content, and the top, so that a new
# bench run in design.json starts no synthesis.
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')

include flow/source.mk

SETTINGS_synth := SORT_LANES=$(SORT_LANES) TOP=$(TOP)
export SORT_LANES

$(STAMP)/synth.sha: flow/synth.tcl $(FLOW_TCL) $(RTL) $(LIB)/manifest.txt

$(RESULT)/1_synth.v: $(STAMP)/synth.sha
	@mkdir -p $(LOG)
	@$(call run,$(YOSYS) -c flow/synth.tcl,$(LOG)/1_synth.log)

synth: $(REPORT)/1_synth_vt.txt

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

$(STAMP)/scan.sha: flow/scan_swap.tcl $(FLOW_TCL) $(wildcard constraints/*.sdc) $(RESULT)/1_synth.v

$(RESULT)/2_scan.odb $(RESULT)/2_scan.v &: $(STAMP)/scan.sha
	@mkdir -p $(LOG)
	@$(call run,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/scan_swap.tcl,$(LOG)/2_scan.log)

scan: synth $(REPORT)/2_scan_vt.txt

# ------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------

# Every netlist that the flow writes is counted. CI writes those up to
# the stitched global placement, the full flow the later ones too.
NETLISTS      := $(RESULT)/1_synth.v $(RESULT)/2_scan.v $(RESULT)/4_2_global_stitched.v
FULL_NETLISTS := $(NETLISTS) $(RESULT)/4_place.v $(RESULT)/5_scan_chains.v $(RESULT)/6_cts.v \
                 $(RESULT)/7_route.v $(RESULT)/7_eco.v $(RESULT)/8_final.v

STAGE_NETLISTS := $(RESULT)/4_2_global_stitched.v $(RESULT)/4_place.v $(RESULT)/5_scan_chains.v \
                  $(RESULT)/6_cts.v $(RESULT)/7_route.v

$(STAGE_NETLISTS): $(RESULT)/%.v: $(RESULT)/%.odb
	@$(call run,NETLIST_STAGE=$* $(OPENROAD) -exit -no_init -no_splash flow/write_netlist.tcl,$(LOG)/$*_netlist.log)

include flow/backend.mk
include flow/signoff.mk
include flow/eco.mk
include flow/views.mk
include flow/exceptions.mk
include formal/formal.mk
include flow/reports.mk

# ------------------------------------------------------------------
# Vt check
# ------------------------------------------------------------------

# Every netlist the flow writes is counted by flavour, and any SLVT or
# SRAM-Vt instance stops the build.
$(REPORT)/%_vt.txt: $(RESULT)/%.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/count_vt.py $< --report $@

check-vt: $(patsubst $(RESULT)/%.v,$(REPORT)/%_vt.txt,$(NETLISTS))

check-vt-all: $(patsubst $(RESULT)/%.v,$(REPORT)/%_vt.txt,$(FULL_NETLISTS))

# The count must refuse a netlist with one SLVT cell and one with a
# line it cannot read.
test-count-vt:
	@out=$$($(PYTHON) scripts/count_vt.py tests/cases/vt_slvt.v 2>&1); status=$$?; \
	  echo "$$out"; \
	  test $$status -ne 0 && grep -q 'FAIL: 1 SLVT' <<< "$$out"
	@out=$$($(PYTHON) scripts/count_vt.py tests/cases/vt_unparsed.v 2>&1); status=$$?; \
	  echo "$$out"; \
	  test $$status -ne 0 && grep -q 'is no cell instance' <<< "$$out"
	@echo "count_vt refused both bad netlists"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Sign-off on the sources, the flow through global placement with its
# floorplan check, the Vt counts and the early sign-off on the placed
# database, each counted by scripts/run_ci.sh. The steps that run side
# by side share THREADS between them.
ci:
	THREADS=$(THREADS) bash scripts/run_ci.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The whole block from this checkout to GDS and views, then the
# sign-off command and the project's own checks. Hours, outside CI.
# RECORD=1 writes the run's figures to runs/signoff.csv; RELEASE=1
# applies the sign-off command's release bars, among them that the
# figures lie within 2% of the committed runs/signoff.csv. A release is
# therefore two runs: RECORD=1, then a commit of runs/signoff.csv, then
# RELEASE=1 on that commit. The script refuses the two together.
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) bash scripts/run_signoff.sh

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

clean-flow:
	rm -rf $(RESULT)
