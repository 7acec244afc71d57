# ==============================================================================
# bench.mk
# Testbench runs in Verilator and in the simulator
# ==============================================================================

BENCH_DIR     := $(BUILD)/tb
BENCH_TOP     := aswan_cqc_tb
BENCH_RTL     := rtl/cqc_pkg.sv $(filter-out rtl/cqc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES   := tb/macros/macro_trace_pkg.sv $(sort $(wildcard tb/macros/fake*.sv)) \
                 tb/cqc_model_pkg.sv tb/$(BENCH_TOP).sv
BENCH_DEPS    := $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh)
BENCH_RUNS    := workload partial idle miss arm overflow backpressure berror \
                 core_reset apb_reset config many_cqs
BENCH_THREADS ?= 3
BENCH_CFLAGS  ?= -O1
BENCH_SEED    ?= 1

# The clock gate wrapper instantiates the kit's gate, so its cell model is read as a library.
BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR     ?= verilator
VERILATOR_OPTS = --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
                 -Itb -Wno-fatal -Wno-lint -Wno-style -CFLAGS "$(BENCH_CFLAGS)" -v $(BENCH_CELLS)

# The bench comparisons (gating-sim, assumption-sim) compile and run in the
# simulator, or with BENCH_CHECK_SIM=verilator build once in Verilator.
BENCH_CHECK_SIM ?= simulator

# A run in the simulator takes a second core while it compiles, so two run
# side by side where Verilator runs four.
BENCH_CHECK_JOBS = $(if $(filter verilator,$(BENCH_CHECK_SIM)),4,2)
BENCH_CHECK_TOOL = $(if $(filter verilator,$(BENCH_CHECK_SIM)),--verilator '$(VERILATOR) $(VERILATOR_OPTS)',--simulator '$(SIM_BENCH_CHECK)')

# ------------------------------------------------------------------------------
# Verilator build and runs
# ------------------------------------------------------------------------------

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || (tail -30 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench
bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run: $$(grep -m1 -e 'BENCH FAIL' -e 'Assertion failed' $(BENCH_DIR)/$$run.log)"; failed=1; fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	exit $$failed

# ------------------------------------------------------------------------------
# Slot-count variants, outside the sign-off configuration
# ------------------------------------------------------------------------------

BENCH_SLOTS := 16 48

# The backpressure run at SLOTS = 16 also runs on these seeds: before the fix of
# finding B1, seeds 1, 10, 11, 20, 22, 23, 32 and 37 failed it.
BENCH_SLOTS_SEEDS := $(shell seq 1 40)

$(BENCH_DIR)/slots%/V$(BENCH_TOP): $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)/slots$*
	sed 's/aswan_cqc dut (/aswan_cqc #(.SLOTS($*)) dut (/' tb/$(BENCH_TOP).sv > $(BENCH_DIR)/slots$*/$(BENCH_TOP).sv
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(BENCH_DIR)/slots$* $(BENCH_RTL) \
	  $(filter-out tb/$(BENCH_TOP).sv,$(BENCH_FILES)) $(BENCH_DIR)/slots$*/$(BENCH_TOP).sv \
	  > $(BENCH_DIR)/slots$*/verilator.log 2>&1 || (tail -30 $(BENCH_DIR)/slots$*/verilator.log; exit 1)

.PHONY: bench-slots
bench-slots: $(foreach slots,$(BENCH_SLOTS),$(BENCH_DIR)/slots$(slots)/V$(BENCH_TOP))
	@failed=0; \
	for slots in $(BENCH_SLOTS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/slots$$slots/$$run.log; \
	    $(BENCH_DIR)/slots$$slots/V$(BENCH_TOP) +test=$$run +slots=$$slots +period_ns=1 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "pass  SLOTS=$$slots $$run"; \
	    else echo "FAIL  SLOTS=$$slots $$run: $$(grep -m1 -e 'BENCH FAIL' -e 'Assertion failed' $$log)"; failed=1; fi; \
	  done; \
	done; \
	for seed in $(BENCH_SLOTS_SEEDS); do \
	  log=$(BENCH_DIR)/slots16/backpressure_seed$$seed.log; \
	  $(BENCH_DIR)/slots16/V$(BENCH_TOP) +test=backpressure +seed=$$seed +slots=16 +period_ns=1 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL  SLOTS=16 backpressure seed $$seed: $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; fi; \
	done; \
	echo "backpressure at SLOTS=16 run on seeds $(firstword $(BENCH_SLOTS_SEEDS)) to $(lastword $(BENCH_SLOTS_SEEDS))"; \
	exit $$failed

# ------------------------------------------------------------------------------
# Unit clock-gate duty at partial load
# ------------------------------------------------------------------------------

# The bench with tb/gate_duty.sv bound into the block: the partial run, one
# completion per eight cycles, must pass and the tracker's unit-gate enable
# must be high in at most half of the window that the power check traces.
# The sign-off bench stays at the block's ports, so this build is its own.
DUTY_DIR := $(BENCH_DIR)/gate_duty

$(DUTY_DIR)/V$(BENCH_TOP): $(BENCH_DEPS) tb/gate_duty.sv
	@mkdir -p $(DUTY_DIR)
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(DUTY_DIR) $(BENCH_RTL) $(BENCH_FILES) tb/gate_duty.sv \
	  > $(DUTY_DIR)/verilator.log 2>&1 || (tail -30 $(DUTY_DIR)/verilator.log; exit 1)

.PHONY: bench-gate-duty
bench-gate-duty: $(DUTY_DIR)/V$(BENCH_TOP)
	@log=$(DUTY_DIR)/partial.log; \
	$< +test=partial +seed=$(BENCH_SEED) +period_ns=1 > $$log 2>&1; \
	grep '^GATE DUTY' $$log; \
	if ! grep -q '^GATE DUTY PASS' $$log; then echo "FAIL  gate duty: no passing duty line in $$log"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "FAIL  partial: $$(grep -m1 'BENCH FAIL' $$log)"; exit 1; fi; \
	echo "pass  gate duty at partial load"

# Failing case: the tracker's stream release term takes streams that still
# hold writes (mutant 106 of the sign-off command's draw, which no port
# shows). The duty check must fail on it.
DUTY_BAD_DIR := $(BENCH_DIR)/gate_duty_held

$(DUTY_BAD_DIR)/V$(BENCH_TOP): $(BENCH_DEPS) tb/gate_duty.sv tests/cases/bench_gate_duty_held.patch
	@mkdir -p $(DUTY_BAD_DIR)
	cp rtl/cqc_order.sv $(DUTY_BAD_DIR)/cqc_order.sv
	patch -s $(DUTY_BAD_DIR)/cqc_order.sv tests/cases/bench_gate_duty_held.patch
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(DUTY_BAD_DIR) \
	  $(filter-out rtl/cqc_order.sv,$(BENCH_RTL)) $(DUTY_BAD_DIR)/cqc_order.sv $(BENCH_FILES) tb/gate_duty.sv \
	  > $(DUTY_BAD_DIR)/verilator.log 2>&1 || (tail -30 $(DUTY_BAD_DIR)/verilator.log; exit 1)

.PHONY: bench-gate-duty-fails
bench-gate-duty-fails: $(DUTY_BAD_DIR)/V$(BENCH_TOP)
	@log=$(DUTY_BAD_DIR)/partial.log; \
	$< +test=partial +seed=$(BENCH_SEED) +period_ns=1 > $$log 2>&1; \
	grep '^GATE DUTY order' $$log; \
	if grep -q '^GATE DUTY FAIL' $$log; then echo "the duty check failed the held-writes release term, as it must"; \
	else echo "FAIL  the duty check passed the held-writes release term"; exit 1; fi

# ------------------------------------------------------------------------------
# Runs in the simulator
# ------------------------------------------------------------------------------

# SIM_BENCH comes from the tool include and names the simulator's compile-and-run command.
.PHONY: bench-sim
bench-sim: $(BENCH_DEPS)
	@test -n "$(SIM_BENCH)" || (echo "SIM_BENCH is not set by the tool include"; exit 1)
	@mkdir -p $(BENCH_DIR)/simulator
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/simulator/$$run.log; \
	  $(SIM_BENCH) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) +test=$$run +period_ns=1 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run (exit $$status): $$(grep -m1 -i -e 'BENCH FAIL' -e 'assert' -e '^error' $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Failing case of the drop timing
# ------------------------------------------------------------------------------

# An ingress that holds a CQ's completions four cycles after its write error
# writes CQEs that the model predicts as dropped, late. The berror run must
# fail on it, where a bench that leaves drops untimed passes.
BENCH_LATE_DIR := $(BENCH_DIR)/late_drop

$(BENCH_LATE_DIR)/V$(BENCH_TOP): $(BENCH_DEPS) tests/cases/bench_late_drop.patch
	@mkdir -p $(BENCH_LATE_DIR)
	cp rtl/cqc_ingress.sv $(BENCH_LATE_DIR)/cqc_ingress.sv
	patch -s $(BENCH_LATE_DIR)/cqc_ingress.sv tests/cases/bench_late_drop.patch
	$(VERILATOR) $(VERILATOR_OPTS) -Mdir $(BENCH_LATE_DIR) \
	  $(filter-out rtl/cqc_ingress.sv,$(BENCH_RTL)) $(BENCH_LATE_DIR)/cqc_ingress.sv $(BENCH_FILES) \
	  > $(BENCH_LATE_DIR)/verilator.log 2>&1 || (tail -30 $(BENCH_LATE_DIR)/verilator.log; exit 1)

.PHONY: bench-late-drop
bench-late-drop: $(BENCH_LATE_DIR)/V$(BENCH_TOP)
	@$< +test=berror +seed=$(BENCH_SEED) +period_ns=1 > $(BENCH_LATE_DIR)/berror.log 2>&1; \
	if [ "$$(grep -v '^- ' $(BENCH_LATE_DIR)/berror.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "berror passed the late-drop ingress"; exit 1; \
	fi; \
	grep -m1 'BENCH FAIL' $(BENCH_LATE_DIR)/berror.log; \
	echo "berror failed the late-drop ingress, as it must"

# ------------------------------------------------------------------------------
# Rate sweep over line offsets and B latencies, outside CI
# ------------------------------------------------------------------------------

RATE_JOBS    ?= 8
RATE_RECORD  ?= $(BUILD)/records/rate_sweep.txt
RATE_OFFSETS := 0 1 2 3 4 5 6 7
# Sweeps of B latency 1 to 128 at random line offsets, a draw for each run
RATE_DRAWS   ?= 10
RATE_SWEEP    = python3 scripts/rate_sweep.py --jobs $(RATE_JOBS)

.PHONY: rate-sweep
rate-sweep: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(BENCH_DIR)/slots16/V$(BENCH_TOP) $(BENCH_DIR)/slots48/V$(BENCH_TOP)
	@mkdir -p $(dir $(RATE_RECORD))
	$(RATE_SWEEP) --bench $< --slots 32 --cqs 16 17 18 26 --offsets $(RATE_OFFSETS) > $(RATE_RECORD)
	$(RATE_SWEEP) --bench $< --slots 32 --cqs 16 24 26 --offsets -1 --draws $(RATE_DRAWS) >> $(RATE_RECORD)
	$(RATE_SWEEP) --bench $(BENCH_DIR)/slots48/V$(BENCH_TOP) --slots 48 --cqs 26 --offsets $(RATE_OFFSETS) >> $(RATE_RECORD)
	$(RATE_SWEEP) --bench $(BENCH_DIR)/slots48/V$(BENCH_TOP) --slots 48 --cqs 40 --offsets -1 --draws $(RATE_DRAWS) >> $(RATE_RECORD)
	$(RATE_SWEEP) --bench $(BENCH_DIR)/slots16/V$(BENCH_TOP) --slots 16 --cqs 8 --offsets $(RATE_OFFSETS) >> $(RATE_RECORD)
	@cat $(RATE_RECORD)
