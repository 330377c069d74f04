# Rev C: the power patch on a copy of the Rev B RTL
REVC_DIR := build/revc
REVC_RTL := $(REVC_DIR)/rtl
REVC_PATCH := eco/revc_rtl.patch

.PHONY: revc-rtl
revc-rtl: $(REVC_DIR)/patch.log

$(REVC_DIR)/rtl.hash: $(REVB_DIR)/patch.log FORCE
	@scripts/content_hash $@ $(REVC_PATCH) $(REVB_PATCH) $(REVB_SOURCES)

# as for Rev B, a hunk that needs fuzz or an offset fails
$(REVC_DIR)/patch.log: $(REVC_DIR)/rtl.hash
	@rm -rf $(REVC_RTL) $@
	@mkdir -p $(REVC_RTL)
	@cp -r $(REVB_RTL)/. $(REVC_RTL)/
	@cd $(REVC_DIR) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/$(REVC_PATCH) > patch.out 2>&1; status=$$?; cat patch.out; \
	if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reject|reversed' patch.out; then \
	  echo "rev c rtl: $(REVC_PATCH) does not apply cleanly to the Rev B RTL"; rm -rf rtl; exit 1; \
	fi
	@mv $(REVC_DIR)/patch.out $@
	@echo "rev c rtl: $$(grep -c '^patching file' $@) files patched in $(REVC_RTL)"
