# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-stq_messages model-stq_pipeline

model: model-stq_messages model-stq_pipeline

model-stq_messages model-stq_pipeline: model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; echo "model $* failed or ran out of time"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -60 $(MODEL_BUILD)/$*.log; exit 1; }
	tail -5 $(MODEL_BUILD)/$*.log

$(MODEL_BUILD)/stq_messages $(MODEL_BUILD)/stq_pipeline: %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# An idle cycle can follow every state of the pipeline model, so a bank that can no longer move shows only as a
# state whose every rule leads back to it.
MODEL_DEADLOCK_stq_messages := stuck
MODEL_DEADLOCK_stq_pipeline := stuttering

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --symmetry-reduction heuristic --colour off --output $@ $<
