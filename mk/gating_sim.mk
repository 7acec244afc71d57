# ==============================================================================
# gating_sim.mk
# Bench runs with every clock gate open, compared port by port
# ==============================================================================

GATING_SIM_DIR     ?= $(BUILD)/gating_sim
GATING_SIM_SEEDS   ?= 1 2 3 4
GATING_SIM_JOBS    ?= $(BENCH_CHECK_JOBS)
GATING_SIM_CFLAGS  ?= -O0

# In Verilator the four builds run side by side on one core each. At -O1 the
# bench's main coroutine alone takes about four minutes to compile, while
# every run at -O0 still ends in seconds.
gating-sim: BENCH_THREADS = 1
gating-sim: BENCH_CFLAGS = $(GATING_SIM_CFLAGS)

.PHONY: gating-sim
gating-sim:
	@mkdir -p $(GATING_SIM_DIR)
	python3 checks/gating_sim/run_gating_sim.py --build $(GATING_SIM_DIR) \
	  $(BENCH_CHECK_TOOL) --rtl $(BENCH_RTL) --bench $(BENCH_FILES) \
	  --runs $(BENCH_RUNS) --seeds $(GATING_SIM_SEEDS) --jobs $(GATING_SIM_JOBS)
