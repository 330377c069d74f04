REVB_DIR := build/revb
REVB_RTL := $(REVB_DIR)/rtl
REVB_PATCH := eco/revb_rtl.patch
REVB_SOURCES := $(shell find rtl -type f | LC_ALL=C sort)

.PHONY: revb-rtl FORCE
revb-rtl: $(REVB_DIR)/patch.log

$(REVB_DIR)/rtl.hash: FORCE
	@scripts/content_hash $@ $(REVB_PATCH) $(REVB_SOURCES)

# $(1): folder, $(2): patch, $(3): sources copied to $(1)/rtl first, $(4): revision. A hunk that needs fuzz or
# lands at an offset fails too, because the patch no longer matches the RTL it was written against.
define apply_rtl_patch
@rm -rf $(1)/rtl $(1)/patch.log
@mkdir -p $(1)/rtl
@cp -r $(3)/. $(1)/rtl/
@cd $(1) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  < $(CURDIR)/$(2) > patch.out 2>&1; status=$$?; cat patch.out; \
if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reject|reversed' patch.out; then \
  echo "$(4) rtl: $(2) does not apply cleanly to $(3)"; rm -rf rtl; exit 1; \
fi
@mv $(1)/patch.out $(1)/patch.log
@echo "$(4) rtl: $$(grep -c '^patching file' $(1)/patch.log) files patched in $(1)/rtl"
endef

$(REVB_DIR)/patch.log: $(REVB_DIR)/rtl.hash
	$(call apply_rtl_patch,$(REVB_DIR),$(REVB_PATCH),rtl,rev b)

FORCE:

# the Rev B netlist that the patched layout is proved against
REVB_BUILD := build/$(LEVEL)_revb
REVB_LIST := $(REVB_DIR)/rtl.list

.PHONY: revb-synth
$(REVB_LIST): $(REVB_DIR)/patch.log $(DESIGN_JSON)
	python3 -c 'import json; print("\n".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if not f.startswith("rtl/models/")))' > $@

revb-synth: $(REVB_LIST)
	$(MAKE) --no-print-directory synth RTL_LIST=$(REVB_LIST) BUILD=$(REVB_BUILD)
