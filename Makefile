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
.PHONY: all tech synth floorplan gplace place cts grt route eco final gds clocks figures clean FORCE

all: gds clocks

include tools/tools.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/correlate.mk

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

# Clock tree, repair and legalization
cts: $(PNR_DIR)/6_cts.odb $(PNR_DIR)/6_cts.clocks.txt

$(PNR_DIR)/6_cts.sha: $(PNR_DIR)/5_detail_place.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/5_detail_place.odb $(TECH_TCL) $(SDC_FILE) flow/cts.tcl flow/reports.tcl $(LAYOUT_OPTIONS),)

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_cts.sha
	$(call run_layout,flow/cts.tcl,$(PNR_DIR)/6_cts.log)
	@cat $(PNR_DIR)/6_cts.summary.txt

# Global routing
grt: $(PNR_DIR)/7_grt.odb

$(PNR_DIR)/7_grt.sha: $(PNR_DIR)/6_cts.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/6_cts.odb $(TECH_TCL) $(SDC_FILE) flow/global_route.tcl flow/reports.tcl $(LAYOUT_OPTIONS),)

$(PNR_DIR)/7_grt.odb: $(PNR_DIR)/7_grt.sha
	$(call run_layout,flow/global_route.tcl,$(PNR_DIR)/7_grt.log)
	@cat $(PNR_DIR)/7_grt.summary.txt

# Detailed routing
route: $(PNR_DIR)/8_route.odb

$(PNR_DIR)/8_route.sha: $(PNR_DIR)/7_grt.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/7_grt.odb $(TECH_TCL) flow/detail_route.tcl $(LAYOUT_OPTIONS),)

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/8_route.sha
	$(call run_layout,flow/detail_route.tcl,$(PNR_DIR)/8_route.log)
	@cat $(PNR_DIR)/8_route.drc.txt

# ECO on the extracted layout
eco: $(PNR_DIR)/9_eco.odb

$(PNR_DIR)/9_eco.sha: $(PNR_DIR)/8_route.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/8_route.odb $(TECH_TCL) $(SDC_FILE) flow/eco.tcl flow/reports.tcl $(LAYOUT_OPTIONS),)

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.sha
	$(call run_layout,flow/eco.tcl,$(PNR_DIR)/9_eco.log)
	@cat $(PNR_DIR)/9_eco.summary.txt

# Fill, final DEF and netlist
FINAL_DIR := $(BUILD_DIR)/final
export FINAL_DIR

final: $(FINAL_DIR)/$(TOP).def

$(PNR_DIR)/10_final.sha: $(PNR_DIR)/9_eco.odb FORCE
	$(call update_stamp,$@,$(PNR_DIR)/9_eco.odb $(TECH_TCL) flow/fill.tcl,)

$(FINAL_DIR)/$(TOP).def: $(PNR_DIR)/10_final.sha
	@mkdir -p $(FINAL_DIR)
	$(call run_layout,flow/fill.tcl,$(PNR_DIR)/10_final.log)

# GDS merge of the final DEF with the kit's cell layouts
gds: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  > $(FINAL_DIR)/merge_gds.log 2>&1 || { tail -5 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@tail -2 $(FINAL_DIR)/merge_gds.log

# Clock skew, insertion delay and clock slew, after the tree and on the final layout
# Skew and insertion delay are read at the slow corner and slew at both. The report fails when
# a target is missed. SKEW_TARGET_PS and INSERTION_TARGET_PS override the plan's targets.
SKEW_TARGET_PS ?= 30
INSERTION_TARGET_PS ?= 300

# $(1) DEF, $(2) report, $(3) log prefix
define clock_report
status=0; for corner in slow fast; do \
  CLOCK_DEF=$(1) CLOCK_OUT=$(2).$$corner CLOCK_CORNER=$$corner \
  CLOCK_SKEW_TARGET=$(SKEW_TARGET_PS) CLOCK_INSERTION_TARGET=$(INSERTION_TARGET_PS) \
  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/clock_report.tcl > $(3).$$corner.log 2>&1 \
    || { status=1; test -s $(2).$$corner || { tail -5 $(3).$$corner.log; rm -f $(2).$$corner; }; }; \
done; cat $(2).slow $(2).fast > $(2).part 2>/dev/null; rm -f $(2).slow $(2).fast; cat $(2).part; \
if [ $$status -eq 0 ]; then mv $(2).part $(2); else exit 1; fi
endef

clocks: $(FINAL_DIR)/$(TOP).clocks.txt

$(PNR_DIR)/6_cts.clocks.txt: $(PNR_DIR)/6_cts.odb scripts/clock_report.tcl
	@$(call clock_report,$(PNR_DIR)/6_cts.def,$@,$(PNR_DIR)/6_cts.clocks)

$(FINAL_DIR)/$(TOP).clocks.txt: $(FINAL_DIR)/$(TOP).def scripts/clock_report.tcl
	@$(call clock_report,$<,$@,$(FINAL_DIR)/clocks)

# Picture of the placed layout
# The layout viewer leaves out cells under a pixel, so the picture is drawn large and scaled down.
figures: doc/figures/placed.png doc/figures/routed.png

doc/figures/placed.png: $(PNR_DIR)/5_detail_place.odb flow/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/5_detail_place.def PICTURE_FILE=$(PNR_DIR)/placed_full.png \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/placed_full.png -resize 1000x -colors 32 $@

# Picture of the routed layout, cells and signal wires
doc/figures/routed.png: $(FINAL_DIR)/$(TOP).def flow/picture.tcl
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(PNR_DIR)/routed_full.png PICTURE_WIRES=1 \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1
	convert $(PNR_DIR)/routed_full.png -resize 1000x -colors 64 $@

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(PNR_DIR) $(FINAL_DIR)

FORCE:
