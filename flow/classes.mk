# ============================================================================
# classes.mk
# Hold-buffer classes and class margins of both levels
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

ifndef TOOLS_LOADED
include $(PROJECT_ROOT)/tools/flow.mk
endif
ifeq ($(origin flat_libs),undefined)
include $(PROJECT_ROOT)/flow/flat.mk
endif
ifeq ($(origin METRICS_CELL_LEFS),undefined)
include $(PROJECT_ROOT)/flow/metrics.mk
endif

CLASSES_DIR     ?= $(BUILD_DIR)/classes
CLASSES_TCL      = $(PROJECT_ROOT)/flow/classes
CLASSES_THREADS ?= 3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layouts that the layout figures read (metrics.mk), with the SPEF
# beside each DEF. The top's stage databases lie beside its DEF.
CLASSES_PORT_RUN     ?= $(METRICS_PORT_RUN)
CLASSES_PORT_DEF     ?= $(METRICS_PORT_DEF)
CLASSES_PORT_NETLIST ?= $(METRICS_PORT_NETLIST)
CLASSES_PORT_SPEF    ?= $(CLASSES_PORT_DEF:.def=.spef)

CLASSES_TOP_RUN      ?= $(METRICS_TOP_RUN)
CLASSES_TOP_DEF      ?= $(METRICS_TOP_DEF)
CLASSES_TOP_NETLIST  ?= $(METRICS_TOP_NETLIST)
CLASSES_TOP_SPEF     ?= $(CLASSES_TOP_DEF:.def=.spef)
CLASSES_TOP_STAGES   ?= $(dir $(CLASSES_TOP_DEF))

# The partition as the top reads it: abstract and one timing view a corner.
CLASSES_PORT_VIEWS ?= $(patsubst %/,%,$(dir $(METRICS_PORT_LEF)))
CLASSES_VIEW_SS     = $(CLASSES_PORT_VIEWS)/swc_port_slow.lib
CLASSES_VIEW_TT     = $(CLASSES_PORT_VIEWS)/swc_port_typical.lib
CLASSES_VIEW_FF     = $(CLASSES_PORT_VIEWS)/swc_port_fast.lib

# Sign-off runs, whose extracted parasitics the margins are timed on.
CLASSES_PORT_SIGNOFF ?= $(BUILD_DIR)/signoff/swc_port
CLASSES_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/swc_top

CLASSES_LEFS = $(METRICS_CELL_LEFS) $(CLASSES_PORT_VIEWS)/swc_port.lef
CLASSES_MACROS = fakeram_256x64 fakeregfile_64x64

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
CLASSES_HOLD_PORT = 8
CLASSES_HOLD_TOP  = 10

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Hold repair names its buffers holdN and the partition's output hook
# output_holdN. Each buffer is timed at the fast corner with the flow's
# constraints (scan_en free in func), the top with the partition's fast view.
HOLD_PATTERN   = ^(output_)?hold[0-9]+$$
CLASSES_PORT   = $(CLASSES_DIR)/$(CLASSES_PORT_RUN)
CLASSES_TOP    = $(CLASSES_DIR)/$(CLASSES_TOP_RUN)
HOLD_SCRIPTS   = $(CLASSES_TCL)/read_level.tcl $(PROJECT_ROOT)/flow/common/parasitics_check.tcl $(CLASSES_TCL)/hold_paths.tcl $(PROJECT_ROOT)/flow/flat/clock_network.tcl
PORT_TREES     = clk_core clk_core clk_swc clk_swc
TOP_TREES      = clk_swc clk_swc clk_noc clk_noc hclk hclk clk_core clk_core*

hold_environment = SWC_SDC_ROLE=layout HOLD_PATTERN='$(HOLD_PATTERN)' \
  MACRO_CELLS="$(CLASSES_MACROS)" PARTITION_CELLS=swc_port

$(CLASSES_PORT)/hold_paths_func.tsv: $(HOLD_SCRIPTS) $(call flat_seq_libs,FF) $(CLASSES_PORT_NETLIST) $(CLASSES_PORT_SPEF)
	mkdir -p $(@D)
	$(hold_environment) LIB_FILES="$(call flat_libs,FF)" DESIGN=swc_port TREES="$(PORT_TREES)" \
	  NETLIST=$(CLASSES_PORT_NETLIST) SPEF=$(CLASSES_PORT_SPEF) SDC=$(PROJECT_ROOT)/constraints/swc_port/func.sdc \
	  OUTPUT=$@ $(LAYOUT_TOOL) -threads $(CLASSES_THREADS) $(CLASSES_TCL)/hold_paths.tcl > $(@D)/hold_paths_func.log 2>&1 \
	  || (tail -5 $(@D)/hold_paths_func.log; echo "FAIL  hold paths swc_port func: session stopped"; exit 1)

$(CLASSES_TOP)/hold_paths_%.tsv: $(HOLD_SCRIPTS) $(call flat_seq_libs,FF) $(CLASSES_TOP_NETLIST) $(CLASSES_TOP_SPEF) \
                                  $(CLASSES_VIEW_FF)
	mkdir -p $(@D)
	$(hold_environment) LIB_FILES="$(call flat_libs,FF) $(CLASSES_VIEW_FF)" DESIGN=swc_top TREES="$(TOP_TREES)" \
	  NETLIST=$(CLASSES_TOP_NETLIST) SPEF=$(CLASSES_TOP_SPEF) SDC=$(PROJECT_ROOT)/constraints/swc_top/$*.sdc \
	  OUTPUT=$@ $(LAYOUT_TOOL) -threads $(CLASSES_THREADS) $(CLASSES_TCL)/hold_paths.tcl > $(@D)/hold_paths_$*.log 2>&1 \
	  || (tail -5 $(@D)/hold_paths_$*.log; echo "FAIL  hold paths swc_top $*: session stopped"; exit 1)

# Hold buffers of a stage database, to tell which repair added each one.
$(CLASSES_TOP)/stage_%.txt: $(CLASSES_TCL)/stage_cells.tcl $(CLASSES_TOP_STAGES)%.odb
	mkdir -p $(@D)
	DATABASE=$(CLASSES_TOP_STAGES)$*.odb HOLD_PATTERN='$(HOLD_PATTERN)' OUTPUT=$@ \
	  $(LAYOUT_TOOL) $(CLASSES_TCL)/stage_cells.tcl > $(@D)/stage_$*.log 2>&1 \
	  || (tail -5 $(@D)/stage_$*.log; echo "FAIL  stage cells $*: session stopped"; exit 1)

# The partition's flow repairs hold against the functional constraints only.
# The top's repairs after the tree and at the global route both modes
# (post_cts.tcl and post_grt.tcl, each with shift_hold.tcl), and the routed
# hook shift mode alone (post_drt.tcl). A buffer of a stage that timed both
# modes is given to the mode whose path through it is the thinner.
TOP_STAGES = place:func:$(CLASSES_TOP)/stage_3_place.txt cts:func+shift:$(CLASSES_TOP)/stage_4_cts.txt \
             grt:func+shift:$(CLASSES_TOP)/stage_5_1_grt.txt route:shift:-

.PHONY: hold-classes hold-classes-port hold-classes-top
hold-classes:
	status=0; \
	$(MAKE) --no-print-directory hold-classes-port || status=1; \
	$(MAKE) --no-print-directory hold-classes-top || status=1; \
	exit $$status

hold-classes-port: $(CLASSES_PORT)/hold_paths_func.tsv
	$(PYTHON) $(PROJECT_ROOT)/scripts/layout_hold.py --def $(CLASSES_PORT_DEF) --lef $(CLASSES_LEFS) \
	  --paths func=$< --stage routed:func:- --limit $(CLASSES_HOLD_PORT) --run $(CLASSES_PORT_RUN) \
	  --csv $(CLASSES_PORT)/hold_buffers.csv --cells-csv $(CLASSES_PORT)/hold_cells.csv

hold-classes-top: $(CLASSES_TOP)/hold_paths_func.tsv $(CLASSES_TOP)/hold_paths_shift.tsv \
                  $(foreach stage,3_place 4_cts 5_1_grt,$(CLASSES_TOP)/stage_$(stage).txt)
	$(PYTHON) $(PROJECT_ROOT)/scripts/layout_hold.py --def $(CLASSES_TOP_DEF) --lef $(CLASSES_LEFS) \
	  --paths func=$(CLASSES_TOP)/hold_paths_func.tsv --paths shift=$(CLASSES_TOP)/hold_paths_shift.tsv \
	  $(foreach stage,$(TOP_STAGES),--stage $(stage)) --limit $(CLASSES_HOLD_TOP) --run $(CLASSES_TOP_RUN) \
	  --csv $(CLASSES_TOP)/hold_buffers.csv --cells-csv $(CLASSES_TOP)/hold_cells.csv

# ----------------------------------------------------------------------------
# Class margins
# ----------------------------------------------------------------------------
# Timed as sign-off times them: its constraints (scan_en held in func), its
# parasitics of each corner, one corner a session, in OpenSTA, whose reading
# of the partition's output checks sign-off shares. The top reads the
# partitions through their timing views.
MARGINS_DIR     = $(CLASSES_DIR)/margins
MARGINS_MODES   = func shift
MARGINS_CORNERS = SS TT FF
MARGINS_STA    ?= sta
MARGINS_SCRIPTS = $(CLASSES_TCL)/read_level.tcl $(CLASSES_TCL)/class_margins.tcl \
                  $(PROJECT_ROOT)/flow/flat/clock_network.tcl $(PROJECT_ROOT)/flow/common/parasitics_check.tcl

margins_environment = env -u SWC_SDC_ROLE MACRO_CELLS="$(CLASSES_MACROS)" PARTITION_CELLS=swc_port \
  HOLD_PATTERN='$(HOLD_PATTERN)'

# $(call margins_rule,LEVEL,MODE,CORNER)
define margins_rule
$(MARGINS_DIR)/$(1)_$(2)_$(3).tsv: $(MARGINS_SCRIPTS) $(call flat_seq_libs,$(3)) \
  $(if $(filter port,$(1)),$(CLASSES_PORT_NETLIST) $(CLASSES_PORT_SIGNOFF)/parasitics/$(3).spef, \
    $(CLASSES_TOP_NETLIST) $(CLASSES_TOP_SIGNOFF)/parasitics/$(3).spef)
	mkdir -p $$(@D)
	$$(margins_environment) LEVEL=$(1) MODE=$(2) CORNER=$(3) OUTPUT=$$@ \
	  $(if $(filter port,$(1)),DESIGN=swc_port NETLIST=$(CLASSES_PORT_NETLIST) \
	    SPEF=$(CLASSES_PORT_SIGNOFF)/parasitics/$(3).spef LIB_FILES="$(call flat_libs,$(3))" \
	    SDC=$(PROJECT_ROOT)/constraints/swc_port/$(2).sdc, \
	    DESIGN=swc_top NETLIST=$(CLASSES_TOP_NETLIST) SPEF=$(CLASSES_TOP_SIGNOFF)/parasitics/$(3).spef \
	    LIB_FILES="$(call flat_libs,$(3)) $(CLASSES_VIEW_$(3))" SDC=$(PROJECT_ROOT)/constraints/swc_top/$(2).sdc) \
	  $(MARGINS_STA) -no_init -exit -threads 1 $(CLASSES_TCL)/class_margins.tcl > $$(@D)/$(1)_$(2)_$(3).log 2>&1 \
	  || (tail -5 $$(@D)/$(1)_$(2)_$(3).log; echo "FAIL  margins $(1) $(2) $(3): session stopped"; exit 1)
endef

$(foreach level,port top,$(foreach mode,$(MARGINS_MODES),$(foreach corner,$(MARGINS_CORNERS), \
  $(eval $(call margins_rule,$(level),$(mode),$(corner))))))

MARGINS_TABLES = $(foreach level,port top,$(foreach mode,$(MARGINS_MODES),$(foreach corner,$(MARGINS_CORNERS), \
                   $(MARGINS_DIR)/$(level)_$(mode)_$(corner).tsv)))

# Every session runs; the table fails on a negative class or a missing one.
.PHONY: margins
margins: $(MARGINS_TABLES)
	$(PYTHON) $(PROJECT_ROOT)/scripts/class_margins.py --run "$(CLASSES_PORT_RUN) $(CLASSES_TOP_RUN)" \
	  --csv $(MARGINS_DIR)/margins.csv $(MARGINS_TABLES)

# ----------------------------------------------------------------------------
# Kept cases
# ----------------------------------------------------------------------------
# The figures must fail on their bad inputs with the expected line, status 1
# for a figure over its limit or a buffer left without a class and 2 for an
# input that cannot be read. The clean case must put each buffer in its class.
CLASSES_CASES    = $(PROJECT_ROOT)/tests/cases/classes
CLASSES_CASE_DIR = $(CLASSES_DIR)/cases
CLASSES_CASE_LEFS = $(METRICS_CELL_LEFS) $(PROJECT_ROOT)/tests/cases/metrics/tiny_partition.lef

# $(call hold_case,FUNC_PATHS,SHIFT_PATHS,LIMIT,NAME)
hold_case = $(PYTHON) $(PROJECT_ROOT)/scripts/layout_hold.py --def $(CLASSES_CASES)/hold_small.def \
  --lef $(CLASSES_CASE_LEFS) --paths func=$(CLASSES_CASES)/$(1) --paths shift=$(CLASSES_CASES)/$(2) \
  --stage cts:func+shift:$(CLASSES_CASES)/cts_stage.txt --stage route:shift:- --limit $(3) --run case \
  --csv $(CLASSES_CASE_DIR)/$(4).csv --cells-csv $(CLASSES_CASE_DIR)/$(4)_cells.csv

# $(call classes_case,name,status,line,command)
classes_case = timeout 120 $(4) > $(CLASSES_CASE_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne $(2) ] || ! grep -qF -- "$(3)" $(CLASSES_CASE_DIR)/$(1).log; then \
    cat $(CLASSES_CASE_DIR)/$(1).log; echo "classes-case: $(1) gave status $$status, not $(2) with: $(3)"; exit 1; \
  fi; echo "classes-case: $(1) gave status $(2) with: $(3)"

.PHONY: classes-case classes-case-layout
classes-case:
	mkdir -p $(CLASSES_CASE_DIR)
	@$(call classes_case,hold_over,1,FAIL  hold_buffers 0.54 um2 is 33.04% of 1.63 um2$(comma) over 8.0%, \
	  $(call hold_case,func.tsv,shift.tsv,8,hold_over))
	@$(call classes_case,hold_within,0,PASS  hold_buffers 0.54 um2 is 33.04% of 1.63 um2, \
	  $(call hold_case,func.tsv,shift.tsv,40,hold_within))
	for entry in hold1:crossing:func hold2:macro:func hold3:scan:func hold4:scan:shift hold5:partition:func \
	             hold6:port:func output_hold7:scan:shift; do \
	  set -- $$(echo $$entry | tr : ' '); \
	  grep -q "^case,$$1,[^,]*,[^,]*,$$3,$$2," $(CLASSES_CASE_DIR)/hold_within_cells.csv \
	    || { echo "classes-case: $$1 is not in class $$2 by mode $$3"; exit 1; }; \
	done
	grep -q '^case,hold4,.*,"shift mode, clk_noc to clk_swc",' $(CLASSES_CASE_DIR)/hold_within_cells.csv
	grep -q "^case,crossing,clk_core to clk_swc,1," $(CLASSES_CASE_DIR)/hold_within.csv
	grep -q "^case,not counted,delay cells under other names,1," $(CLASSES_CASE_DIR)/hold_within.csv
	@$(call classes_case,unclassified,1,FAIL  hold_buffers 1 buffers have no hold path in their stage's modes$(comma) hold2, \
	  $(call hold_case,no_path.tsv,no_path_shift.tsv,40,unclassified))
	@$(call classes_case,cut_short,2,cut_short.tsv: the file is cut short, \
	  $(call hold_case,cut_short.tsv,shift.tsv,40,cut_short))
	@$(call classes_case,missing_buffer,2,func paths and the layout differ: 1 buffers without a path (hold5), \
	  $(call hold_case,missing_buffer.tsv,shift.tsv,40,missing_buffer))
	@$(call classes_case,unparsed_path,2,unparsed.tsv:4: unparsed line, \
	  $(call hold_case,unparsed.tsv,shift.tsv,40,unparsed_path))
	@$(call classes_case,margins_negative,1,FAIL  margins port func SS crossbar outputs setup -2.30 ps, \
	  $(PYTHON) $(PROJECT_ROOT)/scripts/class_margins.py --run case --csv $(CLASSES_CASE_DIR)/margins.csv \
	  $(CLASSES_CASES)/margins_negative.tsv)
	@$(call classes_case,margins_missing_class,1,FAIL  margins port func SS: no line for class scan chains, \
	  $(PYTHON) $(PROJECT_ROOT)/scripts/class_margins.py --run case --csv $(CLASSES_CASE_DIR)/margins_missing.csv \
	  $(CLASSES_CASES)/margins_missing.tsv)
	@$(call classes_case,margins_cut_short,2,margins_cut_short.tsv: the file is cut short, \
	  $(PYTHON) $(PROJECT_ROOT)/scripts/class_margins.py --run case --csv $(CLASSES_CASE_DIR)/margins_cut.csv \
	  $(CLASSES_CASES)/margins_cut_short.tsv)
	@echo "classes-case: every case as expected"

# The timing sessions stop on a layout input that is not there, and on
# parasitics that belong to another netlist.
classes-case-layout:
	mkdir -p $(CLASSES_CASE_DIR)
	@$(call classes_case,missing_spef,2,missing input $(CLASSES_CASES)/no_such.spef, \
	  $(MAKE) --no-print-directory CLASSES_PORT_SPEF=$(CLASSES_CASES)/no_such.spef \
	  CLASSES_DIR=$(CLASSES_CASE_DIR)/missing_spef $(CLASSES_CASE_DIR)/missing_spef/$(CLASSES_PORT_RUN)/hold_paths_func.tsv)
	@$(call classes_case,foreign_spef,2,loaded drivers have no parasitics, \
	  $(MAKE) --no-print-directory CLASSES_PORT_SIGNOFF=$(CLASSES_TOP_SIGNOFF) \
	  MARGINS_DIR=$(CLASSES_CASE_DIR)/foreign_spef $(CLASSES_CASE_DIR)/foreign_spef/port_func_TT.tsv)
