CHECKS_DIR := build/checks
NETLIST ?= build/$(LEVEL)/final/$(DESIGN).v
CHECK_TIMEOUT ?= 300

simulate = timeout $(CHECK_TIMEOUT) poppy sim -nospecify

# the kit's cell models come in the R flavour only, so netlists are renamed to it on the way in
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v)
# CHECK_DESIGN=$(REVB_JSON) checks Rev B's RTL
CHECK_DESIGN ?= $(DESIGN_JSON)
RESET_XCHECK_RUN ?= reset_xcheck
design_list = $(shell python3 -c 'import json; design = json.load(open("$(CHECK_DESIGN)")); print(" ".join($(1)))')
MACRO_MODELS = $(call design_list,macro["model"] for macro in design["macros"])
CHECK_RTL_FILES = $(call design_list,design["files"])
CLOCK_GATE_CELL = $(CHECKS_DIR)/clock_gate_cell.v

.PHONY: scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest

# $(1): netlist, $(2): run name
define scan_shift
test -f $(1) || { echo "scan shift: no netlist $(1)"; exit 1; }; \
test -n "$(CELL_MODELS)" || { echo "scan shift: no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
mkdir -p $(CHECKS_DIR); \
sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' $(1) > $(CHECKS_DIR)/$(2).v; \
flops=$$(grep -cE '^\s*SDF[A-Za-z0-9]+_ASAP7_75t_R ' $(CHECKS_DIR)/$(2).v); \
$(simulate) --top scan_shift_tb tests/scan_shift_tb.sv $(CHECKS_DIR)/$(2).v $(CELL_MODELS) $(MACRO_MODELS) \
  +scan_flops=$$flops > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
grep -q 'SCAN SHIFT' $(CHECKS_DIR)/$(2).log || tail -20 $(CHECKS_DIR)/$(2).log; \
grep -E '^(chain|FAIL)|SCAN SHIFT' $(CHECKS_DIR)/$(2).log; \
test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/$(2).log
endef

scan-shift:
	@$(call scan_shift,$(NETLIST),scan_shift)

# one chain cut by a tied scan input must fail alone, and a missing netlist must fail
scan-shift-selftest:
	@test -f $(NETLIST) || { echo "scan shift selftest: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@tclsh tests/cases/cut_scan_chain.tcl $(NETLIST) $(CHECKS_DIR)/cut_chain_source.v
	@if ( $(call scan_shift,$(CHECKS_DIR)/cut_chain_source.v,cut_chain) ); then \
	  echo "scan shift selftest: FAIL, the cut chain passed"; exit 1; fi
	@test $$(grep -c '^FAIL chain' $(CHECKS_DIR)/cut_chain.log) -eq 1 && \
	  test $$(grep -c '^chain' $(CHECKS_DIR)/cut_chain.log) -eq 7 || \
	  { echo "scan shift selftest: FAIL, not exactly one chain failed"; exit 1; }
	@if ( $(call scan_shift,$(CHECKS_DIR)/no_such_netlist.v,missing) ) > /dev/null; then \
	  echo "scan shift selftest: FAIL, a missing netlist passed"; exit 1; fi
	@echo "scan shift selftest: PASS"

$(CLOCK_GATE_CELL):
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));' 'endmodule' > $@

# $(1): RTL files, $(2): run name
define reset_xcheck
test -n "$(CELL_MODELS)" || { echo "reset xcheck: no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
$(simulate) --top reset_xcheck_tb tests/reset_xcheck_tb.sv $(1) $(CLOCK_GATE_CELL) $(CELL_MODELS) \
  > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
grep -q 'RESET XCHECK' $(CHECKS_DIR)/$(2).log || tail -20 $(CHECKS_DIR)/$(2).log; \
grep -E 'rose|^FAIL|RESET XCHECK' $(CHECKS_DIR)/$(2).log | head -30; \
test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(CHECKS_DIR)/$(2).log
endef

reset-xcheck: $(CLOCK_GATE_CELL)
	@test -n "$(CHECK_RTL_FILES)" || { echo "reset xcheck: no RTL files in $(CHECK_DESIGN)"; exit 1; }
	@for file in $(CHECK_RTL_FILES); do test -f $$file || { echo "reset xcheck: no file $$file"; exit 1; }; done
	@$(call reset_xcheck,$(CHECK_RTL_FILES),$(RESET_XCHECK_RUN))

# a reset synchronizer without its asynchronous reset leaves the outputs unknown
reset-xcheck-selftest: $(CLOCK_GATE_CELL)
	@if ( $(call reset_xcheck,$(patsubst %/reset_sync.sv,tests/cases/reset_sync_dropped.sv,$(CHECK_RTL_FILES)),reset_sync_dropped) ) > /dev/null; then \
	  echo "reset xcheck selftest: FAIL, the design without reset passed"; exit 1; fi
	@grep -E '^FAIL .* is [xz] after' $(CHECKS_DIR)/reset_sync_dropped.log | head -3 | grep . || \
	  { echo "reset xcheck selftest: FAIL, the check failed for another reason"; tail -20 $(CHECKS_DIR)/reset_sync_dropped.log; exit 1; }
	@echo "reset xcheck selftest: PASS"

# set-state loop margin on the routed layout; it must fail under a limit that no layout meets, and without a layout
.PHONY: loop-check loop-check-selftest
# LOOP_LIMIT (ps) replaces the limit of flow/settings.tcl, as a die's DIE_LOOP_LIMIT does
loop-check:
	@$(if $(LOOP_LIMIT),LOOP_LIMIT=$(LOOP_LIMIT),$(if $(DIE_LOOP_LIMIT),LOOP_LIMIT=$(DIE_LOOP_LIMIT))) \
	$(layout) flow/loop_check.tcl > $(BUILD)/loop_check.log 2>&1; status=$$?; \
	grep -E '^loop|SET-STATE LOOP|Error' $(BUILD)/loop_check.log; \
	test $$status -eq 0 && grep -q '^SET-STATE LOOP PASS' $(BUILD)/loop_check.log

loop-check-selftest:
	@if LOOP_LIMIT=100000 $(MAKE) --no-print-directory loop-check > $(BUILD)/loop_check_bad.log 2>&1; then \
	  echo "loop check selftest: FAIL, an unmet limit passed"; exit 1; fi
	@grep -q '^SET-STATE LOOP FAIL' $(BUILD)/loop_check.log || { echo "loop check selftest: FAIL, no verdict"; exit 1; }
	@if $(MAKE) --no-print-directory loop-check BUILD=$(BUILD)/no_such_layout > /dev/null 2>&1; then \
	  echo "loop check selftest: FAIL, a missing layout passed"; exit 1; fi
	@echo "loop check selftest: PASS"
