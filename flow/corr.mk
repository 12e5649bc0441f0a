# ============================================================================
# corr.mk
# Flow timer against sign-off's, partition and top clocks
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ifndef TOOLS_LOADED
include $(PROJECT_ROOT)/tools/flow.mk
endif
ifeq ($(origin port_libs),undefined)
include $(PROJECT_ROOT)/flow/port.mk
endif
ifeq ($(origin TOP_RESULTS),undefined)
include $(PROJECT_ROOT)/flow/top.mk
endif
ifeq ($(origin flat_libs),undefined)
include $(PROJECT_ROOT)/flow/flat.mk
endif

CORR_DIR          ?= $(BUILD_DIR)/corr
CORR_TCL           = $(PROJECT_ROOT)/flow/corr
CORR_THREADS      ?= 3
CORR_STA          ?= openroad
CORR_TOLERANCE_PS ?= 3
CORR_TOP_TOLERANCE_PS ?= 7

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# A results folder of the flow (6_final.odb, .def, .spef and 6_1_fill.sdc)
# and the sign-off run of the same layout, whose parasitics/CORNER.spef both
# timers read. The run's name names the output folder.
CORR_PORT_RUN     ?= swc_port_live
CORR_PORT_RESULTS ?= $(PORT_RESULTS)
CORR_PORT_SIGNOFF ?= $(BUILD_DIR)/signoff/swc_port
CORR_TOP_RUN      ?= swc_top_live
CORR_TOP_RESULTS  ?= $(TOP_RESULTS)
CORR_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/swc_top
CORR_TOP_VIEWS    ?= $(TOP_PORT_VIEWS)

CORR_PORT = $(CORR_DIR)/$(CORR_PORT_RUN)
CORR_TOP  = $(CORR_DIR)/$(CORR_TOP_RUN)

# ----------------------------------------------------------------------------
# Partition: both timers on one layout and one SPEF
# ----------------------------------------------------------------------------
# Sign-off's timer reads the DEF with the run-time libraries whose clock-gate
# condition is dropped, as sign-off's are, and the constraints as sign-off is
# given them. The flow's timer reads the flow's database with the platform's
# libraries, and follows the endpoints of sign-off's worst paths.
CORR_PORT_CORNERS = SS FF
CORR_PORT_SCRIPTS = $(CORR_TCL)/port_paths.tcl $(PROJECT_ROOT)/flow/common/port_checks.tcl $(swc_port_SDC)

corr_signoff_libs = $(filter-out %_nldm_220123.lib,$(call port_libs,$(1))) $(call flat_seq_libs,$(1))
corr_path = $$(awk -F'\t' '$$3 == "path" && $$4 == "$(1)" { print $$5, $$6 }' $(2))

$(CORR_PORT)/signoff_%.tsv: $(CORR_PORT_SCRIPTS) $(call flat_seq_libs,SS) $(call flat_seq_libs,FF)
	mkdir -p $(@D)
	env -u SWC_SDC_ROLE TIMER=signoff CORNER=$* LIB_FILES="$(call corr_signoff_libs,$*)" \
	  LEF_FILES="$(PORT_LEFS)" DEF=$(CORR_PORT_RESULTS)/6_final.def \
	  SPEF=$(CORR_PORT_SIGNOFF)/parasitics/$*.spef SDC=$(swc_port_SDC) OUTPUT=$@ \
	  $(CORR_STA) -no_splash -no_init -threads $(CORR_THREADS) -exit $(CORR_TCL)/port_paths.tcl \
	  > $(@D)/signoff_$*.log 2>&1 || (tail -5 $(@D)/signoff_$*.log; echo "FAIL  corr signoff $*: session stopped"; exit 1)

# The flow's timer on sign-off's SPEF, and on the flow's own.
$(CORR_PORT)/flow_%.tsv: $(CORR_PORT)/signoff_%.tsv $(CORR_PORT_SCRIPTS)
	env -u SWC_SDC_ROLE TIMER=flow CORNER=$* LIB_FILES="$(call port_libs,$*)" \
	  DATABASE=$(CORR_PORT_RESULTS)/6_final.odb SPEF=$(CORR_PORT_SIGNOFF)/parasitics/$*.spef SDC=$(swc_port_SDC) \
	  PORT_CHECKS=$(PROJECT_ROOT)/flow/common/port_checks.tcl OUTPUT=$@ \
	  OUTPUT_PATH="$(call corr_path,output,$<)" CROSS_PATH="$(call corr_path,cross,$<)" \
	  $(LAYOUT_TOOL) -threads $(CORR_THREADS) $(CORR_TCL)/port_paths.tcl > $(@D)/flow_$*.log 2>&1 \
	  || (tail -5 $(@D)/flow_$*.log; echo "FAIL  corr flow $*: session stopped"; exit 1)

$(CORR_PORT)/flowspef_%.tsv: $(CORR_PORT)/signoff_%.tsv $(CORR_PORT_SCRIPTS)
	env -u SWC_SDC_ROLE TIMER=flowspef CORNER=$* LIB_FILES="$(call port_libs,$*)" \
	  DATABASE=$(CORR_PORT_RESULTS)/6_final.odb SPEF=$(CORR_PORT_RESULTS)/6_final.spef SDC=$(swc_port_SDC) \
	  PORT_CHECKS=$(PROJECT_ROOT)/flow/common/port_checks.tcl OUTPUT=$@ \
	  OUTPUT_PATH="$(call corr_path,output,$<)" CROSS_PATH="$(call corr_path,cross,$<)" \
	  $(LAYOUT_TOOL) -threads $(CORR_THREADS) $(CORR_TCL)/port_paths.tcl > $(@D)/flowspef_$*.log 2>&1 \
	  || (tail -5 $(@D)/flowspef_$*.log; echo "FAIL  corr flowspef $*: session stopped"; exit 1)

# The flow's final report of the routed database, on sign-off's SPEF and on
# its own, both corners in one session as the flow reads them.
$(CORR_PORT)/final_%/6_final_corners.rpt: $(CORR_TCL)/port_final.tcl \
    $(PROJECT_ROOT)/flow/common/final_timing.tcl $(PROJECT_ROOT)/flow/common/port_checks.tcl $(swc_port_SDC)
	mkdir -p $(@D)/results
	ln -sfn $(if $(filter signoff,$*),$(CORR_PORT_SIGNOFF)/parasitics/SS.spef,$(CORR_PORT_RESULTS)/6_final.spef) \
	  $(@D)/results/6_final.spef
	SWC_SDC_ROLE=layout SWC_SDC_FILE=$(swc_port_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(call port_libs,SS)" FAST_LIB_FILES="$(call port_libs,FF)" \
	  DATABASE=$(CORR_PORT_RESULTS)/6_final.odb SDC=$(CORR_PORT_RESULTS)/6_1_fill.sdc \
	  RESULTS_DIR=$(@D)/results REPORTS_DIR=$(@D) HOOK=$(PROJECT_ROOT)/flow/common/final_timing.tcl \
	  $(LAYOUT_TOOL) -threads $(CORR_THREADS) $(CORR_TCL)/port_final.tcl > $(@D)/final.log 2>&1 \
	  || (tail -5 $(@D)/final.log; echo "FAIL  corr final $*: session stopped"; exit 1)

corr_pairs = $(foreach corner,$(CORR_PORT_CORNERS),$(CORR_PORT)/signoff_$(corner).tsv $(CORR_PORT)/$(1)_$(corner).tsv)

# Both comparisons and both final reports run; the target fails if either
# comparison has a class apart.
.PHONY: corr-port
corr-port: $(call corr_pairs,flow) $(call corr_pairs,flowspef) \
           $(CORR_PORT)/final_signoff/6_final_corners.rpt $(CORR_PORT)/final_flow/6_final_corners.rpt
	status=0; \
	tclsh $(CORR_TCL)/compare_port.tcl $(CORR_TOLERANCE_PS) $(CORR_PORT)/classes.txt \
	  $(call corr_pairs,flow) > /dev/null || status=1; \
	tclsh $(CORR_TCL)/compare_port.tcl $(CORR_TOLERANCE_PS) $(CORR_PORT)/classes_flow_spef.txt \
	  $(call corr_pairs,flowspef) > /dev/null || status=1; \
	grep -E "^(PASS|FAIL)" $(CORR_PORT)/classes.txt; \
	grep -E "^FAIL" $(CORR_PORT)/classes_flow_spef.txt | sed 's/^FAIL  /FAIL  flow SPEF, /'; \
	for reading in signoff flow; do \
	  sed "s/^/final, $$reading SPEF: /" $(CORR_PORT)/final_$$reading/6_final_corners.rpt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Top: global-route estimates of the clock trees against extraction
# ----------------------------------------------------------------------------
# The clock values under study (layer, kohm/um, fF/um): those that the
# top's global-route hook times the replica fit on (run timer_corr_01).
include $(PROJECT_ROOT)/flow/swc_top/clock_estimate.mk
CORR_CLOCK_RC ?= $(CLOCK_ESTIMATE_RC)
CORR_TOP_LIBS = $(call port_libs,SS) $(TOP_MACRO_LIBS) $(CORR_TOP_VIEWS)/swc_port_slow.lib

$(CORR_TOP)/clocks.tsv: $(CORR_TCL)/top_clocks.tcl $(FLAT_TCL)/clock_network.tcl $(swc_top_SDC)
	mkdir -p $(@D)
	env -u SWC_SDC_ROLE ESTIMATE_RC="$(CORR_CLOCK_RC)" LIB_FILES="$(CORR_TOP_LIBS)" \
	  DATABASE=$(CORR_TOP_RESULTS)/6_final.odb SDC=$(swc_top_SDC) SPEF=$(CORR_TOP_SIGNOFF)/parasitics/SS.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$@ \
	  $(LAYOUT_TOOL) -threads $(CORR_THREADS) $(CORR_TCL)/top_clocks.tcl > $(@D)/clocks.log 2>&1 \
	  || (tail -5 $(@D)/clocks.log; echo "FAIL  corr top clocks: session stopped"; exit 1)

$(CORR_TOP)/nets.tsv: $(CORR_TOP)/clocks.tsv $(CORR_TCL)/spef_nets.tcl
	tclsh $(CORR_TCL)/spef_nets.tcl $<.nets $@ platform $<.platform.spef clock $<.clock.spef \
	  extraction $(CORR_TOP_SIGNOFF)/parasitics/SS.spef

$(CORR_TOP)/wires.tsv: $(CORR_TOP)/clocks.tsv $(CORR_TCL)/def_wires.tcl
	tclsh $(CORR_TCL)/def_wires.tcl $<.nets $(CORR_TOP_RESULTS)/6_final.def $@

.PHONY: corr-top
corr-top: $(CORR_TOP)/clocks.tsv $(CORR_TOP)/nets.tsv $(CORR_TOP)/wires.tsv $(CORR_TCL)/compare_top.tcl
	tclsh $(CORR_TCL)/compare_top.tcl $(CORR_TOP_TOLERANCE_PS) $(CORR_TOP)/clocks.txt $(CORR_TOP)/clocks.tsv \
	  $(CORR_TOP)/nets.tsv $(CORR_TOP)/wires.tsv $(CORR_TOP)/clocks.tsv.guides > /dev/null; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CORR_TOP)/clocks.txt; exit $$status

# ----------------------------------------------------------------------------
# Kept cases
# ----------------------------------------------------------------------------
# Each comparison must fail on its bad case with the expected line: status 1
# for an output class 30 ps apart or a partition pin read 15 ps late, 2 for a
# table cut short.
CORR_CASES    = $(CORR_TCL)/cases
CORR_CASE_DIR = $(CORR_DIR)/cases

# $(call corr_case,name,status,line,command)
corr_case = timeout 60 $(4) > $(CORR_CASE_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne $(2) ] || ! grep -qF -- "$(3)" $(CORR_CASE_DIR)/$(1).log; then \
    cat $(CORR_CASE_DIR)/$(1).log; echo "corr-case: $(1) gave status $$status, not $(2) with: $(3)"; exit 1; \
  fi; echo "corr-case: $(1) gave status $(2) with: $(3)"

.PHONY: corr-case
corr-case:
	mkdir -p $(CORR_CASE_DIR)
	@$(call corr_case,port_apart,1,FAIL  class crossbar outputs setup SS: flow -27.68 against sign-off 3.07$(comma) apart by -30.75 ps, \
	  tclsh $(CORR_TCL)/compare_port.tcl 3 $(CORR_CASE_DIR)/port_apart.txt $(CORR_CASES)/signoff_SS.tsv $(CORR_CASES)/flow_SS.tsv)
	@$(call corr_case,port_within,0,PASS  class crossbar outputs setup SS: flow 3.02 against sign-off 3.07, \
	  tclsh $(CORR_TCL)/compare_port.tcl 3 $(CORR_CASE_DIR)/port_within.txt $(CORR_CASES)/signoff_SS.tsv $(CORR_CASES)/read_SS.tsv)
	@$(call corr_case,port_short,2,has no end line, \
	  tclsh $(CORR_TCL)/compare_port.tcl 3 $(CORR_CASE_DIR)/port_short.txt $(CORR_CASES)/signoff_SS.tsv $(CORR_CASES)/short_SS.tsv)
	@$(call corr_case,top_apart,1,FAIL  u_port2/clk_core2: clock estimate 237.6 against extraction 222.6$(comma) apart by +15.0 ps, \
	  tclsh $(CORR_TCL)/compare_top.tcl 7 $(CORR_CASE_DIR)/top_apart.txt $(CORR_CASES)/clocks.tsv \
	  $(CORR_CASES)/nets.tsv $(CORR_CASES)/wires.tsv $(CORR_CASES)/guides.tsv)

# ----------------------------------------------------------------------------
# Top: the replica fit from the global route to the routed layout
# ----------------------------------------------------------------------------
# The replicas are fitted at the global route, and the routed hook may only
# trim them: each routed gap before the trim must lie within
# REPLICA_TOLERANCE_PS of the fitted one (the estimate's reach seen in run
# timer_corr_02), no replica may take more than REPLICA_ROUNDS trim rounds,
# every trimmed gap must lie within the 0 to 25 ps that the partition
# allows, and the routed shift-mode repair may add or resize at most
# REPLICA_ROUTED_SHIFT_CELLS cells (top_route_10 took 1,597 there).
PYTHON ?= python3
REPLICA_LOW_PS             = 0
REPLICA_HIGH_PS            = 25
REPLICA_TOLERANCE_PS       = 10
REPLICA_ROUNDS             = 2
REPLICA_ROUTED_SHIFT_CELLS = 100
REPLICA_LOGS              ?= $(TOP_BUILD)/logs/asap7/swc_top/base
replica_fit = $(PYTHON) $(PROJECT_ROOT)/scripts/replica_fit.py --low $(REPLICA_LOW_PS) --high $(REPLICA_HIGH_PS) \
  --tolerance $(REPLICA_TOLERANCE_PS) --rounds $(REPLICA_ROUNDS) --routed-shift-cells $(REPLICA_ROUTED_SHIFT_CELLS)

.PHONY: replica-fit replica-fit-cases
replica-fit:
	$(replica_fit) --grt-log $(REPLICA_LOGS)/5_1_grt.log --route-log $(REPLICA_LOGS)/5_2_route.log --run $(CORR_TOP_RUN)

# The kept logs are the hooks' lines of top_route_11, taken by
#   grep "clock replica: u_port[0-7] legalized" 5_1_grt.log
#   grep -E "clock replica: u_port[0-7] (extracted|round [0-9]+ routed|trimmed)|^shift hold: " 5_2_route.log
# Each bad case changes one line of them.
REPLICA_CASE_GRT   = $(CORR_CASES)/replica_grt.log
REPLICA_CASE_ROUTE = $(CORR_CASES)/replica_route.log
replica_case = $(call corr_case,$(1),$(2),$(3),$(replica_fit) --grt-log $(REPLICA_CASE_GRT) --route-log $(4) --run case)

replica-fit-cases:
	mkdir -p $(CORR_CASE_DIR)
	@$(call replica_case,replica_within,0,PASS  routed shift-mode repair 0 cells$(comma) at most 100,$(REPLICA_CASE_ROUTE))
	sed 's/u_port3 extracted, clk_core 25.1/u_port3 extracted, clk_core 31.0/' $(REPLICA_CASE_ROUTE) > $(CORR_CASE_DIR)/replica_apart.in
	@$(call replica_case,replica_apart,1,FAIL  replica u_port3 routed 31.0 against fitted 16.9 ps$(comma) apart by +14.1$(comma) at most 10,$(CORR_CASE_DIR)/replica_apart.in)
	sed 's/u_port2 round 1 routed/u_port2 round 3 routed/' $(REPLICA_CASE_ROUTE) > $(CORR_CASE_DIR)/replica_rounds.in
	@$(call replica_case,replica_rounds,1,FAIL  replica u_port2 trimmed in 3 rounds$(comma) at most 2,$(CORR_CASE_DIR)/replica_rounds.in)
	sed 's/u_port5 trimmed, clk_core 17.1/u_port5 trimmed, clk_core 28.4/' $(REPLICA_CASE_ROUTE) > $(CORR_CASE_DIR)/replica_late.in
	@$(call replica_case,replica_late,1,FAIL  replica u_port5 trimmed 28.4 ps$(comma) within 0 to 25,$(CORR_CASE_DIR)/replica_late.in)
	sed 's/^shift hold: 0 cells/shift hold: 1597 cells/' $(REPLICA_CASE_ROUTE) > $(CORR_CASE_DIR)/replica_shift.in
	@$(call replica_case,replica_shift,1,FAIL  routed shift-mode repair 1597 cells$(comma) at most 100,$(CORR_CASE_DIR)/replica_shift.in)
	grep -v "u_port7 extracted" $(REPLICA_CASE_ROUTE) > $(CORR_CASE_DIR)/replica_short.in
	@$(call replica_case,replica_short,2,has no 'extracted' gap for u_port7,$(CORR_CASE_DIR)/replica_short.in)
	@$(call replica_case,replica_missing,2,cannot read,$(CORR_CASE_DIR)/replica_none.in)
