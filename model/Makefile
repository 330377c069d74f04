MODEL_BUILD := ../build/model
RUMUR := rumur
CC := gcc
MODEL_THREADS := 4

# the final liveness pass stands in for deadlock detection, because a
# finished run is a legal end and the pipeline's clock rule is always enabled
RUMURFLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread

# run name, model, constant settings
CHECKS := \
  messages:messages: \
  pipeline_data:pipeline:CONFIG=0 \
  pipeline_poison:pipeline:CONFIG=1 \
  pipeline_persist_reva:pipeline:CONFIG=2 \
  pipeline_persist_revb:pipeline:CONFIG=3

# run name, model, constant settings, text the failure must contain
BAD := \
  bad_messages_evict_replay:messages:BUG_NO_EVICT_REPLAY=true:overtook \
  bad_pipeline_forward:pipeline:CONFIG=0,BUG_NO_FORWARD=true:one.miss.in.flight \
  case1_messages_evict_wake:messages:OLD_EVICT_WAKE=true,NUM_REQUESTS=2:liveness \
  case1_pipeline_evict_wake:pipeline:CONFIG=1,OLD_EVICT_WAKE=true:liveness \
  case2_messages_miss_without_allocation:messages:OLD_MISS_WITHOUT_ALLOCATION=true,NUM_REQUESTS=4:one.miss.in.flight|second.miss \
  case3_messages_fill_without_err:messages:OLD_FILL_WITHOUT_ERR=true:without.err \
  case3_pipeline_fill_without_err:pipeline:CONFIG=1,OLD_FILL_WITHOUT_ERR=true:without.err \
  case4_pipeline_count_keeps_victim:pipeline:CONFIG=2,OLD_COUNT_KEEPS_VICTIM=true:count.equals.marks \
  case5_pipeline_walk_ignores_request:pipeline:CONFIG=2,OLD_WALK_IGNORES_REQUEST=true:older.than.its.request \
  case6_pipeline_hold_from_t:pipeline:CONFIG=0,OLD_HOLD_FROM_T=true:stale.data \
  case7_pipeline_no_tag_port_block:pipeline:CONFIG=0,OLD_NO_TAG_PORT_BLOCK=true:one.miss.in.flight \
  review2_pipeline_tag_write_from_read:pipeline:CONFIG=0,OLD_TAG_WRITE_FROM_READ=true:holds.every.allocation \
  review3_pipeline_no_behind_replay:pipeline:CONFIG=0,OLD_NO_BEHIND_REPLAY=true:evict.read.to.issue

field = $(word $(2),$(subst :, ,$(1)))
name = $(firstword $(subst :, ,$(1)))
sources = $(call field,$(1),2).m
settings = $(subst $(comma), ,$(call field,$(1),3))
comma := ,

.PHONY: all bad clean

all: $(foreach c,$(CHECKS),run-$(call name,$(c)))
	@echo "all model checks passed"

bad: $(foreach c,$(BAD),fail-$(call name,$(c)))
	@echo "every deliberate variant failed as expected"

$(MODEL_BUILD):
	mkdir -p $@

# model with its constants set, verifier source and binary
define VERIFIER
$(MODEL_BUILD)/$(call name,$(1)).m: $(call sources,$(1)) Makefile | $(MODEL_BUILD)
	cp $$< $$@.tmp
	@for setting in $(call settings,$(1)); do \
	  constant=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$constant: [^;]*;/  $$$$constant: $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$constant: $$$$value;" $$@.tmp || { echo "no constant $$$$constant in $$<"; exit 1; }; \
	done
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(call name,$(1)).c: $(MODEL_BUILD)/$(call name,$(1)).m
	$(RUMUR) $(RUMURFLAGS) --output $$@ $$<

$(MODEL_BUILD)/$(call name,$(1)): $(MODEL_BUILD)/$(call name,$(1)).c
	$(CC) $(MODEL_CFLAGS) -o $$@ $$< $(MODEL_LIBS)
endef

$(foreach c,$(CHECKS) $(BAD),$(eval $(call VERIFIER,$(c))))

define CHECK
.PHONY: run-$(call name,$(1))
run-$(call name,$(1)): $(MODEL_BUILD)/$(call name,$(1))
	@echo "checking $(call name,$(1))"
	@start=$$$$(date +%s); \
	$$< > $$<.log 2>&1; status=$$$$?; \
	end=$$$$(date +%s); \
	grep -E "states, [0-9]+ rules fired" $$<.log | sed "s/^[[:space:]]*/  /"; \
	echo "  wall time $$$$((end - start)) s"; \
	if [ $$$$status -ne 0 ]; then \
	  sed -n '/Status:/,$$$$p' $$<.log; \
	  echo "$(call name,$(1)) failed, trace in $$<.log"; \
	  exit 1; \
	fi
endef

$(foreach c,$(CHECKS),$(eval $(call CHECK,$(c))))

define FAIL
.PHONY: fail-$(call name,$(1))
fail-$(call name,$(1)): $(MODEL_BUILD)/$(call name,$(1))
	@echo "checking $(call name,$(1)), expected to fail"
	@$$< > $$<.log 2>&1; status=$$$$?; \
	grep -E "states, [0-9]+ rules fired" $$<.log | sed "s/^[[:space:]]*/  /"; \
	if [ $$$$status -eq 0 ]; then \
	  echo "$(call name,$(1)) passed, so its check can never fail"; \
	  exit 1; \
	fi; \
	if ! grep -qE "$(call field,$(1),4)" $$<.log; then \
	  grep -E "failed|violated|error" $$<.log | head -3; \
	  echo "$(call name,$(1)) failed for another reason than expected"; \
	  exit 1; \
	fi; \
	grep -m1 -E "failed|violated" $$<.log | sed "s/^[[:space:]]*/  /"
endef

$(foreach c,$(BAD),$(eval $(call FAIL,$(c))))

clean:
	rm -rf $(MODEL_BUILD)
