# Simulator command of the project's own checks, included by mk/checks.mk

# Four-state run of a file list with the thread count pinned: $(1) list, $(2) bench top, $(3) log
define run_check_sim
$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
endef
