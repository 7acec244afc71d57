# ==============================================================================
# tools.mk
# Tool commands used by the make targets
# ==============================================================================

SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy
EQUIV     ?= eqcheck
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

THREADS   ?= 8

# Simulator compile-and-run command of the testbench
SIM_BENCH ?= $(SIM) sim --timescale 1ns/1ps -I tb --top aswan_cqc_tb --threads 3

# The same for the bench comparisons, one thread a run. The first failed
# assertion ends a run, as in a Verilator build, and messages take
# Verilator's words, which the run scripts look for.
SIM_BENCH_CHECK ?= $(SIM) sim --timescale 1ns/1ps -I tb --top aswan_cqc_tb --threads 1 --build-threads 1 \
                   --stop-after-errors 1 --messages verilator -v $(BENCH_CELLS)

# Every tool that the targets call must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(OPENROAD) $(SIGNOFF) verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
