# ------------------------------------------------------------------
# eco_status_checks.mk   views and own checks of the status ECO
# ------------------------------------------------------------------

# Included by the top Makefile after the release make files. Every rule
# reads the ECO's final database in ECO_CHECK_BUILD and writes only
# there. Release 1.0's build is read for the start database and the
# slack before the ECO, and is never written or rebuilt here.

.PHONY: status-eco-views status-eco-checks status-eco-check-views status-eco-test-check-views \
        status-eco-vt status-eco-scan-sim status-eco-test-scan-sim \
        status-eco-four-state status-eco-test-four-state status-eco-floorplan \
        status-eco-clock-report status-eco-path-report status-eco-exception-report \
        status-eco-test-exception-report status-eco-hold-report status-eco-prove-mutants \
        status-eco-slack status-eco-layout-image signoff-eco

ECO_CHECK_BUILD    ?= build/invar_emb_eco
ECO_CHECK_SOURCE   ?= $(ECO_CHECK_BUILD)/src
ECO_CHECK_DESIGN   ?= eco/design.json
ECO_CHECK_MAKE     ?= $(MAKE)
ECO_CHECK_TOML     := signoff/invar_emb_eco.toml
ECO_CHECK_START    := build/invar_emb
ECO_CHECK_VIEWS    := $(ECO_CHECK_BUILD)/views
ECO_CHECK_REPORT   := $(ECO_CHECK_BUILD)/reports
ECO_CHECK_LOG      := $(ECO_CHECK_BUILD)/logs
ECO_CHECK_STAMP    := $(ECO_CHECK_BUILD)/stamps/checks
ECO_CHECK_CHAINS   := $(ECO_CHECK_REPORT)/4_scan_chains.txt
ECO_CHECK_CORNERS  := slow typical fast
ECO_CHECK_MODES    := func shift

ECO_CHECK_OPENROAD  = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
ECO_CHECK_ON_BUILD := flow/eco_status/release_script.tcl

# SDC files of one mode of a sign-off configuration, in its order
ECO_CHECK_MODE_SDC := $(PYTHON) -c 'import sys, tomllib; \
    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
    print(*[mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]][0])'

# Content stamps as in the top Makefile, in a folder of their own so
# that the ECO build's stamps and these never share a rule.
$(ECO_CHECK_STAMP)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# flow/extract.tcl, flow/views.tcl and scripts/view_timing.tcl take
# their folder from flow/common.tcl. flow/eco_status/release_script.tcl
# runs each of them unchanged on ECO_CHECK_BUILD.
$(ECO_CHECK_CORNERS:%=$(ECO_CHECK_STAMP)/extract_%.sha): flow/extract.tcl $(ECO_CHECK_ON_BUILD) $(FLOW_TCL) \
    $(ECO_CHECK_BUILD)/8_final.odb

$(ECO_CHECK_VIEWS)/$(DESIGN)_%.spef: $(ECO_CHECK_STAMP)/extract_%.sha
	@mkdir -p $(ECO_CHECK_LOG)
	@$(call run,EXTRACT_CORNER=$* ECO_RESULT=$(ECO_CHECK_BUILD) ECO_SCRIPT=flow/extract.tcl \
	    $(ECO_CHECK_OPENROAD) $(ECO_CHECK_ON_BUILD),$(ECO_CHECK_LOG)/9_extract_$*.log)

# ------------------------------------------------------------------
# Liberty and abstract
# ------------------------------------------------------------------

$(ECO_CHECK_CORNERS:%=$(ECO_CHECK_STAMP)/views_%.sha): $(ECO_CHECK_STAMP)/views_%.sha: \
    $(ECO_CHECK_VIEWS)/$(DESIGN)_%.spef flow/views.tcl $(ECO_CHECK_ON_BUILD) $(FLOW_TCL) $(VIEW_SDC) \
    $(ECO_CHECK_BUILD)/8_final.odb

# The abstract has no corner and comes from the slow session.
$(ECO_CHECK_VIEWS)/$(DESIGN)_slow.lib $(ECO_CHECK_VIEWS)/$(DESIGN).lef &: $(ECO_CHECK_STAMP)/views_slow.sha
	@mkdir -p $(ECO_CHECK_LOG)
	@$(call run,VIEW_CORNER=slow ECO_RESULT=$(ECO_CHECK_BUILD) ECO_SCRIPT=flow/views.tcl \
	    $(ECO_CHECK_OPENROAD) $(ECO_CHECK_ON_BUILD),$(ECO_CHECK_LOG)/9_views_slow.log)

$(ECO_CHECK_VIEWS)/$(DESIGN)_%.lib: $(ECO_CHECK_STAMP)/views_%.sha
	@mkdir -p $(ECO_CHECK_LOG)
	@$(call run,VIEW_CORNER=$* ECO_RESULT=$(ECO_CHECK_BUILD) ECO_SCRIPT=flow/views.tcl \
	    $(ECO_CHECK_OPENROAD) $(ECO_CHECK_ON_BUILD),$(ECO_CHECK_LOG)/9_views_$*.log)

# ------------------------------------------------------------------
# Constraints, netlist, layout and Vt split
# ------------------------------------------------------------------

# Each mode's files joined in the order that the ECO's sign-off reads
# them, as flow/views.mk does for the release.
$(ECO_CHECK_VIEWS)/$(DESIGN)_%.sdc: $(ECO_CHECK_TOML) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@files=$$($(ECO_CHECK_MODE_SDC) $< $*) || { echo "no mode $* in $<"; exit 1; }; \
	  { echo "$(VIEW_RULE)"; echo "# $(@F)   $* mode constraints, joined by flow/eco_status_checks.mk"; \
	    echo "$(VIEW_RULE)"; echo; cat $$files; } > $@

$(ECO_CHECK_VIEWS)/$(DESIGN).v: $(ECO_CHECK_BUILD)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_CHECK_VIEWS)/$(DESIGN).gds: $(ECO_CHECK_BUILD)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_CHECK_VIEWS)/$(DESIGN)_vt.txt: $(ECO_CHECK_VIEWS)/$(DESIGN).v scripts/vt_split.py scripts/count_vt.py \
    $(LIB)/manifest.txt
	$(PYTHON) scripts/vt_split.py $< --lef $(LIB)/lef/*.lef --report $@

status-eco-views: $(ECO_CHECK_VIEWS)/$(DESIGN).gds \
                  $(ECO_CHECK_VIEWS)/$(DESIGN).lef \
                  $(ECO_CHECK_CORNERS:%=$(ECO_CHECK_VIEWS)/$(DESIGN)_%.lib) \
                  $(ECO_CHECK_VIEWS)/$(DESIGN).v \
                  $(ECO_CHECK_CORNERS:%=$(ECO_CHECK_VIEWS)/$(DESIGN)_%.spef) \
                  $(ECO_CHECK_MODES:%=$(ECO_CHECK_VIEWS)/$(DESIGN)_%.sdc) \
                  $(ECO_CHECK_VIEWS)/$(DESIGN)_vt.txt

# ------------------------------------------------------------------
# Check of the views
# ------------------------------------------------------------------

$(ECO_CHECK_CORNERS:%=$(ECO_CHECK_STAMP)/view_timing_%.sha): $(ECO_CHECK_STAMP)/view_timing_%.sha: \
    $(ECO_CHECK_VIEWS)/$(DESIGN)_%.spef scripts/view_timing.tcl $(ECO_CHECK_ON_BUILD) $(FLOW_TCL) $(VIEW_SDC) \
    $(ECO_CHECK_BUILD)/8_final.odb

$(ECO_CHECK_REPORT)/view_timing_%.txt: $(ECO_CHECK_STAMP)/view_timing_%.sha
	@mkdir -p $(ECO_CHECK_LOG)
	@$(call run,VIEW_CORNER=$* VIEW_TIMING=$@ ECO_RESULT=$(ECO_CHECK_BUILD) ECO_SCRIPT=scripts/view_timing.tcl \
	    $(ECO_CHECK_OPENROAD) $(ECO_CHECK_ON_BUILD),$(ECO_CHECK_LOG)/9_view_timing_$*.log)

ECO_CHECK_VIEW_CHECK = $(PYTHON) scripts/check_views.py --targets $(FLOORPLAN_TARGET) --signoff $(ECO_CHECK_TOML) \
                       $(foreach corner,$(ECO_CHECK_CORNERS),--timing $(corner)=$(ECO_CHECK_REPORT)/view_timing_$(corner).txt)
ECO_CHECK_VIEWED     = $(ECO_CHECK_VIEWS)/$(DESIGN).lef $(ECO_CHECK_CORNERS:%=$(ECO_CHECK_VIEWS)/$(DESIGN)_%.lib) \
                       $(ECO_CHECK_CORNERS:%=$(ECO_CHECK_REPORT)/view_timing_%.txt)
ECO_CHECK_LIB_TF     = $(foreach corner,typical fast,--liberty $(corner)=$(ECO_CHECK_VIEWS)/$(DESIGN)_$(corner).lib)
ECO_CHECK_DAMAGED   := $(ECO_CHECK_BUILD)/views_damaged

status-eco-check-views: $(ECO_CHECK_VIEWED)
	$(ECO_CHECK_VIEW_CHECK) --lef $(ECO_CHECK_VIEWS)/$(DESIGN).lef \
	    --liberty slow=$(ECO_CHECK_VIEWS)/$(DESIGN)_slow.lib $(ECO_CHECK_LIB_TF) \
	    --report $(ECO_CHECK_REPORT)/check_views.txt

# The release's three damaged views, made from the ECO's: the slow
# model with the east_grad setup raised by 20 ps, the fast model given
# as the slow one, and the abstract without east_drain_strobe.
status-eco-test-check-views: $(ECO_CHECK_VIEWED)
	@mkdir -p $(ECO_CHECK_DAMAGED)
	@awk '/pin\("/ { grad = /pin\("east_grad_/ } \
	      /timing_type/ { setup = /setup_rising/ } \
	      grad && setup && match($$0, /"-?[0-9.]+"/) { \
	          $$0 = substr($$0, 1, RSTART) sprintf("%.5f", substr($$0, RSTART + 1, RLENGTH - 2) + 20) \
	                substr($$0, RSTART + RLENGTH - 1) } \
	      { print }' $(ECO_CHECK_VIEWS)/$(DESIGN)_slow.lib > $(ECO_CHECK_DAMAGED)/setup_raised.lib
	@sed '/^  PIN east_drain_strobe$$/,/^  END east_drain_strobe$$/d' $(ECO_CHECK_VIEWS)/$(DESIGN).lef \
	    > $(ECO_CHECK_DAMAGED)/no_strobe.lef
	@out=$$($(ECO_CHECK_VIEW_CHECK) --lef $(ECO_CHECK_VIEWS)/$(DESIGN).lef \
	    --liberty slow=$(ECO_CHECK_DAMAGED)/setup_raised.lib $(ECO_CHECK_LIB_TF) 2>&1); status=$$?; \
	  grep '^FAIL\|miss:.*east_grad\|^check_views' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q '^FAIL  timing     slow     east_grad ' <<< "$$out" \
	    && ! grep -q '^FAIL  timing     slow     west_' <<< "$$out"
	@out=$$($(ECO_CHECK_VIEW_CHECK) --lef $(ECO_CHECK_VIEWS)/$(DESIGN).lef \
	    --liberty slow=$(ECO_CHECK_VIEWS)/$(DESIGN)_fast.lib $(ECO_CHECK_LIB_TF) 2>&1); status=$$?; \
	  grep '^FAIL' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q '^FAIL  timing     slow     west_rrsp ' <<< "$$out"
	@out=$$($(ECO_CHECK_VIEW_CHECK) --lef $(ECO_CHECK_DAMAGED)/no_strobe.lef \
	    --liberty slow=$(ECO_CHECK_VIEWS)/$(DESIGN)_slow.lib $(ECO_CHECK_LIB_TF) 2>&1); status=$$?; \
	  grep '^FAIL\|miss:' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q 'miss: port east_drain_strobe is not in the LEF' <<< "$$out"
	@echo "check_views refused the three damaged views of the ECO"

# ------------------------------------------------------------------
# Vt count
# ------------------------------------------------------------------

# Every netlist that the ECO build wrote, and a netlist of each of its
# stage databases that has none, written under netlists/. 1_synth.v and
# 8_final.v must be among them.
status-eco-vt:
	@mkdir -p $(ECO_CHECK_REPORT)/vt $(ECO_CHECK_BUILD)/netlists $(ECO_CHECK_LOG)
	@failed=; \
	  for netlist in 1_synth 8_final; do \
	    test -f $(ECO_CHECK_BUILD)/$$netlist.v || { echo "FAIL no netlist $(ECO_CHECK_BUILD)/$$netlist.v"; failed=1; }; \
	  done; \
	  for database in $(ECO_CHECK_BUILD)/[2-8]_*.odb; do \
	    test -f $$database || continue; \
	    stage=$$(basename $$database .odb); \
	    netlist=$(ECO_CHECK_BUILD)/netlists/$$stage.v; \
	    test -f $(ECO_CHECK_BUILD)/$$stage.v || test $$netlist -nt $$database && continue; \
	    NETLIST_DB=$$database NETLIST_FILE=$$netlist $(OPENROAD) -exit -no_init -no_splash \
	        flow/eco_status/stage_netlist.tcl > $(ECO_CHECK_LOG)/netlist_$$stage.log 2>&1 \
	      || { echo "FAIL no netlist of $$database, see $(ECO_CHECK_LOG)/netlist_$$stage.log"; failed=1; rm -f $$netlist; }; \
	  done; \
	  for netlist in $(ECO_CHECK_BUILD)/*.v $(ECO_CHECK_BUILD)/netlists/*.v; do \
	    test -f $$netlist || continue; \
	    report=$(ECO_CHECK_REPORT)/vt/$$(basename $$netlist .v)_vt.txt; \
	    $(PYTHON) scripts/count_vt.py $$netlist --report $$report > /dev/null 2>&1 || failed=1; \
	    printf '%-56s %s\n' $$netlist "$$(tail -n 1 $$report 2>/dev/null || echo 'vt check FAIL: no report')"; \
	  done; \
	  test -z "$$failed"

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

status-eco-scan-sim: $(ECO_CHECK_BUILD)/8_final.v $(ECO_CHECK_CHAINS)
	$(PYTHON) scripts/scan_shift_sim.py $^ $(ECO_CHECK_BUILD)/scan_sim --threads $(THREADS)

# One chain link cut in a copy of the ECO netlist must fail the shift.
status-eco-test-scan-sim: $(ECO_CHECK_BUILD)/8_final.v $(ECO_CHECK_CHAINS)
	@out=$$($(PYTHON) scripts/scan_shift_sim.py $^ $(ECO_CHECK_BUILD)/scan_sim_cut --threads $(THREADS) \
	    --cut-link 1000 2>&1); status=$$?; \
	  echo "$$out"; \
	  test $$status -ne 0 && grep -q '^FAIL chain' <<< "$$out"
	@echo "scan_shift_sim refused the ECO netlist with a cut chain"

# ------------------------------------------------------------------
# Four-state simulation and mutant proofs on the patched RTL
# ------------------------------------------------------------------

# scripts/four_state_sim.sh and formal/prove_mutants.sh run from the
# root of their checkout and read rtl/, tb/ and design.json there. Each
# run gets a checkout of its own under checkout/, with copies of the
# patched rtl/ and tb/, the ECO's design list pointed at that copy, and
# links to scripts/ and formal/, so the unchanged scripts run on release
# 1.1's RTL. The copies are real, since the proofs patch their own copy
# of rtl/, and the runs can go side by side.
ECO_CHECK_CHECKOUT := $(ECO_CHECK_BUILD)/checkout

eco_check_checkout = test -d $(ECO_CHECK_SOURCE)/rtl && test -d $(ECO_CHECK_SOURCE)/tb \
      || { echo "no patched rtl/ and tb/ in $(ECO_CHECK_SOURCE)"; exit 1; }; \
    rm -rf $(1) && mkdir -p $(1) \
    && cp -r $(ECO_CHECK_SOURCE)/rtl $(ECO_CHECK_SOURCE)/tb $(1)/ \
    && ln -s $(CURDIR)/scripts $(CURDIR)/formal $(1)/ \
    && sed 's|"$(ECO_CHECK_SOURCE)/|"|' $(ECO_CHECK_DESIGN) > $(1)/design.json \
    && echo "checkout of $(ECO_CHECK_SOURCE) with $(ECO_CHECK_DESIGN) in $(1)"

status-eco-four-state:
	@$(call eco_check_checkout,$(ECO_CHECK_CHECKOUT)/four_state)
	FOUR_STATE_WORK=$(abspath $(ECO_CHECK_BUILD))/four_state $(ECO_CHECK_CHECKOUT)/four_state/scripts/four_state_sim.sh

# Without a reset the control outputs stay unknown, which must fail.
status-eco-test-four-state:
	@$(call eco_check_checkout,$(ECO_CHECK_CHECKOUT)/four_state_no_reset)
	@out=$$(FOUR_STATE_WORK=$(abspath $(ECO_CHECK_BUILD))/four_state_no_reset \
	    $(ECO_CHECK_CHECKOUT)/four_state_no_reset/scripts/four_state_sim.sh --no-reset 2>&1); \
	  status=$$?; \
	  echo "$$out" | tail -n 25; \
	  test $$status -ne 0 && grep -q '^FAIL four_state_sim: control outputs unknown' <<< "$$out"
	@echo "four_state_sim refused the run without a reset on the patched RTL"

status-eco-prove-mutants:
	@$(call eco_check_checkout,$(ECO_CHECK_CHECKOUT)/formal)
	FORMAL_WORK=$(abspath $(ECO_CHECK_BUILD))/formal $(ECO_CHECK_CHECKOUT)/formal/formal/prove_mutants.sh

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# The ECO keeps release 1.0's floorplan, so the starting utilization is
# judged on the release's floorplan database. Outline, macros, pins,
# layers, routed wires and chains are judged on the ECO's final one.
# Routed layout picture of release 1.1, as layout-image draws release 1.0's
status-eco-layout-image: $(ECO_CHECK_BUILD)/8_final.gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py $< runs/layout_eco.png

status-eco-floorplan:
	@test -f $(ECO_CHECK_START)/3_1_floorplan.odb || { echo "no $(ECO_CHECK_START)/3_1_floorplan.odb"; exit 1; }
	@test -f $(ECO_CHECK_BUILD)/8_final.odb || { echo "no $(ECO_CHECK_BUILD)/8_final.odb"; exit 1; }
	@mkdir -p $(ECO_CHECK_REPORT)
	$(OPENROAD_PYTHON) $(FLOORPLAN_CHECK) --targets $(FLOORPLAN_TARGET) \
	    --floorplan $(ECO_CHECK_START)/3_1_floorplan.odb --placed $(ECO_CHECK_BUILD)/8_final.odb \
	    --report $(ECO_CHECK_REPORT)/floorplan_check.txt

# ------------------------------------------------------------------
# Clock, exception and hold reports
# ------------------------------------------------------------------

status-eco-clock-report: $(ECO_CHECK_BUILD)/8_final.odb
	@mkdir -p $(ECO_CHECK_LOG) $(ECO_CHECK_REPORT)
	@failed=; for corner in $(ECO_CHECK_CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$< CLOCK_REPORT=$(ECO_CHECK_REPORT)/clock_8_final_$$corner.txt \
	        $(STAGE_RUN) scripts/clock_report.tcl > $(ECO_CHECK_LOG)/clock_8_final_$$corner.log 2>&1 || failed=1; \
	    cat $(ECO_CHECK_REPORT)/clock_8_final_$$corner.txt 2>/dev/null || { echo "no report at $$corner"; failed=1; }; \
	  done; test -z "$$failed"

ECO_CHECK_EXCEPTION_DB    = $(ECO_CHECK_BUILD)/8_final.odb
ECO_CHECK_EXCEPTION_MODES = $(PYTHON) -c 'import sys, tomllib; \
    [print(mode["name"], *mode["sdc"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' \
    $(ECO_CHECK_TOML)

status-eco-exception-report:
	@mkdir -p $(ECO_CHECK_LOG) $(ECO_CHECK_REPORT)
	@test -f $(ECO_CHECK_EXCEPTION_DB) || { echo "no database $(ECO_CHECK_EXCEPTION_DB)"; exit 1; }
	@modes=$$($(ECO_CHECK_EXCEPTION_MODES)) || { echo "no modes in $(ECO_CHECK_TOML)"; exit 1; }; \
	  test -n "$$modes" || { echo "no modes in $(ECO_CHECK_TOML)"; exit 1; }; \
	  failed=; \
	  while read -r mode files; do \
	    EXCEPTION_MODE=$$mode EXCEPTION_SDC="$$files" EXCEPTION_DB=$(ECO_CHECK_EXCEPTION_DB) \
	      EXCEPTION_REPORT=$(ECO_CHECK_REPORT)/exceptions_$$mode.txt \
	      $(STAGE_RUN) scripts/exception_report.tcl > $(ECO_CHECK_LOG)/exceptions_$$mode.log 2>&1 || failed=1; \
	    cat $(ECO_CHECK_REPORT)/exceptions_$$mode.txt 2>/dev/null || { echo "no report for $$mode"; failed=1; }; \
	    echo; \
	  done <<< "$$modes"; \
	  test -z "$$failed"

# A func session with two bad lines appended must fail on each of them
status-eco-test-exception-report:
	@mkdir -p $(ECO_CHECK_LOG) $(ECO_CHECK_REPORT)
	@test -f $(ECO_CHECK_EXCEPTION_DB) || { echo "no database $(ECO_CHECK_EXCEPTION_DB)"; exit 1; }
	@files=$$($(ECO_CHECK_EXCEPTION_MODES) | sed -n 's/^func //p'); \
	  EXCEPTION_MODE=func EXCEPTION_SDC="$$files tests/cases/exceptions_bad.sdc" EXCEPTION_DB=$(ECO_CHECK_EXCEPTION_DB) \
	    EXCEPTION_REPORT=$(ECO_CHECK_REPORT)/exceptions_bad.txt \
	    $(STAGE_RUN) scripts/exception_report.tcl > $(ECO_CHECK_LOG)/exceptions_bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(ECO_CHECK_REPORT)/exceptions_bad.txt; \
	  test $$status -ne 0 \
	    && grep -q '^FAIL tests/cases/exceptions_bad.sdc:[0-9]*: set_false_path matches no timed endpoint' $(ECO_CHECK_REPORT)/exceptions_bad.txt \
	    && grep -q '^FAIL tests/cases/exceptions_bad.sdc:[0-9]*: set_max_delay cannot be parsed' $(ECO_CHECK_REPORT)/exceptions_bad.txt
	@echo "exception_report refused the unmatched and the unparsed line on the ECO database"

# The report counts the buffers named hold<N>, as repair_timing names
# them. Hold buffers that the ECO adds under its own eco_ prefix are
# not among them.
status-eco-hold-report:
	@test -f $(ECO_CHECK_BUILD)/8_final.odb || { echo "no $(ECO_CHECK_BUILD)/8_final.odb"; exit 1; }
	@mkdir -p $(ECO_CHECK_LOG) $(ECO_CHECK_REPORT)
	@failed=; for corner in $(HOLD_CORNERS); do \
	    HOLD_CORNER=$$corner HOLD_DATABASE=$(ECO_CHECK_BUILD)/8_final.odb \
	    HOLD_REPORT=$(ECO_CHECK_REPORT)/hold_8_final_$$corner.txt \
	        $(STAGE_RUN) scripts/hold_report.tcl > $(ECO_CHECK_LOG)/hold_8_final_$$corner.log 2>&1 || failed=1; \
	    cat $(ECO_CHECK_REPORT)/hold_8_final_$$corner.txt 2>/dev/null || { echo "no report at $$corner"; failed=1; }; \
	  done; test -z "$$failed"

# ------------------------------------------------------------------
# Worst paths by class, and the slack before and after
# ------------------------------------------------------------------

# Paths of one database, as the release's path-report: $(1) sign-off
# configuration, $(2) database, $(3) folder of its SPEF, $(4) report
# folder, $(5) name of its logs.
eco_check_paths = mkdir -p $(ECO_CHECK_LOG) $(4); \
  failed=; for run in $(PATH_RUNS); do \
    IFS=: read mode corner delay <<< "$$run"; \
    sdc=$$($(ECO_CHECK_MODE_SDC) $(1) $$mode) || { echo "no mode $$mode in $(1)"; failed=1; continue; }; \
    name=paths_$${mode}_$${corner}_$${delay}; \
    log=$(ECO_CHECK_LOG)/$(5)_$$name.log; \
    PATH_CORNER=$$corner PATH_MODE=$$mode PATH_DELAY=$$delay PATH_DB=$(2) \
    PATH_SPEF=$(3)/$(DESIGN)_$$corner.spef PATH_SDC="$$sdc" PATH_REPORT=$(4)/$$name.txt \
        $(STAGE_RUN) scripts/path_report.tcl > $$log 2>&1 \
      || { echo "path report failed for $$run, see $$log"; failed=1; continue; }; \
    sed -n '1,/^====/p' $(4)/$$name.txt | sed '$$d'; \
  done; test -z "$$failed"

status-eco-path-report: $(ECO_CHECK_BUILD)/8_final.odb $(ECO_CHECK_VIEWS)/$(DESIGN)_slow.spef \
                        $(ECO_CHECK_VIEWS)/$(DESIGN)_fast.spef
	@$(call eco_check_paths,$(ECO_CHECK_TOML),$<,$(ECO_CHECK_VIEWS),$(ECO_CHECK_REPORT),eco)

# Release 1.0's side: its final database linked into release/, its
# parasitics extracted there, and its paths with its own configuration.
# The link is made only from a database that exists, so that no rule
# here can start a build of the release.
ECO_CHECK_BEFORE := $(ECO_CHECK_BUILD)/release

$(ECO_CHECK_BEFORE)/8_final.odb:
	@test -f $(ECO_CHECK_START)/8_final.odb || { echo "no $(ECO_CHECK_START)/8_final.odb: build release 1.0 first"; exit 1; }
	@mkdir -p $(@D)
	ln -sfn $(abspath $(ECO_CHECK_START))/8_final.odb $@

$(foreach corner,slow fast,$(ECO_CHECK_STAMP)/release_extract_$(corner).sha): flow/extract.tcl $(ECO_CHECK_ON_BUILD) \
    $(FLOW_TCL) $(ECO_CHECK_BEFORE)/8_final.odb

$(ECO_CHECK_BEFORE)/views/$(DESIGN)_%.spef: $(ECO_CHECK_STAMP)/release_extract_%.sha
	@mkdir -p $(ECO_CHECK_LOG)
	@$(call run,EXTRACT_CORNER=$* ECO_RESULT=$(ECO_CHECK_BEFORE) ECO_SCRIPT=flow/extract.tcl \
	    $(ECO_CHECK_OPENROAD) $(ECO_CHECK_ON_BUILD),$(ECO_CHECK_LOG)/release_extract_$*.log)

# The ECO's own path reports come from status-eco-path-report, which
# must have run on the present database.
status-eco-slack: $(ECO_CHECK_BEFORE)/views/$(DESIGN)_slow.spef $(ECO_CHECK_BEFORE)/views/$(DESIGN)_fast.spef
	@for run in $(subst :,_,$(PATH_RUNS)); do \
	    test $(ECO_CHECK_REPORT)/paths_$$run.txt -nt $(ECO_CHECK_BUILD)/8_final.odb \
	      || { echo "FAIL $(ECO_CHECK_REPORT)/paths_$$run.txt is missing or older than the database:" \
	                "make status-eco-path-report first"; exit 1; }; \
	  done
	@$(call eco_check_paths,signoff/$(DESIGN).toml,$(ECO_CHECK_BEFORE)/8_final.odb,$(ECO_CHECK_BEFORE)/views,$(ECO_CHECK_BEFORE)/reports,release)
	SLACK_BEFORE=$(ECO_CHECK_BEFORE)/reports SLACK_AFTER=$(ECO_CHECK_REPORT) \
	    SLACK_TABLE=$(ECO_CHECK_REPORT)/slack_before_after.txt tclsh flow/eco_status/slack_table.tcl

# ------------------------------------------------------------------
# Every own check
# ------------------------------------------------------------------

# The checks that make signoff runs on release 1.0, in its order, each
# in a make of its own so that one failure does not hide the rest.
ECO_CHECK_STEPS := status-eco-check-views status-eco-test-check-views status-eco-vt \
                   status-eco-scan-sim status-eco-test-scan-sim status-eco-four-state \
                   status-eco-test-four-state status-eco-floorplan status-eco-clock-report \
                   status-eco-path-report status-eco-exception-report \
                   status-eco-test-exception-report status-eco-hold-report status-eco-prove-mutants \
                   status-eco-slack status-eco-test-wires

status-eco-checks: status-eco-views
	@passed=0; failed=0; failures=; \
	  for step in $(ECO_CHECK_STEPS); do \
	    start=$$(date +%s); \
	    echo "=== $$step"; \
	    if $(ECO_CHECK_MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "--- $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	        echo "--- $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	  done; \
	  echo "$$passed passed, $$failed failed:$$failures"; \
	  test $$failed -eq 0

# ------------------------------------------------------------------
# Sign-off of release 1.1
# ------------------------------------------------------------------

# Release 1.0 and the ECO from this checkout, both sign-off runs, and
# the ECO's views and own checks. RECORD=1 and RELEASE=1 apply to the
# ECO's sign-off and are refused together.
signoff-eco:
	THREADS=$(THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) bash scripts/run_signoff_eco.sh
