# Queue protocol models in rumur, run outside CI

MODEL_DIR := build/model
MODEL_RUMUR := rumur --quiet --pack-state off --deadlock-detection off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model
model:

# Runs are made one after the other, since a verifier uses up to 4 threads
.NOTPARALLEL: model

# Target name, model, sed edit of its constants, expected counterexample
# (empty when the run must pass). A counterexample run uses one thread, so
# that the search is breadth first and the trace is the shortest one.
define model_run
MODEL_TARGETS += model-$(1)
model: model-$(1)
model-$(1): MODEL_SOURCE := $(2)
model-$(1): MODEL_EDIT := $(3)
model-$(1): MODEL_EXPECT := $(4)
model-$(1): MODEL_THREADS := $(if $(4),1,4)
endef

model_size = s/^  $(1) : [0-9]*;/  $(1) : $(2);/
model_without = s/^  $(1) : true;/  $(1) : false;/

# Design as specified
$(eval $(call model_run,messages,messages,,))
$(eval $(call model_run,messages-3-contexts,messages,$(call model_size,CONTEXT_COUNT,3),))
$(eval $(call model_run,messages-3-slots,messages,$(call model_size,SLOT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),))
$(eval $(call model_run,pipeline,pipeline,,))
$(eval $(call model_run,pipeline-2-contexts,pipeline,$(call model_size,CONTEXT_COUNT,2),))
$(eval $(call model_run,pipeline-reuse,pipeline,$(call model_size,DOORBELL_LIMIT,2);$(call model_size,CONTEXT_COUNT,2),))
# The queue's CMD48 load rule keeps a CMD48 off a data phase by itself
$(eval $(call model_run,messages-without-dat-idle,messages,$(call model_without,CMD48_WAITS_FOR_DAT_IDLE),))

# Counted from the acceptance alone, also through a recovery, no discard sees
# two executes ahead of its CMD48: the hold keeps back the execute committed
# after the exit, and a whole-queue discard leaves no other task eligible
$(eval $(call model_run,messages-count-through-recovery,messages,$(call model_without,DIRECT_COMMAND_RESTARTS_COUNT);$(call model_size,SLOT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),))

# With the execute hold, the CMD48 load at a phase end, the command timing and
# the drain rule are no longer needed for the promise of one execute: cleared,
# each still passes (one doorbell a slot, to stay within the time limit)
$(eval $(call model_run,messages-without-phase-end-cmd48,messages,$(call model_without,CMD48_AT_PHASE_END);$(call model_size,SLOT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),))
$(eval $(call model_run,messages-without-command-timing,messages,$(call model_without,COMMAND_ENDS_WITHIN_PHASE);$(call model_size,SLOT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),))
$(eval $(call model_run,messages-without-drain-rule,messages,$(call model_without,CMD48_GOES_WHILE_DRAINING);$(call model_size,SLOT_COUNT,3);$(call model_size,CONTEXT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),))

# Each design rule cleared must bring back its counterexample
$(eval $(call model_run,messages-without-whole-wait,messages,$(call model_without,WHOLE_CMD48_WAITS_FOR_EXECUTE),execute for a task that the card has not made ready))
$(eval $(call model_run,messages-without-started-pair,messages,$(call model_without,STARTED_PAIR_DISCARDED_BY_CMD48),a free or done slot has no task on the card))
$(eval $(call model_run,messages-without-back-to-back,messages,$(call model_without,PAIR_BACK_TO_BACK),command between CMD44 and CMD45))
$(eval $(call model_run,messages-without-staging-rule,messages,$(call model_without,STAGING_LEAVES_ONE_FREE),liveness property "every task ends" violated))
$(eval $(call model_run,messages-without-failed-pair-rule,messages,$(call model_without,PAIR_AFTER_FAILED_CMD44),command between CMD44 and CMD45))
$(eval $(call model_run,messages-without-recovery,messages,$(call model_without,RECOVERY_AFTER_FAILED_PHASE),while the card is still in a data phase))
$(eval $(call model_run,messages-without-hold-phase-rule,messages,$(call model_without,HOLD_WAITS_FOR_PHASE_END),liveness property "every task ends" violated))
# With the card's timing kept, two executes pass a single-task CMD48 only
# ahead of a second one, which needs four slots and outruns the time limit
$(eval $(call model_run,messages-without-execute-hold,messages,$(call model_without,EXECUTE_HOLD);$(call model_without,COMMAND_ENDS_WITHIN_PHASE);$(call model_size,SLOT_COUNT,3);$(call model_size,DOORBELL_LIMIT,1),two executes ahead of a waiting CMD48))
$(eval $(call model_run,pipeline-without-every-cycle,pipeline,$(call model_without,CHOICE_EVERY_CYCLE),invariant "execute committed within the bound" failed))
$(eval $(call model_run,pipeline-without-commit-check,pipeline,$(call model_without,COMMIT_SEES_DISCARD),a discarded task executes))
$(eval $(call model_run,pipeline-without-staging-rule,pipeline,$(call model_without,STAGING_LEAVES_ONE_FREE),liveness property "every task ends" violated))

.PHONY: $(MODEL_TARGETS)
$(MODEL_TARGETS): model-%:
	@command -v rumur > /dev/null || { echo "model-$*: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	sed -e '$(MODEL_EDIT)' model/$(MODEL_SOURCE).m > $(MODEL_DIR)/$*.m
	@if [ -n '$(MODEL_EDIT)' ] && cmp -s model/$(MODEL_SOURCE).m $(MODEL_DIR)/$*.m; then \
	  echo "model-$*: the edit changed nothing"; exit 1; fi
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$*.log); \
	if [ -z '$(MODEL_EXPECT)' ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model-$*: passed, $$summary"; \
	  else \
	    echo "model-$*: FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status = 1 ] && grep -qF '$(MODEL_EXPECT)' $(MODEL_DIR)/$*.log; then \
	    echo "model-$*: counterexample as expected, $$summary"; \
	  else \
	    echo "model-$*: FAILED, expected '$(MODEL_EXPECT)' (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi; \
	fi
