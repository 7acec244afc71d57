# ==============================================================================
# assumption_sim.mk
# Bench runs with the gating proofs' assumptions as assertions
# ==============================================================================

ASSUMPTION_SIM_DIR   ?= $(BUILD)/assumption_sim
ASSUMPTION_SIM_SEEDS ?= 1 2 3 4
ASSUMPTION_SIM_JOBS  ?= $(BENCH_CHECK_JOBS)

# In Verilator the design and the two failing cases build side by side on one
# core each, at -O0 as in gating-sim.
assumption-sim: BENCH_THREADS = 1
assumption-sim: BENCH_CFLAGS = -O0

.PHONY: assumption-sim
assumption-sim:
	@mkdir -p $(ASSUMPTION_SIM_DIR)
	python3 checks/gating_proof/run_assumption_sim.py --build $(ASSUMPTION_SIM_DIR) \
	  $(BENCH_CHECK_TOOL) --rtl $(BENCH_RTL) --bench $(BENCH_FILES) \
	  --runs $(BENCH_RUNS) --seeds $(ASSUMPTION_SIM_SEEDS) --jobs $(ASSUMPTION_SIM_JOBS)
