REVB_DIR := build/revb
REVB_RTL := $(REVB_DIR)/rtl
REVB_PATCH := eco/revb_rtl.patch
REVB_SOURCES := $(shell find rtl -type f | LC_ALL=C sort)

.PHONY: revb-rtl FORCE
revb-rtl: $(REVB_DIR)/patch.log

$(REVB_DIR)/rtl.hash: FORCE
	@scripts/content_hash $@ $(REVB_PATCH) $(REVB_SOURCES)

# a hunk that needs fuzz or lands at an offset fails too, because the patch no longer
# matches the RTL it was written against
$(REVB_DIR)/patch.log: $(REVB_DIR)/rtl.hash
	@rm -rf $(REVB_RTL) $@
	@mkdir -p $(REVB_RTL)
	@cp -r rtl/. $(REVB_RTL)/
	@cd $(REVB_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/$(REVB_PATCH) > patch.out 2>&1; status=$$?; cat patch.out; \
	if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reject|reversed' patch.out; then \
	  echo "rev b rtl: $(REVB_PATCH) does not apply cleanly to rtl/"; rm -rf rtl; exit 1; \
	fi
	@mv $(REVB_DIR)/patch.out $@
	@echo "rev b rtl: $$(grep -c '^patching file' $@) files patched in $(REVB_RTL)"

FORCE:

# the Rev B netlist that the patched layout is proved against
REVB_BUILD := build/$(LEVEL)_revb
REVB_LIST := $(REVB_DIR)/rtl.list

.PHONY: revb-synth
$(REVB_LIST): $(REVB_DIR)/patch.log $(DESIGN_JSON)
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if not f.startswith("rtl/models/")))' > $@

revb-synth: $(REVB_LIST)
	$(MAKE) --no-print-directory synth RTL_LIST=$(REVB_LIST) BUILD=$(REVB_BUILD)
