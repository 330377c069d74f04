include tools/power_sim.mk

# an empty POWER_SPEF estimates the wires from the placement
POWER_DB ?= $(BUILD)/final/$(DESIGN).odb
POWER_SPEF ?= $(if $(filter $(BUILD)/final/$(DESIGN).odb,$(POWER_DB)),$(BUILD)/final/$(DESIGN).spef)
POWER_TEST ?= +test=workload
POWER_OUT ?= $(BUILD)/power
# a window of the run in ns, or the POWER_WINDOW_CYCLES clock cycles that end at the bench's FIGURE line
# of that name (the workload's hit_gbps ends its 3,000-cycle hit window)
POWER_FROM_NS ?=
POWER_TO_NS ?=
POWER_WINDOW_FIGURE ?=
POWER_WINDOW_CYCLES ?= 3000
# sign-off's bar on the pins that the activity must cover (percent)
POWER_MIN_ANNOTATED ?= 95

POWER_SIM_DIR = $(POWER_OUT)/sim
POWER_TOP := power_top
POWER_SCOPE = $(POWER_TOP)/bench/dut
power_tt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib
POWER_LIBS = $(foreach vt,LVT SLVT RVT,$(call power_tt_libs,$(vt))) $(MACRO_LIBS)

# the bench and its clock from the level's design file, the macro estimates from its limits
power_design = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')
POWER_BENCH_TOP = $(call power_design,design["bench"]["top"])
POWER_BENCH_FILES = $(call power_design," ".join(design["bench"]["files"]))
POWER_BENCH_INC = $(call power_design," ".join(design["bench"]["inc"]))
POWER_CLOCK = $(call power_design,design["clocks"][0]["port"])
POWER_PERIOD_NS = $(call power_design,design["clocks"][0]["period_ns"])
POWER_MACRO_MW = $(shell python3 -c 'import tomllib; limits = tomllib.load(open("signoff/$(LEVEL).limits.toml", "rb")); \
  print(" ".join(f"{name} {mw}" for name, mw in limits["power"]["macro_mw"].items()))')

power_session = POWER_OUT=$(1) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_LIBS="$(POWER_LIBS)" \
  POWER_SCOPE=$(POWER_SCOPE) POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
  POWER_RUN="$(POWER_TEST)" $(layout) flow/power.tcl

# the bench under a top that dumps the activity from +power_from_ns (or the start) and ends the run at
# +power_to_ns; it marks every falling clock edge, so that a FIGURE line can be placed in time
define power_top
@printf '%s\n' '`timescale 1ns / 1ps' 'module $(POWER_TOP);' '  $(POWER_BENCH_TOP) bench ();' \
  '  string dump;' '  real from_ns;' '  real to_ns;' '  initial begin' \
  '    if (!$$value$$plusargs("power_dump=%s", dump)) dump = "activity.saif";' \
  '    if ($$value$$plusargs("power_from_ns=%f", from_ns)) #(from_ns);' \
  '    $$dumpfile(dump);' '    $$dumpvars(0, bench.dut);' '  end' \
  '  initial if ($$value$$plusargs("power_to_ns=%f", to_ns)) begin' '    #(to_ns);' \
  '    $$display("POWER WINDOW END %0.3f", $$realtime);' '    $$finish;' '  end' \
  '  always @(negedge bench.dut.$(POWER_CLOCK)) $$display("@ %0.3f", $$realtime);' 'endmodule' > $(1)
endef

# $(1): build folder, $(2): saif or vcd
power_build = test -n "$(CELL_MODELS)" || { echo "power: no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
  $(call power_sim_build,$(1),$(POWER_TOP),$(2),$(POWER_BENCH_FILES) $(POWER_SIM_DIR)/$(POWER_TOP).sv \
  $(POWER_SIM_DIR)/netlist.v $(CELL_MODELS) $(wildcard rtl/models/*.sv),$(POWER_BENCH_INC)) \
  > $(1).log 2>&1 || { tail -20 $(1).log; echo "power: the bench did not build"; exit 1; }

# $(1): output folder, then the session's own variables
power_report = POWER_PHASE=report $(2) $(call power_session,$(1)) > $(1)/power.log 2>&1; status=$$?; \
  grep -E '^POWER' $(1)/power.log; [ $$status -eq 0 ] || { tail -20 $(1)/power.log; exit 1; }

.PHONY: power
power:
	@test -f "$(POWER_DB)" || { echo "power: no database $(POWER_DB)"; exit 1; }
	@test -z "$(POWER_SPEF)" || test -f "$(POWER_SPEF)" || { echo "power: no parasitics $(POWER_SPEF)"; exit 1; }
	@test -n "$(POWER_MACRO_MW)" || { echo "power: no macro estimates in signoff/$(LEVEL).limits.toml"; exit 1; }
	@mkdir -p $(POWER_SIM_DIR)
	@rm -rf $(POWER_OUT)/power.rpt $(POWER_OUT)/instances.tsv $(POWER_OUT)/window \
	  $(POWER_OUT)/activity.saif

	@POWER_PHASE=netlist POWER_NETLIST=$(POWER_OUT)/netlist.v $(call power_session,$(POWER_OUT)) \
	  > $(POWER_OUT)/netlist.log 2>&1 || { tail -20 $(POWER_OUT)/netlist.log; exit 1; }
# the kit's cell models come in the R flavour only
	@sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' $(POWER_OUT)/netlist.v > $(POWER_SIM_DIR)/netlist.v
	$(call power_top,$(POWER_SIM_DIR)/$(POWER_TOP).sv)
	@$(call power_build,$(POWER_SIM_DIR)/saif,saif)

	@$(call power_sim_run,$(POWER_SIM_DIR)/saif,$(POWER_TOP)) $(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	  +power_dump=$(POWER_OUT)/activity.saif > $(POWER_OUT)/run.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(POWER_OUT)/run.log; \
	if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(POWER_OUT)/run.log | tail -1)" != "BENCH PASS" ]; then \
	  grep -v '^@ ' $(POWER_OUT)/run.log | tail -20; echo "power: the bench run $(POWER_TEST) did not pass"; exit 1; fi
	@test -s $(POWER_OUT)/activity.saif || { echo "power: the run wrote no activity"; exit 1; }
	@$(call power_report,$(POWER_OUT),POWER_ACTIVITY=$(POWER_OUT)/activity.saif)

	@from="$(POWER_FROM_NS)"; to="$(POWER_TO_NS)"; \
	if [ -n "$(POWER_WINDOW_FIGURE)" ]; then \
	  to=$$(awk '/^@ / { time = $$2 } $$1 == "FIGURE" && $$2 == "$(POWER_WINDOW_FIGURE)" { print time; exit }' $(POWER_OUT)/run.log); \
	  [ -n "$$to" ] || { echo "power: the run printed no FIGURE $(POWER_WINDOW_FIGURE)"; exit 1; }; \
	  from=$$(awk "BEGIN { print $$to - $(POWER_WINDOW_CYCLES) * $(POWER_PERIOD_NS) }"); \
	fi; \
	[ -n "$$from$$to" ] || exit 0; \
	awk "BEGIN { exit !(0 <= $$from && $$from < $$to) }" || { echo "power: no window from '$$from' to '$$to' ns"; exit 1; }; \
	echo "power: window from $$from to $$to ns"; \
	mkdir -p $(POWER_OUT)/window; \
	$(call power_build,$(POWER_SIM_DIR)/vcd,vcd); \
	$(call power_sim_run,$(POWER_SIM_DIR)/vcd,$(POWER_TOP)) $(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	  +power_dump=$(POWER_OUT)/window/activity.vcd +power_from_ns=$$from +power_to_ns=$$to \
	  > $(POWER_OUT)/window/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER WINDOW END' $(POWER_OUT)/window/run.log || \
	  grep -q '^BENCH FAIL' $(POWER_OUT)/window/run.log; then \
	  grep -v '^@ ' $(POWER_OUT)/window/run.log | tail -20; echo "power: the window run did not reach $$to ns"; exit 1; fi; \
	$(call power_report,$(POWER_OUT)/window,POWER_ACTIVITY=$(POWER_OUT)/window/activity.vcd POWER_FROM_NS=$$from \
	  POWER_TO_NS=$$to POWER_WHOLE_REPORT=$(POWER_OUT)/power.rpt); \
	grep -E '^share' $(POWER_OUT)/window/power.rpt; \
	rm -f $(POWER_OUT)/window/activity.vcd
