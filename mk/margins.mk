# ==============================================================================
# margins.mk
# Record of the sign-off margins by class
# ==============================================================================

MARGINS_SIGNOFF ?= $(BUILD)/signoff/aswan_cqc
MARGINS_LAYOUT  ?= $(LAYOUT_ECO).def
MARGINS_DIR     ?= $(BUILD)/records
MARGINS_RECORD  ?= $(MARGINS_DIR)/margins.txt
MARGINS_THREADS ?= 2
MARGINS_RUN     ?=

MARGINS_ENV     = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow OPENROAD="$(OPENROAD)"
MARGINS_ARGS    = --def $(MARGINS_LAYOUT) --threads $(MARGINS_THREADS) --run "$(MARGINS_RUN)"

.PHONY: margins margins-fails

# Six timing sessions, one mode and corner each, run one after another.
margins:
	@mkdir -p $(MARGINS_DIR)
	$(MARGINS_ENV) python3 checks/margins.py --signoff $(MARGINS_SIGNOFF) $(MARGINS_ARGS) \
	  --build $(MARGINS_DIR)/margins --out $(MARGINS_RECORD)

# ------------------------------------------------------------------------------
# Failure case
# ------------------------------------------------------------------------------

# A copy of the sign-off folder whose report has lost its ir section; the
# generator must stop on it and write no record.
MARGINS_BAD = $(MARGINS_DIR)/bad

margins-fails:
	@rm -rf $(MARGINS_BAD) && mkdir -p $(MARGINS_BAD)/signoff
	@for entry in timing ir parasitics; do \
	  ln -s $(abspath $(MARGINS_SIGNOFF))/$$entry $(MARGINS_BAD)/signoff/$$entry; \
	done
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['ir']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(MARGINS_SIGNOFF)/report.json $(MARGINS_BAD)/signoff/report.json
	! $(MARGINS_ENV) python3 checks/margins.py --signoff $(MARGINS_BAD)/signoff $(MARGINS_ARGS) \
	  --build $(MARGINS_BAD)/sessions --out $(MARGINS_BAD)/margins.txt > $(MARGINS_BAD)/margins.out 2>&1
	grep -q 'has no result of the ir check' $(MARGINS_BAD)/margins.out
	test ! -e $(MARGINS_BAD)/margins.txt
	@echo "margins failed on a report without its ir section, as it must:"
	@grep '^error:\|^FAIL' $(MARGINS_BAD)/margins.out | sed 's/^/      /'
