# Mazurka-OFD build

THREADS ?= 8
BUILD_DIR ?= build
DESIGN_JSON ?= design.json
TOP ?= mazurka_ofd

TECH_DIR := $(BUILD_DIR)/tech
SYNTH_DIR := $(BUILD_DIR)/synth
PNR_DIR := $(BUILD_DIR)/pnr
NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC_FILE := constraints/func.sdc

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

export THREADS TOP TECH_DIR SYNTH_DIR PNR_DIR NETLIST SDC_FILE
export TECH_TCL := $(TECH_DIR)/tech.tcl
export SYNTH_SETTINGS := $(TECH_DIR)/synth_settings.tcl

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan gplace place figures clean FORCE

all: place

include tools/tools.mk
-include mk/ci.mk

# Content stamps
# A stage reruns only when the hash of its inputs changes: $(1) stamp, $(2) files, $(3) settings.
define update_stamp
@mkdir -p $(dir $(1))
@sum=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
  if [ "$$sum" != "$$(cat $(1) 2>/dev/null)" ]; then echo $$sum > $(1); fi
endef

# Technology set-up, made on every run
tech: $(TECH_TCL)

$(TECH_TCL): FORCE
	@python3 flow/techsetup.py --out $(TECH_DIR) > /dev/null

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

# Floorplan, pins, taps and power grid
floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/1_floorplan.sha: $(NETLIST) FORCE
	$(call update_stamp,$@,$(NETLIST) $(TECH_TCL) $(SDC_FILE) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl,)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

# Scan swap
$(PNR_DIR)/2_scan_swap.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/1_floorplan.odb $(TECH_TCL) flow/scan_swap.tcl,)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/2_scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(PNR_DIR)/2_scan_swap.log)

# Global placement
$(PNR_DIR)/3_global_place.sha: $(PNR_DIR)/2_scan_swap.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/2_scan_swap.odb $(TECH_TCL) $(SDC_FILE) flow/global_place.tcl flow/reports.tcl,)

$(PNR_DIR)/3_global_place.odb: $(PNR_DIR)/3_global_place.sha
	$(call run_layout,flow/global_place.tcl,$(PNR_DIR)/3_global_place.log)

# Scan stitch
gplace: $(PNR_DIR)/4_scan_stitch.odb

$(PNR_DIR)/4_scan_stitch.sha: $(PNR_DIR)/3_global_place.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/3_global_place.odb $(TECH_TCL) $(SDC_FILE) flow/scan_stitch.tcl,)

$(PNR_DIR)/4_scan_stitch.odb: $(PNR_DIR)/4_scan_stitch.sha
	$(call run_layout,flow/scan_stitch.tcl,$(PNR_DIR)/4_scan_stitch.log)

# Detailed placement
place: $(PNR_DIR)/5_detail_place.odb

$(PNR_DIR)/5_detail_place.sha: $(PNR_DIR)/4_scan_stitch.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/4_scan_stitch.odb $(TECH_TCL) $(SDC_FILE) flow/detail_place.tcl flow/reports.tcl,)

$(PNR_DIR)/5_detail_place.odb: $(PNR_DIR)/5_detail_place.sha
	$(call run_layout,flow/detail_place.tcl,$(PNR_DIR)/5_detail_place.log)
	@cat $(PNR_DIR)/5_detail_place.summary.txt

# Picture of the placed layout
# The layout viewer leaves out cells under a pixel, so the picture is drawn large and scaled down.
figures: doc/figures/placed.png

doc/figures/placed.png: $(PNR_DIR)/5_detail_place.odb flow/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/5_detail_place.def PICTURE_FILE=$(PNR_DIR)/placed_full.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/placed_full.png -resize 1000x -colors 32 $@

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(PNR_DIR)

FORCE:
