# ==============================================================================
# records.mk
# Figures for the run records
# ==============================================================================

RECORDS_DIR              ?= $(BUILD)/records

# ------------------------------------------------------------------------------
# Timing model against the routed block
# ------------------------------------------------------------------------------

# {corner} and {CORNER} stand for ss and SS and so on. The block is timed on
# sign-off's extraction, or on the views' own SPEF once they carry one.
TIMING_MODEL_VIEWS       ?= $(VIEWS_DIR)
TIMING_MODEL_CORNERS     ?= ss tt ff
TIMING_MODEL_LIBERTY     ?= $(TIMING_MODEL_VIEWS)/aswan_cqc_{corner}.lib
TIMING_MODEL_LEF         ?= $(TIMING_MODEL_VIEWS)/aswan_cqc.lef
TIMING_MODEL_NETLIST     ?= $(LAYOUT_ECO).v
TIMING_MODEL_SPEF        ?= $(if $(wildcard $(TIMING_MODEL_VIEWS)/aswan_cqc_ss.spef), \
                              $(TIMING_MODEL_VIEWS)/aswan_cqc_{corner}.spef, \
                              $(BUILD)/signoff/aswan_cqc/parasitics/{CORNER}.spef)
TIMING_MODEL_SDC         ?= constraints/func.sdc
TIMING_MODEL_THREADS     ?= 2
TIMING_MODEL_BUILD       ?= $(RECORDS_DIR)/timing_model
TIMING_MODEL_RECORD      ?= $(RECORDS_DIR)/timing_model.txt

# The SPEF that the views were written on, where it is not TIMING_MODEL_SPEF.
# The block is then timed on it too, so that the record can tell parasitics
# from faults of the model.
TIMING_MODEL_VIEW_SPEF   ?=

TIMING_MODEL_ARGS        =  --lef $(TIMING_MODEL_LEF) --netlist $(TIMING_MODEL_NETLIST) \
                            --spef '$(strip $(TIMING_MODEL_SPEF))' --view-spef '$(TIMING_MODEL_VIEW_SPEF)' \
                            --sdc $(TIMING_MODEL_SDC) --threads $(TIMING_MODEL_THREADS)
TIMING_MODEL_PYTHON      =  FLOW_HOME=$(FLOW_HOME) OPENROAD="$(OPENROAD)" python3 checks/timing_model.py

.PHONY: model-record model-record-fails

# One session a corner, one at a time. The exit status goes into the record.
model-record:
	@mkdir -p $(RECORDS_DIR)
	@rm -f $(TIMING_MODEL_RECORD)
	@$(TIMING_MODEL_PYTHON) record --corners $(TIMING_MODEL_CORNERS) --liberty '$(TIMING_MODEL_LIBERTY)' $(TIMING_MODEL_ARGS) \
	  --build $(TIMING_MODEL_BUILD) --record $(TIMING_MODEL_RECORD); \
	status=$$?; echo "exit status $$status" | tee -a $(TIMING_MODEL_RECORD); exit $$status

# A copy of one model with the hold tables of one input lowered by 5 ps must
# fail on that input. The pin must pass in model-record, whose block figures
# are reused when present.
TIMING_MODEL_BAD_CORNER  ?= ff
TIMING_MODEL_BAD_PIN     ?= ev_ready
TIMING_MODEL_BAD_DIR     =  $(TIMING_MODEL_BUILD)/bad
TIMING_MODEL_BAD_LINE    =  $(TIMING_MODEL_BAD_CORNER) $(TIMING_MODEL_BAD_PIN) input hold

model-record-fails:
	@mkdir -p $(TIMING_MODEL_BAD_DIR)
	@if grep -qF '$(TIMING_MODEL_BAD_LINE)' $(basename $(TIMING_MODEL_RECORD))_failures.txt 2>/dev/null; then \
	  echo "$(TIMING_MODEL_BAD_PIN) already fails in $(TIMING_MODEL_RECORD): choose another TIMING_MODEL_BAD_PIN"; exit 1; \
	fi
	@$(TIMING_MODEL_PYTHON) weaken --liberty $(subst {corner},$(TIMING_MODEL_BAD_CORNER),$(TIMING_MODEL_LIBERTY)) \
	  --out $(TIMING_MODEL_BAD_DIR)/aswan_cqc_$(TIMING_MODEL_BAD_CORNER).lib --pin $(TIMING_MODEL_BAD_PIN) --by 5
	@if $(TIMING_MODEL_PYTHON) record --corners $(TIMING_MODEL_BAD_CORNER) --liberty '$(TIMING_MODEL_BAD_DIR)/aswan_cqc_{corner}.lib' \
	    $(TIMING_MODEL_ARGS) --build $(TIMING_MODEL_BAD_DIR) --block-from $(TIMING_MODEL_BUILD) \
	    --record $(TIMING_MODEL_BAD_DIR)/timing_model.txt > $(TIMING_MODEL_BAD_DIR)/record.out 2>&1; then \
	  echo "timing model record passed the lowered hold of $(TIMING_MODEL_BAD_PIN)"; exit 1; \
	fi; \
	grep -F '$(TIMING_MODEL_BAD_LINE)' $(TIMING_MODEL_BAD_DIR)/timing_model_failures.txt \
	  || { echo "timing model record failed, but not on $(TIMING_MODEL_BAD_PIN)"; tail -5 $(TIMING_MODEL_BAD_DIR)/record.out; exit 1; }; \
	echo "timing model record failed the lowered hold of $(TIMING_MODEL_BAD_PIN), as it must"
