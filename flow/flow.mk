# Layout flow, included by a block's Makefile after the tool layer

BLOCK_DIR ?= block
THREADS ?= 8
BUILD_DIR ?= build

# Block
# The description is design.json in the block folder, or at the repository root where the
# folder has none. Its paths are taken from the root.
DESIGN_JSON ?= $(firstword $(wildcard $(BLOCK_DIR)/design.json) design.json)
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON) 2>/dev/null)
ifndef TOP
TOP := $(call design_field,d["top"])
endif
ifndef SDC_FILE
SDC_FILE := $(call design_field,d["flow"]["sdc"][0])
endif
ifeq ($(strip $(TOP)),)
$(error $(DESIGN_JSON) gives no top)
endif
ifeq ($(strip $(SDC_FILE)),)
$(error $(DESIGN_JSON) gives no functional SDC under flow.sdc)
endif
RTL_FILES := $(call design_field," ".join(d["files"]))

BLOCK_SETUP     := $(BLOCK_DIR)/setup.tcl
BLOCK_FLOORPLAN := $(BLOCK_DIR)/floorplan.tcl
BLOCK_CLOCK     := $(BLOCK_DIR)/clock.tcl
BLOCK_ECO       := $(BLOCK_DIR)/eco.tcl

TECH_DIR := $(BUILD_DIR)/tech
SYNTH_DIR := $(BUILD_DIR)/synth
PNR_DIR := $(BUILD_DIR)/pnr
FINAL_DIR := $(BUILD_DIR)/final
NETLIST := $(SYNTH_DIR)/$(TOP).v

export THREADS TOP BLOCK_DIR TECH_DIR SYNTH_DIR PNR_DIR FINAL_DIR NETLIST SDC_FILE
export TECH_TCL := $(TECH_DIR)/tech.tcl
export SYNTH_SETTINGS := $(TECH_DIR)/synth_settings.tcl

.DELETE_ON_ERROR:
.PHONY: tech synth floorplan gplace place cts grt route eco final figures clean FORCE

# Content stamps
# A stage reruns only when the hash of its inputs changes: $(1) stamp, $(2) files, $(3) settings.
define update_stamp
@mkdir -p $(dir $(1))
@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
  if [ "$$sum" != "$$(cat $(1) 2>/dev/null)" ]; then echo $$sum > $(1); fi
endef

# Block files
$(BLOCK_DIR)/%.tcl:
	@echo "$@ is missing: a block folder holds setup.tcl, floorplan.tcl, clock.tcl and eco.tcl (BLOCK_DIR=$(BLOCK_DIR))"; exit 1

# Technology set-up, made on every run
tech: $(TECH_TCL)

$(TECH_TCL): FORCE
	@python3 flow/techsetup.py --design $(DESIGN_JSON) --out $(TECH_DIR) > /dev/null

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: $(TECH_TCL) FORCE
	$(call update_stamp,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(SYNTH_SETTINGS),$(TOP))

$(NETLIST): export RTL_FILES := $(RTL_FILES)
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)/stages
	rm -f $(SYNTH_DIR)/run_record.json
	$(call run_synth,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan, pins, macros, taps and power grid
floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/1_floorplan.sha: $(NETLIST) $(BLOCK_SETUP) $(BLOCK_FLOORPLAN) FORCE
	$(call update_stamp,$@,$(NETLIST) $(TECH_TCL) $(SDC_FILE) flow/floorplan.tcl flow/pdn.tcl $(BLOCK_SETUP) $(BLOCK_FLOORPLAN),)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

# Scan swap
$(PNR_DIR)/2_scan_swap.sha: $(PNR_DIR)/1_floorplan.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/1_floorplan.odb $(TECH_TCL) flow/scan_swap.tcl $(BLOCK_SETUP),)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/2_scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(PNR_DIR)/2_scan_swap.log)

# Global placement
$(PNR_DIR)/3_global_place.sha: $(PNR_DIR)/2_scan_swap.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/2_scan_swap.odb $(TECH_TCL) $(SDC_FILE) flow/global_place.tcl flow/reports.tcl $(BLOCK_SETUP),)

$(PNR_DIR)/3_global_place.odb: $(PNR_DIR)/3_global_place.sha
	$(call run_layout,flow/global_place.tcl,$(PNR_DIR)/3_global_place.log)

# Scan stitch

$(PNR_DIR)/4_scan_stitch.sha: $(PNR_DIR)/3_global_place.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/3_global_place.odb $(TECH_TCL) $(SDC_FILE) flow/scan_stitch.tcl $(BLOCK_SETUP),)

$(PNR_DIR)/4_scan_stitch.odb: $(PNR_DIR)/4_scan_stitch.sha
	$(call run_layout,flow/scan_stitch.tcl,$(PNR_DIR)/4_scan_stitch.log)

# Spare cells
gplace: $(PNR_DIR)/4_spares.odb

$(PNR_DIR)/4_spares.sha: $(PNR_DIR)/4_scan_stitch.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/4_scan_stitch.odb $(TECH_TCL) flow/spares.tcl $(BLOCK_SETUP),)

$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_spares.sha
	$(call run_layout,flow/spares.tcl,$(PNR_DIR)/4_spares.log)
	@grep -E '^(Spare cells|Revision ties):' $(PNR_DIR)/4_spares.log

# Detailed placement
place: $(PNR_DIR)/5_detail_place.odb

$(PNR_DIR)/5_detail_place.sha: $(PNR_DIR)/4_spares.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/4_spares.odb $(TECH_TCL) $(SDC_FILE) flow/detail_place.tcl flow/reports.tcl $(BLOCK_SETUP),)

$(PNR_DIR)/5_detail_place.odb: $(PNR_DIR)/5_detail_place.sha
	$(call run_layout,flow/detail_place.tcl,$(PNR_DIR)/5_detail_place.log)
	@cat $(PNR_DIR)/5_detail_place.summary.txt

# Clock tree, repair and legalization
cts: $(PNR_DIR)/6_cts.odb

$(PNR_DIR)/6_cts.sha: $(PNR_DIR)/5_detail_place.odb $(BLOCK_SETUP) $(BLOCK_CLOCK) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/5_detail_place.odb $(TECH_TCL) $(SDC_FILE) flow/cts.tcl flow/reports.tcl $(LAYOUT_OPTIONS) $(BLOCK_SETUP) $(BLOCK_CLOCK),)

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_cts.sha
	$(call run_layout,flow/cts.tcl,$(PNR_DIR)/6_cts.log)
	@cat $(PNR_DIR)/6_cts.summary.txt

# Global routing
grt: $(PNR_DIR)/7_grt.odb

$(PNR_DIR)/7_grt.sha: $(PNR_DIR)/6_cts.odb $(BLOCK_SETUP) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/6_cts.odb $(TECH_TCL) $(SDC_FILE) flow/global_route.tcl flow/reports.tcl $(LAYOUT_OPTIONS) $(BLOCK_SETUP),)

$(PNR_DIR)/7_grt.odb: $(PNR_DIR)/7_grt.sha
	$(call run_layout,flow/global_route.tcl,$(PNR_DIR)/7_grt.log)
	@cat $(PNR_DIR)/7_grt.summary.txt

# Detailed routing
route: $(PNR_DIR)/8_route.odb

$(PNR_DIR)/8_route.sha: $(PNR_DIR)/7_grt.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/7_grt.odb $(TECH_TCL) $(SDC_FILE) flow/detail_route.tcl flow/reports.tcl flow/extract.tcl $(LAYOUT_OPTIONS),)

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/8_route.sha
	$(call run_layout,flow/detail_route.tcl,$(PNR_DIR)/8_route.log)
	@cat $(PNR_DIR)/8_route.drc.txt

# ECO on the extracted layout
eco: $(PNR_DIR)/9_eco.odb

$(PNR_DIR)/9_eco.sha: $(PNR_DIR)/8_route.odb $(BLOCK_SETUP) $(BLOCK_ECO) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/8_route.odb $(TECH_TCL) $(SDC_FILE) flow/eco.tcl flow/reports.tcl flow/extract.tcl $(LAYOUT_OPTIONS) $(BLOCK_SETUP) $(BLOCK_ECO),)

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.sha
	$(call run_layout,flow/eco.tcl,$(PNR_DIR)/9_eco.log)
	@cat $(PNR_DIR)/9_eco.summary.txt

# Fill, final DEF and netlist
final: $(FINAL_DIR)/$(TOP).def

$(PNR_DIR)/10_final.sha: $(PNR_DIR)/9_eco.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/9_eco.odb $(TECH_TCL) flow/fill.tcl,)

# A release made by a change on an earlier layout names the make file of that change in
# FINAL_FROM, which then gives the final DEF.
ifndef FINAL_FROM
$(FINAL_DIR)/$(TOP).def: $(PNR_DIR)/10_final.sha
	@mkdir -p $(FINAL_DIR)
	$(call run_layout,flow/fill.tcl,$(PNR_DIR)/10_final.log)
endif

# Pictures of the placed and routed layout
# The layout viewer leaves out cells under a pixel, so the picture is drawn large and scaled down.
figures: doc/figures/placed.png doc/figures/routed.png

doc/figures/placed.png: $(PNR_DIR)/5_detail_place.odb flow/picture.tcl | $(TECH_TCL)
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/5_detail_place.def PICTURE_FILE=$(PNR_DIR)/placed_full.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/placed_full.png -resize 1000x -colors 32 $@

# The routed picture adds the signal wires.
doc/figures/routed.png: $(FINAL_DIR)/$(TOP).def flow/picture.tcl | $(TECH_TCL)
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(PNR_DIR)/routed_full.png PICTURE_WIRES=1 \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1
	convert $(PNR_DIR)/routed_full.png -resize 1000x -colors 64 $@

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(PNR_DIR) $(FINAL_DIR)

FORCE:
