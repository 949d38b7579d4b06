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
