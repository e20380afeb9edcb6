# ------------------------------------------------------------------
# exceptions.mk   timing exceptions of every mode, with endpoints
# ------------------------------------------------------------------

# Included by the top Makefile after signoff.mk, which defines
# STAGE_RUN. The database is read and never rebuilt here, so the rule
# names it as a file that must exist rather than as a prerequisite.

.PHONY: exception-report test-exception-report

EXCEPTION_STAGE ?= 8_final
EXCEPTION_DB    := $(RESULT)/$(EXCEPTION_STAGE).odb
EXCEPTION_TOML  := signoff/$(DESIGN).toml

# One line per mode: its name, then its SDC files in sign-off's order
EXCEPTION_MODES = $(PYTHON) -c 'import sys, tomllib; \
    [print(mode["name"], *mode["sdc"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' \
    $(EXCEPTION_TOML)

exception-report:
	@mkdir -p $(LOG) $(REPORT)
	@test -f $(EXCEPTION_DB) || { echo "no database $(EXCEPTION_DB)"; exit 1; }
	@modes=$$($(EXCEPTION_MODES)) || { echo "no modes in $(EXCEPTION_TOML)"; exit 1; }; \
	  test -n "$$modes" || { echo "no modes in $(EXCEPTION_TOML)"; exit 1; }; \
	  failed=; \
	  while read -r mode files; do \
	    EXCEPTION_MODE=$$mode EXCEPTION_SDC="$$files" EXCEPTION_DB=$(EXCEPTION_DB) \
	      EXCEPTION_REPORT=$(REPORT)/exceptions_$$mode.txt \
	      $(STAGE_RUN) scripts/exception_report.tcl > $(LOG)/exceptions_$$mode.log 2>&1 || failed=1; \
	    cat $(REPORT)/exceptions_$$mode.txt 2>/dev/null || { echo "no report for $$mode"; failed=1; }; \
	    echo; \
	  done <<< "$$modes"; \
	  test -z "$$failed"

# A func session with two bad lines appended must fail on each of them
test-exception-report:
	@mkdir -p $(LOG) $(REPORT)
	@test -f $(EXCEPTION_DB) || { echo "no database $(EXCEPTION_DB)"; exit 1; }
	@files=$$($(EXCEPTION_MODES) | sed -n 's/^func //p'); \
	  EXCEPTION_MODE=func EXCEPTION_SDC="$$files tests/cases/exceptions_bad.sdc" EXCEPTION_DB=$(EXCEPTION_DB) \
	    EXCEPTION_REPORT=$(REPORT)/exceptions_bad.txt \
	    $(STAGE_RUN) scripts/exception_report.tcl > $(LOG)/exceptions_bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(REPORT)/exceptions_bad.txt; \
	  test $$status -ne 0 \
	    && grep -q '^FAIL tests/cases/exceptions_bad.sdc:[0-9]*: set_false_path matches no timed endpoint' $(REPORT)/exceptions_bad.txt \
	    && grep -q '^FAIL tests/cases/exceptions_bad.sdc:[0-9]*: set_max_delay cannot be parsed' $(REPORT)/exceptions_bad.txt
	@echo "exception_report refused the unmatched and the unparsed line"
