# ============================================================================
# top.mk
# Top level: synthesis and layout to GDS
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 6

ifndef TOOLS_LOADED
include $(PROJECT_ROOT)/tools/flow.mk
endif

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
TOP_UNITS ?= swc_pkg swc_reset_sync swc_clock_gate swc_sync swc_sram_256x64 swc_sram_64x64_2clk \
             swc_bank swc_xbar swc_scoreboard swc_refill swc_cdc_fifo swc_axi_rd swc_reg_bank \
             swc_ahb_regs swc_top
swc_top_RTL ?= $(foreach unit,$(TOP_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
swc_top_SDC  = $(PROJECT_ROOT)/constraints/swc_top/func.sdc
TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/swc_top/shift.sdc

TOP_BUILD    = $(BUILD_DIR)/swc_top
TOP_NETLIST  = $(TOP_BUILD)/synth/swc_top.v
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/swc_top/base
TOP_FIGURE   = $(PROJECT_ROOT)/doc/figures/swc_top_placed.png

# The partition is a black box at this level, seen through the views written
# from its placed layout, one corner a session.
TOP_PORT_VIEWS    ?= $(BUILD_DIR)/flow_top/port_views
TOP_PORT_LEF      ?= $(TOP_PORT_VIEWS)/swc_port.lef
TOP_PORT_SLOW_LIB ?= $(TOP_PORT_VIEWS)/swc_port_slow.lib
TOP_PORT_FAST_LIB ?= $(TOP_PORT_VIEWS)/swc_port_fast.lib

TOP_MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_MACRO_FAST_LIBS = $(TOP_BUILD)/macro_views/fakeram_256x64_fast.lib \
                      $(TOP_BUILD)/macro_views/fakeregfile_64x64_fast.lib

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Placement reads views written from the partition's clock-tree database,
# so that the arcs carry its insertion delay, in a folder of the top's own,
# one corner a session, from constraints without set_driving_cell: with both
# corners loaded the fast view takes the slow clock-to-output, and the
# driving cell would be counted into every arc. The fast library is renamed,
# because a library name is read only once in a session.
PORT_ABSTRACT_SOURCE ?= 4_cts
PORT_SOURCE_RESULTS   = $(BUILD_DIR)/swc_port/results/asap7/swc_port/base

# The writer's reset arcs net out the clock insertion behind the clock pin,
# while the reset bound ignores clock latency, so they read the partition's
# reset pins some 230 ps kinder at SS than flat timing. They are raised by the
# view's own insertion (reset_arcs.py) for the layout and sign-off, and the
# views as written stay in written/.
PORT_RESET_PINS = rst_core_n rst_swc_n
PORT_VIEW_STAMP = $(BUILD_DIR)/flow_top/stamps/views.stamp

$(eval $(call stamp_rule,$(PORT_VIEW_STAMP),$(PROJECT_ROOT)/flow/handoff/reset_arcs.py,,'PORT_RESET_PINS=$(PORT_RESET_PINS)'))

# $(call port_views_rule,SOURCE,WORK,VIEWS): views from the partition's
# database SOURCE, written below WORK into the folder VIEWS. A routed
# source brings its SPEF.
define port_views_rule
$(3)/swc_port.lef: $(PORT_SOURCE_RESULTS)/$(1).odb $(PORT_VIEW_STAMP)
	mkdir -p $(2)/results/asap7/swc_port/base $$(@D)
	cp $$< $(2)/results/asap7/swc_port/base/
	if [ -f $(PORT_SOURCE_RESULTS)/$(1).spef ]; then \
	  cp $(PORT_SOURCE_RESULTS)/$(1).spef $(2)/results/asap7/swc_port/base/; fi
	grep -v '^ *set_driving_cell' $(PORT_SOURCE_RESULTS)/$(1).sdc \
	  > $(2)/results/asap7/swc_port/base/$(1).sdc
	for corner in slow fast typical; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_port/config.mk \
	    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(2) NUM_CORES=$(NUM_CORES) \
	    ABSTRACT_SOURCE=$(1) CORNERS=$$$$corner do-generate_abstract || exit 1; \
	done
	mkdir -p $$(@D)/written
	cp $(2)/results/asap7/swc_port/base/swc_port_slow.lib $$(@D)/written/swc_port_slow.lib
	for corner in fast typical; do \
	  sed "s/^\( *library *(\) *swc_port *)/\1swc_port_$$$$corner)/" \
	    $(2)/results/asap7/swc_port/base/swc_port_$$$$corner.lib > $$(@D)/written/swc_port_$$$$corner.lib; \
	  grep -q "library *( *swc_port_$$$$corner *)" $$(@D)/written/swc_port_$$$$corner.lib || exit 1; \
	done
	for corner in slow fast typical; do \
	  $(PYTHON) $(PROJECT_ROOT)/flow/handoff/reset_arcs.py --liberty $$(@D)/written/swc_port_$$$$corner.lib \
	    --pins '$(PORT_RESET_PINS)' --out $$(@D)/swc_port_$$$$corner.lib > $$(@D)/written/reset_arcs_$$$$corner.log \
	    || { cat $$(@D)/written/reset_arcs_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/results/asap7/swc_port/base/swc_port.lef $$@

$(3)/swc_port_slow.lib $(3)/swc_port_fast.lib $(3)/swc_port_typical.lib: $(3)/swc_port.lef ;
endef

$(eval $(call port_views_rule,$(PORT_ABSTRACT_SOURCE),$(BUILD_DIR)/flow_top/port_abstract,$(BUILD_DIR)/flow_top/port_views))

# The layout after placement and sign-off read views of the routed partition.
PORT_FINAL_SOURCE ?= 6_final
PORT_FINAL_VIEWS  ?= $(BUILD_DIR)/flow_top/port_final_views

$(eval $(call port_views_rule,$(PORT_FINAL_SOURCE),$(BUILD_DIR)/flow_top/port_final_abstract,$(PORT_FINAL_VIEWS)))

.PHONY: top-port-views top-port-final-views
top-port-views: $(BUILD_DIR)/flow_top/port_views/swc_port.lef
top-port-final-views: $(PORT_FINAL_VIEWS)/swc_port.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call synthesis_rule,swc_top))

# Private, so that the partition's synthesis, a prerequisite, does not
# inherit the top's macro libraries.
$(TOP_NETLIST): private export SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS) $(TOP_PORT_SLOW_LIB)
$(TOP_NETLIST): $(TOP_PORT_SLOW_LIB)

# The fast corner reads renamed copies of the typical SRAM views, because a
# library name is read only once in a session.
$(TOP_BUILD)/macro_views/%_fast.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *library *(\) *$* *)/\1$*_fast)/' $< > $@
	grep -q 'library *( *$*_fast *)' $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The platform sets its own DONT_USE_CELLS, so the list is given on the
# command line; scan flops stay free for the swap after the floorplan.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# The flow's own synthesis steps are held off with -o, and the netlist and
# constraints are copied in as their results.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_top/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(NUM_CORES) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(swc_top_SDC) \
  TOP_PORT_LEF=$(TOP_PORT_LEF) TOP_PORT_SLOW_LIB=$(TOP_PORT_SLOW_LIB) \
  TOP_PORT_FAST_LIB=$(TOP_PORT_FAST_LIB) TOP_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)" \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
             3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

# A netlist that synthesis wrote again unchanged, as after a change of the
# RTL's simulation-only checks, keeps the layout's stages.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@; rm -f $(TOP_RESULTS)/1_synth.odb; }

# Input stamps by stage
TOP_STAMPS   = $(TOP_BUILD)/stamps
TOP_SETTINGS = $(PROJECT_ROOT)/flow/swc_top
TOP_VALUES   = 'FLOW_HOME=$(FLOW_HOME)' 'PLATFORM_DIR=$(PLATFORM_DIR)' 'DONT_USE=$(TOP_DONT_USE)'

$(eval $(call stamp_rule,$(TOP_STAMPS)/sdc.stamp,$(swc_top_SDC),,))

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_STAMPS)/sdc.stamp
	mkdir -p $(@D)
	cp $(swc_top_SDC) $@
	rm -f $(TOP_RESULTS)/1_synth.odb

TOP_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_MACRO_FAST_LIBS) \
             $(TOP_PORT_LEF) $(TOP_PORT_SLOW_LIB) $(TOP_PORT_FAST_LIB)

# The flow's own steps do not depend on these scripts, so a change restarts
# it from the stage that reads the script.
TOP_FLOORPLAN_SCRIPTS = $(foreach file,config.mk outline.tcl die_area.tcl macro_place.tcl pins.tcl pdn.tcl, \
                          $(TOP_SETTINGS)/$(file)) $(PROJECT_ROOT)/flow/common/scan_swap.tcl
TOP_PLACE_SCRIPTS     = $(foreach file,config.mk regions.tcl place_repair.tcl,$(TOP_SETTINGS)/$(file)) \
                        $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

$(eval $(call stamp_rule,$(TOP_STAMPS)/floorplan.stamp,$(TOP_FLOORPLAN_SCRIPTS),,$(TOP_VALUES)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/place.stamp,$(TOP_PLACE_SCRIPTS),,$(TOP_VALUES)))
$(eval $(call stamp_rule,$(TOP_STAMPS)/def.stamp,$(PROJECT_ROOT)/flow/common/write_def.tcl,,))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_INPUTS) $(TOP_STAMPS)/floorplan.stamp
	rm -f $(TOP_RESULTS)/2_*.odb $(TOP_RESULTS)/3_*.odb
	$(TOP_FLOW) floorplan

# The flow's floorplan steps depend on the checked-out macro_place.tcl and
# pdn.tcl by date, so they are held off here.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.stamp
	rm -f $(TOP_RESULTS)/3_*.odb
	$(TOP_FLOW) -o $(TOP_RESULTS)/2_floorplan.odb -o $(TOP_RESULTS)/2_floorplan.sdc place

$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,$(TOP_RESULTS)/$(stage).odb): \
  $(TOP_RESULTS)/2_floorplan.odb ;

$(foreach stage,3_3_place_gp 3_4_place_resized 3_5_place_dp,$(TOP_RESULTS)/$(stage).odb): \
  $(TOP_RESULTS)/3_place.odb ;

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb $(TOP_STAMPS)/def.stamp
	DB=$< DEF=$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/flow/common/write_def.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------
# From the tree on, the top reads the routed partition's views and merges
# its GDS.
TOP_PORT_GDS ?= $(BUILD_DIR)/swc_port/final/swc_port.gds

TOP_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_top/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(NUM_CORES) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(swc_top_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TOP_PORT_LEF=$(PORT_FINAL_VIEWS)/swc_port.lef TOP_PORT_SLOW_LIB=$(PORT_FINAL_VIEWS)/swc_port_slow.lib \
  TOP_PORT_FAST_LIB=$(PORT_FINAL_VIEWS)/swc_port_fast.lib TOP_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)" \
  TOP_PORT_GDS=$(TOP_PORT_GDS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o $(TOP_RESULTS)/1_synth.odb \
  -o $(TOP_RESULTS)/2_floorplan.odb -o $(TOP_RESULTS)/3_place.odb -o $(TOP_RESULTS)/3_place.sdc

# The partition's insertion enters the core budgets once the tree is built.
CORE_INSERTION_TABLE ?= $(PROJECT_ROOT)/constraints/swc_top/core_insertion.tcl
CORE_INSERTION_DIR   ?= $(BUILD_DIR)/flow_top/core_insertion

$(eval $(call stamp_rule,$(TOP_STAMPS)/cts.stamp,$(TOP_SHIFT_SDC) \
  $(foreach file,pre_cts.tcl post_cts.tcl replica.tcl shift_hold.tcl,$(TOP_SETTINGS)/$(file)),$(CORE_INSERTION_TABLE),))
$(eval $(call stamp_rule,$(TOP_STAMPS)/grt.stamp,$(TOP_SHIFT_SDC) \
  $(foreach file,post_grt.tcl replica.tcl shift_hold.tcl clock_estimate.mk,$(TOP_SETTINGS)/$(file)),,'ROUTED_HOLD_ARGS=$(ROUTED_HOLD_ARGS)'))
$(eval $(call stamp_rule,$(TOP_STAMPS)/route.stamp,$(TOP_SHIFT_SDC) $(TOP_SETTINGS)/post_drt.tcl $(TOP_SETTINGS)/replica.tcl \
  $(TOP_SETTINGS)/power_recovery.tcl $(TOP_SETTINGS)/size_recovery.tcl,,'ROUTED_HOLD_ARGS=$(ROUTED_HOLD_ARGS)'))
$(eval $(call stamp_rule,$(TOP_STAMPS)/final.stamp,$(PROJECT_ROOT)/flow/common/final_timing.tcl $(PROJECT_ROOT)/flow/common/port_checks.tcl,,))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(PORT_FINAL_VIEWS)/swc_port.lef $(TOP_STAMPS)/cts.stamp \
  | core-insertion-check
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_FLOW) cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.stamp
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_FLOW) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.stamp
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_FLOW) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc \
	  -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_PORT_GDS) $(TOP_STAMPS)/final.stamp
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_FLOW) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/5_1_grt.odb \
	  -o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc finish

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.gds ;

# The files that sign-off reads. The merged GDS loses the placement regions'
# layer (31/0, outside the kit's map) and the second copy of the shapes of
# every library cell and via that both levels use.
TOP_CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_REGION_LAYER = 31/0

$(eval $(call stamp_rule,$(TOP_STAMPS)/final_gds.stamp,$(TOP_SETTINGS)/final_gds.py,,$(TOP_REGION_LAYER)))

$(TOP_BUILD)/final/swc_top.gds: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_STAMPS)/final_gds.stamp
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/swc_top.def
	$(PYTHON) $(TOP_SETTINGS)/final_gds.py --gds $< --top swc_top --library $(TOP_CELL_GDS) \
	  --drop-layer $(TOP_REGION_LAYER) --out $@.tmp
	mv $@.tmp $@

TOP_ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.def
top-grt: $(TOP_RESULTS)/5_1_grt.def
top-route: $(TOP_RESULTS)/5_route.odb $(foreach stage,$(TOP_ROUTE_STAGES),$(TOP_RESULTS)/$(stage).def)
top-final: $(TOP_BUILD)/final/swc_top.gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
           $(TOP_PORT_LEF)

$(eval $(call stamp_rule,$(TOP_STAMPS)/picture.stamp,,$(PROJECT_ROOT)/scripts/layout_picture.py,'LEFS=$(TOP_LEFS)'))

$(TOP_FIGURE): $(TOP_RESULTS)/3_place.def $(TOP_STAMPS)/picture.stamp
	mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/scripts/layout_picture.py --def $< \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) --width 800 --out $@

TOP_ROUTED_FIGURE = $(PROJECT_ROOT)/doc/figures/swc_top_routed.png
TOP_FINAL_LEFS    = $(filter-out $(TOP_PORT_LEF),$(TOP_LEFS)) $(PORT_FINAL_VIEWS)/swc_port.lef

$(TOP_ROUTED_FIGURE): $(TOP_RESULTS)/6_final.def $(TOP_STAMPS)/picture.stamp
	mkdir -p $(@D)
	python3 $(PROJECT_ROOT)/scripts/layout_picture.py --def $< \
	  $(foreach lef,$(TOP_FINAL_LEFS),--lef $(lef)) --width 800 --out $@

.PHONY: top-synth top-place top-picture top-routed-picture
top-routed-picture: $(TOP_ROUTED_FIGURE)
top-synth: $(TOP_NETLIST)
top-place: $(foreach stage,$(TOP_STAGES),$(TOP_RESULTS)/$(stage).def)
top-picture: $(TOP_FIGURE)

# ----------------------------------------------------------------------------
# Placement report
# ----------------------------------------------------------------------------
# Slack by pipeline stage and unit at SS, wire length of the broadcast nets
# and a global route's congestion, before setup repair (3_4) and after it.
TOP_SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
                  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                $(TOP_MACRO_LIBS) $(TOP_PORT_SLOW_LIB)

$(eval $(call stamp_rule,$(TOP_STAMPS)/report.stamp,$(TOP_SETTINGS)/placement_report.tcl,,'LIBS=$(TOP_SLOW_LIBS)'))

$(TOP_BUILD)/reports/%.rpt: $(TOP_RESULTS)/%.def $(TOP_STAMPS)/report.stamp
	mkdir -p $(@D)
	DEF=$< LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(TOP_SLOW_LIBS)" SDC=$(TOP_RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@.tmp CONGESTION=$(@D)/$*.congestion.rpt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(LAYOUT_TOOL) -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/swc_top/placement_report.tcl \
	  > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	mv $@.tmp $@

.PHONY: top-report
top-report: $(TOP_BUILD)/reports/3_4_place_resized.rpt $(TOP_BUILD)/reports/3_place.rpt
