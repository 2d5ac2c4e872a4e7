# Reference model checks and the protocol models, outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS = -O2 -mcx16
MODEL_BUILD = $(BUILD)/model
MODEL_LIMIT = 300
MURPHI_MODELS = mcf_messages mcf_pipeline

.PHONY: model model-self-test model-workload $(MURPHI_MODELS:%=model-%)

model: model-self-test model-workload $(MURPHI_MODELS:%=model-%) model-counterexamples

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

# Each rule turned off, or a table cut below its need, must give its counterexample
MODEL_VARIANTS = \
    mcf_messages:INVALIDATE_WAITS_FOR_QUEUE:a_looked-up_way_holds_its_line \
    mcf_messages:INVALIDATE_SAME_VALUE:data_of_an_old_picture_delivered \
    mcf_messages:AXI_RESET_WITH_CORE:beat_for_an_entry_with_no_read \
    mcf_messages:MISS_USES_DESCRIPTOR_BASE:data_of_another_line_delivered \
    mcf_messages:FILL_HOLD:data_of_another_line_delivered \
    mcf_pipeline:TAG_BYPASS:one_miss_entry_per_line \
    mcf_pipeline:VICTIM_BYPASS:a_looked-up_way_holds_its_line \
    mcf_pipeline:LOCK_BYPASS:a_locked_line_is_evicted \
    mcf_pipeline:SECOND_LOCK_BYPASS:a_locked_line_is_evicted \
    mcf_pipeline:FILL_HOLD:read_returns_another_line \
    mcf_pipeline:PLACE_HOLD:read_returns_another_line \
    mcf_pipeline:RELEASE_DURING_READ:liveness_property \
    mcf_pipeline:FILL_SLOTS:liveness_property \
    mcf_pipeline:LOCK_LIMIT:lock_count_overflow

.PHONY: model-counterexamples

model-counterexamples:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variants
	@failed=0; \
	for variant in $(MODEL_VARIANTS); do \
	    model=$${variant%%:*}; rest=$${variant#*:}; rules=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr _ ' '); \
	    name=$$model-$$(echo $$rules | tr , -); \
	    cp model/murphi/$$model.m $(MODEL_BUILD)/variants/$$name.m; \
	    for rule in $$(echo $$rules | tr , ' '); do \
	        if [ $$rule = LOCK_LIMIT ]; then \
	            sed -i "s/^\( *LOCK_LIMIT:\) QUEUE;/\1 QUEUE - 1;/" $(MODEL_BUILD)/variants/$$name.m; \
	        elif [ $$rule = FILL_SLOTS ]; then \
	            sed -i "s/^\( *FILL_SLOTS:\) 3;/\1 2;/" $(MODEL_BUILD)/variants/$$name.m; \
	        else \
	            sed -i "s/^\( *$$rule:\) true;/\1 false;/" $(MODEL_BUILD)/variants/$$name.m; \
	        fi; \
	    done; \
	    if cmp -s model/murphi/$$model.m $(MODEL_BUILD)/variants/$$name.m; then \
	        echo "FAIL $$name: the rule was not found"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(RUMUR) --quiet --threads $(THREADS) --output $(MODEL_BUILD)/variants/$$name.c $(MODEL_BUILD)/variants/$$name.m && \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/variants/$$name $(MODEL_BUILD)/variants/$$name.c -lpthread && \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/variants/$$name > $(MODEL_BUILD)/variants/$$name.log 2>&1; \
	    if grep -q "$$expected" $(MODEL_BUILD)/variants/$$name.log; then \
	        echo "PASS $$name: $$expected"; \
	    else \
	        echo "FAIL $$name: no \"$$expected\""; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
