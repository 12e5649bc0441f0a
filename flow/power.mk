# ============================================================================
# power.mk
# Workload power split and clock gating checks of the top
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
PYTHON       ?= python3

POWER_DIR    ?= $(BUILD_DIR)/power
POWER_SCRIPT  = $(PROJECT_ROOT)/scripts/power_split.py
POWER_LIMITS ?= $(PROJECT_ROOT)/signoff/swc_top.limits.toml

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The top's sign-off reads build/swc_top/final/swc_top.def, a copy of the
# layout's 6_final.def with no netlist beside it, and writes its own netlist
# from that DEF. That netlist is read here, because the layout's 6_final.v
# changes or is removed as soon as the layout is run again. A kept run is
# read with, for example, POWER_TOP_SNAP=build/snap/top_route_08, and the
# script stops with status 2 if its instances differ from the power table's.
POWER_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/swc_top
POWER_PORT_SIGNOFF ?= $(BUILD_DIR)/signoff/swc_port
POWER_TOP_NETLIST  ?= $(POWER_TOP_SIGNOFF)/layout/final.v
ifdef POWER_TOP_SNAP
POWER_TOP_NETLIST   = $(POWER_TOP_SNAP)/6_final.v
endif

POWER_TIMEOUT = 300

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------
.PHONY: power-split power-split-case

power-split:
	mkdir -p $(POWER_DIR)
	status=0; \
	timeout $(POWER_TIMEOUT) $(PYTHON) $(POWER_SCRIPT) $(POWER_TOP_SIGNOFF) $(POWER_PORT_SIGNOFF) $(POWER_TOP_NETLIST) \
	  --limits $(POWER_LIMITS) --check-gating > $(POWER_DIR)/power_split.rst || status=$$?; \
	grep -E '^(FAIL gating|gating:)' $(POWER_DIR)/power_split.rst; \
	exit $$status

# ----------------------------------------------------------------------------
# Kept case
# ----------------------------------------------------------------------------
# One bank macro's clock pin toggles at the full clk_swc rate, as every pin
# did in release 1.3, so the check must fail with status 1 on that pin alone.
# The case holds its own activity and links the rest of the sign-off folder.
POWER_CASE_DIR   = $(POWER_DIR)/case
POWER_CASE_MACRO = u_bank5.u_macro1.u_macro
POWER_CASE_KEY   = ::so::activity($(POWER_CASE_MACRO).clk)
POWER_CASE_LOG   = $(POWER_CASE_DIR)/power_split.log

power-split-case:
	rm -rf $(POWER_CASE_DIR)
	mkdir -p $(POWER_CASE_DIR)/activity
	ln -s $(POWER_TOP_SIGNOFF)/report.json $(POWER_TOP_SIGNOFF)/power $(POWER_TOP_SIGNOFF)/layout $(POWER_CASE_DIR)/
	cp $(POWER_TOP_SIGNOFF)/activity/run.log $(POWER_CASE_DIR)/activity/
	sed 's/^\(set "$(subst .,\.,$(POWER_CASE_KEY))" {\)[^ ]*/\12e+09/' \
	  $(POWER_TOP_SIGNOFF)/activity/activity.tcl > $(POWER_CASE_DIR)/activity/activity.tcl
	@if cmp -s $(POWER_TOP_SIGNOFF)/activity/activity.tcl $(POWER_CASE_DIR)/activity/activity.tcl || \
	  [ "$$(grep -c '^set "$(subst .,\.,$(POWER_CASE_KEY))" {2e+09 ' $(POWER_CASE_DIR)/activity/activity.tcl)" != 1 ]; then \
	  echo "power-split-case: $(POWER_CASE_MACRO).clk was not raised once in the copy of activity.tcl"; exit 1; \
	fi
	@status=0; \
	timeout $(POWER_TIMEOUT) $(PYTHON) $(POWER_SCRIPT) $(POWER_CASE_DIR) $(POWER_PORT_SIGNOFF) $(POWER_TOP_NETLIST) \
	  --limits $(POWER_LIMITS) --check-gating > $(POWER_CASE_LOG) 2>&1 || status=$$?; \
	fails=$$(grep -c '^FAIL gating' $(POWER_CASE_LOG)); \
	if [ $$status -ne 1 ] || [ $$fails -ne 1 ] || ! grep -qF 'FAIL gating $(POWER_CASE_MACRO) clk:' $(POWER_CASE_LOG); then \
	  grep -E '^(FAIL gating|gating:|power_split.py:)' $(POWER_CASE_LOG); \
	  echo "power-split-case: status $$status with $$fails FAIL gating lines, not 1 with one on $(POWER_CASE_MACRO) clk"; \
	  exit 1; \
	fi; \
	grep -F 'FAIL gating $(POWER_CASE_MACRO) clk:' $(POWER_CASE_LOG); \
	echo "power-split-case: status 1 with the one FAIL gating line on $(POWER_CASE_MACRO) clk"

# One register gate passes an edge in every cycle, as a gate whose enable
# were held high would, so the register gate check must fail with status 1
# on that gate alone, and every macro pin must still pass.
POWER_GATE_CASE_DIR  = $(POWER_DIR)/gate_case
POWER_GATE_CASE_GATE = u_scoreboard.u_state_gate.u_icg
POWER_GATE_CASE_KEY  = ::so::activity($(POWER_GATE_CASE_GATE).GCLK)
POWER_GATE_CASE_LOG  = $(POWER_GATE_CASE_DIR)/power_split.log

.PHONY: power-split-register-case
power-split-register-case:
	rm -rf $(POWER_GATE_CASE_DIR)
	mkdir -p $(POWER_GATE_CASE_DIR)/activity
	ln -s $(POWER_TOP_SIGNOFF)/report.json $(POWER_TOP_SIGNOFF)/power $(POWER_TOP_SIGNOFF)/layout $(POWER_GATE_CASE_DIR)/
	cp $(POWER_TOP_SIGNOFF)/activity/run.log $(POWER_GATE_CASE_DIR)/activity/
	sed 's/^\(set "$(subst .,\.,$(POWER_GATE_CASE_KEY))" {\)[^ ]*/\12e+09/' \
	  $(POWER_TOP_SIGNOFF)/activity/activity.tcl > $(POWER_GATE_CASE_DIR)/activity/activity.tcl
	@if [ "$$(grep -c '^set "$(subst .,\.,$(POWER_GATE_CASE_KEY))" {2e+09 ' $(POWER_GATE_CASE_DIR)/activity/activity.tcl)" != 1 ]; then \
	  echo "power-split-register-case: $(POWER_GATE_CASE_GATE).GCLK was not raised once in the copy of activity.tcl"; exit 1; \
	fi
	@status=0; \
	timeout $(POWER_TIMEOUT) $(PYTHON) $(POWER_SCRIPT) $(POWER_GATE_CASE_DIR) $(POWER_PORT_SIGNOFF) $(POWER_TOP_NETLIST) \
	  --limits $(POWER_LIMITS) --check-gating > $(POWER_GATE_CASE_LOG) 2>&1 || status=$$?; \
	fails=$$(grep -cE ' FAIL$$' $(POWER_GATE_CASE_LOG)); \
	if [ $$status -ne 1 ] || [ $$fails -ne 1 ] || ! grep -qE '^$(subst .,\.,$(POWER_GATE_CASE_GATE)) .* FAIL$$' $(POWER_GATE_CASE_LOG) \
	   || ! grep -q '^gating: all 36 macro clock pins pass' $(POWER_GATE_CASE_LOG); then \
	  grep -E '( FAIL$$|^register gates:|^gating:|^power_split.py:)' $(POWER_GATE_CASE_LOG); \
	  echo "power-split-register-case: status $$status with $$fails failing gates, not 1 with one on $(POWER_GATE_CASE_GATE)"; \
	  exit 1; \
	fi; \
	grep -E '^register gates:' $(POWER_GATE_CASE_LOG); \
	echo "power-split-register-case: status 1 with the one failing gate $(POWER_GATE_CASE_GATE)"
