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
ifeq ($(origin CLASSES_HOLD_PORT),undefined)
include $(PROJECT_ROOT)/flow/classes.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed layouts of both levels, the partition views that the top was
# signed off with, and the whole sign-off runs of both levels, whose
# extraction and timing reports the views are held to. Each defaults to the
# build folder's own results, and a kept run is named by these variables.
HANDOFF_PORT_RESULTS ?= $(PORT_SOURCE_RESULTS)
HANDOFF_PORT_FINAL   ?= $(BUILD_DIR)/swc_port/final
HANDOFF_PORT_VIEWS   ?= $(PORT_FINAL_VIEWS)
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_TOP_FINAL    ?= $(BUILD_DIR)/swc_top/final
HANDOFF_TOP_STAGES   ?= $(TOP_RESULTS)/
HANDOFF_PORT_SIGNOFF ?= $(BUILD_DIR)/signoff/swc_port
HANDOFF_TOP_SIGNOFF  ?= $(BUILD_DIR)/signoff/swc_top
HANDOFF_PORT_RUN     ?= swc_port_live
HANDOFF_TOP_RUN      ?= swc_top_live

HANDOFF_DIR      ?= $(BUILD_DIR)/handoff
HANDOFF_PORT_DIR  = $(HANDOFF_DIR)/swc_port
HANDOFF_TOP_DIR   = $(HANDOFF_DIR)/swc_top
HANDOFF_CHECKS   ?= $(HANDOFF_DIR)/checks
HANDOFF_TCL       = $(PROJECT_ROOT)/flow/handoff
HANDOFF_CHECK     = $(PYTHON) $(PROJECT_ROOT)/scripts/check_handoff.py
HANDOFF_THREADS  ?= 1

HANDOFF_LEVELS  = swc_port swc_top
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS TT FF

# Timing views as the abstract writer gives them, before their reset arcs
# are raised. The partition's are those that the top was signed off with,
# so the top's own sessions read them.
HANDOFF_PORT_WRITTEN = $(HANDOFF_DIR)/work/port_views
HANDOFF_TOP_WRITTEN  = $(HANDOFF_DIR)/work/top_views

HANDOFF_PORT_RESETS ?= rst_core_n rst_swc_n
HANDOFF_TOP_RESETS  ?= rst_swc_n rst_noc_n hresetn rst_core*_n
HANDOFF_RESET_ARCS   = $(PYTHON) $(HANDOFF_TCL)/reset_arcs.py

# Sign-off's corner names against those of the timing views.
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Libraries of one level and corner, as sign-off reads them: the ICG copies
# without the enable condition, the memories' typical view, and at the top
# the partition's view of that corner as the top was signed off with it,
# which has its reset arcs raised.
handoff_libs = $(call flat_libs,$(2)) \
  $(if $(filter swc_top,$(1)),$(HANDOFF_PORT_DIR)/swc_port_$(call view_corner,$(2)).lib)

HANDOFF_swc_port_DIR = $(HANDOFF_PORT_DIR)
HANDOFF_swc_top_DIR  = $(HANDOFF_TOP_DIR)
handoff_netlist      = $(HANDOFF_$(1)_DIR)/$(1).v

HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
handoff_lefs = $(HANDOFF_CELL_LEFS) \
  $(if $(filter swc_top,$(1)),$(HANDOFF_MACRO_LEFS) $(HANDOFF_PORT_DIR)/swc_port.lef)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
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

$(HANDOFF_PORT_DIR)/swc_port_%.spef: $(HANDOFF_PORT_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# The abstract and the timing views are written from the routed database as
# the top's own views are (top.mk), one corner a session: with several
# corners loaded, the fast view takes the slow delays and hides hold at the
# top. The constraints lose set_driving_cell, which would otherwise be
# counted into every arc. The fast and typical libraries are renamed by
# corner, because a library name is read only once in a session.
HANDOFF_PORT_WORK     = $(HANDOFF_DIR)/work/port_abstract
HANDOFF_PORT_ABSTRACT = $(HANDOFF_PORT_WORK)/results/asap7/swc_port/base

HANDOFF_PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_port/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(HANDOFF_PORT_WORK) NUM_CORES=$(HANDOFF_THREADS) ABSTRACT_SOURCE=6_final

$(HANDOFF_PORT_WRITTEN)/swc_port.lef: $(HANDOFF_PORT_RESULTS)/6_final.odb $(HANDOFF_PORT_RESULTS)/6_final.sdc \
                                      $(HANDOFF_PORT_RESULTS)/6_final.spef
	rm -rf $(HANDOFF_PORT_WORK)
	mkdir -p $(HANDOFF_PORT_ABSTRACT) $(@D)
	cp $(HANDOFF_PORT_RESULTS)/6_final.odb $(HANDOFF_PORT_RESULTS)/6_final.spef $(HANDOFF_PORT_ABSTRACT)/
	grep -v '^ *set_driving_cell' $(HANDOFF_PORT_RESULTS)/6_final.sdc > $(HANDOFF_PORT_ABSTRACT)/6_final.sdc
	for corner in slow typical fast; do \
	  $(HANDOFF_PORT_FLOW) CORNERS=$$corner do-generate_abstract > $(HANDOFF_PORT_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_PORT_WORK)/abstract_$$corner.log; exit 1; }; \
	done
	cp $(HANDOFF_PORT_ABSTRACT)/swc_port_slow.lib $(@D)/swc_port_slow.lib
	for corner in typical fast; do \
	  sed "s/^\( *library *(\) *swc_port *)/\1swc_port_$$corner)/" \
	    $(HANDOFF_PORT_ABSTRACT)/swc_port_$$corner.lib > $(@D)/swc_port_$$corner.lib; \
	  grep -q "library *( *swc_port_$$corner *)" $(@D)/swc_port_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_PORT_ABSTRACT)/swc_port.lef $@

$(foreach corner,slow typical fast,$(HANDOFF_PORT_WRITTEN)/swc_port_$(corner).lib): $(HANDOFF_PORT_WRITTEN)/swc_port.lef ;

$(HANDOFF_PORT_DIR)/swc_port.lef: $(HANDOFF_PORT_WRITTEN)/swc_port.lef
	mkdir -p $(@D)
	cp $< $@

# The reset arcs of every hand-off Liberty are raised by the view's own clock
# insertion (reset_arcs.py), because the reset bound ignores clock latency
# and the writer's arcs net out the insertion behind the clock pin.
# $(call handoff_reset_rule,LEVEL,WRITTEN_DIR,PINS)
define handoff_reset_rule
$(HANDOFF_$(1)_DIR)/$(1)_%.lib: $(2)/$(1)_%.lib $(HANDOFF_TCL)/reset_arcs.py
	@mkdir -p $$(@D) $(HANDOFF_DIR)/work
	$(HANDOFF_RESET_ARCS) --liberty $$< --pins '$(3)' --out $$@.tmp \
	  > $(HANDOFF_DIR)/work/$(1)_$$*_reset_arcs.log || { cat $(HANDOFF_DIR)/work/$(1)_$$*_reset_arcs.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/work/$(1)_$$*_reset_arcs.log
	mv $$@.tmp $$@
endef

$(eval $(call handoff_reset_rule,swc_port,$(HANDOFF_PORT_WRITTEN),$(HANDOFF_PORT_RESETS)))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_HANDOFF_FILES = $(HANDOFF_TOP_DIR)/swc_top.gds $(HANDOFF_TOP_DIR)/swc_top.def \
  $(HANDOFF_TOP_DIR)/swc_top.v $(HANDOFF_TOP_DIR)/swc_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/swc_top_$(corner).spef \
    $(HANDOFF_TOP_DIR)/swc_top_$(call view_corner,$(corner)).lib)

$(HANDOFF_TOP_DIR)/swc_top.def: $(HANDOFF_TOP_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_DIR)/swc_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_DIR)/swc_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# The merged GDS handed over is the one that sign-off judged. A copy
# streamed again from the routed DEF without the regions layer (31/0) and
# without the doubled library cells failed the kit's DRC deck in a sign-off
# trial, so it is kept only as the bad case below and is not handed over.
HANDOFF_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HANDOFF_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(HANDOFF_TOP_DIR)/swc_top.gds: $(HANDOFF_TOP_FINAL)/swc_top.gds
	mkdir -p $(@D)
	cp $< $@

# The top's abstract and timing views come from its routed database with
# sign-off's extraction, one corner a session, from the flow's constraints
# without set_driving_cell, and read the partition's views as the top was
# signed off with them. Reading the raised arcs would add the partition's
# tree twice once the top's own arcs are raised.
HANDOFF_ABSTRACT_WORK    = $(HANDOFF_DIR)/work/top_abstract
HANDOFF_ABSTRACT_RESULTS = $(HANDOFF_ABSTRACT_WORK)/results/asap7/swc_top/base

HANDOFF_ABSTRACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_top/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(HANDOFF_ABSTRACT_WORK) NUM_CORES=$(HANDOFF_THREADS) \
  TOP_NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v TOP_SDC=$(swc_top_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TOP_PORT_LEF=$(HANDOFF_PORT_WRITTEN)/swc_port.lef TOP_PORT_SLOW_LIB=$(HANDOFF_PORT_WRITTEN)/swc_port_slow.lib \
  TOP_PORT_FAST_LIB=$(HANDOFF_PORT_WRITTEN)/swc_port_fast.lib TOP_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)" \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(HANDOFF_PORT_WRITTEN)/swc_port_typical.lib' \
  ABSTRACT_SOURCE=6_final

$(HANDOFF_TOP_DIR)/swc_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.sdc \
                                $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP_DIR)/swc_top.v \
                                $(TOP_MACRO_FAST_LIBS) \
                                $(foreach corner,slow typical fast,$(HANDOFF_PORT_WRITTEN)/swc_port_$(corner).lib) \
                                $(HANDOFF_PORT_WRITTEN)/swc_port.lef
	rm -rf $(HANDOFF_ABSTRACT_WORK)
	mkdir -p $(HANDOFF_ABSTRACT_RESULTS) $(HANDOFF_TOP_WRITTEN) $(@D)
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_ABSTRACT_RESULTS)/
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_ABSTRACT_RESULTS)/6_final.spef
	grep -v '^ *set_driving_cell' $(HANDOFF_TOP_RESULTS)/6_final.sdc > $(HANDOFF_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(HANDOFF_ABSTRACT_FLOW) CORNERS=$$corner do-generate_abstract \
	    > $(HANDOFF_ABSTRACT_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_ABSTRACT_WORK)/abstract_$$corner.log; exit 1; }; \
	  sed "s/^\( *library *(\) *swc_top *)/\1swc_top_$$corner)/" \
	    $(HANDOFF_ABSTRACT_RESULTS)/swc_top_$$corner.lib > $(HANDOFF_TOP_WRITTEN)/swc_top_$$corner.lib; \
	  grep -q "library *( *swc_top_$$corner *)" $(HANDOFF_TOP_WRITTEN)/swc_top_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_ABSTRACT_RESULTS)/swc_top.lef $@

$(foreach corner,slow typical fast,$(HANDOFF_TOP_WRITTEN)/swc_top_$(corner).lib): $(HANDOFF_TOP_DIR)/swc_top.lef ;

$(eval $(call handoff_reset_rule,swc_top,$(HANDOFF_TOP_WRITTEN),$(HANDOFF_TOP_RESETS)))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC is read in sign-off's role on the routed layout with
# sign-off's extraction, and written back with every clock, budget and
# exception resolved. The port budgets name the register whose clock arrival
# is nearest the mean, which differs by corner, so each corner has its own
# file. The writer reads the DEF, as sign-off does, and the timing check
# reads the files back in the other timer, from the netlist.
HANDOFF_WRITER ?= openroad -no_splash -no_init -threads 1 -exit
HANDOFF_TIMER  ?= sta -no_splash -threads 1 -exit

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

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
# classes.mk on the hand-off layouts, the top with the partition's views as
# signed off (hold arcs are not raised). The tables are copied beside each
# level's views.
HANDOFF_CLASSES_DIR = $(HANDOFF_DIR)/work/classes
HANDOFF_CLASSES = $(MAKE) --no-print-directory CLASSES_DIR=$(HANDOFF_CLASSES_DIR) CLASSES_THREADS=$(HANDOFF_THREADS) \
  CLASSES_PORT_RUN=$(HANDOFF_PORT_RUN) CLASSES_PORT_DEF=$(HANDOFF_PORT_RESULTS)/6_final.def \
  CLASSES_PORT_NETLIST=$(HANDOFF_PORT_RESULTS)/6_final.v \
  CLASSES_TOP_RUN=$(HANDOFF_TOP_RUN) CLASSES_TOP_DEF=$(HANDOFF_TOP_RESULTS)/6_final.def \
  CLASSES_TOP_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v CLASSES_TOP_STAGES=$(HANDOFF_TOP_STAGES) \
  CLASSES_PORT_VIEWS=$(HANDOFF_PORT_WRITTEN)

.PHONY: handoff-hold
handoff-hold: $(HANDOFF_PORT_WRITTEN)/swc_port.lef $(HANDOFF_PORT_WRITTEN)/swc_port_fast.lib
	@status=0; \
	$(HANDOFF_CLASSES) hold-classes-port > $(HANDOFF_DIR)/hold_port.log 2>&1 || status=1; \
	$(HANDOFF_CLASSES) hold-classes-top > $(HANDOFF_DIR)/hold_top.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL)' $(HANDOFF_DIR)/hold_port.log $(HANDOFF_DIR)/hold_top.log; \
	for level in port top; do \
	  run=$$([ $$level = port ] && echo $(HANDOFF_PORT_RUN) || echo $(HANDOFF_TOP_RUN)); \
	  cp $(HANDOFF_CLASSES_DIR)/$$run/hold_buffers.csv $(HANDOFF_DIR)/swc_$${level}/swc_$${level}_hold_classes.csv \
	    || status=1; \
	done; exit $$status

.PHONY: handoff handoff-port handoff-top
handoff-port: $(PORT_HANDOFF_FILES) $(filter $(HANDOFF_PORT_DIR)/%,$(HANDOFF_SDC))
handoff-top: $(TOP_HANDOFF_FILES) $(filter $(HANDOFF_TOP_DIR)/%,$(HANDOFF_SDC))
handoff: handoff-port handoff-top
	@$(MAKE) --no-print-directory handoff-hold

# ----------------------------------------------------------------------------
# Timing of the hand-off constraints
# ----------------------------------------------------------------------------
# Each file is read alone in a clean session with the netlist, the libraries
# and the SPEF, and must match no warning and give sign-off's worst slack
# for every class and path group. At the top the session reads the
# partition's Liberty as the top was signed off with it, before its reset
# arcs are raised, and handoff-views times the hand-off Liberty apart.
# Sign-off prints its figures rounded, so each is compared within half its
# last digit and this much more.
HANDOFF_TOLERANCE_PS ?= 0.01
HANDOFF_ALLOWED      ?=

# $(call handoff_timing_rule,LEVEL,MODE,CORNER)
define handoff_timing_rule
$(HANDOFF_CHECKS)/$(1)/$(2)/$(3)/timing.rpt: $(HANDOFF_$(1)_DIR)/$(1)_$(2)_$(3).sdc $(HANDOFF_TCL)/time_sdc.tcl \
    $(HANDOFF_TCL)/clock_pairs.tcl $(HANDOFF_TCL)/boundary.tcl $(call handoff_libs,$(1),$(3))
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "time $(1)_$(2)_$(3).sdc"
	@env -u SWC_SDC_ROLE LIB_FILES="$(call handoff_libs,$(1),$(3))" DESIGN=$(1) NETLIST=$(call handoff_netlist,$(1)) \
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
# Partition views against the signed-off views and flat timing
# ----------------------------------------------------------------------------
# The partition's views as written must be those that the top was signed
# off with as written (their written/ copies), but for the writer's date
# line. The hand-off Liberty files must then equal those copies with their
# reset arcs raised in the same way, and so the signed-off files, whose arcs
# were raised by the same script.
HANDOFF_PORT_LIBS  = swc_port_slow.lib swc_port_typical.lib swc_port_fast.lib
HANDOFF_SAME_DIR   = $(HANDOFF_CHECKS)/same_views

.PHONY: handoff-same-views
handoff-same-views: $(HANDOFF_PORT_DIR)/swc_port.lef $(foreach file,$(HANDOFF_PORT_LIBS),$(HANDOFF_PORT_DIR)/$(file) \
                      $(HANDOFF_PORT_WRITTEN)/$(file))
	@mkdir -p $(HANDOFF_SAME_DIR)
	@status=0; \
	$(foreach file,$(HANDOFF_PORT_LIBS),$(HANDOFF_RESET_ARCS) --liberty $(HANDOFF_PORT_VIEWS)/written/$(file) \
	  --pins '$(HANDOFF_PORT_RESETS)' --out $(HANDOFF_SAME_DIR)/$(file) > $(HANDOFF_SAME_DIR)/$(file).log \
	  || { cat $(HANDOFF_SAME_DIR)/$(file).log; status=1; }; ) \
	$(HANDOFF_CHECK) same $(foreach file,swc_port.lef $(HANDOFF_PORT_LIBS),--pair $(HANDOFF_PORT_DIR)/$(file) \
	  $(if $(filter %.lib,$(file)),$(HANDOFF_SAME_DIR),$(HANDOFF_PORT_VIEWS))/$(file)) \
	  $(foreach file,$(HANDOFF_PORT_LIBS),--pair $(HANDOFF_PORT_WRITTEN)/$(file) $(HANDOFF_PORT_VIEWS)/written/$(file)) \
	  $(foreach file,$(HANDOFF_PORT_LIBS),--pair $(HANDOFF_SAME_DIR)/$(file) $(HANDOFF_PORT_VIEWS)/$(file)) \
	  || status=1; \
	exit $$status

# flat.mk times both routed netlists with sign-off's extraction, so that the
# two sides differ only by the partition's Liberty. The register paths
# through each copy's pins are then taken from the flat design by the same
# query as from the top on views.
HANDOFF_FLAT_DIR = $(HANDOFF_CHECKS)/flat
HANDOFF_FLAT     = $(MAKE) --no-print-directory FLAT_DIR=$(HANDOFF_FLAT_DIR) FLAT_THREADS=$(HANDOFF_THREADS) \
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
	  PORT_COPIES="$(FLAT_COPIES)" RESET_PORTS="$(HANDOFF_TOP_RESETS)" \
	  SDC=$(PROJECT_ROOT)/constraints/swc_top/$(1).sdc MODE=$(1) CORNER=$(2) \
	  REPORT=$$@.tmp $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) $(HANDOFF_TCL)/flat_boundary.tcl > $$(@D)/boundary.log 2>&1 \
	  || { tail -5 $$(@D)/boundary.log; echo "FAIL  flat boundary $(1) $(2): session stopped"; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call handoff_boundary_rule,$(mode),$(corner)))))

# The top is timed once more on the partition's hand-off Liberty, as
# handoff-timing reads the views that the top was signed off with.
# $(call handoff_views_session_rule,MODE,CORNER)
define handoff_views_session_rule
$(HANDOFF_VIEWS_DIR)/$(1)/$(2)/timing.rpt: $(HANDOFF_TOP_DIR)/swc_top_$(1)_$(2).sdc $(HANDOFF_TCL)/time_sdc.tcl \
    $(HANDOFF_TCL)/clock_pairs.tcl $(HANDOFF_TCL)/boundary.tcl $(HANDOFF_PORT_DIR)/swc_port_$(call view_corner,$(2)).lib
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "time swc_top_$(1)_$(2).sdc on the hand-off views"
	@env -u SWC_SDC_ROLE LIB_FILES="$(call flat_libs,$(2)) $(HANDOFF_PORT_DIR)/swc_port_$(call view_corner,$(2)).lib" \
	  DESIGN=swc_top NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v SPEF=$(HANDOFF_TOP_DIR)/swc_top_$(2).spef SDC=$$< \
	  REPORT=$$@.tmp MODE=$(1) CORNER=$(2) COPIES="$(FLAT_COPIES)" \
	  $(HANDOFF_TIMER) $(HANDOFF_TCL)/time_sdc.tcl > $$(@D)/timing.log 2>&1 \
	  || { tail -5 $$(@D)/timing.log; echo "FAIL  views timing $(1) $(2): session stopped"; exit 1; }
	mv $$@.tmp $$@
endef

HANDOFF_VIEWS_DIR = $(HANDOFF_CHECKS)/views
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call handoff_views_session_rule,$(mode),$(corner)))))

# The top's own Liberty alone, its reset pins against the flat design's
# reset ports. The view is written with the functional clocks, so it is
# held to the func runs, where each clock is timed on its own.
# $(call handoff_reset_view_rule,CORNER)
define handoff_reset_view_rule
$(HANDOFF_VIEWS_DIR)/top_$(1)/resets.rpt: $(HANDOFF_TOP_DIR)/swc_top_$(call view_corner,$(1)).lib \
    $(HANDOFF_TCL)/reset_view.tcl $(HANDOFF_TCL)/boundary.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "time swc_top_$(call view_corner,$(1)).lib alone"
	@LIB=$$< CELL=swc_top RESET_PORTS="$(HANDOFF_TOP_RESETS)" WRAPPER=$$(@D)/wrapper.v CORNER=$(1) \
	  REPORT=$$@.tmp $(HANDOFF_TIMER) $(HANDOFF_TCL)/reset_view.tcl > $$(@D)/resets.log 2>&1 \
	  || { tail -5 $$(@D)/resets.log; echo "FAIL  reset view $(1): session stopped"; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call handoff_reset_view_rule,$(corner))))

# $(call handoff_views_check,RUN,VIEWS)
handoff_views_check = $(HANDOFF_CHECK) views --views $(2) --flat $(HANDOFF_FLAT_DIR)/$(1)/timing.rpt \
  --flat-boundary $(HANDOFF_FLAT_DIR)/$(1)/boundary.rpt --limit $(HANDOFF_VIEW_LIMIT_PS)

# $(call handoff_resets_check,RUN,VIEW_REPORT)
handoff_resets_check = $(HANDOFF_CHECK) resets --view $(2) --flat-boundary $(HANDOFF_FLAT_DIR)/$(1)/boundary.rpt \
  --sdc $(HANDOFF_TOP_DIR)/swc_top_$(subst /,_,$(1)).sdc --limit $(HANDOFF_VIEW_LIMIT_PS)

.PHONY: handoff-views
handoff-views: $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT_DIR)/$(run)/timing.rpt $(HANDOFF_FLAT_DIR)/$(run)/boundary.rpt \
                 $(HANDOFF_VIEWS_DIR)/$(run)/timing.rpt) \
               $(foreach corner,$(FLAT_CORNERS),$(HANDOFF_VIEWS_DIR)/top_$(corner)/resets.rpt)
	@status=0; \
	$(foreach run,$(FLAT_RUNS),$(call handoff_views_check,$(run),$(HANDOFF_VIEWS_DIR)/$(run)/timing.rpt) || status=1; ) \
	$(foreach run,$(filter func/%,$(FLAT_RUNS)),$(call handoff_resets_check,$(run),$(HANDOFF_VIEWS_DIR)/top_$(call run_word,$(run),2)/resets.rpt) \
	  || status=1; ) \
	exit $$status

# ----------------------------------------------------------------------------
# Clock skew at the block pins
# ----------------------------------------------------------------------------
# The clk_core to clk_swc margins of the partition's constraints, of the top
# on the partition's views and of flat timing bound the skew that the block
# can take at its own pins. The integration notes state a figure that must
# stay within all three.
HANDOFF_PIN_SKEW_PS ?= 5

handoff_skew_check = $(HANDOFF_CHECK) skew \
  $(foreach corner,$(HANDOFF_CORNERS),--partition $(corner)=$(HANDOFF_CHECKS)/swc_port/func/$(corner)/timing.rpt \
    --top $(corner)=$(HANDOFF_CHECKS)/swc_top/func/$(corner)/timing.rpt \
    --flat $(corner)=$(HANDOFF_FLAT_DIR)/func/$(corner)/timing.rpt) \
  --stated $(1)

.PHONY: handoff-skew
handoff-skew: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/swc_port/func/$(corner)/timing.rpt \
                $(HANDOFF_CHECKS)/swc_top/func/$(corner)/timing.rpt $(HANDOFF_FLAT_DIR)/func/$(corner)/timing.rpt)
	@$(call handoff_skew_check,$(HANDOFF_PIN_SKEW_PS))

# ----------------------------------------------------------------------------
# Abstracts and GDS
# ----------------------------------------------------------------------------
HANDOFF_SOURCE_GDS = $(HANDOFF_CELL_GDS)

.PHONY: handoff-pins handoff-gds
handoff-pins: $(HANDOFF_PORT_DIR)/swc_port.lef $(HANDOFF_PORT_DIR)/swc_port.def \
              $(HANDOFF_TOP_DIR)/swc_top.lef $(HANDOFF_TOP_DIR)/swc_top.def
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_CHECK) pins --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    --def $(HANDOFF_DIR)/$$level/$$level.def --macro $$level || status=1; \
	done; exit $$status

# $(call handoff_gds_check,TOP_GDS)
handoff_gds_check = $(HANDOFF_CHECK) gds --gds $(1) --top swc_top \
  --def $(HANDOFF_TOP_DIR)/swc_top.def --partition-gds $(HANDOFF_PORT_DIR)/swc_port.gds \
  --partition-def $(HANDOFF_PORT_DIR)/swc_port.def --partition swc_port --copies "$(FLAT_COPIES)" \
  --layer-map $(HANDOFF_LAYER_MAP) $(foreach gds,$(HANDOFF_SOURCE_GDS),--source $(gds)) \
  --reference $(HANDOFF_TOP_RESULTS)/6_final.gds

handoff-gds: $(HANDOFF_TOP_DIR)/swc_top.gds $(HANDOFF_PORT_DIR)/swc_port.gds \
             $(HANDOFF_TOP_DIR)/swc_top.def $(HANDOFF_PORT_DIR)/swc_port.def
	@$(call handoff_gds_check,$(HANDOFF_TOP_DIR)/swc_top.gds)

.PHONY: handoff-check
handoff-check:
	@status=0; \
	for step in handoff-timing handoff-same-views handoff-views handoff-skew handoff-pins handoff-gds; do \
	  $(MAKE) --no-print-directory $$step || { echo "handoff-check: $$step failed"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each is made from a real view at run time, so that it follows the layout:
# a name that matches nothing, a Tcl variable, a dropped clock, a tightened
# budget, a cut report, a missing sign-off run, a changed arc, a pin moved in
# the DEF, a GDS without the partition copies, the flow's own GDS with its
# region layer and doubled cells, a boundary path that reads better through
# the view than flat, a stated pin skew beyond the margins, a merge that may
# not leave the SRAM cells empty, the partition's hold buffers against a
# limit below their share, and a reset arc of the partition's and of the
# top's Liberty put back as the writer gave it.
HANDOFF_CASES    = $(HANDOFF_CHECKS)/cases
HANDOFF_CASE_RUN = swc_port/func/SS
HANDOFF_CASE_SDC = $(HANDOFF_PORT_DIR)/swc_port_func_SS.sdc

# $(call handoff_expect_failure,NAME,COMMAND,MESSAGE)
handoff_expect_failure = @! $(2) > $(HANDOFF_CASES)/$(1).out 2>&1 && grep -qF -- '$(3)' $(HANDOFF_CASES)/$(1).out \
  && echo "PASS  case $(1)" || { echo "FAIL  case $(1)"; cat $(HANDOFF_CASES)/$(1).out; exit 1; }

# $(call handoff_case_session,NAME): times $(HANDOFF_CASES)/NAME/swc_port_func_SS.sdc
handoff_case_session = @env -u SWC_SDC_ROLE LIB_FILES="$(call handoff_libs,swc_port,SS)" DESIGN=swc_port \
  NETLIST=$(HANDOFF_PORT_DIR)/swc_port.v SPEF=$(HANDOFF_PORT_DIR)/swc_port_SS.spef \
  SDC=$(HANDOFF_CASES)/$(1)/swc_port_func_SS.sdc REPORT=$(HANDOFF_CASES)/$(1)/timing.rpt MODE=func CORNER=SS \
  $(HANDOFF_TIMER) $(HANDOFF_TCL)/time_sdc.tcl > $(HANDOFF_CASES)/$(1)/timing.log 2>&1 || true

# The arc of rst_core_n against clk_core, which the reset class of earlier
# reports never compared, and the top's thinnest reset, rst_swc_n against
# clk_swc.
HANDOFF_CASE_PORT_LIB = swc_port_slow.lib
HANDOFF_CASE_TOP_LIB  = swc_top_slow.lib

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_CHECKS)/$(HANDOFF_CASE_RUN)/timing.rpt $(HANDOFF_PORT_DIR)/swc_port.def \
               $(HANDOFF_PORT_DIR)/swc_port.lef $(HANDOFF_PORT_DIR)/swc_port.gds $(HANDOFF_PORT_DIR)/swc_port_fast.lib \
               $(HANDOFF_VIEWS_DIR)/func/SS/timing.rpt $(HANDOFF_CHECKS)/swc_top/func/SS/timing.rpt \
               $(HANDOFF_FLAT_DIR)/func/SS/timing.rpt $(HANDOFF_FLAT_DIR)/func/SS/boundary.rpt $(HANDOFF_TOP_DIR)/swc_top.def \
               $(HANDOFF_PORT_DIR)/$(HANDOFF_CASE_PORT_LIB) $(HANDOFF_TOP_DIR)/$(HANDOFF_CASE_TOP_LIB) \
               $(HANDOFF_TOP_DIR)/swc_top_func_SS.sdc
	@rm -rf $(HANDOFF_CASES)
	@$(PYTHON) $(PROJECT_ROOT)/scripts/handoff_cases.py --sdc $(HANDOFF_CASE_SDC) \
	  --def $(HANDOFF_PORT_DIR)/swc_port.def --views $(HANDOFF_VIEWS_DIR)/func/SS/timing.rpt \
	  --liberty $(HANDOFF_PORT_DIR)/swc_port_fast.lib --out $(HANDOFF_CASES) \
	  --restore port_reset $(HANDOFF_PORT_DIR)/$(HANDOFF_CASE_PORT_LIB) $(HANDOFF_PORT_WRITTEN)/$(HANDOFF_CASE_PORT_LIB) \
	    rst_core_n clk_core \
	  --restore top_reset $(HANDOFF_TOP_DIR)/$(HANDOFF_CASE_TOP_LIB) $(HANDOFF_TOP_WRITTEN)/$(HANDOFF_CASE_TOP_LIB) \
	    rst_swc_n clk_swc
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
	$(call handoff_expect_failure,changed_arc,$(HANDOFF_CHECK) same \
	  --pair $(HANDOFF_CASES)/swc_port_fast.lib $(HANDOFF_PORT_DIR)/swc_port_fast.lib,differ at line)
	$(call handoff_expect_failure,moved_pin,$(HANDOFF_CHECK) pins --lef $(HANDOFF_PORT_DIR)/swc_port.lef \
	  --def $(HANDOFF_CASES)/moved_pin.def --macro swc_port,rectangles differ)
	$(call handoff_expect_failure,no_partition,$(call handoff_gds_check,$(HANDOFF_PORT_DIR)/swc_port.gds),top cell)
	$(call handoff_expect_failure,flow_gds,$(call handoff_gds_check,$(HANDOFF_TOP_RESULTS)/6_final.gds),layer 31/0 is neither)
	$(call handoff_expect_failure,optimistic_view,$(call handoff_views_check,func/SS,$(HANDOFF_CASES)/optimistic_view.rpt),better than flat)
	$(call handoff_expect_failure,wide_skew,$(call handoff_skew_check,200),over the margin)
	$(call handoff_expect_failure,empty_macros,$(PYTHON) $(HANDOFF_TCL)/merge_gds.py --def $(HANDOFF_TOP_DIR)/swc_top.def \
	  --design swc_top --tech $(HANDOFF_LAYER_MAP) --lef $(call handoff_lefs,swc_top) --library $(HANDOFF_CELL_GDS) \
	  --partition swc_port $(HANDOFF_PORT_DIR)/swc_port.gds --out $(HANDOFF_CASES)/empty_macros.gds,cells without GDS)
	$(call handoff_expect_failure,tight_hold,$(PYTHON) $(PROJECT_ROOT)/scripts/layout_hold.py \
	  --def $(HANDOFF_PORT_RESULTS)/6_final.def --lef $(METRICS_CELL_LEFS) $(HANDOFF_PORT_DIR)/swc_port.lef \
	  --paths func=$(HANDOFF_CLASSES_DIR)/$(HANDOFF_PORT_RUN)/hold_paths_func.tsv --stage routed:func:- \
	  --limit 4 --run case --csv $(HANDOFF_CASES)/hold.csv --cells-csv $(HANDOFF_CASES)/hold_cells.csv,over 4.0%)
	@env -u SWC_SDC_ROLE LIB_FILES="$(call flat_libs,SS) $(HANDOFF_CASES)/port_reset/$(HANDOFF_CASE_PORT_LIB)" \
	  DESIGN=swc_top NETLIST=$(HANDOFF_TOP_DIR)/swc_top.v SPEF=$(HANDOFF_TOP_DIR)/swc_top_SS.spef \
	  SDC=$(HANDOFF_TOP_DIR)/swc_top_func_SS.sdc REPORT=$(HANDOFF_CASES)/port_reset/timing.rpt MODE=func CORNER=SS \
	  COPIES="$(FLAT_COPIES)" $(HANDOFF_TIMER) $(HANDOFF_TCL)/time_sdc.tcl > $(HANDOFF_CASES)/port_reset/timing.log 2>&1 || true
	$(call handoff_expect_failure,kind_port_reset,$(call handoff_views_check,func/SS,$(HANDOFF_CASES)/port_reset/timing.rpt),FAIL  func SS: reset rst_core_n against clk_core setup)
	@LIB=$(HANDOFF_CASES)/top_reset/$(HANDOFF_CASE_TOP_LIB) CELL=swc_top RESET_PORTS="$(HANDOFF_TOP_RESETS)" \
	  WRAPPER=$(HANDOFF_CASES)/top_reset/wrapper.v CORNER=SS REPORT=$(HANDOFF_CASES)/top_reset/resets.rpt \
	  $(HANDOFF_TIMER) $(HANDOFF_TCL)/reset_view.tcl > $(HANDOFF_CASES)/top_reset/resets.log 2>&1 || true
	$(call handoff_expect_failure,kind_top_reset,$(call handoff_resets_check,func/SS,$(HANDOFF_CASES)/top_reset/resets.rpt),FAIL  func SS: port rst_swc_n against clk_swc setup)
