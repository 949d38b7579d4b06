# Hand-off views for chip integration

# The root Makefile sets FINAL_DIR after the includes, and the rules below need it now.
FINAL_DIR ?= $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
export HANDOFF_DIR

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), \
  .gds .v .lef _SS.lib _TT.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc _scan_chains.txt)
HANDOFF_CHECKS := $(HANDOFF_WORK)/lef_check.txt

.PHONY: handoff lef-check

# The views depend on the final layout, so make handoff first reruns every stage whose inputs
# have changed. To take the views of an existing layout as it stands, name its final DEF and
# GDS with -o (make handoff -o build/final/mazurka_ofd.def -o build/final/mazurka_ofd.gds).
# A layout copied into another BUILD_DIR also needs its pnr/10_final.odb, which the abstract,
# parasitics and timing views read, and its pnr/4_scan_stitch.chains.txt.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS)

# $(1) script, $(2) log
define handoff_layout
$(call run_layout,$(1),$(2)) || { tail -5 $(2); exit 1; }
endef

# Final layout, netlist and constraints
# The netlist is written together with the final DEF.
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).v $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).def flow/handoff_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_layout,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)

# Abstract against the final DEF
lef-check: $(HANDOFF_WORK)/lef_check.txt

$(HANDOFF_WORK)/lef_check.txt: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def scripts/check_lef.py signoff/$(TOP).limits.toml
	@mkdir -p $(@D)
	python3 scripts/check_lef.py --lef $< --def $(FINAL_DIR)/$(TOP).def --limits signoff/$(TOP).limits.toml \
	  > $@.part; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@

# Scan chains, traced in the final DEF and held to the stitch report
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_CELL_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(FINAL_DIR)/$(TOP).def scripts/trace_scan_chains.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/trace_scan_chains.py --def $< --lef $(HANDOFF_CELL_LEFS) \
	  --stitch-report $(PNR_DIR)/4_scan_stitch.chains.txt --out $@

# Parasitics, extracted from the final DEF exactly as sign-off extracts it
# The kit's rules hold a single model, so the SS and FF files carry the same parasitics.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(FINAL_DIR)/$(TOP).def flow/extract.tcl | $(TECH_TCL)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl \
	  > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# Timing views
# The timing model counts the clock port's driving cell into every arc, so the views are
# written from a copy of the functional constraints without set_driving_cell.
HANDOFF_SDC := $(HANDOFF_WORK)/func_no_driver.sdc

$(HANDOFF_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each view is written in a run with only its own corner loaded. With several corners
# loaded, every view gets the slow clock-to-output, which hides hold misses at the top.
# The TT view reads the SS parasitics, because the kit has one extraction model.
# $(1) corner, $(2) corner of its parasitics
define timing_view
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_SDC) flow/handoff_timing.tcl | $(TECH_TCL)
	HANDOFF_CORNER=$(1) HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_SDC) \
	  $$(call handoff_layout,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(1).log)
	@grep '^$(1):' $(HANDOFF_WORK)/timing_$(1).log
endef

$(eval $(call timing_view,SS,SS))
$(eval $(call timing_view,TT,SS))
$(eval $(call timing_view,FF,FF))
