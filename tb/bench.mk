# Coverage targets of the bench, included by the Makefile

.PHONY: $(LEVELS:%=coverage-%) $(LEVELS:%=function-%)

# Bench and coverage of one level
$(LEVELS:%=coverage-%): coverage-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS),coverage --out $(BUILD)/signoff_$*_coverage

# Bench, coverage and mutants of one level in one run, so that the bench runs once
$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS),coverage,mutants --out $(BUILD)/signoff_$*_function
