# Hand-off views for chip integration

# The root Makefile sets FINAL_DIR after the includes, and the rules below need it now.
FINAL_DIR ?= $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CHAINS ?= $(PNR_DIR)/4_scan_stitch.chains.txt
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
export HANDOFF_DIR
# The layout tool reads the final database: the flow's, or a change's (mk/eco2.mk).
HANDOFF_DB ?= $(PNR_DIR)/10_final.odb
export HANDOFF_DB

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), \
  .gds .v .lef _SS.lib _TT.lib _FF.lib _SS.spef _FF.spef $(HANDOFF_RUNS:%=_%.sdc) _scan_chains.txt _spares.txt)
HANDOFF_FIGURES := $(HANDOFF_RUNS:%=$(HANDOFF_WORK)/timing_%.txt)
HANDOFF_CHECKS := $(HANDOFF_WORK)/lef_check.txt $(HANDOFF_RUNS:%=$(HANDOFF_WORK)/sdc_read_%.txt)

.PHONY: handoff lef-check

# The views depend on the final layout, so make handoff first reruns every stage whose inputs
# have changed. To take the views of an existing layout as it stands, name its final DEF and
# GDS with -o (make handoff -o build/final/mazurka_ofd.def -o build/final/mazurka_ofd.gds).
# A layout copied into another BUILD_DIR also needs its pnr/10_final.odb, which the abstract,
# parasitics and timing views read, and its pnr/4_scan_stitch.chains.txt.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS)
	@grep -h WNS $(HANDOFF_FIGURES)

# $(1) script, $(2) log
define handoff_layout
$(call run_layout,$(1),$(2)) || { tail -5 $(2); exit 1; }
endef

# Final layout and netlist
# The netlist is written together with the final DEF.
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).v $@

# Abstract
# The layout tool's abstract blocks every layer over the whole die, pins included, so the
# blockages are then cut away from every pin shape on the pin's own layer.
$(HANDOFF_WORK)/abstract.lef: $(FINAL_DIR)/$(TOP).def flow/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_LEF=$@ $(call handoff_layout,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log)

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract.lef scripts/cut_lef_pins.py
	@mkdir -p $(@D)
	python3 scripts/cut_lef_pins.py --lef $< --out $@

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
	  --stitch-report $(HANDOFF_CHAINS) --out $@

# Spare cells and the revision ties, as the final DEF places them
SPARE_GROUPS = $(shell echo 'source $(BLOCK_DIR)/setup.tcl; puts [expr {[lindex $$spare_grid 0] * [lindex $$spare_grid 1]}]' | tclsh)

$(HANDOFF_DIR)/$(TOP)_spares.txt: $(FINAL_DIR)/$(TOP).def scripts/spare_list.py $(BLOCK_DIR)/setup.tcl
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --groups $(SPARE_GROUPS) --out $@

# Parasitics, extracted from the final DEF exactly as sign-off extracts it
# The kit's rules hold a single model, so the SS and FF files carry the same parasitics.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(FINAL_DIR)/$(TOP).def flow/extract.tcl | $(TECH_TCL)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl \
	  > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# The TT runs read the SS parasitics, because the kit has one extraction model.
handoff_spef = $(HANDOFF_DIR)/$(TOP)_$(if $(filter FF,$(1)),FF,SS).spef

# Timing figures
# Each corner and mode is timed in a run of its own with the mode's constraints as they stand,
# drivers included, as sign-off times them. The run also measures the mean clock arrival at
# the registers, which the stand-alone SDC writes in.
# Functional mode is timed in openroad on the final DEF, as sign-off does. The layout tool's
# timer picks another register as the port budgets' reference, and on run 020 that read TT
# setup 1.1 ps away from sign-off. Shift mode stays with the layout tool, because openroad
# passes no clock edge through a clock gate held open by scan_en, and so left the gated
# registers untimed (TT hold 8.72 ps where sign-off reads 6.88 ps).
HANDOFF_OPENROAD_MODES := func

# $(1) mode, $(2) corner, $(3) log
handoff_timer = $(if $(filter $(1),$(HANDOFF_OPENROAD_MODES)), \
  HANDOFF_DEF=$(FINAL_DIR)/$(TOP).def openroad -threads $(THREADS) -no_init -no_splash -exit flow/handoff_timing.tcl \
    > $(3) 2>&1 || { tail -5 $(3); exit 1; }, \
  $(call handoff_layout,flow/handoff_timing.tcl,$(3)))

# $(1) mode, $(2) corner
define timing_figures
$(HANDOFF_WORK)/timing_$(1)_$(2).txt: $(call handoff_spef,$(2)) constraints/$(1).sdc $(FINAL_DIR)/$(TOP).def flow/handoff_timing.tcl | $(TECH_TCL)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1).sdc HANDOFF_FIGURES=$$@ \
	  $$(call handoff_timer,$(1),$(2),$(HANDOFF_WORK)/timing_$(1)_$(2).log)
	@grep WNS $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_figures,$(mode),$(corner)))))

# Timing views
# The timing model counts the clock port's driving cell into every arc, so the views are
# written from a copy of the functional constraints without set_driving_cell.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/func_no_driver.sdc

$(HANDOFF_VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each view is written in a run with only its own corner loaded. With several corners
# loaded, every view gets the slow clock-to-output, which hides hold misses at the top.
# $(1) corner
define timing_view
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(call handoff_spef,$(1)) $(HANDOFF_VIEW_SDC) flow/handoff_timing.tcl | $(TECH_TCL)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$(1) HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_LIB=$$@ \
	  $$(call handoff_layout,flow/handoff_timing.tcl,$(HANDOFF_WORK)/view_$(1).log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(corner))))

# Stand-alone constraints
# The mode's constraints with the mean clock arrivals of its timing run written in as numbers,
# so that they read without the sign-off command's helper.
# $(1) mode, $(2) corner
define standalone_sdc
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_WORK)/timing_$(1)_$(2).txt $(FINAL_DIR)/$(TOP).def scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py --sdc constraints/$(1).sdc --figures $(HANDOFF_WORK)/timing_$(1)_$(2).txt \
	  --def $(FINAL_DIR)/$(TOP).def --corner $(2) --out $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call standalone_sdc,$(mode),$(corner)))))

# Each stand-alone SDC is read on the netlist with the corner's libraries, in a plain openroad
# with neither SIGNOFF_HOME nor the sign-off command on the PATH. Any warning or error while it
# is read fails the check.
PLAIN_OPENROAD := $(shell command -v openroad)
PLAIN_PATH := /usr/bin:/bin

$(HANDOFF_WORK)/sdc_read_%.txt: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v scripts/read_handoff_sdc.tcl | $(TECH_TCL)
	@mkdir -p $(@D)
	@env -u SIGNOFF_HOME PATH=$(PLAIN_PATH) READ_SDC=$< READ_CORNER=$(lastword $(subst _, ,$*)) \
	  READ_NETLIST=$(HANDOFF_DIR)/$(TOP).v $(PLAIN_OPENROAD) -threads 1 -no_init -no_splash -exit \
	  scripts/read_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_read_$*.log 2>&1; status=$$?; \
	sed -n '/^reading /,$$p' $(HANDOFF_WORK)/sdc_read_$*.log > $@.part; cat $@.part; \
	if [ $$status -ne 0 ] || grep -qiE 'warning|error' $@.part || ! grep -q '^read to the end' $@.part; then \
	  echo "FAIL $(notdir $<): not read cleanly (see $(HANDOFF_WORK)/sdc_read_$*.log)"; exit 1; fi; \
	mv $@.part $@

# Picture of the final layout with the spare cells marked
.PHONY: spares-figure
spares-figure: doc/figures/spares.png

doc/figures/spares.png: $(HANDOFF_DIR)/$(TOP)_spares.txt flow/picture_eco1.tcl | $(TECH_TCL)
	@mkdir -p doc/figures $(HANDOFF_WORK)
	grep '^spare_' $< | cut -d' ' -f1 > $(HANDOFF_WORK)/spare_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_CELLS=$(HANDOFF_WORK)/spare_cells.txt \
	  PICTURE_FILE=$(HANDOFF_WORK)/spares_full.png PICTURE_MARKS=$(HANDOFF_WORK)/spares_marks.txt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture_eco1.tcl > $(HANDOFF_WORK)/spares_picture.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/spares_picture.log; exit 1; }
	convert $(HANDOFF_WORK)/spares_full.png -fill red -stroke red -draw "$$(cat $(HANDOFF_WORK)/spares_marks.txt)" -resize 1000x -colors 64 $@
