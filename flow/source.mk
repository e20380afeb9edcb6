# ------------------------------------------------------------------
# source.mk   patched source copy of release 1.0.1
# ------------------------------------------------------------------

# Included by the top Makefile ahead of synthesis. Release 1.0's rtl/,
# tb/, model/ and tests/ stay as released; release 1.0.1's changes are
# the patches below, applied to a copy in build/src. design.json names
# the copy, so synthesis, the bench, the sign-off command and the own
# checks all read the patched files.

.PHONY: src

SRC         := build/src
SRC_PATCHES := eco/mends_rtl.patch eco/mends_bench.patch
SRC_FOLDERS := rtl tb model tests
SRC_FILES   := $(sort $(shell find $(SRC_FOLDERS) -type f 2>/dev/null))

SETTINGS_src := PATCHES=$(SRC_PATCHES)

$(STAMP)/src.sha: $(SRC_FILES) $(SRC_PATCHES)

# The patches are applied in the order listed, without fuzz, and the
# first one that does not apply stops the build. The copy also links
# scripts/ and formal/ and holds design.json with its paths inside the
# copy, so that a script that reads rtl/ from its checkout root can run
# there unchanged.
$(SRC)/manifest.txt: $(STAMP)/src.sha
	@mkdir -p $(LOG)
	@rm -rf $(SRC)
	@mkdir -p $(SRC)
	@cp -a $(SRC_FOLDERS) $(SRC)/
	@for file in $(abspath $(SRC_PATCHES)); do \
	    echo "applying $$file"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(SRC) -i $$file \
	        || { echo "src: $$file does not apply"; exit 1; }; \
	  done > $(LOG)/0_src.log 2>&1 || { cat $(LOG)/0_src.log; rm -rf $(SRC); exit 1; }
	@ln -s $(CURDIR)/scripts $(CURDIR)/formal $(SRC)/
	@sed 's|"$(SRC)/|"|' design.json > $(SRC)/design.json
	@cd $(SRC) && find $(SRC_FOLDERS) -type f | sort | xargs sha256sum > manifest.txt.new
	@mv $(SRC)/manifest.txt.new $(SRC)/manifest.txt
	@cat $(LOG)/0_src.log

# Files of the copy that design.json names
$(filter $(SRC)/%,$(RTL)): $(SRC)/manifest.txt ;

src: $(SRC)/manifest.txt
