# Scan shift, reset, SLVT share and IR feed points, beside the sign-off command

CHECKS_DIR   ?= $(or $(BUILD_DIR),build)/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR      ?= build/pnr
PLACED_DEF   ?= $(PNR_DIR)/5_detail_place.def

include tools/checks.mk

.PHONY: own-checks scan-sim reset-check slvt-share ir-sources
.PHONY: test-own-checks test-scan-sim test-reset-check test-slvt-share test-ir-sources test-router-stop test-trace-spare

own-checks: scan-sim reset-check slvt-share ir-sources

# Prints the check lines of a log and fails with the run: $(1) log
define check_lines
status=$$?; grep -E '^(PASS|FAIL)' $(1); \
  if [ $$status -ne 0 ]; then grep -m3 -E '^(ERROR|error)' $(1); exit 1; fi
endef

# Runs a bad case that must fail with the given line: $(1) command, $(2) log, $(3) expected line
define expect_failure
@if $(1) > $(2) 2>&1; then echo "$@: the bad case passes"; exit 1; fi; \
  grep -q -E '$(3)' $(2) || { echo "$@: the bad case fails for another reason"; tail -5 $(2); exit 1; }; \
  echo "$@: $$(grep -m1 -E '$(3)' $(2))"
endef

# Cell models
CELL_MODELS  = $(CHECKS_DIR)/models/cells.v
MACRO_MODELS = rtl/sim/fakeram7_2048x39.sv rtl/sim/fakeregfile_128x64.sv

$(CELL_MODELS): scripts/gate_models.py
	@mkdir -p $(dir $@)
	python3 scripts/gate_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# Scan shift
# Both clocks at the shift period, from the detailed placement unless SCAN_DB names another database.
SCAN_DB     ?= $(PNR_DIR)/5_detail_place.odb
SCAN_CHAINS ?= $(PNR_DIR)/4_scan_stitch.chains.txt
SCAN_DIR     = $(CHECKS_DIR)/scan
SCAN_CUT     = 5

$(SCAN_DIR)/netlist.sha: $(SCAN_DB) FORCE
	$(call update_stamp,$@,$(SCAN_DB) scripts/write_scan_netlist.tcl,$(SCAN_DB))

$(SCAN_DIR)/netlist.v: $(SCAN_DIR)/netlist.sha
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ $(call run_layout,scripts/write_scan_netlist.tcl,$(SCAN_DIR)/netlist.log) \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

# $(1) folder, $(2) netlist
define scan_files
printf '%s\n' $(1)/scan_chains_pkg.sv $(CELL_MODELS) $(MACRO_MODELS) $(2) tb/scan/tb_scan_shift.sv > $(1)/files.f
endef

scan-sim: $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(CELL_MODELS)
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/scan_chains_pkg.sv
	@$(call scan_files,$(SCAN_DIR),$(SCAN_DIR)/netlist.v)
	@$(call run_check_sim,$(SCAN_DIR)/files.f,tb_scan_shift,$(SCAN_DIR)/sim.log); $(call check_lines,$(SCAN_DIR)/sim.log)

test-scan-sim: $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/cut
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/cut/scan_chains_pkg.sv \
	  --netlist $(SCAN_DIR)/netlist.v --cut $(SCAN_CUT) --cut-out $(SCAN_DIR)/cut/netlist.v
	@$(call scan_files,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/netlist.v)
	$(call expect_failure,$(call run_check_sim,$(SCAN_DIR)/cut/files.f,tb_scan_shift,$(SCAN_DIR)/cut/sim.log),$(SCAN_DIR)/cut/sim.log,^FAIL chain_$(SCAN_CUT):)

# Reset
# The RTL, and the synthesized netlist with the kit's cells, from an unknown start state.
RESET_DIR     = $(CHECKS_DIR)/reset
RESET_NETLIST ?= $(NETLIST)
RESET_BAD     = tests/cases/reset_bad_merger.patch

# $(1) list, $(2) sources
define reset_files
printf '%s\n' $(2) $(filter-out $(MACRO_MODELS),$(sort $(wildcard rtl/sim/*.sv))) $(MACRO_MODELS) tb/reset/tb_reset_check.sv > $(1)
endef

reset-check: $(RESET_NETLIST) $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@$(call reset_files,$(RESET_DIR)/rtl.f,$(RTL_FILES))
	@echo "reset-check: RTL"
	@$(call run_check_sim,$(RESET_DIR)/rtl.f,tb_reset_check,$(RESET_DIR)/rtl.log); $(call check_lines,$(RESET_DIR)/rtl.log)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST) tb/reset/tb_reset_check.sv > $(RESET_DIR)/netlist.f
	@echo "reset-check: $(RESET_NETLIST)"
	@$(call run_check_sim,$(RESET_DIR)/netlist.f,tb_reset_check,$(RESET_DIR)/netlist.log); $(call check_lines,$(RESET_DIR)/netlist.log)

test-reset-check: $(RESET_BAD)
	@rm -rf $(RESET_DIR)/bad
	@mkdir -p $(RESET_DIR)/bad
	cp -r rtl $(RESET_DIR)/bad/
	patch -s -p1 -d $(RESET_DIR)/bad < $(RESET_BAD)
	@$(call reset_files,$(RESET_DIR)/bad/files.f,$(addprefix $(RESET_DIR)/bad/,$(RTL_FILES)))
	$(call expect_failure,$(call run_check_sim,$(RESET_DIR)/bad/files.f,tb_reset_check,$(RESET_DIR)/bad/sim.log),$(RESET_DIR)/bad/sim.log,^FAIL reset_)

# SLVT share
SLVT_DEF   ?= $(PLACED_DEF)
SLVT_CHECK  = python3 scripts/check_slvt_share.py --def $(SLVT_DEF)

slvt-share:
	$(SLVT_CHECK)

test-slvt-share:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$(SLVT_CHECK) --limit-pct 1,$(CHECKS_DIR)/slvt_bad_limit.log,^FAIL slvt_share:)

# IR feed points
# The fragment goes under [power] in signoff/mazurka_ofd.toml, pasted by hand.
IR_DEF ?= $(PLACED_DEF)
IR_DIR  = $(CHECKS_DIR)/ir

ir-sources:
	@mkdir -p $(IR_DIR)
	python3 scripts/ir_sources.py --def $(IR_DEF) --out $(IR_DIR)/sources.toml --summary $(IR_DIR)/summary.txt
	@cat $(IR_DIR)/summary.txt

test-ir-sources:
	@mkdir -p $(IR_DIR)
	$(call expect_failure,python3 scripts/ir_sources.py --def tests/cases/ir_bad_no_vss.def --out $(IR_DIR)/bad.toml,$(IR_DIR)/bad.log,^FAIL straps_VSS:)

# Router violations
# The router leaves an empty report when nothing is left, and every routing stage stops on this check.
ROUTER_DIR   = $(CHECKS_DIR)/router
ROUTER_CHECK = python3 scripts/router_violations.py

test-router-stop:
	@mkdir -p $(ROUTER_DIR)
	@: > $(ROUTER_DIR)/clean.drc.rpt
	@rm -f $(ROUTER_DIR)/absent.drc.rpt
	$(ROUTER_CHECK) $(ROUTER_DIR)/clean.drc.rpt
	$(call expect_failure,$(ROUTER_CHECK) tests/cases/router_bad.drc.rpt,$(ROUTER_DIR)/bad.log,^FAIL router: router_bad 2 violations)
	$(call expect_failure,$(ROUTER_CHECK) tests/cases/router_garbled.drc.rpt,$(ROUTER_DIR)/garbled.log,^FAIL router: router_garbled report unreadable at line 6)
	$(call expect_failure,$(ROUTER_CHECK) $(ROUTER_DIR)/absent.drc.rpt,$(ROUTER_DIR)/absent.log,^FAIL router: absent report missing)

# Spare flops on the scan chains
# The cases read the cell LEFs that the hand-off's chain trace reads. The bad case must fail on
# the spare alone, so its chain keeps the length and last flop of the stitch report.
TRACE_DIR   = $(CHECKS_DIR)/trace
TRACE_CHECK = python3 scripts/trace_scan_chains.py --lef $(HANDOFF_CELL_LEFS) --stitch-report tests/cases/trace_stitch.chains.txt

test-trace-spare:
	@mkdir -p $(TRACE_DIR)
	@$(TRACE_CHECK) --def tests/cases/trace_good.def --out $(TRACE_DIR)/good.txt > $(TRACE_DIR)/good.log 2>&1; $(call check_lines,$(TRACE_DIR)/good.log)
	$(call expect_failure,$(TRACE_CHECK) --def tests/cases/trace_bad_spare.def --out $(TRACE_DIR)/bad.txt,$(TRACE_DIR)/bad.log,^FAIL spares:)
	@! grep '^FAIL' $(TRACE_DIR)/bad.log | grep -v '^FAIL spares:' || { echo "$@: the bad case fails other checks too"; exit 1; }

test-own-checks: test-scan-sim test-reset-check test-slvt-share test-ir-sources test-router-stop test-trace-spare
	@echo "test-own-checks: every bad case was caught"
