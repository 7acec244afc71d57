# ==============================================================================
# synth.mk
# Synthesis and equivalence targets
# ==============================================================================

include tools/synth_tools.mk

SLOTS          ?= 32
SYNTH_THREADS  ?= 4
SYNTH_DIR      ?= $(BUILD)/synth
NETLIST        ?= $(SYNTH_DIR)/aswan_cqc.v
EQUIV_BUDGET_S ?= 1800

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The package comes first. design.json gives the list once it exists.
RTL_LIST_CMD = python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'
RTL := $(if $(wildcard design.json),$(shell $(RTL_LIST_CMD)),\
         rtl/cqc_pkg.sv $(filter-out rtl/cqc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/aswan_cqc.v

# Synthesis runs again only when the content of its inputs or SLOTS changes,
# as checkouts are laid anew with fresh dates while the build folder stays.
SYNTH_INPUTS = $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl

$(SYNTH_DIR)/aswan_cqc.v: FORCE
	@mkdir -p $(SYNTH_DIR)
	@hash=$$( (echo SLOTS=$(SLOTS); sha256sum $(SYNTH_INPUTS)) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@.inputs 2>/dev/null)" ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $@.inputs; \
	  echo "synth: running, log in $(SYNTH_DIR)/synth.log"; \
	  SLOTS=$(SLOTS) THREADS=$(SYNTH_THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	    $(SYNTH_SCRIPT) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  $(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log; \
	  echo $$hash > $@.inputs; \
	fi

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links, so it runs in the real folder.
EQUIV_DIR = $(shell realpath -m $(SYNTH_DIR))/equiv

.PHONY: equiv
equiv: $(NETLIST) $(SYNTH_DIR)/aswan_cqc.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	SLOTS=$(SLOTS) SYNTH_REFERENCE=$(EQUIV_DIR)/in/ref.v \
	  $(SYNTH_SCRIPT) $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	THREADS=$(SYNTH_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  $(EQUIV_PREPARE) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -1 $(EQUIV_DIR)/run.log
