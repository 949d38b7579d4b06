# ECO 1, the table error log of release 1.1, on release 1.0's routed layout
#
# Release 1.0's sources stay as they are. The ECO's changes to the RTL, the model and the
# testbench are the patches in eco/, applied in name order to a copy in $(ECO1_SRC), where the
# model then writes the bench cases again.

ECO1_DIR     ?= build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO1_COPIED   = rtl model tb

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/patched.sha

$(ECO1_DIR)/inputs.sha: FORCE
	$(call update_stamp,$@,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(ECO1_PATCHES))

$(ECO1_SRC)/patched.sha: $(ECO1_DIR)/inputs.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests/cases
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/gen_cases.py > $(ECO1_DIR)/gen_cases.log
	cp $< $@

# Synthesis of the patched RTL with the flow's own script, for the ECO's cells and for
# sign-off's equivalence check
ECO1_MAKE = $(MAKE) DESIGN_JSON=eco/design.json TECH_DIR=$(ECO1_DIR)/tech SYNTH_DIR=$(ECO1_DIR)/synth

.PHONY: eco1-synth

eco1-synth: eco1-src
	$(ECO1_MAKE) synth

# The ECO's layout stage
# It starts from 1.0's final database, which make rebuilds from 1.0's sources; its final DEF
# must be run 024's byte for byte.
ECO1_PNR_DIR   = $(ECO1_DIR)/pnr
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_SYNTH     = $(ECO1_DIR)/synth/$(TOP).v
ECO1_CELLS     = $(ECO1_PNR_DIR)/cells.tcl

.PHONY: eco1-start eco1 test-eco1-start

ECO1_START_DEF ?= $(FINAL_DIR)/$(TOP).def
ECO1_START_CHECK = echo "$$(cut -d' ' -f1 eco/start.sha256)  $(ECO1_START_DEF)" | sha256sum -c --quiet \
  || { echo "FAIL eco1-start: $(ECO1_START_DEF) is not run 024's final DEF"; exit 1; }

eco1-start: $(ECO1_START_DEF)
	@$(ECO1_START_CHECK)

# A DEF with one byte changed must fail the check.
test-eco1-start:
	@mkdir -p $(ECO1_DIR)
	printf 'VERSION 5.8 ;\n' > $(ECO1_DIR)/bad_start.def
	$(call expect_failure,$(MAKE) --no-print-directory eco1-start ECO1_START_DEF=$(ECO1_DIR)/bad_start.def,$(ECO1_DIR)/bad_start.log,^FAIL eco1-start)

# The patched synthesis is made by a make of its own, with the ECO's design description.
$(ECO1_CELLS): eco1-synth $(NETLIST) scripts/eco1_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco1_patch.py --patched $(ECO1_SYNTH) --original $(NETLIST) --out $@ --summary $(ECO1_PNR_DIR)/cells.summary.txt

$(ECO1_PNR_DIR)/eco1.sha: eco1-start $(ECO1_CELLS) FORCE
	$(call update_stamp,$@,$(PNR_DIR)/10_final.odb $(PNR_DIR)/9_eco.spef $(ECO1_CELLS) $(TECH_TCL) $(SDC_FILE) flow/eco1.tcl flow/reports.tcl flow/extract.tcl $(LAYOUT_OPTIONS) $(BLOCK_SETUP) $(PNR_DIR)/4_scan_stitch.chains.txt,)

eco1: $(ECO1_FINAL_DIR)/$(TOP).def

$(ECO1_FINAL_DIR)/$(TOP).def: $(ECO1_PNR_DIR)/eco1.sha
	@mkdir -p $(ECO1_FINAL_DIR)
	ECO1_START_DB=$(PNR_DIR)/10_final.odb ECO1_START_SPEF=$(PNR_DIR)/9_eco.spef ECO1_CELLS=$(ECO1_CELLS) \
	  ECO1_PNR_DIR=$(ECO1_PNR_DIR) ECO1_FINAL_DIR=$(ECO1_FINAL_DIR) ECO1_CHAINS_IN=$(PNR_DIR)/4_scan_stitch.chains.txt \
	  $(call run_layout,flow/eco1.tcl,$(ECO1_PNR_DIR)/eco1.log) || { tail -5 $(ECO1_PNR_DIR)/eco1.log; exit 1; }
	@cat $(ECO1_PNR_DIR)/eco1.summary.txt

# The project's own checks of the ECO's layout, as make signoff runs them for 1.0
ECO1_CHECKS = $(MAKE) CHECKS_DIR=$(ECO1_DIR)/checks

.PHONY: eco1-gds eco1-clocks eco1-scan-sim eco1-reset-check eco1-own-checks

eco1-gds: $(ECO1_FINAL_DIR)/$(TOP).gds

$(ECO1_FINAL_DIR)/$(TOP).gds: $(ECO1_FINAL_DIR)/$(TOP).def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  > $(ECO1_FINAL_DIR)/merge_gds.log 2>&1 || { tail -5 $(ECO1_FINAL_DIR)/merge_gds.log; exit 1; }
	@tail -2 $(ECO1_FINAL_DIR)/merge_gds.log

eco1-clocks: $(ECO1_FINAL_DIR)/$(TOP).clocks.txt

$(ECO1_FINAL_DIR)/$(TOP).clocks.txt: $(ECO1_FINAL_DIR)/$(TOP).def scripts/clock_report.tcl
	@$(call clock_report,$<,$@,$(ECO1_FINAL_DIR)/clocks)

eco1-scan-sim: eco1
	$(ECO1_CHECKS) scan-sim SCAN_DB=$(ECO1_PNR_DIR)/12_eco1_final.odb SCAN_CHAINS=$(ECO1_PNR_DIR)/chains.txt

eco1-reset-check: eco1-synth
	$(ECO1_CHECKS) reset-check DESIGN_JSON=eco/design.json RESET_NETLIST=$(ECO1_SYNTH)

eco1-own-checks: eco1
	@status=0; \
	$(MAKE) eco1-clocks || status=1; \
	$(MAKE) eco1-scan-sim || status=1; \
	$(MAKE) eco1-reset-check || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(ECO1_FINAL_DIR)/$(TOP).def || status=1; \
	$(MAKE) slvt-share SLVT_DEF=$(ECO1_FINAL_DIR)/$(TOP).def || status=1; \
	$(MAKE) ir-sources IR_DEF=$(ECO1_FINAL_DIR)/$(TOP).def IR_DIR=$(ECO1_DIR)/checks/ir || status=1; \
	exit $$status

# Equivalence of the patched synthesis with the patched RTL, and the ECO's part of CI
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-equiv eco1-equiv-proof eco1-ci

eco1-equiv: eco1-synth
	$(MAKE) eco1-equiv-proof EQUIV_DIR=$(ECO1_DIR)/equiv RTL_SOURCES="$(ECO1_RTL)" EQUIV_HINTS=$(ECO1_DIR)/synth/stages EQUIV_REF_PORTS=

eco1-equiv-proof: $(EQUIV_DIR)/in/ref.v
	@$(call equiv_proof,$(ECO1_SYNTH))

eco1-ci: eco1-src test-eco1-start
	$(SIGNOFF) run signoff/mazurka_ofd_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI_DIR)/eco1-bench
	$(MAKE) eco1-equiv

# Wire capacitance of the ECO's layout against sign-off's extraction; the stage slack of
# 1.0's flow does not apply to the ECO, which has no stages of its own before routing.
.PHONY: eco1-correlate

eco1-correlate:
	@mkdir -p $(ECO1_DIR)/correlate
	$(WIRES_CHECK) --def $(ECO1_FINAL_DIR)/$(TOP).def --spef $(CORRELATE_SPEF) --nets $(ECO1_DIR)/correlate/nets.tsv \
	  > $(ECO1_DIR)/correlate/wires.txt 2>&1; status=$$?; cat $(ECO1_DIR)/correlate/wires.txt; exit $$status

# Hand-off views of the ECO's layout
# The hand-off rules read a layout's final database and chain list by 1.0's stage names, so
# the ECO's are linked under those names in its own folder.
.PHONY: eco1-handoff

eco1-handoff: eco1-gds
	ln -sf 12_eco1_final.odb $(ECO1_PNR_DIR)/10_final.odb
	ln -sf chains.txt $(ECO1_PNR_DIR)/4_scan_stitch.chains.txt
	$(MAKE) handoff PNR_DIR=$(ECO1_PNR_DIR) FINAL_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_DIR)/handoff \
	  HANDOFF_WORK=$(ECO1_DIR)/handoff-work -o $(ECO1_FINAL_DIR)/$(TOP).def -o $(ECO1_FINAL_DIR)/$(TOP).gds

# Picture of the ECO's layout, its new cells marked
eco1-figure: doc/figures/eco1_cells.png

doc/figures/eco1_cells.png: $(ECO1_FINAL_DIR)/$(TOP).def flow/picture_eco1.tcl | $(TECH_TCL)
	@mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(ECO1_PNR_DIR)/eco1.cells.txt PICTURE_FILE=$(ECO1_PNR_DIR)/eco1_full.png \
	  PICTURE_MARKS=$(ECO1_PNR_DIR)/eco1_marks.txt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture_eco1.tcl > $(ECO1_PNR_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ECO1_PNR_DIR)/picture.log; exit 1; }
	convert $(ECO1_PNR_DIR)/eco1_full.png -fill red -stroke red -draw "$$(cat $(ECO1_PNR_DIR)/eco1_marks.txt)" -resize 1000x -colors 64 $@
