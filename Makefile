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

SIGNOFF_OUT  ?= $(BUILD)/signoff/aswan_cqc
RELEASE_OUT  ?= $(BUILD)/signoff/release
SIGNOFF_JOBS ?= 4

# The sign-off command refuses --record and --release in one run, because a
# release compares its figures with the record. The whole run records its
# figures in runs/signoff.csv; the release run judges the same layout.
.PHONY: signoff release
signoff: eco views
	$(SIGNOFF) run signoff/aswan_cqc.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)
	$(MAKE) checks CHECKS_REPORT=$(SIGNOFF_OUT)/report.json

release: eco
	$(SIGNOFF) run signoff/aswan_cqc.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)
