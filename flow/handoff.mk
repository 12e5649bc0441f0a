# ============================================================================
# handoff.mk
# Hand-off views of the partition and the top
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 6
PYTHON       ?= python3

ifndef TOOLS_LOADED
include $(PROJECT_ROOT)/tools/flow.mk
endif
ifeq ($(origin flat_libs),undefined)
include $(PROJECT_ROOT)/flow/flat.mk
endif
ifeq ($(origin port_views_rule),undefined)
include $(PROJECT_ROOT)/flow/top.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed layouts, the partition views that the top was signed off with,
# and the whole sign-off runs of both levels, whose extraction and timing
# reports the views are held to.
HANDOFF_PORT_RESULTS ?= $(PORT_SOURCE_RESULTS)
HANDOFF_PORT_FINAL   ?= $(BUILD_DIR)/swc_port/final
HANDOFF_PORT_VIEWS   ?= $(PORT_FINAL_VIEWS)
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_PORT_SIGNOFF ?= $(BUILD_DIR)/signoff/swc_port
HANDOFF_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/swc_top

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_PORT_DIR  = $(HANDOFF_DIR)/swc_port
HANDOFF_TOP_DIR   = $(HANDOFF_DIR)/swc_top
HANDOFF_CHECKS   ?= $(HANDOFF_DIR)/checks
HANDOFF_TCL       = $(PROJECT_ROOT)/flow/handoff
HANDOFF_CHECK     = $(PYTHON) $(PROJECT_ROOT)/scripts/check_handoff.py

HANDOFF_LEVELS  = swc_port swc_top
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS TT FF

# Sign-off's corner names against those of the timing views.
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Libraries of one level and corner, as sign-off reads them: the ICG copies
# without the enable condition, the memories' typical view, and at the top
# the partition's view of that corner.
handoff_libs = $(call flat_libs,$(2)) \
  $(if $(filter swc_top,$(1)),$(HANDOFF_PORT_DIR)/swc_port_$(call view_corner,$(2)).lib)

handoff_netlist = $(HANDOFF_$(1)_DIR)/$(1).v
HANDOFF_swc_port_DIR = $(HANDOFF_PORT_DIR)
HANDOFF_swc_top_DIR  = $(HANDOFF_TOP_DIR)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The partition's GDS on its own, its routed netlist and DEF, sign-off's
# extraction of each corner, and the abstract and timing views that the top
# read in its sign-off.
PORT_HANDOFF_FILES = $(HANDOFF_PORT_DIR)/swc_port.gds $(HANDOFF_PORT_DIR)/swc_port.def \
  $(HANDOFF_PORT_DIR)/swc_port.v $(HANDOFF_PORT_DIR)/swc_port.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_DIR)/swc_port_$(corner).spef \
    $(HANDOFF_PORT_DIR)/swc_port_$(call view_corner,$(corner)).lib)

$(HANDOFF_PORT_DIR)/swc_port.gds: $(HANDOFF_PORT_FINAL)/swc_port.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_DIR)/swc_port.def: $(HANDOFF_PORT_FINAL)/swc_port.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_DIR)/swc_port.v: $(HANDOFF_PORT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_DIR)/swc_port.lef: $(HANDOFF_PORT_VIEWS)/swc_port.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_DIR)/swc_port_%.lib: $(HANDOFF_PORT_VIEWS)/swc_port_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT_DIR)/swc_port_%.spef: $(HANDOFF_PORT_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_HANDOFF_FILES = $(HANDOFF_TOP_DIR)/swc_top.gds $(HANDOFF_TOP_DIR)/swc_top.def \
  $(HANDOFF_TOP_DIR)/swc_top.v $(HANDOFF_TOP_DIR)/swc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/swc_top_$(corner).spef \
    $(HANDOFF_TOP_DIR)/swc_top_$(call view_corner,$(corner)).lib)

# The flow's final GDS is the one with the partitions and macros merged in.
$(HANDOFF_TOP_DIR)/swc_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_DIR)/swc_top.def: $(HANDOFF_TOP_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_DIR)/swc_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_DIR)/swc_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# The abstract and the timing views come from the routed database with
# sign-off's extraction, one corner a session, from the flow's constraints
# without set_driving_cell. The top reads the partition's hand-off views.
# Each Liberty library is renamed by corner, because a library name is read
# only once in a session.
HANDOFF_ABSTRACT_WORK    = $(HANDOFF_DIR)/work/top_abstract
HANDOFF_ABSTRACT_RESULTS = $(HANDOFF_ABSTRACT_WORK)/results/asap7/swc_top/base

HANDOFF_ABSTRACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_top/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(HANDOFF_ABSTRACT_WORK) NUM_CORES=$(NUM_CORES) \
  TOP_NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v TOP_SDC=$(swc_top_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TOP_PORT_LEF=$(HANDOFF_PORT_DIR)/swc_port.lef TOP_PORT_SLOW_LIB=$(HANDOFF_PORT_DIR)/swc_port_slow.lib \
  TOP_PORT_FAST_LIB=$(HANDOFF_PORT_DIR)/swc_port_fast.lib TOP_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(HANDOFF_PORT_DIR)/swc_port_typical.lib' \
  ABSTRACT_SOURCE=6_final

$(HANDOFF_TOP_DIR)/swc_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.sdc \
                                $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP_DIR)/swc_top.v \
                                $(TOP_MACRO_FAST_LIBS) \
                                $(foreach corner,slow typical fast,$(HANDOFF_PORT_DIR)/swc_port_$(corner).lib) \
                                $(HANDOFF_PORT_DIR)/swc_port.lef
	rm -rf $(HANDOFF_ABSTRACT_WORK)
	mkdir -p $(HANDOFF_ABSTRACT_RESULTS) $(@D)
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_ABSTRACT_RESULTS)/
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_ABSTRACT_RESULTS)/6_final.spef
	grep -v '^ *set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final.sdc > $(HANDOFF_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(HANDOFF_ABSTRACT_FLOW) CORNERS=$$corner do-generate_abstract \
	    > $(HANDOFF_ABSTRACT_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_ABSTRACT_WORK)/abstract_$$corner.log; exit 1; }; \
	  sed "s/^\( *library *(\) *swc_top *)/\1swc_top_$$corner)/" \
	    $(HANDOFF_ABSTRACT_RESULTS)/swc_top_$$corner.lib > $(@D)/swc_top_$$corner.lib; \
	  grep -q "library *( *swc_top_$$corner *)" $(@D)/swc_top_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_ABSTRACT_RESULTS)/swc_top.lef $@

$(foreach corner,slow typical fast,$(HANDOFF_TOP_DIR)/swc_top_$(corner).lib): $(HANDOFF_TOP_DIR)/swc_top.lef ;

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC is read in sign-off's role on the routed netlist with
# sign-off's extraction, and written back with every clock, budget and
# exception resolved. The port budgets name the register whose clock arrival
# is nearest the mean, which differs by corner, so each corner has its own
# file. The writer is the open timer that sign-off runs, reading the DEF;
# the check reads the files back in the other one, from the netlist.
HANDOFF_WRITER ?= openroad -no_splash -no_init -threads 1 -exit
HANDOFF_TIMER  ?= sta -no_splash -threads 1 -exit

handoff_lefs = $(PORT_LEFS) $(if $(filter swc_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(HANDOFF_PORT_DIR)/swc_port.lef)

# $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_$(1)_DIR)/$(1)_$(2)_$(3).sdc: $(PROJECT_ROOT)/constraints/$(1)/$(2).sdc $(HANDOFF_TCL)/write_sdc.tcl \
    $(HANDOFF_$(1)_DIR)/$(1).def $(HANDOFF_$(1)_DIR)/$(1)_$(3).spef $(call handoff_libs,$(1),$(3)) \
    $(call handoff_lefs,$(1))
	@mkdir -p $(HANDOFF_CHECKS)/$(1)/$(2)/$(3)
	@echo "write $$(@F)"
	@env -u SWC_SDC_ROLE LEF_FILES="$(call handoff_lefs,$(1))" LIB_FILES="$(call handoff_libs,$(1),$(3))" \
	  DESIGN=$(1) DEF=$(HANDOFF_$(1)_DIR)/$(1).def SPEF=$(HANDOFF_$(1)_DIR)/$(1)_$(3).spef \
	  SDC=$(PROJECT_ROOT)/constraints/$(1)/$(2).sdc MODE=$(2) CORNER=$(3) OUTPUT=$$@.tmp \
	  $(HANDOFF_WRITER) $(HANDOFF_TCL)/write_sdc.tcl > $(HANDOFF_CHECKS)/$(1)/$(2)/$(3)/write.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECKS)/$(1)/$(2)/$(3)/write.log; echo "FAIL  write $(1) $(2) $(3)"; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_$(level)_DIR)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-port handoff-top
handoff-port: $(PORT_HANDOFF_FILES) $(filter $(HANDOFF_PORT_DIR)/%,$(HANDOFF_SDC))
handoff-top: $(TOP_HANDOFF_FILES) $(filter $(HANDOFF_TOP_DIR)/%,$(HANDOFF_SDC))
handoff: handoff-port handoff-top

# ----------------------------------------------------------------------------
# Timing of the hand-off constraints
# ----------------------------------------------------------------------------
# Each file is read alone in a clean session with the netlist, the libraries
# and the SPEF, and must match no warning and give sign-off's worst slack
# for every class and path group. At the top the same session reads the
# partition as its hand-off Liberty, so its paths across the partition pins
# are also compared with flat timing.
# Sign-off prints its figures rounded, so each is compared within half its
# last digit and this much more.
HANDOFF_TOLERANCE_PS ?= 0.01
HANDOFF_ALLOWED      ?=

# $(call handoff_timing_rule,LEVEL,MODE,CORNER)
define handoff_timing_rule
$(HANDOFF_CHECKS)/$(1)/$(2)/$(3)/timing.rpt: $(HANDOFF_$(1)_DIR)/$(1)_$(2)_$(3).sdc $(HANDOFF_TCL)/time_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "time $(1)_$(2)_$(3).sdc"
	@LIB_FILES="$(call handoff_libs,$(1),$(3))" DESIGN=$(1) NETLIST=$(call handoff_netlist,$(1)) \
	  SPEF=$(HANDOFF_$(1)_DIR)/$(1)_$(3).spef SDC=$$< REPORT=$$@.tmp MODE=$(2) CORNER=$(3) \
	  COPIES="$(if $(filter swc_top,$(1)),$(FLAT_COPIES))" \
	  $(HANDOFF_TIMER) $(HANDOFF_TCL)/time_sdc.tcl > $$(@D)/timing.log 2>&1 \
	  || { tail -5 $$(@D)/timing.log; echo "FAIL  timing $(1) $(2) $(3): session stopped"; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

handoff_signoff = $(if $(filter swc_top,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_PORT_SIGNOFF))

# $(call handoff_timing_check,LEVEL,MODE,CORNER,REPORT_DIR[,SDC])
handoff_timing_check = $(HANDOFF_CHECK) timing --report $(4)/timing.rpt --log $(4)/timing.log \
  --sdc $(if $(5),$(5),$(HANDOFF_$(1)_DIR)/$(1)_$(2)_$(3).sdc) \
  --signoff $(call handoff_signoff,$(1)) --mode $(2) --corner $(3) \
  --tolerance $(HANDOFF_TOLERANCE_PS) --allow-warnings "$(HANDOFF_ALLOWED)"

HANDOFF_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(level)/$(mode)/$(corner))))

run_word = $(word $(2),$(subst /, ,$(1)))

.PHONY: handoff-timing
handoff-timing: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/$(run)/timing.rpt)
	@status=0; \
	$(foreach run,$(HANDOFF_RUNS),$(call handoff_timing_check,$(call run_word,$(run),1),$(call run_word,$(run),2),$(call run_word,$(run),3),$(HANDOFF_CHECKS)/$(run)) || status=1; ) \
	exit $$status

# ----------------------------------------------------------------------------
# Partition views against flat timing
# ----------------------------------------------------------------------------
# flat.mk times both routed netlists with sign-off's extraction, so that the
# two sides differ only by the partition's Liberty. The register paths
# through each copy's pins are then taken from the flat design by the same
# query as from the top on views.
HANDOFF_FLAT_DIR = $(HANDOFF_CHECKS)/flat
HANDOFF_FLAT     = $(MAKE) --no-print-directory FLAT_DIR=$(HANDOFF_FLAT_DIR) FLAT_THREADS=$(NUM_CORES) \
  FLAT_TOP_NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v FLAT_TOP_SPEF=$(HANDOFF_TOP_DIR)/swc_top_SS.spef \
  FLAT_PORT_NETLIST=$(HANDOFF_PORT_DIR)/swc_port.v FLAT_PORT_SPEF=$(HANDOFF_PORT_DIR)/swc_port_SS.spef
HANDOFF_FLAT_INPUTS = $(HANDOFF_TOP_DIR)/swc_top.v $(HANDOFF_PORT_DIR)/swc_port.v \
  $(HANDOFF_TOP_DIR)/swc_top_SS.spef $(HANDOFF_PORT_DIR)/swc_port_SS.spef

# A boundary path may read better through the view than flat by at most this.
HANDOFF_VIEW_LIMIT_PS ?= 5

$(HANDOFF_FLAT_DIR)/%/timing.rpt: $(HANDOFF_FLAT_INPUTS)
	$(HANDOFF_FLAT) $@

# $(call handoff_boundary_rule,MODE,CORNER)
define handoff_boundary_rule
$(HANDOFF_FLAT_DIR)/$(1)/$(2)/boundary.rpt: $(HANDOFF_FLAT_INPUTS) $(HANDOFF_TCL)/flat_boundary.tcl $(HANDOFF_TCL)/boundary.tcl \
    $(call flat_seq_libs,$(2))
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat boundary $(1) $(2)"
	@env -u SWC_SDC_ROLE LIB_FILES="$(call flat_libs,$(2))" \
	  TOP_NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v TOP_SPEF=$(HANDOFF_TOP_DIR)/swc_top_SS.spef \
	  PORT_NETLIST=$(HANDOFF_PORT_DIR)/swc_port.v PORT_SPEF=$(HANDOFF_PORT_DIR)/swc_port_SS.spef \
	  PORT_COPIES="$(FLAT_COPIES)" SDC=$(PROJECT_ROOT)/constraints/swc_top/$(1).sdc MODE=$(1) CORNER=$(2) \
	  REPORT=$$@.tmp $(LAYOUT_TOOL) -threads $(NUM_CORES) $(HANDOFF_TCL)/flat_boundary.tcl > $$(@D)/boundary.log 2>&1 \
	  || { tail -5 $$(@D)/boundary.log; echo "FAIL  flat boundary $(1) $(2): session stopped"; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call handoff_boundary_rule,$(mode),$(corner)))))

# $(call handoff_views_check,RUN,VIEWS)
handoff_views_check = $(HANDOFF_CHECK) views --views $(2) --flat $(HANDOFF_FLAT_DIR)/$(1)/timing.rpt \
  --flat-boundary $(HANDOFF_FLAT_DIR)/$(1)/boundary.rpt --limit $(HANDOFF_VIEW_LIMIT_PS)

.PHONY: handoff-views
handoff-views: $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT_DIR)/$(run)/timing.rpt $(HANDOFF_FLAT_DIR)/$(run)/boundary.rpt \
                 $(HANDOFF_CHECKS)/swc_top/$(run)/timing.rpt)
	@status=0; \
	$(foreach run,$(FLAT_RUNS),$(call handoff_views_check,$(run),$(HANDOFF_CHECKS)/swc_top/$(run)/timing.rpt) || status=1; ) \
	exit $$status

# ----------------------------------------------------------------------------
# Abstracts and GDS
# ----------------------------------------------------------------------------
HANDOFF_SOURCE_GDS = $(wildcard $(PLATFORM_DIR)/gds/*.gds)

.PHONY: handoff-pins handoff-gds
handoff-pins: $(HANDOFF_PORT_DIR)/swc_port.lef $(HANDOFF_PORT_DIR)/swc_port.def \
              $(HANDOFF_TOP_DIR)/swc_top.lef $(HANDOFF_TOP_DIR)/swc_top.def
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_CHECK) pins --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    --def $(HANDOFF_DIR)/$$level/$$level.def --macro $$level || status=1; \
	done; exit $$status

handoff-gds: $(HANDOFF_TOP_DIR)/swc_top.gds $(HANDOFF_PORT_DIR)/swc_port.gds \
             $(HANDOFF_TOP_DIR)/swc_top.def $(HANDOFF_PORT_DIR)/swc_port.def
	@$(HANDOFF_CHECK) gds --gds $(HANDOFF_TOP_DIR)/swc_top.gds --top swc_top \
	  --def $(HANDOFF_TOP_DIR)/swc_top.def --partition-gds $(HANDOFF_PORT_DIR)/swc_port.gds \
	  --partition-def $(HANDOFF_PORT_DIR)/swc_port.def --partition swc_port --copies "$(FLAT_COPIES)" \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach gds,$(HANDOFF_SOURCE_GDS),--source $(gds))

.PHONY: handoff-check
handoff-check:
	@status=0; \
	for step in handoff-timing handoff-views handoff-pins handoff-gds; do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff-check: $$step failed"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each is made from a real view at run time, so that it follows the layout:
# a name that matches nothing, a Tcl variable, a dropped clock, a tightened
# budget, a cut report, a missing sign-off run, a pin moved in the DEF, a
# GDS without the partition copies and a boundary path that reads better
# through the view than flat.
HANDOFF_CASES    = $(HANDOFF_CHECKS)/cases
HANDOFF_CASE_RUN = swc_port/func/SS
HANDOFF_CASE_SDC = $(HANDOFF_PORT_DIR)/swc_port_func_SS.sdc

# $(call handoff_expect_failure,NAME,COMMAND,MESSAGE)
handoff_expect_failure = @! $(2) > $(HANDOFF_CASES)/$(1).out 2>&1 && grep -qF -- '$(3)' $(HANDOFF_CASES)/$(1).out \
  && echo "PASS  case $(1)" || { echo "FAIL  case $(1)"; cat $(HANDOFF_CASES)/$(1).out; exit 1; }

# $(call handoff_case_session,NAME): times $(HANDOFF_CASES)/NAME/swc_port_func_SS.sdc
handoff_case_session = @LIB_FILES="$(call handoff_libs,swc_port,SS)" DESIGN=swc_port \
  NETLIST=$(HANDOFF_PORT_DIR)/swc_port.v SPEF=$(HANDOFF_PORT_DIR)/swc_port_SS.spef \
  SDC=$(HANDOFF_CASES)/$(1)/swc_port_func_SS.sdc REPORT=$(HANDOFF_CASES)/$(1)/timing.rpt MODE=func CORNER=SS \
  $(HANDOFF_TIMER) $(HANDOFF_TCL)/time_sdc.tcl > $(HANDOFF_CASES)/$(1)/timing.log 2>&1 || true

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.rpt $(HANDOFF_PORT_DIR)/swc_port.def \
               $(HANDOFF_PORT_DIR)/swc_port.lef $(HANDOFF_PORT_DIR)/swc_port.gds \
               $(HANDOFF_CHECKS)/swc_top/func/SS/timing.rpt $(HANDOFF_FLAT_DIR)/func/SS/timing.rpt \
               $(HANDOFF_FLAT_DIR)/func/SS/boundary.rpt
	@rm -rf $(HANDOFF_CASES)
	@$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_cases.py --sdc $(HANDOFF_CASE_SDC) \
	  --def $(HANDOFF_PORT_DIR)/swc_port.def --views $(HANDOFF_CHECKS)/swc_top/func/SS/timing.rpt \
	  --limit $(HANDOFF_VIEW_LIMIT_PS) --out $(HANDOFF_CASES)
	$(call handoff_case_session,unmatched)
	$(call handoff_case_session,clock)
	$(call handoff_case_session,budget)
	$(call handoff_expect_failure,unmatched_name,$(call handoff_timing_check,swc_port,func,SS,$(HANDOFF_CASES)/unmatched),not found)
	$(call handoff_expect_failure,variable,$(call handoff_timing_check,swc_port,func,SS,$(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN),$(HANDOFF_CASES)/variable/swc_port_func_SS.sdc),not a plain SDC statement)
	$(call handoff_expect_failure,dropped_clock,$(call handoff_timing_check,swc_port,func,SS,$(HANDOFF_CASES)/clock),group clk_core)
	$(call handoff_expect_failure,budget,$(call handoff_timing_check,swc_port,func,SS,$(HANDOFF_CASES)/budget),output_setup)
	@sed '$$d' $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.rpt > $(HANDOFF_CASES)/cut.rpt
	$(call handoff_expect_failure,cut_report,$(HANDOFF_CHECK) timing --report $(HANDOFF_CASES)/cut.rpt \
	  --log $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.log --signoff $(HANDOFF_PORT_SIGNOFF) --mode func --corner SS,no end line)
	$(call handoff_expect_failure,missing_signoff,$(HANDOFF_CHECK) timing --report $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.rpt \
	  --log $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.log --signoff $(HANDOFF_CASES)/no_such --mode func --corner SS,No such file)
	$(call handoff_expect_failure,moved_pin,$(HANDOFF_CHECK) pins --lef $(HANDOFF_PORT_DIR)/swc_port.lef \
	  --def $(HANDOFF_CASES)/moved_pin.def --macro swc_port,rectangles differ)
	$(call handoff_expect_failure,no_partition,$(HANDOFF_CHECK) gds --gds $(HANDOFF_PORT_DIR)/swc_port.gds --top swc_top \
	  --def $(HANDOFF_PORT_DIR)/swc_port.def --partition-gds $(HANDOFF_PORT_DIR)/swc_port.gds \
	  --partition-def $(HANDOFF_PORT_DIR)/swc_port.def --partition swc_port --copies "$(FLAT_COPIES)" \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt,top cell)
	$(call handoff_expect_failure,optimistic_view,$(call handoff_views_check,func/SS,$(HANDOFF_CASES)/optimistic_view.rpt),better than flat)
