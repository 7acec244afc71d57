# ==============================================================================
# checks.mk
# Design checks beside sign-off, and their failure cases
# ==============================================================================

include tools/checks_tools.mk

CHECKS_DIR     ?= $(BUILD)/checks
CHECKS_REPORT  ?= $(BUILD)/signoff/aswan_cqc/report.json
CHECKS_NAMES    = scan xprop power gating ir

# The routed netlist and DEF once routing has run, else the placed DEF.
CHECKS_LAYOUT   = --routed $(LAYOUT_ECO).v --placed-def $(LAYOUT_RESULTS)/3_place.def \
                  --placed-netlist $(CHECKS_DIR)/placed.v

CHECKS_ENV      = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow OPENROAD="$(OPENROAD)" \
                  CHECKS_SIM="$(CHECKS_SIM)" CHECKS_TCL="$(CHECKS_TCL)"
CHECKS_PYTHON   = $(CHECKS_ENV) python3

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS_NAMES)) $(addprefix check-bad-,$(CHECKS_NAMES))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-scan:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) checks/scan_shift.py --build $(CHECKS_DIR)/scan $(CHECKS_LAYOUT) \
	  --chains $(LAYOUT_RESULTS)/scan_chains.txt

check-xprop:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) checks/xprop.py --build $(CHECKS_DIR)/xprop $(CHECKS_LAYOUT)

check-power:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) checks/power.py --build $(CHECKS_DIR)/power $(CHECKS_LAYOUT) \
	  --routed-def $(LAYOUT_ECO).def --summary $(CHECKS_DIR)/power/summary.json

# Flops clocked in idle come from the idle trace that check-power writes.
check-gating:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) checks/gating.py --build $(CHECKS_DIR)/gating $(CHECKS_LAYOUT) \
	  --routed-def $(LAYOUT_ECO).def --cts-def $(LAYOUT_RESULTS)/4_cts.def \
	  --idle-toggles $(CHECKS_DIR)/power/idle.toggles.json --summary $(CHECKS_DIR)/gating/summary.json

check-ir:
	$(CHECKS_PYTHON) checks/ir.py --report $(CHECKS_REPORT) --layout $(LAYOUT_ECO).def \
	  --summary $(CHECKS_DIR)/ir/summary.json

# Every check runs, in this order, even after another has failed.
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for name in $(CHECKS_NAMES); do \
	  if $(MAKE) --no-print-directory check-$$name > $(CHECKS_DIR)/$$name.out 2>&1; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name"; failed="$$failed $$name"; \
	  fi; \
	  grep -h '^FIGURE\|^note:\|^error:' $(CHECKS_DIR)/$$name.out | sed 's/^/      /'; \
	done; \
	echo "failed checks:$${failed:- none}"; \
	test -z "$$failed"

# ------------------------------------------------------------------------------
# Failure cases
# ------------------------------------------------------------------------------

CHECKS_BAD = $(CHECKS_DIR)/bad

check-bad-scan:
	@mkdir -p $(CHECKS_BAD)
	awk -f tests/cases/checks_scan_chains.awk $(LAYOUT_RESULTS)/scan_chains.txt > $(CHECKS_BAD)/scan_chains.txt
	! $(CHECKS_PYTHON) checks/scan_shift.py --build $(CHECKS_BAD)/scan $(CHECKS_LAYOUT) \
	  --chains $(CHECKS_BAD)/scan_chains.txt

check-bad-xprop:
	! $(CHECKS_PYTHON) checks/xprop.py --build $(CHECKS_BAD)/xprop --netlist tests/cases/checks_xprop_stub.sv

# Judges the full-load activity as idle, from the traces of check-power.
check-bad-power:
	! $(CHECKS_PYTHON) checks/power.py --build $(CHECKS_DIR)/power $(CHECKS_LAYOUT) \
	  --routed-def $(LAYOUT_ECO).def --reuse --substitute $$(cat tests/cases/checks_power_swap.txt)

check-bad-gating:
	! $(CHECKS_PYTHON) checks/gating.py --build $(CHECKS_BAD)/gating --netlist tests/cases/checks_gating_ungated.v \
	  --idle-toggles tests/cases/checks_gating_idle_toggles.json

check-bad-ir:
	! $(CHECKS_PYTHON) checks/ir.py --report tests/cases/checks_ir_report.json

checks-bad:
	@mkdir -p $(CHECKS_BAD)
	@failed=""; \
	for name in $(CHECKS_NAMES); do \
	  if $(MAKE) --no-print-directory check-bad-$$name > $(CHECKS_BAD)/$$name.out 2>&1; then \
	    echo "$$name failed its bad case, as it must:"; grep -v '^FIGURE' $(CHECKS_BAD)/$$name.out | grep -i 'fail\|error' | head -4 | sed 's/^/      /'; \
	  else \
	    echo "$$name passed its bad case"; failed="$$failed $$name"; \
	  fi; \
	done; \
	test -z "$$failed"
