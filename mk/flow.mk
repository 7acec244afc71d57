# ==============================================================================
# flow.mk
# Layout stages, views, checks and picture
# ==============================================================================

LAYOUT_DIR      ?= $(BUILD)/layout
LAYOUT_RESULTS  := $(LAYOUT_DIR)/results
LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs
LAYOUT_NETLIST  ?= $(BUILD)/synth/aswan_cqc.v
LAYOUT_SDC      ?= constraints/func.sdc
FLOW_HOME       ?= /opt/orfs/flow
PYTHON_EXE      ?= python3
LAYOUT_FINAL    := $(LAYOUT_DIR)/final
LAYOUT_ECO      := $(LAYOUT_DIR)/eco_final
VIEWS_DIR       ?= $(BUILD)/views
ROUTE_RC_DIR    ?= $(BUILD)/signoff/route_rc
SIGNOFF_SPEF    ?= $(ROUTE_RC_DIR)/parasitics

LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) \
  RESULTS=$(abspath $(LAYOUT_RESULTS)) REPORTS=$(abspath $(LAYOUT_REPORTS)) \
  FINAL=$(abspath $(LAYOUT_FINAL)) ECO=$(abspath $(LAYOUT_ECO)) \
  SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_SPEF))

FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/scan.tcl \
  $(wildcard constraints/*.sdc)
FLOW_LATE   = $(FLOW_COMMON) flow/clock.tcl flow/reports.tcl

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Their hash is
# kept beside the stage's result once the stage has passed, because checkouts
# are laid anew with fresh dates while the build folder stays.
#   $(1) stage name, $(2) inputs, $(3) script
define layout_stage
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@.inputs 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $@.inputs; \
	  echo "$(1): running, log in $(LAYOUT_LOGS)/$(1).log"; \
	  $(LAYOUT_ENV) $(PNR) -exit -log $(LAYOUT_LOGS)/$(1).log $(3) > /dev/null 2>&1 \
	    || { grep -E 'FAIL|ERROR|Error' $(LAYOUT_LOGS)/$(1).log | tail -20; exit 1; }; \
	  echo $$hash > $@.inputs; \
	fi
endef

# The same rule for a step that is not a script of the router, such as the
# GDS stream; its output goes to the log.
#   $(1) step name, $(2) inputs, $(3) command
define layout_step
	@mkdir -p $(LAYOUT_LOGS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@.inputs 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $@.inputs; \
	  echo "$(1): running, log in $(LAYOUT_LOGS)/$(1).log"; \
	  $(LAYOUT_ENV) $(3) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	    || { grep -E 'FAIL|ERROR|Error' $(LAYOUT_LOGS)/$(1).log | tail -20; exit 1; }; \
	  echo $$hash > $@.inputs; \
	fi
endef

.PHONY: floorplan place place-ci cts global-route route gds layout eco views \
  layout-check layout-check-fails picture FORCE

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

floorplan: $(LAYOUT_RESULTS)/1_floorplan.odb

# The netlist is made first when the layout reads the synthesis result.
$(LAYOUT_RESULTS)/1_floorplan.odb: $(LAYOUT_NETLIST) FORCE
	$(call layout_stage,floorplan,$(LAYOUT_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/grid.tcl,flow/floorplan.tcl)

place-ci: $(LAYOUT_RESULTS)/2_global.odb

$(LAYOUT_RESULTS)/2_global.odb: $(LAYOUT_RESULTS)/1_floorplan.odb FORCE
	$(call layout_stage,global_place,$<.inputs $(FLOW_COMMON) flow/global_place.tcl,flow/global_place.tcl)

place: $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_global.odb FORCE
	$(call layout_stage,place,$<.inputs $(FLOW_COMMON) flow/place.tcl,flow/place.tcl)
	@cat $(LAYOUT_REPORTS)/place_summary.txt

cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb FORCE
	$(call layout_stage,cts,$<.inputs $(FLOW_LATE) flow/cts.tcl,flow/cts.tcl)
	@cat $(LAYOUT_REPORTS)/cts_summary.txt

# Global routing stops the flow on overflow, before detailed routing.
global-route: $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb FORCE
	$(call layout_stage,global_route,$<.inputs $(FLOW_LATE) flow/global_route.tcl,flow/global_route.tcl)
	@cat $(LAYOUT_REPORTS)/global_route_summary.txt

route: $(LAYOUT_RESULTS)/6_final.odb

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_1_grt.odb FORCE
	$(call layout_stage,route,$<.inputs $(FLOW_LATE) flow/route.tcl,flow/route.tcl)
	@cat $(LAYOUT_REPORTS)/route_summary.txt

GDS_ENV = TOP=aswan_cqc MACROS="fakeram7_64x28 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256"

gds: $(LAYOUT_FINAL).gds

$(LAYOUT_FINAL).gds: $(LAYOUT_RESULTS)/6_final.odb FORCE
	$(call layout_step,gds,$<.inputs flow/gds.py,$(GDS_ENV) DEF=$(abspath $(LAYOUT_FINAL)).def GDS=$(abspath $@) $(PYTHON_EXE) flow/gds.py)

layout: gds

# The ECO stage repairs the routed database in place of a new run and writes
# views of its own beside the final ones.
eco: $(LAYOUT_ECO).gds

# Sign-off's extraction of the routed database, one file a corner, which the
# ECO stage repairs against. The run is redone when the routed result changes.
.PHONY: route-rc
route-rc: $(ROUTE_RC_DIR)/parasitics.inputs

$(ROUTE_RC_DIR)/parasitics.inputs: $(LAYOUT_RESULTS)/6_final.odb FORCE
	@hash=$$(cat $(LAYOUT_RESULTS)/6_final.odb.inputs | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@)" ]; then \
	  echo "route_rc: inputs unchanged"; \
	else \
	  echo "route_rc: running, log in $(LAYOUT_LOGS)/route_rc.log"; \
	  $(SIGNOFF) run signoff/aswan_cqc.toml --only parasitics -D build=$(BUILD) -D layout=final -j 4 \
	    --out $(ROUTE_RC_DIR) > $(LAYOUT_LOGS)/route_rc.log 2>&1; \
	  grep -q '^PASS  parasitics' $(LAYOUT_LOGS)/route_rc.log \
	    || { tail -5 $(LAYOUT_LOGS)/route_rc.log; exit 1; }; \
	  echo $$hash > $@; \
	fi

$(LAYOUT_RESULTS)/7_eco.odb: $(LAYOUT_RESULTS)/6_final.odb $(ROUTE_RC_DIR)/parasitics.inputs FORCE
	$(call layout_stage,eco,$<.inputs $(ROUTE_RC_DIR)/parasitics.inputs $(FLOW_LATE) flow/eco.tcl,flow/eco.tcl)
	@cat $(LAYOUT_REPORTS)/eco_summary.txt

$(LAYOUT_ECO).gds: $(LAYOUT_RESULTS)/7_eco.odb FORCE
	$(call layout_step,eco_gds,$<.inputs flow/gds.py,$(GDS_ENV) DEF=$(abspath $(LAYOUT_ECO)).def GDS=$(abspath $@) $(PYTHON_EXE) flow/gds.py)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

ECO_RC_DIR = $(BUILD)/signoff/eco_rc

# Sign-off's extraction of the repaired database, one file a corner, for the
# timing models and the SPEF views. The run is redone when the ECO result's
# inputs change.
.PHONY: eco-rc
eco-rc: $(ECO_RC_DIR)/parasitics.inputs

$(ECO_RC_DIR)/parasitics.inputs: $(LAYOUT_ECO).gds FORCE
	@mkdir -p $(LAYOUT_LOGS)
	@hash=$$(cat $(LAYOUT_RESULTS)/7_eco.odb.inputs | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $@)" ]; then \
	  echo "eco_rc: inputs unchanged"; \
	else \
	  echo "eco_rc: running, log in $(LAYOUT_LOGS)/eco_rc.log"; \
	  $(SIGNOFF) run signoff/aswan_cqc.toml --only parasitics -D build=$(BUILD) -D layout=eco_final -j 4 \
	    --out $(ECO_RC_DIR) > $(LAYOUT_LOGS)/eco_rc.log 2>&1; \
	  grep -q '^PASS  parasitics' $(LAYOUT_LOGS)/eco_rc.log \
	    || { tail -5 $(LAYOUT_LOGS)/eco_rc.log; exit 1; }; \
	  echo $$hash > $@; \
	fi

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output. The
# constraints of each mode and the abstract take a session each too.
VIEW_CORNERS = ss tt ff
VIEW_MODES   = func scan_shift
VIEW_THREADS = 4
VIEW_SCRATCH = $(LAYOUT_DIR)/views_scratch

VIEW_ENV = $(LAYOUT_ENV) VIEWS=$(abspath $(VIEWS_DIR)) VIEW_THREADS=$(VIEW_THREADS) \
  ECO_RC=$(abspath $(ECO_RC_DIR))/parasitics SCRATCH=$(abspath $(VIEW_SCRATCH)) \
  ABSTRACT=$(abspath $(VIEW_SCRATCH))/router.lef

#   $(1) session name, $(2) settings of the session
define view_session
echo "views: $(1)"; \
  $(VIEW_ENV) $(2) $(PNR) -exit -log $(LAYOUT_LOGS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
  || { grep -E 'FAIL|ERROR|Error' $(LAYOUT_LOGS)/views_$(1).log | tail -20; exit 1; }
endef

views: $(LAYOUT_ECO).gds $(ECO_RC_DIR)/parasitics.inputs
	@rm -rf $(VIEWS_DIR) $(VIEW_SCRATCH)
	@mkdir -p $(VIEWS_DIR) $(VIEW_SCRATCH) $(LAYOUT_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_session,$$corner,VIEW=model CORNER=$$corner); \
	done
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,$$mode,VIEW=sdc MODE=$$mode); \
	done
	@$(call view_session,abstract,VIEW=abstract)
	@python3 scripts/lef_abstract.py $(VIEW_SCRATCH)/router.lef flow/settings.tcl $(VIEWS_DIR)/aswan_cqc.lef
	@python3 scripts/check_abstract.py $(VIEWS_DIR)/aswan_cqc.lef $(LAYOUT_ECO).def \
	  > $(LAYOUT_LOGS)/views_abstract_check.log 2>&1; \
	  status=$$?; grep -v '^FAIL' $(LAYOUT_LOGS)/views_abstract_check.log | tail -1; \
	  grep '^FAIL' $(LAYOUT_LOGS)/views_abstract_check.log | head -20; exit $$status
	@cp $(LAYOUT_ECO).v $(VIEWS_DIR)/aswan_cqc.v
	@cp $(LAYOUT_ECO).gds $(VIEWS_DIR)/aswan_cqc.gds
	@for corner in $(VIEW_CORNERS); do \
	  cp $(ECO_RC_DIR)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(VIEWS_DIR)/aswan_cqc_$$corner.spef; \
	done
	@rm -rf $(VIEW_SCRATCH)
	@ls -l $(VIEWS_DIR) | tail -n +2

# Every macro cell of the merged GDS must hold a layout, not an empty
# reference that a top-level stream would keep as the macro.
.PHONY: views-gds
views-gds: views
	@$(GDS_ENV) $(PYTHON_EXE) scripts/check_abstract.py $(VIEWS_DIR)/aswan_cqc.lef $(LAYOUT_ECO).def \
	  --gds $(VIEWS_DIR)/aswan_cqc.gds > $(LAYOUT_LOGS)/views_gds_check.log 2>&1; \
	  status=$$?; grep -E '^(gds|FAIL|PASS)' $(LAYOUT_LOGS)/views_gds_check.log; exit $$status

# The read-back must fail on an abstract with an obstruction in the keep-out,
# and on one that lacks a pin.
VIEWS_BAD_DIR = $(LAYOUT_DIR)/bad_views

.PHONY: views-check-fails
views-check-fails: views
	@mkdir -p $(VIEWS_BAD_DIR)
	@sed '/^  OBS$$/a\    LAYER M3 ;\n      RECT  200 160 205 165 ;' $(VIEWS_DIR)/aswan_cqc.lef > $(VIEWS_BAD_DIR)/keepout.lef
	@sed '/^  PIN clk$$/,/^  END clk$$/d' $(VIEWS_DIR)/aswan_cqc.lef > $(VIEWS_BAD_DIR)/pin.lef
	@for case in keepout pin; do \
	  log=$(LAYOUT_LOGS)/views_check_bad_$$case.log; \
	  if python3 scripts/check_abstract.py $(VIEWS_BAD_DIR)/$$case.lef $(LAYOUT_ECO).def > $$log 2>&1; then \
	    echo "abstract check passed the bad $$case case"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log; \
	  echo "abstract check failed the bad $$case case, as it must"; \
	done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI checks the global placement; after make place, check the legal one with
# LAYOUT_CHECK_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_LEGAL=1.
LAYOUT_CHECK_DEF ?= $(LAYOUT_RESULTS)/2_global.def
LAYOUT_LEGAL     ?= 0

CHECK_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  FLOORPLAN_DEF=$(LAYOUT_RESULTS)/1_floorplan.def \
  CHAIN_FILE=$(LAYOUT_RESULTS)/scan_chains.txt

layout-check: place-ci
	@$(CHECK_ENV) PLACED_DEF=$(LAYOUT_CHECK_DEF) LEGAL=$(LAYOUT_LEGAL) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl \
	  > $(LAYOUT_LOGS)/layout_check.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(LAYOUT_LOGS)/layout_check.log; exit $$status

# The check must fail on a settings file that breaks the targets, and on a
# copy of the placed DEF with a macro turned and moved into the keep-out.
LAYOUT_BAD_DEF = $(LAYOUT_DIR)/bad/2_global.def

layout-check-fails: place-ci
	mkdir -p $(dir $(LAYOUT_BAD_DEF))
	python3 scripts/break_def.py $(LAYOUT_CHECK_DEF) $(LAYOUT_BAD_DEF)
	@for case in settings def; do \
	  if [ $$case = settings ]; then \
	    override=tests/cases/layout_bad_settings.tcl; def=$(LAYOUT_CHECK_DEF); \
	  else \
	    override=; def=$(LAYOUT_BAD_DEF); \
	  fi; \
	  log=$(LAYOUT_LOGS)/layout_check_bad_$$case.log; \
	  if $(CHECK_ENV) SETTINGS_OVERRIDE=$$override PLACED_DEF=$$def \
	      $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl > $$log 2>&1; then \
	    echo "layout check passed the bad $$case case"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log; \
	  echo "layout check failed the bad $$case case, as it must"; \
	done

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

picture: $(LAYOUT_DIR)/aswan_cqc_placed.png

$(LAYOUT_DIR)/aswan_cqc_placed.png: $(LAYOUT_RESULTS)/3_place.odb flow/picture.tcl
	mkdir -p /tmp/runtime-layout && chmod 700 /tmp/runtime-layout
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-layout FLOW_DIR=$(CURDIR)/flow \
	  FLOW_HOME=$(FLOW_HOME) DEF=$(LAYOUT_RESULTS)/3_place.def IMAGE=$@ WIDTH=1400 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
