# Rev C's sequential proof against Rev B, unit by unit (eco/proof/README.rst)
REVC_PROOF_DIR ?= $(REVC_DIR)/proof
REVC_PROOF_UNITS := control data_path tag_pipe read_rule
REVC_PROOF_RESET_CYCLES := 4
REVC_PROOF_TIMEOUT ?= 1500
# the clock gate cell's and the macros' views give the proof their pins
REVC_PROOF_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBS)

# each unit is decided by induction of the given depth, read_rule on Rev C alone as a property
REVC_PROOF_data_path := prove 6
REVC_PROOF_tag_pipe := prove 6
REVC_PROOF_control := prove 6
REVC_PROOF_read_rule := property 9

# the patch of each self-test case, which must fail its unit's proof
REVC_PROOF_SELFTEST_UNITS := control read_rule
REVC_PROOF_BAD_PATCH_control := tests/cases/revc_copy_reset_missing.patch
REVC_PROOF_BAD_PATCH_read_rule := tests/cases/revc_partial_write_no_read.patch

# the RTL files of Rev C in the design file's order, and the same names in another folder
REVC_PROOF_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design_revc.json"))["files"] if not f.startswith("rtl/models/")))')
revc_proof_files = $(patsubst $(REVC_RTL)/%,$(1)/%,$(REVC_PROOF_FILES))

# $(1): unit, $(2): Rev C RTL folder, $(3): proof folder; prints one verdict line and fails unless proved
define revc_proof_unit
dir=$(3)/$(1); method="$(REVC_PROOF_$(1))"; start=$$(date +%s); \
case "$$method" in property\ *) sides=candidate; golden="" ;; *) sides="golden candidate"; golden=$$dir/golden/l2_slice.il ;; esac; \
rm -rf $$dir && mkdir -p $$dir || exit 1; \
for side in $$sides; do \
  mkdir -p $$dir/$$side || exit 1; \
  if [ $$side = golden ]; then files="$(call revc_proof_files,$(REVB_RTL))"; else files="$(call revc_proof_files,$(2))"; fi; \
  PROOF_UNIT=$(1) PROOF_FILES="$$files" PROOF_LIBS="$(REVC_PROOF_LIBS)" PROOF_OUT=$$dir/$$side/l2_slice.il \
    yosys -q -l $$dir/$$side.log -y eco/proof/prepare.py > /dev/null 2>&1 || \
    { tail -5 $$dir/$$side.log; echo "revc proof: $(1) FAIL, the $$side netlist was not made"; exit 1; }; \
done; \
case "$$method" in \
  prove\ *|property\ *) \
    mode=prove; depth=$${method#* }; engine="smtbmc yices"; how="induction, depth $$depth"; \
    [ -n "$$golden" ] || how="property, $$how"; \
    PROOF_GOLDEN=$$golden PROOF_CANDIDATE=$$dir/candidate/l2_slice.il PROOF_OUT=$$dir/miter.il \
      PROOF_RESET_CYCLES=$(REVC_PROOF_RESET_CYCLES) yosys -q -l $$dir/miter.log -y eco/proof/miter.py > /dev/null 2>&1 || \
      { tail -5 $$dir/miter.log; echo "revc proof: $(1) FAIL, no miter"; exit 1; }; \
    sed -e "s/@MODE@/$$mode/" -e "s/@DEPTH@/$$depth/" -e "s/@ENGINE@/$$engine/" eco/proof/proof.sby > $$dir/proof.sby; \
    ( cd $$dir && timeout $(REVC_PROOF_TIMEOUT) sby -f proof.sby ) > $$dir/result.log 2>&1; status=$$?; \
    grep -E "summary: +(failed assertion|engine_0|successful)|DONE" $$dir/result.log | sed 's/^SBY *[0-9:]* //'; \
    grep -q "DONE (PASS, rc=0)" $$dir/result.log || [ $$status -ne 0 ] || status=1 ;; \
  *) echo "revc proof: $(1) has no method"; exit 1 ;; \
esac; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then echo "revc proof: $(1) PASS ($$how, $$seconds s)"; \
else echo "revc proof: $(1) FAIL ($$how, exit $$status, $$seconds s, $$dir/result.log)"; exit 1; fi
endef

.PHONY: revc-proof revc-proof-selftest
revc-proof: $(REVB_DIR)/patch.log $(REVC_DIR)/patch.log
	@mkdir -p $(REVC_PROOF_DIR)
	@failed=""; \
	$(foreach unit,$(REVC_PROOF_UNITS),( $(call revc_proof_unit,$(unit),$(REVC_RTL),$(REVC_PROOF_DIR)) ) || failed="$$failed $(unit)";) \
	if [ -n "$$failed" ]; then echo "revc proof: FAIL:$$failed"; exit 1; fi; \
	echo "revc proof: PASS, $(words $(REVC_PROOF_UNITS)) units"

# each case's patch on a copy of Rev C must fail its unit's proof by a counterexample, not by an error of the flow
REVC_PROOF_SELFTEST_CASES := $(addprefix revc-proof-selftest-,$(REVC_PROOF_SELFTEST_UNITS))
.PHONY: $(REVC_PROOF_SELFTEST_CASES)
revc-proof-selftest: $(REVC_PROOF_SELFTEST_CASES)

$(REVC_PROOF_SELFTEST_CASES): revc-proof-selftest-%: $(REVB_DIR)/patch.log $(REVC_DIR)/patch.log
	@rm -rf $(REVC_PROOF_DIR)/selftest/$* && mkdir -p $(REVC_PROOF_DIR)/selftest/$*/rtl
	@cp -r $(REVC_RTL)/. $(REVC_PROOF_DIR)/selftest/$*/rtl/
	@cd $(REVC_PROOF_DIR)/selftest/$* && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	  < $(CURDIR)/$(REVC_PROOF_BAD_PATCH_$*) > patch.out 2>&1 || { cat patch.out; echo "revc proof selftest: FAIL, $(REVC_PROOF_BAD_PATCH_$*) does not apply"; exit 1; }
	@if ( $(call revc_proof_unit,$*,$(REVC_PROOF_DIR)/selftest/$*/rtl,$(REVC_PROOF_DIR)/selftest/$*) ); then \
	  echo "revc proof selftest: FAIL, the $* proof passed $(REVC_PROOF_BAD_PATCH_$*)"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(REVC_PROOF_DIR)/selftest/$*/$*/result.log && \
	  grep -q "failed assertion" $(REVC_PROOF_DIR)/selftest/$*/$*/result.log || \
	  { echo "revc proof selftest: FAIL, the $* proof stopped for another reason"; exit 1; }
	@echo "revc proof selftest: PASS, the $* proof fails on $(REVC_PROOF_BAD_PATCH_$*) with a counterexample"
