MODEL_OUT := build/model
MODEL_THREADS := 2
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off

# CONFIGURATIONS
# A run names its model and the constants that it overrides.
model_messages_ordering := tsd_messages RESETS=0 PARITY_FAULTS=0 ASID_REQUESTS=false
model_messages_tracker := tsd_messages RESETS=0 PARITY_FAULTS=0 REQUESTERS=1 PROVE_LIVENESS=false
model_messages_parity := tsd_messages RESETS=0 REQUESTERS=1 ASID_REQUESTS=false PROVE_LIVENESS=false
model_messages_reset := tsd_messages PARITY_FAULTS=0 REQUESTERS=1 ASID_REQUESTS=false
model_pipeline_one_set := tsd_pipeline
model_pipeline_two_sets := tsd_pipeline SETS=2 WAYS=1 RESETS=0

MODEL_RUNS := messages_ordering messages_tracker messages_parity messages_reset \
  pipeline_one_set pipeline_two_sets

# MUTATIONS
# Each turns a rule off (two for the epoch case) and must end in an error.
model_park_off := $(model_messages_ordering) PARK_ON_PENDING=false
model_reread_off := $(model_messages_ordering) FILL_REREAD=false
model_cancel_off := $(model_messages_ordering) FILL_CANCEL=false
model_hint_during_fill := $(model_messages_ordering) HINT_AFTER_FILL=false
model_parity_flush_off := $(model_messages_parity) PARITY_FLUSH=false
model_quiet_short := $(model_messages_reset) QUIET_COVERS_ACKS=false
model_discard_off := $(model_messages_reset) DISCARD_NOT_READY=false
model_epoch_off_quiet_short := $(model_messages_reset) EPOCH_CHECK=false QUIET_COVERS_ACKS=false
model_startup_flush_off := $(model_messages_reset) STARTUP_FLUSH=false
model_ready_credits_off := $(model_messages_reset) READY_CREDITS=false
model_mesh_ready_reset_off := $(model_messages_reset) MESH_READY_RESET=false
model_reissue_off := $(model_messages_reset) RESETS=1 REISSUE_AFTER_RESET=false
model_match_pending_off := $(model_pipeline_one_set) MATCH_PENDING=false
model_match_s2_off := $(model_pipeline_one_set) MATCH_S2=false
model_fill_reserve_off := $(model_pipeline_two_sets) RESERVE_FOR_FILL=false

MODEL_MUTANTS := park_off reread_off cancel_off hint_during_fill \
  parity_flush_off quiet_short discard_off epoch_off_quiet_short \
  startup_flush_off ready_credits_off mesh_ready_reset_off reissue_off \
  match_pending_off match_s2_off fill_reserve_off

# REDUNDANT GUARDS
# Each turns off a guard that the other rules already cover, so the run
# must still pass.
model_epoch_check_off := $(model_messages_reset) EPOCH_CHECK=false
model_match_parked_off := $(model_pipeline_one_set) MATCH_PARKED=false

MODEL_REDUNDANT := epoch_check_off match_parked_off

# VERIFIER
# $(1) is the run name. The configured model, the verifier source, the
# verifier and its log go to $(MODEL_OUT).
define model_build
set -- $(model_$(1)); \
cp model/$$1.m $(MODEL_OUT)/$(1).m; \
shift; \
for setting in "$$@"; do \
  key=$${setting%%=*}; \
  value=$${setting#*=}; \
  grep -q "^  $$key : " $(MODEL_OUT)/$(1).m || { echo "$(1): no constant $$key"; exit 1; }; \
  sed -i "s/^  $$key : [^;]*;/  $$key : $$value;/" $(MODEL_OUT)/$(1).m; \
done; \
rumur $(RUMUR_FLAGS) --quiet --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m || exit 1; \
cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread || exit 1
endef

define model_verify
( $(call model_build,$(1)); \
  start=$$(date +%s); \
  $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
  code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log); \
  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
    echo "PASS $(1): $$states in $$seconds s"; \
  else \
    echo "FAIL $(1): $$(grep -A2 'error trace for the error' $(MODEL_OUT)/$(1).log | sed -n 3p)"; \
    echo "  log in $(MODEL_OUT)/$(1).log"; \
    exit 1; \
  fi )
endef

# A mutation must end in an error of the verifier, not in a build failure.
define model_mutant
( $(call model_build,$(1)); \
  $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
  code=$$?; \
  message=$$(grep -A2 'error trace for the error' $(MODEL_OUT)/$(1).log | sed -n 3p); \
  [ -n "$$message" ] || message=$$(grep -o 'liveness property .* violated' $(MODEL_OUT)/$(1).log | head -n 1); \
  if [ $$code -ne 0 ] && grep -q 'error(s) found' $(MODEL_OUT)/$(1).log; then \
    echo "CAUGHT $(1): $$message"; \
  else \
    echo "MISSED $(1): the mutation passed, log in $(MODEL_OUT)/$(1).log"; \
    exit 1; \
  fi )
endef

.PHONY: model model-mutants model-rumur

model-rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

model: model-rumur
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	$(foreach run,$(MODEL_RUNS),$(call model_verify,$(run)) || status=1;) \
	exit $$status

model-mutants: model-rumur
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	$(foreach run,$(MODEL_MUTANTS),$(call model_mutant,$(run)) || status=1;) \
	$(foreach run,$(MODEL_REDUNDANT),$(call model_verify,$(run)) || status=1;) \
	exit $$status
