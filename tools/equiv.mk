# Equivalence proof of a placed netlist against the RTL with the equivalence tool, included by mk/ci.mk

# The tool refuses paths through links and inputs in its own folder, so it runs in the
# real folder and reads every input from in/ below it.
EQUIV_DIR   ?= $(or $(BUILD_DIR),build)/equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

comma := ,
empty :=
space := $(empty) $(empty)

# Reference without the scan outputs, which the RTL ties low; a netlist from synthesis keeps
# them tied, so its proof sets EQUIV_REF_PORTS empty.
EQUIV_REF_PORTS ?= --remove-port scan_out

$(EQUIV_DIR)/in/ref.v: design.json $(RTL_SOURCES)
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top mazurka_ofd $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)) $(EQUIV_REF_PORTS) \
	  -o $@ --findings $(EQUIV_DIR)/ref_findings.txt $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# $(1) is the candidate netlist. Synthesis hints are used when they exist.
define equiv_proof
real=$$(cd $(EQUIV_DIR) && pwd -P); \
cp $(1) $$real/in/net.v; \
rm -rf $$real/in/hints; \
hints=; if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $$real/in/hints; hints="'in/hints'"; fi; \
sed -e "s|LIBERTY_FILES|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)))|" \
    -e "s|HINTS|$$hints|" -e "s|THREADS|$(THREADS)|" tools/eqcheck_job.yaml > $$real/job.yaml; \
cd $$real && $(call run_equiv,job.yaml,equiv.log); status=$$?; \
tail -3 equiv.log; exit $$status
endef
