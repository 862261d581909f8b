MODEL_DIR ?= build/models
MODELS = slots pipeline
MODEL_THREADS ?= 4

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

# the verifier stops with an error status on any failed property
$(MODEL_DIR)/%.log: models/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 300 $(MODEL_DIR)/$* > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E 'states,|cover' $@
