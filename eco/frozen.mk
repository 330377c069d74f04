# frozen check's except list of the level's Rev B, from Rev A's and Rev B's routed layouts
FROZEN_REV_A ?= build/$(LEVEL)/final/$(DESIGN).def
FROZEN_REV_B ?= build/$(LEVEL)_revb/final/$(DESIGN).def
FROZEN_TOML ?= signoff/$(LEVEL)_revb.toml
FROZEN_TECH_LEF ?= $(LEF_DIR)/asap7_tech_1x_201209.lef
FROZEN_WORK ?= build/frozen_except
frozen_except = python3 scripts/frozen_except.py --tech-lef $(FROZEN_TECH_LEF)

.PHONY: frozen-except frozen-except-check frozen-except-selftest

frozen-except:
	@$(frozen_except) $(FROZEN_REV_A) $(FROZEN_REV_B)

frozen-except-check:
	@$(frozen_except) $(FROZEN_REV_A) $(FROZEN_REV_B) --compare $(FROZEN_TOML)

# small layouts: an ECO that must give its own list, a list that differs, another design, a net removed, no file
frozen_case = tests/cases/frozen_$(1)
frozen_run = $(frozen_except) $(call frozen_case,rev_a.def) $(1) > $(FROZEN_WORK)/$(2).log 2>&1; status=$$?

frozen-except-selftest:
	@mkdir -p $(FROZEN_WORK)
	@$(call frozen_run,$(call frozen_case,rev_b.def) --compare $(call frozen_case,rev_b.toml),same); \
	[ $$status -eq 0 ] && grep -q "^FROZEN EXCEPT MATCHES" $(FROZEN_WORK)/same.log && \
	  grep -q "another net at the same place: spare_0_low$$" $(FROZEN_WORK)/same.log || \
	  { cat $(FROZEN_WORK)/same.log; echo "frozen except selftest: FAIL, the ECO case did not give its list"; exit 1; }
	@$(call frozen_run,$(call frozen_case,rev_b.def) --compare signoff/l2_slice_revb.toml,differs); \
	[ $$status -eq 1 ] && grep -q "^FROZEN EXCEPT DIFFERS" $(FROZEN_WORK)/differs.log || \
	  { echo "frozen except selftest: FAIL, a list that differs passed"; exit 1; }
	@$(call frozen_run,$(call frozen_case,other_design.def),other_design); \
	[ $$status -eq 1 ] && grep -q "layouts are of different designs" $(FROZEN_WORK)/other_design.log || \
	  { echo "frozen except selftest: FAIL, a layout of another design passed"; exit 1; }
	@$(call frozen_run,$(call frozen_case,net_removed.def),net_removed); \
	[ $$status -eq 1 ] && grep -q "nets only in Rev A (b_out)" $(FROZEN_WORK)/net_removed.log || \
	  { echo "frozen except selftest: FAIL, a removed net passed"; exit 1; }
	@$(call frozen_run,$(FROZEN_WORK)/no_such.def,missing); \
	[ $$status -eq 1 ] && grep -q "No such file" $(FROZEN_WORK)/missing.log || \
	  { echo "frozen except selftest: FAIL, a missing layout passed"; exit 1; }
	@echo "frozen except selftest: PASS"
