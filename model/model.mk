# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_RUNS := stq_messages stq_messages_lines stq_pipeline stq_pipeline_seeds

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; echo "model $* failed or ran out of time"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -60 $(MODEL_BUILD)/$*.log; exit 1; }
	tail -5 $(MODEL_BUILD)/$*.log

$(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS)): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# An idle cycle can follow every state of the pipeline model, so a bank that can no longer move shows only as a
# state whose every rule leads back to it.
MODEL_DEADLOCK_stq_messages := stuck
MODEL_DEADLOCK_stq_messages_lines := stuck
MODEL_DEADLOCK_stq_pipeline := stuttering
MODEL_DEADLOCK_stq_pipeline_seeds := stuttering

# The line run is the message model with LINE_RUN set.
$(MODEL_BUILD)/stq_messages_lines.m: model/stq_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  LINE_RUN: false;/  LINE_RUN: true;/' $< > $@
	grep -q '^  LINE_RUN: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --symmetry-reduction heuristic --colour off --output $@ $<

# The seed run is the pipeline model with SEED_RUN set.
$(MODEL_BUILD)/stq_pipeline_seeds.m: model/stq_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SEED_RUN: false;/  SEED_RUN: true;/' $< > $@
	grep -q '^  SEED_RUN: true;' $@

$(MODEL_BUILD)/stq_messages.m $(MODEL_BUILD)/stq_pipeline.m: $(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
