# Unit bench of the crossbar and the tables, several seeds of every scenario

QUEUE_DIR       = $(BUILD_DIR)/queue
QUEUE_SEEDS    ?= 1 2 3 4 5 6 7 8
QUEUE_TIMEOUT  ?= 120
QUEUE_PLUSARGS  = +adaptive=1 +length=600
QUEUE_MODELS    = rtl/sim/ICGx2_ASAP7_75t_L.sv rtl/sim/fakeram7_2048x39.sv
QUEUE_BENCH     = tb/queue/tb_queue.sv

# Runs are named scenarioS-seedN. A name ending in -reset adds a feed reset while the queues hold words.
QUEUE_RUNS = $(foreach scenario,0 1 2 3 4 5,$(foreach seed,$(QUEUE_SEEDS),scenario$(scenario)-seed$(seed))) \
             scenario1-seed1-reset scenario1-seed2-reset

queue_words    = $(subst -, ,$(1))
queue_plusargs = +scenario=$(patsubst scenario%,%,$(word 1,$(call queue_words,$(1)))) \
                 +seed=$(patsubst seed%,%,$(word 2,$(call queue_words,$(1)))) \
                 $(if $(filter reset,$(word 3,$(call queue_words,$(1)))),+midreset=4) $(QUEUE_PLUSARGS)

.PHONY: test-queue

# Each run keeps its log and exit status and never stops make, so that every run is seen. A run
# that exits with an error, or whose log has no BENCH PASS, fails the target.
test-queue: $(addprefix $(QUEUE_DIR)/,$(addsuffix .status,$(QUEUE_RUNS)))
	@failed=0; \
	for run in $(QUEUE_RUNS); do \
	  log=$(QUEUE_DIR)/$$run.log; status=$$(cat $(QUEUE_DIR)/$$run.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] && grep -q -x 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "$$run: FAIL, exit status $$status"; \
	  grep -m3 -E '^(ERROR|BENCH FAIL)' $$log 2>/dev/null || echo "  no verdict in $$log"; \
	done; \
	grep -h '^worst case' $(QUEUE_DIR)/scenario3-seed$(firstword $(QUEUE_SEEDS)).log 2>/dev/null; \
	echo "test-queue: $(words $(QUEUE_RUNS)) runs, $$failed failed"; \
	test $$failed -eq 0

$(QUEUE_DIR)/%.status: FORCE
	@mkdir -p $(QUEUE_DIR)
	@rm -f $@ $(QUEUE_DIR)/$*.log
	@printf '%s\n' $(RTL_FILES) $(QUEUE_MODELS) $(QUEUE_BENCH) $(call queue_plusargs,$*) > $(QUEUE_DIR)/$*.f
	@timeout $(QUEUE_TIMEOUT) $(call run_sim,$(QUEUE_DIR)/$*.f,tb_queue,$(QUEUE_DIR)/$*.log); echo $$? > $@
