# Rev C: the power patch on a copy of the Rev B RTL
REVC_DIR := build/revc
REVC_RTL := $(REVC_DIR)/rtl
REVC_PATCH := eco/revc_rtl.patch

.PHONY: revc-rtl
revc-rtl: $(REVC_DIR)/patch.log

$(REVC_DIR)/rtl.hash: $(REVB_DIR)/patch.log FORCE
	@scripts/content_hash $@ $(REVC_PATCH) $(REVB_PATCH) $(REVB_SOURCES)

$(REVC_DIR)/patch.log: $(REVC_DIR)/rtl.hash
	$(call apply_rtl_patch,$(REVC_DIR),$(REVC_PATCH),$(REVB_RTL),rev c)
