# ------------------------------------------------------------------
# views.mk   hand-off views of the routed block and their check
# ------------------------------------------------------------------

# Included by the top Makefile after signoff.mk. The Makefile defines
# DESIGN, RESULT, LOG, STAMP, FLOW_TCL, OPENROAD, PYTHON, THREADS and
# the run macro, and signoff.mk the final database.

# In a build folder that holds a copied routed database without the
# earlier stages, make would look past 8_final to the missing ECO and
# route databases. Name the final files as old there:
#   make views -o build/invar_emb/8_final.odb -o build/invar_emb/8_final.v \
#              -o build/invar_emb/8_final.def -o build/invar_emb/8_final.gds

.PHONY: views extract check-views test-check-views

VIEWS        := $(RESULT)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_RUN      = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
VIEW_RULE    := \# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

$(VIEW_CORNERS:%=$(STAMP)/extract_%.sha): flow/extract.tcl $(FLOW_TCL) $(RESULT)/8_final.odb

$(VIEWS)/$(DESIGN)_%.spef: $(STAMP)/extract_%.sha
	@mkdir -p $(LOG)
	@$(call run,EXTRACT_CORNER=$* $(VIEW_RUN) flow/extract.tcl,$(LOG)/9_extract_$*.log)

extract: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)

# ------------------------------------------------------------------
# Liberty and abstract
# ------------------------------------------------------------------

VIEW_SDC := constraints/views.sdc constraints/func.sdc constraints/interfaces.sdc

$(VIEW_CORNERS:%=$(STAMP)/views_%.sha): flow/views.tcl $(FLOW_TCL) $(VIEW_SDC) $(RESULT)/8_final.odb
$(STAMP)/views_slow.sha:    $(VIEWS)/$(DESIGN)_slow.spef
$(STAMP)/views_typical.sha: $(VIEWS)/$(DESIGN)_typical.spef
$(STAMP)/views_fast.sha:    $(VIEWS)/$(DESIGN)_fast.spef

# The abstract has no corner and comes from the slow session.
$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN).lef &: $(STAMP)/views_slow.sha
	@mkdir -p $(LOG)
	@$(call run,VIEW_CORNER=slow $(VIEW_RUN) flow/views.tcl,$(LOG)/9_views_slow.log)

$(VIEWS)/$(DESIGN)_%.lib: $(STAMP)/views_%.sha
	@mkdir -p $(LOG)
	@$(call run,VIEW_CORNER=$* $(VIEW_RUN) flow/views.tcl,$(LOG)/9_views_$*.log)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Each mode's files are joined in the order that sign-off reads them.
# They still source /opt/signoff/sdc.tcl, which sets the port budgets
# at the mean clock arrival of the routed block. write_sdc is not used,
# since it drops the timing derates and the case value of scan_mode.
$(VIEWS)/$(DESIGN)_%.sdc: signoff/$(DESIGN).toml $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@files=$$($(PYTHON) -c 'import sys, tomllib; \
	    modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	    print(*[mode["sdc"] for mode in modes if mode["name"] == sys.argv[2]][0])' $< $*) \
	  || { echo "no mode $* in $<"; exit 1; }; \
	  { echo "$(VIEW_RULE)"; echo "# $(@F)   $* mode constraints, joined by flow/views.mk"; \
	    echo "$(VIEW_RULE)"; echo; cat $$files; } > $@

# ------------------------------------------------------------------
# Netlist, layout and Vt split
# ------------------------------------------------------------------

$(VIEWS)/$(DESIGN).v: $(RESULT)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(RESULT)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Counted by the reader of scripts/count_vt.py, with the area of each
# cell from the LEF of the library set. Taps and fill are not in the
# netlist and so not in the split.
$(VIEWS)/$(DESIGN)_vt.txt: $(VIEWS)/$(DESIGN).v scripts/vt_split.py scripts/count_vt.py $(LIB)/manifest.txt
	$(PYTHON) scripts/vt_split.py $< --lef $(LIB)/lef/*.lef --report $@

# ------------------------------------------------------------------
# All views
# ------------------------------------------------------------------

views: $(VIEWS)/$(DESIGN).gds \
       $(VIEWS)/$(DESIGN).lef \
       $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
       $(VIEWS)/$(DESIGN).v \
       $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
       $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
       $(VIEWS)/$(DESIGN)_vt.txt

# ------------------------------------------------------------------
# Check of the views
# ------------------------------------------------------------------

# The block's own port timing at each corner, from the same database,
# SPEF and constraints as the Liberty view but with the port budgets
# in place. One corner a session, as for the views.
$(VIEW_CORNERS:%=$(STAMP)/view_timing_%.sha): scripts/view_timing.tcl $(FLOW_TCL) $(VIEW_SDC) $(RESULT)/8_final.odb
$(STAMP)/view_timing_slow.sha:    $(VIEWS)/$(DESIGN)_slow.spef
$(STAMP)/view_timing_typical.sha: $(VIEWS)/$(DESIGN)_typical.spef
$(STAMP)/view_timing_fast.sha:    $(VIEWS)/$(DESIGN)_fast.spef

$(REPORT)/view_timing_%.txt: $(STAMP)/view_timing_%.sha
	@mkdir -p $(LOG)
	@$(call run,VIEW_CORNER=$* VIEW_TIMING=$@ $(VIEW_RUN) scripts/view_timing.tcl,$(LOG)/9_view_timing_$*.log)

VIEW_CHECK        = $(PYTHON) scripts/check_views.py --targets flow/floorplan_targets.toml \
                    --signoff signoff/$(DESIGN).toml \
                    $(foreach corner,$(VIEW_CORNERS),--timing $(corner)=$(REPORT)/view_timing_$(corner).txt)
VIEW_CHECKED      = $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
                    $(VIEW_CORNERS:%=$(REPORT)/view_timing_%.txt)
VIEW_TYPICAL_FAST = $(foreach corner,typical fast,--liberty $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib)

check-views: $(VIEW_CHECKED)
	$(VIEW_CHECK) --lef $(VIEWS)/$(DESIGN).lef --liberty slow=$(VIEWS)/$(DESIGN)_slow.lib $(VIEW_TYPICAL_FAST) \
	    --report $(REPORT)/check_views.txt

# The check must refuse three damaged views: the slow model with the
# east_grad setup raised by 20 ps, the fast model given as the slow
# one, and the abstract without east_drain_strobe.
VIEW_DAMAGED := $(RESULT)/views_damaged

test-check-views: $(VIEW_CHECKED)
	@mkdir -p $(VIEW_DAMAGED)
	@awk '/pin\("/ { grad = /pin\("east_grad_/ } \
	      /timing_type/ { setup = /setup_rising/ } \
	      grad && setup && match($$0, /"-?[0-9.]+"/) { \
	          $$0 = substr($$0, 1, RSTART) sprintf("%.5f", substr($$0, RSTART + 1, RLENGTH - 2) + 20) \
	                substr($$0, RSTART + RLENGTH - 1) } \
	      { print }' $(VIEWS)/$(DESIGN)_slow.lib > $(VIEW_DAMAGED)/setup_raised.lib
	@sed '/^  PIN east_drain_strobe$$/,/^  END east_drain_strobe$$/d' $(VIEWS)/$(DESIGN).lef \
	    > $(VIEW_DAMAGED)/no_strobe.lef
	@out=$$($(VIEW_CHECK) --lef $(VIEWS)/$(DESIGN).lef \
	    --liberty slow=$(VIEW_DAMAGED)/setup_raised.lib $(VIEW_TYPICAL_FAST) 2>&1); status=$$?; \
	  grep '^FAIL\|miss:.*east_grad\|^check_views' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q '^FAIL  timing     slow     east_grad ' <<< "$$out" \
	    && ! grep -q '^FAIL  timing     slow     west_' <<< "$$out"
	@out=$$($(VIEW_CHECK) --lef $(VIEWS)/$(DESIGN).lef \
	    --liberty slow=$(VIEWS)/$(DESIGN)_fast.lib $(VIEW_TYPICAL_FAST) 2>&1); status=$$?; \
	  grep '^FAIL' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q '^FAIL  timing     slow     west_rrsp ' <<< "$$out"
	@out=$$($(VIEW_CHECK) --lef $(VIEW_DAMAGED)/no_strobe.lef \
	    --liberty slow=$(VIEWS)/$(DESIGN)_slow.lib $(VIEW_TYPICAL_FAST) 2>&1); status=$$?; \
	  grep '^FAIL\|miss:' <<< "$$out" | head -n 8; \
	  test $$status -ne 0 && grep -q 'miss: port east_drain_strobe is not in the LEF' <<< "$$out"
	@echo "check_views refused the three damaged views"
