# Release 2.1: LAST_DROPPED as a metal-only change on release 2.0's final layout (doc/eco2.rst)
#
# Release 2.0 is rebuilt in its own tree of sources (make release-2.0), and its final DEF must be
# run 032's byte for byte. The change uses 2.0's spare cells and wires alone.

ECO2_START    = $(BUILD_DIR)/release/2.0/build
ECO2_DIR      = $(BUILD_DIR)/eco2
ECO2_PNR_DIR  = $(ECO2_DIR)/pnr
ECO2_CELLS    = $(ECO2_PNR_DIR)/cells.tcl
ECO2_START_DB = $(ECO2_START)/pnr/10_final.odb

FINAL_DB     := $(ECO2_PNR_DIR)/12_eco2_final.odb
FINAL_CHAINS := $(ECO2_PNR_DIR)/chains.txt

.PHONY: eco2-start eco2-cells eco2

# make release-2.0 builds 2.0 in its tree when its final DEF is missing; the DEF's hash is
# checked on every call. make release-2.0 itself brings the tree up to date.
eco2-start:
	@test -f $(ECO2_START)/final/$(TOP).def || $(MAKE) --no-print-directory release-2.0
	@cd $(BUILD_DIR)/release/2.0/tree && grep -F '  build/final/$(TOP).def' $(abspath release/2.0/final.sha256) \
	  | sha256sum -c --quiet || { echo "FAIL eco2-start: $(ECO2_START)/final/$(TOP).def is not 2.0's final DEF"; exit 1; }

$(ECO2_CELLS): scripts/eco2_patch.py eco2-start
	@mkdir -p $(@D)
	python3 scripts/eco2_patch.py --netlist $(ECO2_START)/final/$(TOP).v --out $@.part \
	  --summary $(ECO2_PNR_DIR)/cells.summary.txt > /dev/null
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

eco2-cells: $(ECO2_CELLS)

$(ECO2_PNR_DIR)/eco2.sha: $(ECO2_CELLS) $(TECH_TCL) FORCE
	$(call update_stamp,$@,$(ECO2_START_DB) $(ECO2_START)/pnr/9_eco.spef $(ECO2_CELLS) $(TECH_TCL) $(SDC_FILE) \
	  flow/eco2.tcl flow/reports.tcl flow/extract.tcl $(BLOCK_SETUP) $(ECO2_START)/pnr/4_scan_stitch.chains.txt,)

eco2: $(FINAL_DIR)/$(TOP).def

$(FINAL_DIR)/$(TOP).def: $(ECO2_PNR_DIR)/eco2.sha | $(TECH_TCL)
	@mkdir -p $(FINAL_DIR)
	ECO2_START_DB=$(ECO2_START_DB) ECO2_START_SPEF=$(ECO2_START)/pnr/9_eco.spef ECO2_CELLS=$(ECO2_CELLS) \
	  ECO2_PNR_DIR=$(ECO2_PNR_DIR) ECO2_FINAL_DIR=$(FINAL_DIR) ECO2_CHAINS_IN=$(ECO2_START)/pnr/4_scan_stitch.chains.txt \
	  $(call run_layout,flow/eco2.tcl,$(ECO2_PNR_DIR)/eco2.log) || { tail -5 $(ECO2_PNR_DIR)/eco2.log; exit 1; }
	@cat $(ECO2_PNR_DIR)/eco2.summary.txt | grep -v ' on clknet\| joins chain'

# Stage slack of 2.1: 2.0's synthesis and stages, and the ECO stage's reading of the routed layout
SYNTH_RESULTS_DIR := $(ECO2_START)/synth
CORRELATE_PNR     := $(ECO2_START)/pnr
CORRELATE_ECO     := $(ECO2_PNR_DIR)/eco2.summary.txt
HANDOFF_CHAINS    := $(FINAL_CHAINS)
HANDOFF_DB        := $(FINAL_DB)

# Picture of 2.1's layout with the spares that the change uses marked
.PHONY: eco2-figure
eco2-figure: doc/figures/eco2_spares.png

doc/figures/eco2_spares.png: $(HANDOFF_DIR)/$(TOP)_spares.txt flow/picture_eco1.tcl | $(TECH_TCL)
	@mkdir -p doc/figures
	grep '^spare_.* used$$' $< | cut -d' ' -f1 > $(ECO2_PNR_DIR)/used_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_CELLS=$(ECO2_PNR_DIR)/used_cells.txt \
	  PICTURE_FILE=$(ECO2_PNR_DIR)/used_full.png PICTURE_MARKS=$(ECO2_PNR_DIR)/used_marks.txt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture_eco1.tcl > $(ECO2_PNR_DIR)/used_picture.log 2>&1 \
	  || { tail -5 $(ECO2_PNR_DIR)/used_picture.log; exit 1; }
	convert $(ECO2_PNR_DIR)/used_full.png -fill red -stroke red -draw "$$(cat $(ECO2_PNR_DIR)/used_marks.txt)" -resize 1000x -colors 64 $@

# 2.1's final layout is checked as a layout after a metal-only change: its used spares drive
# loads, and only the free ones must stay tied off.
FLOORPLAN_OPTIONS ?= --after-change
