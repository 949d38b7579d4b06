# Lane and workload rates of the testbench at every accepted extractor count

RATES_DIR     = $(BUILD_DIR)/rates
RATES_MISSES ?= tests/rates_misses.txt
RATES_TIMEOUT ?= 300
RATES_RUNS    = $(foreach n,4 5 6 7 8,lone-$(n)) $(foreach n,4 5 6,workload6-$(n)) $(foreach n,4 5 6 7 8,lone_bank-$(n))

.PHONY: rates

# Each run writes its log and summary line and never stops make, so that every run is seen.
# A run that fails and is not listed, a listed run that passes, and a log without a verdict
# fail the target.
rates: $(addprefix $(RATES_DIR)/,$(addsuffix .summary,$(RATES_RUNS)))
	@python3 scripts/bench_rates.py judge --misses $(RATES_MISSES) --dir $(RATES_DIR) $(RATES_RUNS)

$(RATES_DIR)/%.summary: FORCE
	@mkdir -p $(RATES_DIR)
	@rm -f $@ $(RATES_DIR)/$*.log
	@python3 scripts/bench_rates.py files --design $(DESIGN_JSON) --run $(word 1,$(subst -, ,$*)) \
	  --extractors $(word 2,$(subst -, ,$*)) > $(RATES_DIR)/$*.f
	@timeout $(RATES_TIMEOUT) $(call run_sim,$(RATES_DIR)/$*.f,$(BENCH_TOP),$(RATES_DIR)/$*.log); status=$$?; \
	  python3 scripts/bench_rates.py summary --run $(word 1,$(subst -, ,$*)) --extractors $(word 2,$(subst -, ,$*)) \
	    --log $(RATES_DIR)/$*.log --status $$status > $@
