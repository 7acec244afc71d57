# ==============================================================================
# Makefile
# Build, test and sign-off targets of Aswan-CQC
# ==============================================================================

BUILD ?= build

# The open flow's platform files (cell libraries, LEF, RC rules) come from
# here. It is exported because the synthesis and equivalence scripts read it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include mk/*.mk

.PHONY: all
all: eco views

# ------------------------------------------------------------------------------
# Sign-off: every stage to GDS, the sign-off command, then the own checks
# ------------------------------------------------------------------------------

SIGNOFF_OUT ?= $(BUILD)/signoff/aswan_cqc

.PHONY: signoff
signoff: eco views
	$(SIGNOFF) run signoff/aswan_cqc.toml -D build=$(BUILD) -j 4 --out $(SIGNOFF_OUT)
	$(MAKE) checks CHECKS_REPORT=$(SIGNOFF_OUT)/report.json
