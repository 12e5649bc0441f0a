# ============================================================================
# faults.mk
# Own checks that the planted faults call
# ============================================================================

# ----------------------------------------------------------------------------
# Inter-clock uncertainty of the partition
# ----------------------------------------------------------------------------
# Any netlist with paths between clk_core and clk_swc serves. The routed one
# has the scan ports that the constraints name.
INTERCLOCK_NETLIST  ?= $(BUILD_DIR)/swc_port/results/asap7/swc_port/base/6_final.v
INTERCLOCK_SDC      ?= $(PROJECT_ROOT)/constraints/swc_port/func.sdc
INTERCLOCK_DIR      ?= $(BUILD_DIR)/interclock
INTERCLOCK_SETUP_PS ?= 80
INTERCLOCK_HOLD_PS  ?= 60
INTERCLOCK_THREADS  ?= 2
INTERCLOCK_TCL       = $(PROJECT_ROOT)/tests/faults/interclock.tcl

# $(call interclock_session,SDC,FOLDER,NETLIST)
define interclock_session
mkdir -p $(2); \
env -u SWC_SDC_ROLE LIB_FILES="$(call port_libs,SS)" NETLIST=$(3) SDC=$(1) \
  REPORT=$(2)/paths.rpt SETUP_PS=$(INTERCLOCK_SETUP_PS) HOLD_PS=$(INTERCLOCK_HOLD_PS) \
  $(LAYOUT_TOOL) -threads $(INTERCLOCK_THREADS) $(INTERCLOCK_TCL) > $(2)/interclock.log 2>&1; \
status=$$?; grep -E "^(PASS|FAIL)  |interclock: " $(2)/interclock.log; \
test $$status -eq 0 && grep -q "^interclock: PASS" $(2)/interclock.log
endef

.PHONY: interclock-uncertainty interclock-case
interclock-uncertainty:
	@$(call interclock_session,$(INTERCLOCK_SDC),$(INTERCLOCK_DIR),$(INTERCLOCK_NETLIST))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each copy of the constraints must fail with its own line. The copies are
# made from the committed file, and one equal to it stops the case.
INTERCLOCK_CASE_DIR = $(INTERCLOCK_DIR)/cases

# $(call interclock_case,NAME,EDIT,MESSAGE)
define interclock_case
mkdir -p $(INTERCLOCK_CASE_DIR)/$(1)
$(2) $(INTERCLOCK_SDC) > $(INTERCLOCK_CASE_DIR)/$(1)/func.sdc
! cmp -s $(INTERCLOCK_SDC) $(INTERCLOCK_CASE_DIR)/$(1)/func.sdc
@! ( $(call interclock_session,$(INTERCLOCK_CASE_DIR)/$(1)/func.sdc,$(INTERCLOCK_CASE_DIR)/$(1),$(INTERCLOCK_NETLIST)) ) \
  && grep -qF -- '$(3)' $(INTERCLOCK_CASE_DIR)/$(1)/interclock.log \
  && echo "PASS  case $(1)" || (echo "FAIL  case $(1)"; exit 1)
endef

interclock-case:
	$(call interclock_case,removed,grep -v -- '-from \[get_clocks',setup clk_core to clk_swc: no inter-clock uncertainty)
	$(call interclock_case,short_hold,sed -e 's/-hold  60 -from \[get_clocks clk_swc\]/-hold  40 -from [get_clocks clk_swc]/',hold clk_swc to clk_core: inter-clock uncertainty 40.00 ps)
	mkdir -p $(INTERCLOCK_CASE_DIR)/missing_netlist
	@! ( $(call interclock_session,$(INTERCLOCK_SDC),$(INTERCLOCK_CASE_DIR)/missing_netlist,$(INTERCLOCK_CASE_DIR)/no_such.v) ) \
	  && grep -qF -- 'interclock: missing input $(INTERCLOCK_CASE_DIR)/no_such.v' $(INTERCLOCK_CASE_DIR)/missing_netlist/interclock.log \
	  && echo "PASS  case missing_netlist" || (echo "FAIL  case missing_netlist"; exit 1)
