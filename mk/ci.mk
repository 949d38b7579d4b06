# Continuous integration and the project's own layout checks

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/mazurka_ofd.toml
THREADS        ?= 8
CI_DIR         ?= $(or $(BUILD_DIR),build)/ci

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
CELL_LIBS      = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*)))
MACRO_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_DIR     ?= build/synth
PNR_DIR       ?= build/pnr
TECH_TCL      ?= build/tech/tech.tcl
SYNTH_NETLIST ?= $(SYNTH_DIR)/mazurka_ofd.v
GPLACE_DEF    ?= $(PNR_DIR)/4_spares.def
PLACED_DEF    ?= $(PNR_DIR)/5_detail_place.def
FLOORPLAN_SETTINGS ?= $(TECH_TCL) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl

# The bench passes and the RTL is frozen, so its mutants and coverage run too.
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci bench early equiv equiv-synth equiv-synth-proof check-placed check-floorplan test-checks FORCE

# The whole CI sequence, stopping at the first failure
ci:
	$(MAKE) test-checks
	$(MAKE) test-correlate
	$(MAKE) test-synth-aim
	$(MAKE) test-tech-clocks
	$(MAKE) test-router-stop
	$(MAKE) test-trace-spare
	$(MAKE) bench
	$(MAKE) rates
	$(MAKE) test-queue
	$(MAKE) equiv-synth
	$(MAKE) gplace
	$(MAKE) -j2 check-placed PLACED_DEF=$(GPLACE_DEF)
	$(MAKE) equiv PLACED_DEF=$(GPLACE_DEF)
	$(MAKE) early PLACED_DEF=$(GPLACE_DEF)
	$(MAKE) check-floorplan PLACED_DEF=$(GPLACE_DEF) FLOORPLAN_OPTIONS=--global-placement
	$(MAKE) test-release-tree RELEASE=2.1
	$(MAKE) test-release-tree RELEASE=2.0
	$(MAKE) test-release-tree
	$(MAKE) release-ci

# The set-up must refuse constraints that clock a port slower than the design description.
TECH_CLOCKS_DIR = $(CI_DIR)/tech_bad_period

.PHONY: test-tech-clocks

test-tech-clocks:
	@mkdir -p $(TECH_CLOCKS_DIR)
	@if python3 flow/techsetup.py --design $(DESIGN_JSON) --sdc tests/cases/tech_bad_period.sdc --out $(TECH_CLOCKS_DIR) \
	  > $(TECH_CLOCKS_DIR)/log 2>&1; then echo "$@: the bad case passes"; exit 1; fi
	@grep -q '^techsetup: .*clocks feed_clk at 1267 ps, longer than the 943 ps' $(TECH_CLOCKS_DIR)/log \
	  || { echo "$@: the bad case fails for another reason"; cat $(TECH_CLOCKS_DIR)/log; exit 1; }
	@echo "$@: $$(cat $(TECH_CLOCKS_DIR)/log)"

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(CI_DIR)/bench

early:
	@test -f $(PLACED_DEF) || { echo "early: no placed DEF at $(PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early

# Equivalence of the placed netlist with the RTL
RTL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_LIBS  = $(CELL_LIBS)
EQUIV_MACRO_LIBS = $(MACRO_LIBS)
EQUIV_NETLIST = $(CI_DIR)/placed_netlist.v

include tools/equiv.mk

equiv: $(EQUIV_DIR)/in/ref.v
	@test -f $(PLACED_DEF) || { echo "equiv: no placed DEF at $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(CI_DIR)
	NETLIST_DEF=$(PLACED_DEF) NETLIST_LEFS="$(PLACED_LEFS)" NETLIST_OUT=$(EQUIV_NETLIST) \
	  $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(CI_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(CI_DIR)/write_netlist.log; exit 1; }
	$(call equiv_proof,$(EQUIV_NETLIST))

# Equivalence of release 2.1's synthesis with its RTL. The metal-only change is proved against
# this netlist at sign-off, register by register.
equiv-synth: synth
	$(MAKE) equiv-synth-proof EQUIV_DIR=$(CI_DIR)/equiv-synth EQUIV_REF_PORTS=

equiv-synth-proof: $(EQUIV_DIR)/in/ref.v
	@$(call equiv_proof,$(NETLIST))

# Constraints, macros and supplies of the placed design, once for each mode
PLACED_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PLACED_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
OPENROAD_CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit

# The two modes run side by side, so each gets half the threads.
check-placed: $(CI_DIR)/check_placed_func.done $(CI_DIR)/check_placed_shift.done

$(CI_DIR)/check_placed_%.done: FORCE
	@test -f $(PLACED_DEF) || { echo "check-placed: no placed DEF at $(PLACED_DEF)"; exit 1; }
	@mkdir -p $(CI_DIR)
	@CHECK_DEF=$(PLACED_DEF) CHECK_SDC=constraints/$*.sdc CHECK_MODE=$* \
	  CHECK_FREE_PORTS="$(if $(filter shift,$*),scan_en)" CHECK_LEFS="$(PLACED_LEFS)" CHECK_LIBS="$(PLACED_LIBS)" \
	  openroad -no_init -no_splash -threads $(shell echo $$(( ($(THREADS) + 1) / 2 ))) -exit scripts/check_placed.tcl \
	  > $(CI_DIR)/check_placed_$*.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CI_DIR)/check_placed_$*.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(CI_DIR)/check_placed_$*.log; exit 1; fi
	@touch $@

# Floorplan and scan targets
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py

check-floorplan:
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --synth $(SYNTH_NETLIST) $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) \
	  $(FLOORPLAN_OPTIONS)

# Each bad case must fail the check that its name gives, and the good case must pass.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_bad_*.def)
PLACED_CASES    = placed_bad_supply:supplies placed_bad_macro:macros placed_good+placed_bad:sdc_matches \
                  placed_good+placed_bad:endpoints
CASE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CASE_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FLOORPLAN_GOOD_CHECKS = aspect,tables,rings,keepouts,pins,layers,scan,spares,clock_pin

test-checks:
	@mkdir -p $(CI_DIR)/cases
	$(FLOORPLAN_CHECK) --def tests/cases/floorplan_good.def --settings tests/cases/floorplan_good_settings.tcl \
	  --only $(FLOORPLAN_GOOD_CHECKS) > $(CI_DIR)/cases/floorplan_good.log \
	  || { cat $(CI_DIR)/cases/floorplan_good.log; echo "test-checks: the good floorplan case fails"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  check=$$(basename $$case .def | cut -d_ -f3); \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  log=$(CI_DIR)/cases/$$(basename $$case .def).log; \
	  if $(FLOORPLAN_CHECK) --def $$case --settings tests/cases/floorplan_good_settings.tcl --only $$check > $$log; then \
	    echo "test-checks: $$case passes"; exit 1; fi; \
	  grep -q "^$$expected:" $$log || { echo "test-checks: $$case does not give $$expected"; cat $$log; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^$$expected:" $$log)"; \
	done
	@log=$(CI_DIR)/cases/floorplan_bad_spares_after_change.log; \
	if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad_spares_float.def --settings tests/cases/floorplan_good_settings.tcl \
	  --only spares --after-change > $$log; then echo "test-checks: a floating spare input passes after a change"; exit 1; fi; \
	grep -q "^FAIL spares_ties" $$log || { cat $$log; exit 1; }; \
	echo "tests/cases/floorplan_bad_spares_float.def after a change: $$(grep -m1 '^FAIL spares_ties' $$log)"
	@log=$(CI_DIR)/cases/floorplan_bad_layers.log; \
	if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_good.def --settings tests/cases/floorplan_bad_layers_settings.tcl \
	  --only layers > $$log; then echo "test-checks: the bad layer settings pass"; exit 1; fi; \
	grep -q "^FAIL layers_setting" $$log || { cat $$log; exit 1; }; \
	echo "tests/cases/floorplan_bad_layers_settings.tcl: $$(grep -m1 '^FAIL' $$log)"
	CHECK_DEF=tests/cases/placed_good.def CHECK_SDC=tests/cases/placed_good.sdc CHECK_MODE=func CHECK_MACRO_COUNT=1 \
	  CHECK_LEFS="$(CASE_LEFS)" CHECK_LIBS="$(CASE_LIBS)" \
	  $(OPENROAD_CHECK) scripts/check_placed.tcl > $(CI_DIR)/cases/placed_good.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(CI_DIR)/cases/placed_good.log; echo "test-checks: the good placed case fails"; exit 1; }
	@for case in $(PLACED_CASES); do \
	  files=$${case%%:*}; check=$${case##*:}; def=$${files%%+*}; sdc=$${files##*+}; \
	  [ "$$sdc" = "$$files" ] && sdc=placed_good; \
	  log=$(CI_DIR)/cases/$$def-$$sdc.log; \
	  if CHECK_DEF=tests/cases/$$def.def CHECK_SDC=tests/cases/$$sdc.sdc CHECK_MODE=func CHECK_MACRO_COUNT=1 \
	    CHECK_LEFS="$(CASE_LEFS)" CHECK_LIBS="$(CASE_LIBS)" \
	    $(OPENROAD_CHECK) scripts/check_placed.tcl > $$log 2>&1; then \
	    echo "test-checks: $$def with $$sdc passes"; exit 1; fi; \
	  grep -q "^FAIL $$check/" $$log || { echo "test-checks: $$def with $$sdc fails for another reason"; cat $$log; exit 1; }; \
	  echo "$$def with $$sdc: $$(grep -m1 "^FAIL $$check/" $$log)"; \
	done
	@echo "test-checks: every bad case was caught"

# Whole sign-off of the level: release 2.1's layout through GDS, the synthesis of its RTL that
# sign-off's equivalence check compares with, the sign-off command and the project's own checks
# Every step runs even after a failure, so one pass lists all that is open; the target then fails.
# Releases 1.0 and 1.1 are signed off by make release-signoff (mk/release.mk).
SIGNOFF_JOBS ?= 4
FINAL_DEF     = $(or $(FINAL_DIR),build/final)/mazurka_ofd.def
FINAL_DB     ?= $(PNR_DIR)/10_final.odb
FINAL_CHAINS ?= $(PNR_DIR)/4_scan_stitch.chains.txt
SIGNOFF_OUT   = $(BUILD_DIR)/signoff/mazurka_ofd

# SIGNOFF_RECORD=1 has the run write its line into runs/signoff.csv.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-own

signoff:
	$(MAKE) gds synth
	@status=0; mkdir -p $(BUILD_DIR)/signoff; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(MAKE) signoff-own || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: open items remain"; fi; exit $$status

# The project's own checks of the final layout
signoff-own:
	@status=0; \
	$(MAKE) clocks || status=1; \
	$(MAKE) test-clock-slew || status=1; \
	$(MAKE) correlate CORRELATE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  SIGNOFF_SETUP=$(SIGNOFF_OUT)/timing/func/SS/setup.rpt || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) scan-sim SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(FINAL_CHAINS) || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) slvt-share SLVT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) ir-sources IR_DEF=$(FINAL_DEF) || status=1; \
	exit $$status
