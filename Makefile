# ============================================================================
# Makefile
# Builds, checks and signs off the search-window cache
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 6
PYTHON       ?= python3

export PROJECT_ROOT BUILD_DIR FLOW_HOME PLATFORM_DIR

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp that holds a digest of its inputs, rewritten only
# when the digest changes, so that a checkout's dates decide nothing. Scripts
# lose their comment and blank lines before the digest; data counts in full.
# The stamp recipe runs under make -n too, so that -n shows the real work.
# STAMP_ADOPT=1 takes the results of a build folder made before the stamps
# as made from the checked-out inputs.
STAMP_ADOPT ?=
STAMP        = python3 $(PROJECT_ROOT)/scripts/stamp.py $(if $(STAMP_ADOPT),--adopt)

# $(call stamp_rule,STAMP,SCRIPTS,DATA,VALUES)
define stamp_rule
$(1): stamp-inputs
	+@$$(STAMP) $(1) --script $(2) --data $(3) --value $(4)
endef

.PHONY: stamp-inputs

.DEFAULT_GOAL := all

include $(PROJECT_ROOT)/tools/flow.mk
include $(PROJECT_ROOT)/tools/sim.mk
include $(PROJECT_ROOT)/flow/port.mk
include $(PROJECT_ROOT)/flow/top.mk
include $(PROJECT_ROOT)/flow/flat.mk
include $(PROJECT_ROOT)/flow/insertion.mk
include $(PROJECT_ROOT)/flow/metrics.mk
include $(PROJECT_ROOT)/flow/classes.mk
include $(PROJECT_ROOT)/flow/power.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/corr.mk
include $(PROJECT_ROOT)/flow/faults.mk
include $(PROJECT_ROOT)/tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
# Each call gets its own output folder, because a run empties its folder.
CI_SIGNOFF_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: bench-top bench-port early-top
bench-top:
	signoff run signoff/swc_top.toml -D port_views=build/flow_top/port_views --only $(CI_SIGNOFF_GROUPS) --out $(BUILD_DIR)/signoff/ci_top

bench-port:
	signoff run signoff/swc_port.toml --only $(CI_SIGNOFF_GROUPS) --out $(BUILD_DIR)/signoff/ci_port

# The top is held to its constraints on its synthesized netlist.
early-top: $(TOP_NETLIST)
	signoff run signoff/swc_top.toml -D port_views=build/flow_top/port_views --early $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
.PHONY: model rate model-self-test
model rate model-self-test:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/model/Makefile $@

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
CI_STEPS = bench-top bench-port model-self-test rate xcheck xcheck-case ci-port early-top core-budgets core-budgets-case \
           flat-cases metrics-case mutant-proofs mutant-proofs-cases replica-fit-cases \
           gating-proofs gating-proofs-cases held-output held-output-case \
           refetch-bench refetch-bench-case unreached-proof

.PHONY: ci ci-steps
ci-steps:
	@echo $(CI_STEPS)

ci:
	bash $(PROJECT_ROOT)/scripts/run_ci.sh

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------
.PHONY: all
all: port-place top-place

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Both levels to GDS, the whole sign-off of each (the partition first, as
# the top's levels check reads its run), then the project's own checks on
# the layouts. Every step runs, and the target fails if any did. Outside CI.
SIGNOFF_ARGS  ?=
SIGNOFF_CHECKS = flat-timing clock-report metrics-port metrics-top scan-shift-port scan-shift-top \
                 power-split power-split-case power-split-register-case

# The checks are called through SIGNOFF_MAKE and not $(MAKE) itself. A
# recipe line that names $(MAKE) runs under make -n, and this one would then
# start both whole sign-offs.
SIGNOFF_MAKE = $(MAKE)

.PHONY: signoff layouts
layouts: port-final top-port-final-views top-final

signoff: layouts core-insertion-check
	status=0; \
	signoff run signoff/swc_port.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/swc_top.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(SIGNOFF_MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
