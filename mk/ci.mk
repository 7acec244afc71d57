# ==============================================================================
# ci.mk
# The checks that run on every landing
# ==============================================================================

CI_OUT  ?= $(BUILD)/ci
CI_STEPS = function bench-gate-duty synth place-ci equiv-placed early layout-check layout-check-fails

PLACED_DEF     = $(LAYOUT_RESULTS)/2_global.def
PLACED_NETLIST = $(LAYOUT_RESULTS)/2_global.v

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

.PHONY: ci-function
ci-function:
	$(SIGNOFF) run signoff/aswan_cqc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

.PHONY: ci-bench-gate-duty
ci-bench-gate-duty: bench-gate-duty

.PHONY: ci-synth
ci-synth: synth

.PHONY: ci-place-ci
ci-place-ci: place-ci

.PHONY: ci-equiv-placed
ci-equiv-placed: place-ci
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST)

.PHONY: ci-early
ci-early: place-ci
	$(SIGNOFF) run signoff/aswan_cqc.toml --early $(PLACED_DEF) -j $(THREADS) --out $(CI_OUT)/early

.PHONY: ci-layout-check
ci-layout-check: layout-check

# The layout check must reject the deliberately broken case.
.PHONY: ci-layout-check-fails
ci-layout-check-fails: layout-check-fails

# ------------------------------------------------------------------------------
# All steps, each run even after another failed
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "FAIL $$step"; tail -n 30 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "failed steps:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
