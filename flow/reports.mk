# ------------------------------------------------------------------
# reports.mk   hold-buffer report of a tree or final database
# ------------------------------------------------------------------

# Included by the top Makefile after signoff.mk. RESULT, REPORT and
# LOG come from the Makefile, STAGE_RUN from signoff.mk.

.PHONY: hold-report test-hold-report unit-count

# ------------------------------------------------------------------
# Hold buffers and macro clock lead
# ------------------------------------------------------------------

# Hold buffers by endpoint class and unit, and the macro clock lead
# over the registers, one session a corner. HOLD_DB names the database,
# 6_cts or 8_final. The database is read as it stands and never remade
# here, since remaking it is a flow stage of its own.
HOLD_DB      ?= 6_cts
HOLD_CORNERS := fast slow

hold-report:
	@test -f $(RESULT)/$(HOLD_DB).odb || { echo "hold-report: no $(RESULT)/$(HOLD_DB).odb"; exit 1; }
	@mkdir -p $(LOG) $(REPORT)
	@failed=; for corner in $(HOLD_CORNERS); do \
	    HOLD_CORNER=$$corner HOLD_DATABASE=$(RESULT)/$(HOLD_DB).odb \
	    HOLD_REPORT=$(REPORT)/hold_$(HOLD_DB)_$$corner.txt \
	        $(STAGE_RUN) scripts/hold_report.tcl > $(LOG)/hold_$(HOLD_DB)_$$corner.log 2>&1 || failed=1; \
	    cat $(REPORT)/hold_$(HOLD_DB)_$$corner.txt 2>/dev/null || { echo "no report at $$corner"; failed=1; }; \
	  done; test -z "$$failed"

# The stitched database has no tree and no hold buffer, and the report
# must refuse it on both counts.
test-hold-report:
	@test -f $(RESULT)/5_scan_chains.odb || { echo "test-hold-report: no $(RESULT)/5_scan_chains.odb"; exit 1; }
	@mkdir -p $(LOG) $(REPORT)
	@HOLD_CORNER=fast HOLD_DATABASE=$(RESULT)/5_scan_chains.odb HOLD_REPORT=$(REPORT)/hold_no_tree.txt \
	    $(STAGE_RUN) scripts/hold_report.tcl > $(LOG)/hold_no_tree.log 2>&1; status=$$?; \
	  cat $(REPORT)/hold_no_tree.txt; \
	  test $$status -ne 0 && grep -q '^FAIL no clock tree' $(REPORT)/hold_no_tree.txt \
	    && grep -q '^FAIL no hold buffer' $(REPORT)/hold_no_tree.txt
	@echo "hold_report refused the database without a tree"

# ------------------------------------------------------------------
# Instances by unit
# ------------------------------------------------------------------

UNIT_STAGE ?= 8_final

unit-count:
	@test -f $(RESULT)/$(UNIT_STAGE).odb || { echo "unit-count: no $(RESULT)/$(UNIT_STAGE).odb"; exit 1; }
	@mkdir -p $(LOG) $(REPORT)
	@UNIT_DB=$(RESULT)/$(UNIT_STAGE).odb UNIT_REPORT=$(REPORT)/units_$(UNIT_STAGE).txt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/unit_count.tcl > $(LOG)/units_$(UNIT_STAGE).log 2>&1 \
	  || { tail -n 20 $(LOG)/units_$(UNIT_STAGE).log; exit 1; }
	@cat $(REPORT)/units_$(UNIT_STAGE).txt
