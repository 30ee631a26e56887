# MURPHI MODELS
# The top Makefile includes this file, so paths start at the repository root.

MODEL_RUN := python3 model/murphi/run_model.py
# Short fault runs use one thread, so that the breadth-first search returns
# the shortest trace, the same in every run.
MODEL_RUN_ONE := $(MODEL_RUN) --threads 1
MODEL_OUT ?= build/model

MODEL_RUNS := model-messages model-messages-two-zones model-pipeline-wrap \
              model-pipeline-zone-reset model-pipeline-halves
MODEL_FAULTS := model-fault-early-done model-fault-late-notice \
                model-fault-no-fence model-fault-early-restore \
                model-fault-repeat-done model-fault-done-overtakes \
                model-fault-late-mark-clear model-fault-no-return-room \
                model-fault-no-fence-room model-fault-no-forward-c5-commit \
                model-fault-no-forward-c5-reset model-fault-no-bank-forward \
                model-fault-head-leaf-first model-fault-no-bubble \
                model-fault-no-mask model-fault-half-blind

.PHONY: model model-faults $(MODEL_RUNS) $(MODEL_FAULTS)

model: $(MODEL_RUNS)

model-faults: $(MODEL_FAULTS)

# PASSING CONFIGURATIONS
model-messages:
	$(MODEL_RUN) model/murphi/messages.m $(MODEL_OUT)/messages \
	  --unreachable "zone marked while the loop serves another zone"

model-messages-two-zones:
	$(MODEL_RUN) model/murphi/messages.m $(MODEL_OUT)/messages-two-zones \
	  -D ZONES=2 -D RING=2 -D ZONE_END=3 -D MAX_APPEND=1 -D HIT_DEPTH=1 \
	  -D PROBE_RANGES=1 --unreachable "commit releases two ranges"

model-pipeline-wrap:
	$(MODEL_RUN) model/murphi/pipeline.m $(MODEL_OUT)/pipeline-wrap \
	  --unreachable "zone reset *" \
	  --unreachable "mask skips a stale separator that would match" \
	  --unreachable "* of the other half *"

model-pipeline-zone-reset:
	$(MODEL_RUN) model/murphi/pipeline.m $(MODEL_OUT)/pipeline-zone-reset \
	  -D ZONE_END=5 -D ZONE_SETS=1 -D PROBE_RANGES=1 \
	  --unreachable "append refused, zone full" \
	  --unreachable "head leaf holds the oldest and the newest range and is searched last" \
	  --unreachable "first window range takes the last one as predecessor" \
	  --unreachable "* of the other half *"

model-pipeline-halves:
	$(MODEL_RUN) model/murphi/pipeline.m $(MODEL_OUT)/pipeline-halves \
	  -D ZONES=2 -D SLOTS=1 -D READ_BLOCKS=2 -D ZONE_END=3 -D MAX_APPEND=1 \
	  -D ZONE_SETS=1 -D PROBE_RANGES=1 \
	  --unreachable "append refused, zone full" \
	  --unreachable "head leaf holds the oldest and the newest range and is searched last" \
	  --unreachable "first window range takes the last one as predecessor" \
	  --unreachable "leaf word forwarded from C? to an append of the same leaf"

# FAULT SWITCHES
model-fault-early-done:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-early-done \
	  -D EARLY_DONE=true -D CORE_RESET=false --expect error

model-fault-late-notice:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-late-notice \
	  -D LATE_NOTICE=true -D CORE_RESET=false --expect error

model-fault-no-fence:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-no-fence \
	  -D NO_FENCE=true -D CORE_RESET=false --expect error

model-fault-early-restore:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-early-restore \
	  -D EARLY_RESTORE=true --expect error

model-fault-repeat-done:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-repeat-done \
	  -D REPEAT_DONE=true -D CORE_RESET=false --expect error

model-fault-done-overtakes:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-done-overtakes \
	  -D DONE_OVERTAKES=true -D CORE_RESET=false --expect error

model-fault-late-mark-clear:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-late-mark-clear \
	  -D LATE_MARK_CLEAR=true -D CORE_RESET=false --expect error

model-fault-no-return-room:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-no-return-room \
	  -D NO_RETURN_ROOM=true -D CORE_RESET=false --expect error

model-fault-no-fence-room:
	$(MODEL_RUN_ONE) model/murphi/messages.m $(MODEL_OUT)/fault-no-fence-room \
	  -D NO_FENCE_ROOM=true -D CORE_RESET=false --expect error

model-fault-no-forward-c5-commit:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-no-forward-c5-commit \
	  -D NO_FORWARD_C5_COMMIT=true --expect error

model-fault-no-forward-c5-reset:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-no-forward-c5-reset \
	  -D NO_FORWARD_C5_RESET=true -D ZONE_END=5 -D ZONE_SETS=1 \
	  -D PROBE_RANGES=1 --expect error

model-fault-no-bank-forward:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-no-bank-forward \
	  -D NO_BANK_FORWARD=true -D POWER_UP_ONES=true --expect error

model-fault-head-leaf-first:
	$(MODEL_RUN) model/murphi/pipeline.m $(MODEL_OUT)/fault-head-leaf-first \
	  -D HEAD_LEAF_FIRST=true --expect error

model-fault-no-bubble:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-no-bubble \
	  -D NO_BUBBLE=true --expect error

model-fault-no-mask:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-no-mask \
	  -D NO_MASK=true -D ZONE_END=4 -D ZONE_SETS=1 -D POWER_UP_ONES=true \
	  --expect error

model-fault-half-blind:
	$(MODEL_RUN_ONE) model/murphi/pipeline.m $(MODEL_OUT)/fault-half-blind \
	  -D HALF_BLIND=true -D ZONES=2 -D SLOTS=1 -D READ_BLOCKS=2 -D ZONE_END=3 \
	  -D MAX_APPEND=1 -D ZONE_SETS=1 -D PROBE_RANGES=1 --expect error
