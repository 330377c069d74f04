THREADS ?= 8

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck

synthesis = $(SYNTHESIS) tools/synth.tcl
layout = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit

# the placer's tree builder spends skew on timing unless this bounds it (ps)
export CTS_ARGS := -max_skew 30
# the router stops after this many seconds with the violations it has left
export DETAILED_ROUTE_ARGS := -droute_time_limit 5400
# hold repair of only the ends that miss its margin (hold_repair_ends missed), and the estimates on global routes
# from the extraction rules (route_estimates_from_rules)
export HOLD_MISSED_ARGS := -hold_missed_only
export ESTIMATE_RULES_TCL := tools/estimate_rules.tcl

# the checker refuses paths through the build link and inputs in its own folder
EQUIVALENCE_DIR = $(realpath build)/$(LEVEL)/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_libs = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS)))

# $(1): the netlist to prove against the RTL, with scan held off by constants
define equivalence
@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/ref $(EQUIVALENCE_DIR)/net
@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/stages
@cp $(1) $(EQUIVALENCE_DIR)/net/$(DESIGN).v
@$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
  -o $(EQUIVALENCE_DIR)/ref/ref.v --findings $(EQUIVALENCE_DIR)/ref/findings.txt $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
@sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBS@|$(equivalence_libs)|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
@cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; grep "Verdict" equivalence.log; exit $$status
endef
