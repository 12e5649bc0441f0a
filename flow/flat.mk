# ============================================================================
# flat.mk
# Flat timing across the hierarchy and clock reports
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

ifndef TOOLS_LOADED
include $(PROJECT_ROOT)/tools/flow.mk
endif
ifeq ($(origin port_libs),undefined)
include $(PROJECT_ROOT)/flow/port.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLAT_TOP_RESULTS  ?= $(BUILD_DIR)/swc_top/results/asap7/swc_top/base
FLAT_PORT_RESULTS ?= $(BUILD_DIR)/swc_port/results/asap7/swc_port/base
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_PORT_NETLIST ?= $(FLAT_PORT_RESULTS)/6_final.v
FLAT_PORT_SPEF    ?= $(FLAT_PORT_RESULTS)/6_final.spef
FLAT_TOP_SDC_DIR  ?= $(PROJECT_ROOT)/constraints/swc_top
FLAT_PORT_SDC_DIR ?= $(PROJECT_ROOT)/constraints/swc_port

FLAT_COPIES  ?= u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF TT
FLAT_MACROS   = fakeram_256x64 fakeregfile_64x64
FLAT_THREADS ?= 4

FLAT_DIR   ?= $(BUILD_DIR)/flat
CLOCKS_DIR ?= $(BUILD_DIR)/clocks
FLAT_TCL    = $(PROJECT_ROOT)/flow/flat
FLAT_CHECK  = $(PYTHON) $(PROJECT_ROOT)/scripts/check_flat.py

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
FLAT_SLACK_LIMIT       ?= 0
PORT_INSERTION_LIMIT   ?= 350
PORT_SKEW_LIMIT        ?= 80
FLAT_INSERTION_LIMIT   ?= 600
FLAT_SKEW_LIMIT        ?= 100
CLOCK_MATCH_LIMIT      ?= 25

# Warnings that a session may print. LPN-0068: no LEF is read, as the design
# is only timed. STA-1010: clk_noc and hclk have no common period with
# clk_swc; their crossings are bounded by set_max_delay instead.
FLAT_ALLOWED_WARNINGS ?= LPN-0068 STA-1010

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The ICG's clock arcs carry the condition "(ENA) + (!ENA * SE)". OpenSTA
# then passes no rising edge once SE or ENA is held at 1 (in shift, 828 of
# the partition's 2,900 clock pins had no arrival). The run-time copies drop
# the condition, as sign-off's do, so that every timer sees the gated
# registers.
FLAT_LIB_DIR ?= $(BUILD_DIR)/flat/liberty
ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";

$(FLAT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	grep -q '$(ICG_CONDITION)' $< || (echo "FAIL  $<: no ICG condition to drop"; exit 1)
	grep -v '$(ICG_CONDITION)' $< > $@.tmp
	mv $@.tmp $@

flat_seq_libs = $(foreach vt,LVT RVT SLVT,$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat_libs     = $(filter-out %_nldm_220123.lib,$(call port_libs,$(1))) $(call flat_seq_libs,$(1)) \
                $(foreach macro,$(FLAT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner's libraries a session: with several, latencies mix corners.
FLAT_SCRIPTS = $(FLAT_TCL)/read_flat.tcl $(FLAT_TCL)/clock_network.tcl $(PROJECT_ROOT)/flow/common/parasitics_check.tcl
FLAT_INPUTS  = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF)
PORT_INPUTS  = $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF)

flat_environment = env -u SWC_SDC_ROLE LIB_FILES="$(call flat_libs,$(2))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(FLAT_PORT_SPEF) \
  PORT_COPIES="$(FLAT_COPIES)" MACRO_CELLS="$(FLAT_MACROS)" MODE=$(1) CORNER=$(2)

# A missing input stops the session itself, so that the message names it.
# $(call flat_session_rule,MODE,CORNER)
define flat_session_rule
$(call stamp_rule,$(FLAT_DIR)/$(1)/$(2)/timing.stamp,$(FLAT_TCL)/flat_timing.tcl $(FLAT_SCRIPTS) \
  $(FLAT_TOP_SDC_DIR)/$(1).sdc,,'LIBS=$(call flat_libs,$(2))' 'COPIES=$(FLAT_COPIES)')
$(call stamp_rule,$(CLOCKS_DIR)/flat/$(1)/$(2)/clocks.stamp,$(FLAT_TCL)/clock_report.tcl $(FLAT_SCRIPTS) \
  $(FLAT_TOP_SDC_DIR)/$(1).sdc,,'LIBS=$(call flat_libs,$(2))' 'COPIES=$(FLAT_COPIES)')
$(call stamp_rule,$(CLOCKS_DIR)/partition/$(1)/$(2)/clocks.stamp,$(FLAT_TCL)/clock_report.tcl $(FLAT_SCRIPTS) \
  $(FLAT_PORT_SDC_DIR)/$(1).sdc,,'LIBS=$(call flat_libs,$(2))')

$(FLAT_DIR)/$(1)/$(2)/timing.rpt: $(FLAT_DIR)/$(1)/$(2)/timing.stamp \
                                  $(call flat_seq_libs,$(2)) $(wildcard $(FLAT_INPUTS))
	mkdir -p $$(@D)
	rm -f $$@
	$(call flat_environment,$(1),$(2)) SDC=$(FLAT_TOP_SDC_DIR)/$(1).sdc \
	  REPORT=$$@.tmp PATHS=$$(@D)/paths.rpt \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) $(FLAT_TCL)/flat_timing.tcl > $$(@D)/timing.log 2>&1 \
	  || (tail -5 $$(@D)/timing.log; echo "FAIL  flat timing $(1) $(2): session stopped"; exit 1)
	mv $$@.tmp $$@

$(CLOCKS_DIR)/flat/$(1)/$(2)/clocks.rpt: $(CLOCKS_DIR)/flat/$(1)/$(2)/clocks.stamp \
                                         $(call flat_seq_libs,$(2)) $(wildcard $(FLAT_INPUTS))
	mkdir -p $$(@D)
	rm -f $$@
	$(call flat_environment,$(1),$(2)) LEVEL=flat SDC=$(FLAT_TOP_SDC_DIR)/$(1).sdc REPORT=$$@.tmp \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) $(FLAT_TCL)/clock_report.tcl > $$(@D)/clocks.log 2>&1 \
	  || (tail -5 $$(@D)/clocks.log; echo "FAIL  flat clocks $(1) $(2): session stopped"; exit 1)
	mv $$@.tmp $$@

$(CLOCKS_DIR)/partition/$(1)/$(2)/clocks.rpt: $(CLOCKS_DIR)/partition/$(1)/$(2)/clocks.stamp \
                                              $(call flat_seq_libs,$(2)) $(wildcard $(PORT_INPUTS))
	mkdir -p $$(@D)
	rm -f $$@
	$(call flat_environment,$(1),$(2)) LEVEL=partition SDC=$(FLAT_PORT_SDC_DIR)/$(1).sdc REPORT=$$@.tmp \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) $(FLAT_TCL)/clock_report.tcl > $$(@D)/clocks.log 2>&1 \
	  || (tail -5 $$(@D)/clocks.log; echo "FAIL  partition clocks $(1) $(2): session stopped"; exit 1)
	mv $$@.tmp $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session_rule,$(mode),$(corner)))))

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
# Every session is judged, and the target fails after the last if any did.
.PHONY: flat-timing clock-report clock-report-partition clock-report-flat
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/timing.rpt)
	status=0; for run in $(FLAT_RUNS); do \
	  $(FLAT_CHECK) timing --report $(FLAT_DIR)/$$run/timing.rpt --log $(FLAT_DIR)/$$run/timing.log \
	    --paths $(FLAT_DIR)/$$run/paths.rpt \
	    --slack-limit $(FLAT_SLACK_LIMIT) --allow-warnings "$(FLAT_ALLOWED_WARNINGS)" || status=1; \
	done; \
	$(FLAT_CHECK) summary --kind timing $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/timing.rpt) \
	  > $(FLAT_DIR)/summary.txt && cat $(FLAT_DIR)/summary.txt; exit $$status

# The constraints set no clock slew limit, so slew is held to the
# max_transition of the Liberty files that the session read. A
# set_max_transition in them stops the report.
clock-report-partition: $(foreach run,$(FLAT_RUNS),$(CLOCKS_DIR)/partition/$(run)/clocks.rpt)
	if grep -n set_max_transition $(foreach mode,$(FLAT_MODES),$(FLAT_PORT_SDC_DIR)/$(mode).sdc); then \
	  echo "FAIL  the constraints set a slew limit, which the clock report does not read"; exit 1; fi
	status=0; for run in $(FLAT_RUNS); do \
	  $(FLAT_CHECK) clocks --report $(CLOCKS_DIR)/partition/$$run/clocks.rpt \
	    --log $(CLOCKS_DIR)/partition/$$run/clocks.log --allow-warnings "$(FLAT_ALLOWED_WARNINGS)" \
	    --insertion-limit $(PORT_INSERTION_LIMIT) --skew-limit $(PORT_SKEW_LIMIT) || status=1; \
	done; exit $$status

clock-report-flat: $(foreach run,$(FLAT_RUNS),$(CLOCKS_DIR)/flat/$(run)/clocks.rpt)
	if grep -n set_max_transition $(foreach mode,$(FLAT_MODES),$(FLAT_TOP_SDC_DIR)/$(mode).sdc); then \
	  echo "FAIL  the constraints set a slew limit, which the clock report does not read"; exit 1; fi
	status=0; for run in $(FLAT_RUNS); do \
	  $(FLAT_CHECK) clocks --report $(CLOCKS_DIR)/flat/$$run/clocks.rpt \
	    --log $(CLOCKS_DIR)/flat/$$run/clocks.log --allow-warnings "$(FLAT_ALLOWED_WARNINGS)" \
	    --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT) \
	    --match-limit $(CLOCK_MATCH_LIMIT) || status=1; \
	done; exit $$status

clock-report:
	status=0; \
	$(MAKE) --no-print-directory clock-report-partition || status=1; \
	$(MAKE) --no-print-directory clock-report-flat || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each check must fail on its kept bad input with its own message, and pass
# the clean reports. The layout cases need a routed top and partition.
FLAT_CASES    = $(PROJECT_ROOT)/tests/cases/flat_timing
FLAT_CASE_DIR = $(BUILD_DIR)/flat/cases

# $(call expect_failure,NAME,COMMAND,MESSAGE)
expect_failure = ! $(2) > $(FLAT_CASE_DIR)/$(1).log 2>&1 && grep -qF -- '$(3)' $(FLAT_CASE_DIR)/$(1).log \
  && echo "PASS  case $(1)" || (echo "FAIL  case $(1)"; cat $(FLAT_CASE_DIR)/$(1).log; exit 1)

# $(call expect_pass,NAME,COMMAND)
expect_pass = $(2) > $(FLAT_CASE_DIR)/$(1).log 2>&1 && echo "PASS  case $(1)" \
  || (echo "FAIL  case $(1)"; cat $(FLAT_CASE_DIR)/$(1).log; exit 1)

case_timing = $(FLAT_CHECK) timing --report $(FLAT_CASES)/$(1).rpt --log $(FLAT_CASES)/$(2).log \
  --paths $(FLAT_CASES)/paths.rpt \
  --allow-warnings "$(FLAT_ALLOWED_WARNINGS)"
case_clocks = $(FLAT_CHECK) clocks --report $(FLAT_CASES)/$(1).rpt --log $(FLAT_CASES)/clean.log \
  --allow-warnings "$(FLAT_ALLOWED_WARNINGS)" --insertion-limit $(FLAT_INSERTION_LIMIT) \
  --skew-limit $(FLAT_SKEW_LIMIT) --match-limit $(CLOCK_MATCH_LIMIT)

.PHONY: flat-cases flat-cases-layout
flat-cases:
	mkdir -p $(FLAT_CASE_DIR)
	$(call expect_pass,clean_timing,$(call case_timing,clean_timing,clean))
	$(call expect_failure,negative_slack,$(call case_timing,negative_slack,clean),setup: worst slack -3.00 ps)
	$(call expect_failure,interclock_hold,$(call case_timing,interclock_hold,clean),interclock hold: -7.00 ps)
	$(call expect_failure,missing_section,$(call case_timing,missing_section,clean),no section boundary)
	$(call expect_failure,unparsed_line,$(call case_timing,unparsed_line,clean),unparsed_line.rpt:10: unparsed line)
	$(call expect_failure,cut_short,$(call case_timing,cut_short,clean),the report is cut short)
	$(call expect_failure,missing_parasitics,$(call case_timing,missing_parasitics,clean),11214 loaded drivers without parasitics)
	$(call expect_failure,unmatched_name_log,$(call case_timing,clean_timing,unmatched_name),constraint matched nothing)
	$(call expect_failure,missing_report,$(call case_timing,no_such,clean),no_such.rpt: No such file)
	$(call expect_failure,missing_paths,$(call case_timing,clean_timing,clean) --paths $(FLAT_CASES)/no_such_paths.rpt,no_such_paths.rpt: No such file)
	$(call expect_pass,clean_clocks,$(call case_clocks,clean_clocks))
	$(call expect_failure,insertion,$(call case_clocks,over_limits),insertion clk_swc: 640.00 ps over 600)
	$(call expect_failure,skew,$(call case_clocks,over_limits),skew clk_swc: 130.00 ps over 100)
	$(call expect_failure,match,$(call case_clocks,over_limits),match u_port0: clk_swc less clk_core -54.00 ps at the pins)
	$(call expect_failure,slew,$(call case_clocks,over_limits),1 clock pins over Liberty)
	$(call expect_failure,slew_count,$(call case_clocks,slew_count),not the count the session gave)

# A SPEF that is not there, a constraint that names nothing, and a tightened
# limit on a real report.
flat-cases-layout: $(CLOCKS_DIR)/partition/func/TT/clocks.rpt
	mkdir -p $(FLAT_CASE_DIR)
	$(call expect_failure,missing_spef,$(MAKE) --no-print-directory FLAT_PORT_SPEF=$(FLAT_CASES)/no_such.spef \
	  FLAT_DIR=$(FLAT_CASE_DIR)/missing_spef $(FLAT_CASE_DIR)/missing_spef/func/TT/timing.rpt,missing input $(FLAT_CASES)/no_such.spef)
	rm -rf $(FLAT_CASE_DIR)/unmatched
	$(MAKE) --no-print-directory FLAT_TOP_SDC_DIR=$(FLAT_CASES)/unmatched FLAT_DIR=$(FLAT_CASE_DIR)/unmatched \
	  $(FLAT_CASE_DIR)/unmatched/func/TT/timing.rpt > $(FLAT_CASE_DIR)/unmatched_session.log 2>&1
	$(call expect_failure,unmatched_name,$(FLAT_CHECK) timing --report $(FLAT_CASE_DIR)/unmatched/func/TT/timing.rpt \
	  --paths $(FLAT_CASE_DIR)/unmatched/func/TT/paths.rpt \
	  --log $(FLAT_CASE_DIR)/unmatched/func/TT/timing.log --allow-warnings "$(FLAT_ALLOWED_WARNINGS)",constraint matched nothing)
	$(call expect_failure,tight_insertion,$(FLAT_CHECK) clocks --report $(CLOCKS_DIR)/partition/func/TT/clocks.rpt \
	  --log $(CLOCKS_DIR)/partition/func/TT/clocks.log --allow-warnings "$(FLAT_ALLOWED_WARNINGS)" \
	  --insertion-limit 100 --skew-limit $(PORT_SKEW_LIMIT),insertion clk_swc)

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every clk_swc sink's insertion at SS in the functional mode, with the
# clock gate above it, split by gate class. Outside CI and sign-off.
CLOCK_SINKS_DIR ?= $(CLOCKS_DIR)/sinks

.PHONY: clock-sinks
clock-sinks: $(call flat_seq_libs,SS)
	mkdir -p $(CLOCK_SINKS_DIR)
	$(call flat_environment,func,SS) SDC=$(FLAT_TOP_SDC_DIR)/func.sdc REPORT=$(CLOCK_SINKS_DIR)/sinks.tsv \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) $(FLAT_TCL)/clock_sinks.tcl > $(CLOCK_SINKS_DIR)/sinks.log 2>&1 \
	  || (tail -5 $(CLOCK_SINKS_DIR)/sinks.log; exit 1)
	$(PYTHON) $(PROJECT_ROOT)/scripts/clock_sinks.py $(CLOCK_SINKS_DIR)/sinks.tsv
