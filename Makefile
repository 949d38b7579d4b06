# Mazurka-OFD build

THREADS ?= 8
BUILD_DIR ?= build
BLOCK_DIR ?= block

.PHONY: all gds clocks

all: gds clocks

include tools/tools.mk
include flow/flow.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/correlate.mk
-include mk/release.mk
-include mk/rates.mk
-include mk/queue.mk

# GDS merge of the final DEF with the kit's cell layouts
gds: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  > $(FINAL_DIR)/merge_gds.log 2>&1 || { tail -5 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@tail -2 $(FINAL_DIR)/merge_gds.log

# Clock skew, insertion delay and clock slew, after the tree and on the final layout
# Skew and insertion delay are judged at the slow corner and reported at each, and slew is read
# and judged at every pin of the clock networks at each corner and in both modes. The report fails when a target is missed. SKEW_TARGET_PS and INSERTION_TARGET_PS
# override the plan's targets.
SKEW_TARGET_PS ?= 30
INSERTION_TARGET_PS ?= 300

# $(1) DEF, $(2) report, $(3) log prefix
define clock_report
status=0; for corner in slow typical fast; do \
  CLOCK_DEF=$(1) CLOCK_OUT=$(2).$$corner CLOCK_CORNER=$$corner \
  CLOCK_SKEW_TARGET=$(SKEW_TARGET_PS) CLOCK_INSERTION_TARGET=$(INSERTION_TARGET_PS) \
  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/clock_report.tcl > $(3).$$corner.log 2>&1 \
    || { status=1; test -s $(2).$$corner || { tail -5 $(3).$$corner.log; rm -f $(2).$$corner; }; }; \
done; cat $(2).slow $(2).typical $(2).fast > $(2).part 2>/dev/null; rm -f $(2).slow $(2).typical $(2).fast; cat $(2).part; \
if [ $$status -eq 0 ]; then mv $(2).part $(2); else exit 1; fi
endef

clocks: $(FINAL_DIR)/$(TOP).clocks.txt

# The clock stage also reports the tree.
cts: $(PNR_DIR)/6_cts.clocks.txt

$(PNR_DIR)/6_cts.clocks.txt: $(PNR_DIR)/6_cts.odb scripts/clock_report.tcl
	@$(call clock_report,$(PNR_DIR)/6_cts.def,$@,$(PNR_DIR)/6_cts.clocks)

$(FINAL_DIR)/$(TOP).clocks.txt: $(FINAL_DIR)/$(TOP).def scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc
	@$(call clock_report,$<,$@,$(FINAL_DIR)/clocks)

# A clock-path limit of 10 ps, far under any tree's slew, must fail the report at the slow corner.
.PHONY: test-clock-slew
test-clock-slew: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(FINAL_DIR)/bad_slew
	sed 's/^set_max_transition 75 -clock_path/set_max_transition 10 -clock_path/' constraints/func.sdc > $(FINAL_DIR)/bad_slew/func.sdc
	@grep -q '^set_max_transition 10 -clock_path' $(FINAL_DIR)/bad_slew/func.sdc || { echo "$@: no clock-path limit to lower"; exit 1; }
	$(call expect_failure,CLOCK_DEF=$< CLOCK_OUT=$(FINAL_DIR)/bad_slew/report CLOCK_CORNER=slow CLOCK_MODES="func $(FINAL_DIR)/bad_slew/func.sdc" \
	  CLOCK_SKEW_TARGET=1000 CLOCK_INSERTION_TARGET=1000 \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/clock_report.tcl,$(FINAL_DIR)/bad_slew/report.log,clock slew.*limit 10 ps.*FAIL)
