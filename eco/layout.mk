# Rev B, from the spare gates of Rev A's routed database, rewired in metal
REVB_BUILD := build/$(LEVEL)_revb
REVB_START := $(BUILD)/final/$(DESIGN).odb
REVB_FINAL := $(REVB_BUILD)/final/$(DESIGN)
# kept nets that the layout renamed, as lines of a kept name and a database net
REVB_NET_MAP :=

.PHONY: revb

# Rev A's database is taken as it stands, so no rule here builds it again and a missing one stops the target.
# The rules stand only where BUILD is Rev A's: the synthesis of the Rev B RTL runs with BUILD=$(REVB_BUILD),
# where the Makefile's own final rules would name the same files.
ifneq ($(BUILD),$(REVB_BUILD))
$(REVB_BUILD)/revb.hash: $(REVB_START) FORCE
	@$(stamp) $@ -s "$(REVB_NET_MAP)" $< $(corner_common) flow/eco_revb.tcl $(REVB_NET_MAP)

$(REVB_FINAL).def: $(REVB_BUILD)/revb.hash
	BUILD=$(REVB_BUILD) REVB_START=$(REVB_START) REVB_NET_MAP=$(REVB_NET_MAP) $(layout) flow/eco_revb.tcl \
	  > $(REVB_BUILD)/revb.log 2>&1 || (tail -20 $(REVB_BUILD)/revb.log; exit 1)

$(REVB_FINAL).gds: $(REVB_FINAL).def scripts/merge_gds.py
	python3 scripts/merge_gds.py $(REVB_FINAL).def $@ --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(REVB_BUILD)/gds.log 2>&1 || (cat $(REVB_BUILD)/gds.log; exit 1)

revb: $(REVB_FINAL).gds
endif
