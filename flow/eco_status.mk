# ------------------------------------------------------------------
# eco_status.mk   STAT_PERIOD and STAT_WAIT ECO on release 1.0
# ------------------------------------------------------------------

# Included by the top Makefile after the release flow, which defines
# RESULT, LIB, FLOW_TCL, PYTHON, YOSYS, OPENROAD, THREADS and the run
# macro. Every step reads the previous step's database and writes its
# own in build/invar_emb_eco. The release's files are read and hashed,
# never made: they are no prerequisites here, so no ECO target can
# start a stage of the release.

.PHONY: status-eco-src status-eco-synth status-eco-patch status-eco-place

ECO        := build/invar_emb_eco
ECO_REPORT := $(ECO)/reports
ECO_LOG    := $(ECO)/logs
ECO_STAMP  := $(ECO)/stamps

ECO_PATCH_DIR ?= eco
ECO_PATCHES   := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_START     ?= $(RESULT)/8_final.odb

ECO_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# ECO_HOLD=1 routes with every untouched net held (steps clear and
# hold, and the route in rounds); without it the route is release
# 1.1's.
ECO_HOLD ?= 0

# ------------------------------------------------------------------
# ECO stamps
# ------------------------------------------------------------------

# As the release's stamps, with two additions: ECO_HASHED_<step> lists
# files that are hashed but are not prerequisites (the release's
# outputs), and ECO_SETTINGS_<step> the step's settings.
$(ECO_STAMP)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_HASHED_$*) || echo "missing input"; \
	   echo '$(ECO_SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# 1  Patched source copy
# ------------------------------------------------------------------

ECO_SOURCES := $(sort $(shell find rtl tb model tests -type f 2>/dev/null))

ECO_SETTINGS_src := PATCHES=$(ECO_PATCHES)

$(ECO_STAMP)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES)

# The patches are applied in file-name order without fuzz, and the
# first one that does not apply stops the build. The manifest holds
# the hash of every file of the copy, so later steps follow content.
$(ECO)/src/manifest.txt $(ECO)/src/rtl_manifest.txt &: $(ECO_STAMP)/src.sha
	@test -n "$(ECO_PATCHES)" || { echo "status-eco-src: no patch in $(ECO_PATCH_DIR)/"; exit 1; }
	@mkdir -p $(ECO_LOG)
	@rm -rf $(ECO)/src
	@mkdir -p $(ECO)/src
	@cp -a rtl tb model tests $(ECO)/src/
	@for file in $(abspath $(ECO_PATCHES)); do \
	    echo "applying $$file"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO)/src \
	        -i $$file || { echo "status-eco-src: $$file does not apply"; exit 1; }; \
	  done > $(ECO_LOG)/0_src.log 2>&1 || { cat $(ECO_LOG)/0_src.log; exit 1; }
	@cd $(ECO)/src && find rtl tb model tests -type f | sort | xargs sha256sum > manifest.txt.new
	@mv $(ECO)/src/manifest.txt.new $(ECO)/src/manifest.txt
	@grep '  rtl/' $(ECO)/src/manifest.txt > $(ECO)/src/rtl_manifest.txt
	@cat $(ECO_LOG)/0_src.log

status-eco-src: $(ECO)/src/manifest.txt

# ------------------------------------------------------------------
# 2  Synthesis of the patched RTL
# ------------------------------------------------------------------

# flow/synth.tcl runs unchanged in a staging folder, where rtl/ is the
# patched copy, build/lib the release's library set, and build/invar_emb
# a local folder for its reports. The file list comes from
# eco/design.json, whose paths lead into the copy, when it exists, so
# that a file the patch adds is read too. Only the top and the file
# list go into the staging design.json, which is rewritten only when
# they change: a new bench run in eco/design.json or a new test case
# does not start synthesis again.
ECO_DESIGN_JSON := $(firstword $(wildcard eco/design.json) design.json)
ECO_STAGE       := $(ECO)/synth_stage

$(ECO)/synth_design.json: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    json.dump({"top": design["top"], "files": design["files"]}, sys.stdout, indent=2)' \
	    $(ECO_DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_HASHED_synth   := $(LIB)/manifest.txt
ECO_SETTINGS_synth := SORT_LANES=$(SORT_LANES)

$(ECO_STAMP)/synth.sha: flow/synth.tcl $(FLOW_TCL) $(ECO)/synth_design.json $(ECO)/src/rtl_manifest.txt

$(ECO)/1_synth.v: $(ECO_STAMP)/synth.sha
	@mkdir -p $(ECO_LOG) $(ECO_REPORT)
	@rm -rf $(ECO_STAGE)
	@mkdir -p $(ECO_STAGE)/build/invar_emb
	@ln -s $(CURDIR)/flow $(ECO_STAGE)/flow
	@ln -s $(CURDIR)/$(ECO)/src/rtl $(ECO_STAGE)/rtl
	@ln -s $(CURDIR)/$(LIB) $(ECO_STAGE)/build/lib
	@ln -s $(CURDIR)/$(ECO) $(ECO_STAGE)/$(ECO)
	@cp $(ECO)/synth_design.json $(ECO_STAGE)/design.json
	@$(call run,cd $(ECO_STAGE) && SYNTH_NETLIST=$(CURDIR)/$@.new SORT_LANES=$(SORT_LANES) \
	    THREADS=$(THREADS) $(YOSYS) -c flow/synth.tcl,$(ECO_LOG)/1_synth.log)
	@for file in 1_synth_summary.txt synth_stat.txt synth_check.txt; do \
	    cp $(ECO_STAGE)/build/invar_emb/reports/$$file $(ECO_REPORT)/$$file; \
	  done
	@mv $@.new $@

$(ECO_REPORT)/1_synth_vt.txt: $(ECO)/1_synth.v
	$(PYTHON) scripts/count_vt.py $< --report $@

status-eco-synth: $(ECO)/1_synth.v $(ECO_REPORT)/1_synth_vt.txt
	@cat $(ECO_REPORT)/1_synth_summary.txt

# ------------------------------------------------------------------
# 3  Patch of the routed database
# ------------------------------------------------------------------

# The registers whose next state differs from the release netlist's,
# and the new ones, get their cones from the ECO netlist; cells left
# without loads are swept. ECO_START can name an earlier database of
# the release for trials.
ECO_HASHED_patch   := $(ECO_START) $(RESULT)/1_synth.v $(LIB)/manifest.txt
ECO_SETTINGS_patch := ECO_START=$(ECO_START)

$(ECO_STAMP)/patch.sha: flow/eco_status/patch.tcl flow/eco_status/cones.py $(FLOW_TCL) $(ECO)/1_synth.v

$(ECO)/2_patch.odb $(ECO_REPORT)/2_patch.txt &: $(ECO_STAMP)/patch.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,ECO_START=$(ECO_START) $(ECO_OPENROAD) flow/eco_status/patch.tcl,$(ECO_LOG)/2_patch.log)

status-eco-patch: $(ECO)/2_patch.odb
	@sed -n '1,/^cells added by master/p' $(ECO_REPORT)/2_patch.txt

# ------------------------------------------------------------------
# 4  Placement of the new cells
# ------------------------------------------------------------------

# Each new cell takes the nearest run of fillers that fits it, and only
# those fillers are taken out; the gaps beside the new cells and those
# of the swept cells are filled again. Start cells are locked while
# the new cells are legalized.
$(ECO_STAMP)/place.sha: flow/eco_status/place.tcl $(FLOW_TCL) $(ECO)/2_patch.odb

$(ECO)/3_place.odb $(ECO_REPORT)/3_place.txt &: $(ECO_STAMP)/place.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_OPENROAD) flow/eco_status/place.tcl,$(ECO_LOG)/3_place.log)

status-eco-place: $(ECO)/3_place.odb
	@sed -n '1,/^$$/p' $(ECO_REPORT)/3_place.txt

# ==================================================================
# Later steps: scan, clock, repair, route and fill
# ==================================================================

# The steps from 3_place.odb on to 8_final.gds follow here.

# ------------------------------------------------------------------
# 5  Scan flops and chains
# ------------------------------------------------------------------

# The later steps read the release's database and reports as their
# start, and its extracted parasitics for the nets that they leave
# alone. All of them are hashed, none is made here.
ECO_PHYSICAL   := flow/eco_status/procs.tcl $(FLOW_TCL)
ECO_START_RUN   = ECO_START=$(ECO_START) ECO_DIR=$(ECO) ECO_HOLD=$(ECO_HOLD)
ECO_PARASITICS := $(RESULT)/7_route_slow.spef $(RESULT)/7_route_fast.spef

.PHONY: status-eco-scan status-eco-clock status-eco-repair status-eco-clear status-eco-global-route status-eco-hold status-eco-test-wires status-eco-route status-eco-slew-swap status-eco \
        status-eco-route-keep

ECO_HASHED_scan   := $(ECO_START) $(REPORT)/5_scan_chains.txt
ECO_SETTINGS_scan := ECO_START=$(ECO_START)

$(ECO_STAMP)/scan.sha: flow/eco_status/scan.tcl $(ECO_PHYSICAL) $(ECO)/3_place.odb

$(ECO)/4_scan.odb $(ECO_REPORT)/4_scan_chains.txt $(ECO_REPORT)/4_scan.txt &: $(ECO_STAMP)/scan.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/scan.tcl,$(ECO_LOG)/4_scan.log)

status-eco-scan: $(ECO)/4_scan.odb
	@sed -n '1,/^$$/p' $(ECO_REPORT)/4_scan.txt
	@sed -n '5,13p' $(ECO_REPORT)/4_scan_chains.txt

# ------------------------------------------------------------------
# 6  Clock leaves of the new flops
# ------------------------------------------------------------------

ECO_HASHED_clock   := $(ECO_START) $(ECO_PARASITICS)
ECO_SETTINGS_clock := ECO_START=$(ECO_START)

$(ECO_STAMP)/clock.sha: flow/eco_status/clock.tcl $(ECO_PHYSICAL) $(FLOW_SDC) $(ECO)/4_scan.odb

$(ECO)/5_clock.odb $(ECO_REPORT)/5_clock.txt &: $(ECO_STAMP)/clock.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/clock.tcl,$(ECO_LOG)/5_clock.log)

status-eco-clock: $(ECO)/5_clock.odb
	@sed -n '1,/^Skew/p' $(ECO_REPORT)/5_clock.txt

# ------------------------------------------------------------------
# 7  Repair of the changed paths
# ------------------------------------------------------------------

ECO_HASHED_repair   := $(ECO_START) $(ECO_PARASITICS) $(REPORT)/7_eco.txt
ECO_SETTINGS_repair := ECO_START=$(ECO_START)

$(ECO_STAMP)/repair.sha: flow/eco_status/repair.tcl $(ECO_PHYSICAL) $(FLOW_SDC) $(ECO)/5_clock.odb

$(ECO)/6_repair.odb $(ECO_REPORT)/6_repair.txt &: $(ECO_STAMP)/repair.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/repair.tcl,$(ECO_LOG)/6_repair.log)

status-eco-repair: $(ECO)/6_repair.odb
	@sed -n '1,/^worst/p' $(ECO_REPORT)/6_repair.txt

# New cells on or beside wires that the route holds move to the
# nearest clear place within reach (flow/eco_status/clear.tcl).
ECO_HASHED_clear   := $(ECO_START)
ECO_SETTINGS_clear := ECO_START=$(ECO_START)

$(ECO_STAMP)/clear.sha: flow/eco_status/clear.tcl flow/eco_status/wires.tcl $(ECO_PHYSICAL) $(ECO)/6_repair.odb

$(ECO)/6_clear.odb $(ECO_REPORT)/6_clear.txt &: $(ECO_STAMP)/clear.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/clear.tcl,$(ECO_LOG)/6_clear.log)

status-eco-clear: $(ECO)/6_clear.odb
	@sed -n '1,/^$$/p' $(ECO_REPORT)/6_clear.txt

# ------------------------------------------------------------------
# 8  Route of the changed nets
# ------------------------------------------------------------------

# The global route is a step of its own, judged on its timing before
# the detailed route, which runs without timing data: it alone takes
# about 30 GB on this block.
ECO_HASHED_global_route   := $(ECO_START) $(ECO_PARASITICS)
ECO_SETTINGS_global_route := ECO_START=$(ECO_START) ECO_HOLD=$(ECO_HOLD)
ECO_PLACED := $(if $(filter 1,$(ECO_HOLD)),$(ECO)/6_clear.odb,$(ECO)/6_repair.odb)

$(ECO_STAMP)/global_route.sha: flow/eco_status/global_route.tcl $(ECO_PHYSICAL) $(FLOW_SDC) $(ECO_PLACED)

$(ECO)/7_global_route.odb $(ECO_REPORT)/7_global_route_timing.txt &: $(ECO_STAMP)/global_route.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/global_route.tcl,$(ECO_LOG)/7_global_route.log)

status-eco-global-route: $(ECO)/7_global_route.odb
	@cat $(ECO_REPORT)/7_global_route_nets.txt
	@sed -n '1,/^capacitance/p' $(ECO_REPORT)/7_global_route_timing.txt

# Untouched nets are held: their wires become FIXED, which the router
# keeps, except where they lie on or beside a new or resized cell's
# pin or blockage shapes.
ECO_HASHED_hold   := $(ECO_START)
ECO_SETTINGS_hold := ECO_START=$(ECO_START)

$(ECO_STAMP)/hold.sha: flow/eco_status/hold.tcl flow/eco_status/wires.tcl $(ECO_PHYSICAL) $(ECO)/7_global_route.odb

$(ECO)/7_hold.odb $(ECO_REPORT)/7_hold.txt &: $(ECO_STAMP)/hold.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/hold.tcl,$(ECO_LOG)/7_hold.log)

status-eco-hold: $(ECO)/7_hold.odb
	@sed -n '1,/^$$/p' $(ECO_REPORT)/7_hold.txt

# The wire procedures of the hold and route steps, on release 1.0's
# routed database: every wire made FIXED and ROUTED again must come
# back op by op, and a wire changed on the way must be refused.
status-eco-test-wires:
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/test_wires.tcl,$(ECO_LOG)/test_wires.log)
	@grep -E '^(round trip|refused|test_wires|FAIL)' $(ECO_LOG)/test_wires.log

ECO_HASHED_route   := $(ECO_START)
ECO_SETTINGS_route := ECO_START=$(ECO_START) ECO_HOLD=$(ECO_HOLD)

$(ECO_STAMP)/route.sha: flow/eco_status/route.tcl flow/eco_status/route_held.tcl flow/eco_status/wires.tcl \
                        $(ECO_PHYSICAL) $(ECO)/7_global_route.odb $(if $(filter 1,$(ECO_HOLD)),$(ECO)/7_hold.odb)

# With held nets the route runs in rounds, a session each: a round
# that leaves violations writes 7_route_held_<round>.odb for the next,
# and the clean one writes 7_route.odb (flow/eco_status/route_held.tcl).
$(ECO)/7_route.odb $(ECO_REPORT)/7_route.txt &: $(ECO_STAMP)/route.sha
	@mkdir -p $(ECO_LOG)
ifeq ($(ECO_HOLD),1)
	@rm -f $(ECO)/7_route.odb $(ECO)/7_route_held_*.odb $(ECO_REPORT)/7_route_released_*.txt
	@for round in 1 2 3; do \
	    $(call run,ECO_ROUND=$$round $(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/route_held.tcl,$(ECO_LOG)/7_route_$$round.log); \
	    test -f $(ECO)/7_route_held_$$round.odb || break; \
	  done
	@test -f $(ECO)/7_route.odb || { echo "status-eco-route: no round ended clean"; exit 1; }
else
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/route.tcl,$(ECO_LOG)/7_route.log)
endif

status-eco-route: $(ECO)/7_route.odb
	@cat $(ECO_REPORT)/7_route.txt

# ------------------------------------------------------------------
# 8b Slew misses on the routed wires
# ------------------------------------------------------------------

# Drivers over the slew limit are found on the extracted wires and
# listed for the finish step, which swaps them to their LVT flavour.
# Any miss that a swap leaves stops the build.
ECO_HASHED_slew_swap   := $(ECO_START)
ECO_SETTINGS_slew_swap := ECO_START=$(ECO_START)

$(ECO_STAMP)/slew_swap.sha: flow/eco_status/slew_swap.tcl $(ECO_PHYSICAL) $(FLOW_SDC) $(ECO)/7_route.odb

$(ECO)/7_slew_swap.tcl $(ECO_REPORT)/7_slew_swap.txt &: $(ECO_STAMP)/slew_swap.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/slew_swap.tcl,$(ECO_LOG)/7_slew_swap.log)

status-eco-slew-swap: $(ECO)/7_slew_swap.tcl
	@cat $(ECO_REPORT)/7_slew_swap.txt

# ------------------------------------------------------------------
# 9  Fill, final views and Vt count
# ------------------------------------------------------------------

ECO_HASHED_finish   := $(ECO_START)
ECO_SETTINGS_finish := ECO_START=$(ECO_START)

$(ECO_STAMP)/finish.sha: flow/eco_status/finish.tcl $(ECO_PHYSICAL) $(FLOW_SDC) $(ECO)/7_route.odb $(ECO)/7_slew_swap.tcl

$(ECO)/8_final.odb $(ECO)/8_final.def $(ECO)/8_final.v &: $(ECO_STAMP)/finish.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(ECO_START_RUN) $(ECO_OPENROAD) flow/eco_status/finish.tcl,$(ECO_LOG)/8_finish.log)

# The release's GDS script takes the DEF and GDS paths, and reads the
# library views from build/lib as the release does.
$(ECO_STAMP)/gds.sha: flow/gds.py $(ECO)/8_final.def $(LIB)/manifest.txt

$(ECO)/8_final.gds: $(ECO_STAMP)/gds.sha
	@mkdir -p $(ECO_LOG)
	@$(call run,$(KLAYOUT_PYTHON) flow/gds.py $(ECO)/8_final.def $@,$(ECO_LOG)/8_gds.log)

# Every netlist of the ECO's physical steps is counted by flavour, and
# any SLVT cell stops the build.
ECO_STAGE_NETLISTS := $(ECO)/4_scan.v $(ECO)/5_clock.v $(ECO)/6_repair.v $(ECO)/7_route.v

$(ECO_STAGE_NETLISTS): $(ECO)/%.v: $(ECO)/%.odb
	@$(call run,NETLIST_DB=$< NETLIST_FILE=$@ $(ECO_OPENROAD) flow/eco_status/stage_netlist.tcl,$(ECO_LOG)/$*_netlist.log)

$(ECO_REPORT)/%_vt.txt: $(ECO)/%.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/count_vt.py $< --report $@

ECO_VT_REPORTS := $(patsubst $(ECO)/%.v,$(ECO_REPORT)/%_vt.txt,$(ECO)/1_synth.v $(ECO_STAGE_NETLISTS) $(ECO)/8_final.v)

# Every signal net of the ECO's DEF against release 1.0's: removed,
# new, pins changed, and among the untouched ones those whose routing
# the ECO kept and those that the router rerouted.
ECO_HASHED_route_keep := $(RESULT)/8_final.def

$(ECO_STAMP)/route_keep.sha: scripts/route_keep_report.py $(ECO)/8_final.def

$(ECO_REPORT)/8_route_keep.txt: $(ECO_STAMP)/route_keep.sha
	@$(call run,$(PYTHON) scripts/route_keep_report.py $(RESULT)/8_final.def $(ECO)/8_final.def \
	    --report $@,$(ECO_LOG)/8_route_keep.log)

status-eco-route-keep: $(ECO_REPORT)/8_route_keep.txt
	@sed -n '1,/^rerouted untouched nets by use/p' $<

status-eco: $(ECO)/8_final.gds $(ECO_VT_REPORTS) $(ECO_REPORT)/8_route_keep.txt
	@sed -n '4,15p' $(ECO_REPORT)/8_route_keep.txt
	@cat $(ECO_REPORT)/8_final_vt.txt
	@sed -n '1,/^capacitance/p' $(ECO_REPORT)/8_final_timing.txt
