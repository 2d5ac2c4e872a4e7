# Reference model checks and the protocol models, outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS = -O2 -mcx16
MODEL_BUILD = $(BUILD)/model
MODEL_LIMIT = 300
MURPHI_MODELS = mcf_messages mcf_pipeline

.PHONY: model model-self-test model-workload $(MURPHI_MODELS:%=model-%)

model: model-self-test model-workload $(MURPHI_MODELS:%=model-%)

model-self-test:
	python3 model/mcf_model.py --self-test

model-workload:
	python3 model/mcf_model.py --workload --seed 1

# Each checker must end within MODEL_LIMIT seconds and report no error
$(MURPHI_MODELS:%=model-%): model-%: model/murphi/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "checking $*, log in $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -A1 -E 'error trace for the error|No error found|errors? found' $(MODEL_BUILD)/$*.log | grep -v -- '--' | head -4; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	echo "$* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$* ran past $(MODEL_LIMIT) s"; fi; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
