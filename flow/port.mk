# ============================================================================
# port.mk
# Port partition: synthesis, layout to GDS, CI checks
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
# Sources
# ----------------------------------------------------------------------------
PORT_UNITS ?= swc_pkg swc_reset_sync swc_sync swc_clock_gate swc_port_ingress swc_agu swc_rob \
              swc_align swc_port_ctl swc_port
swc_port_RTL ?= $(foreach unit,$(PORT_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv)
swc_port_SDC  = $(PROJECT_ROOT)/constraints/swc_port/func.sdc

PORT_BUILD   = $(BUILD_DIR)/swc_port
PORT_NETLIST = $(PORT_BUILD)/synth/swc_port.v
PORT_RESULTS = $(PORT_BUILD)/results/asap7/swc_port/base
PORT_REPORTS = $(PORT_BUILD)/reports/asap7/swc_port/base
PORT_PLACED  = $(PORT_RESULTS)/3_place

$(eval $(call synthesis_rule,swc_port))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The platform sets its own DONT_USE_CELLS, so the list is given here on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin; clock gates stay as
# the RTL placed them.
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_port/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PORT_BUILD) NUM_CORES=$(NUM_CORES) \
  PORT_RTL="$(swc_port_RTL)" SYNTH_NETLIST_FILES=$(PORT_NETLIST) \
  DONT_USE_CELLS="$(PORT_DONT_USE)"

PORT_STAGES = 2_1_floorplan 2_3_floorplan_tapcell 2_4_floorplan_pdn \
              3_3_place_gp 3_4_place_resized 3_5_place_dp

# Input stamps by stage
PORT_STAMPS = $(PORT_BUILD)/stamps
PORT_VALUES = 'FLOW_HOME=$(FLOW_HOME)' 'PLATFORM_DIR=$(PLATFORM_DIR)' 'DONT_USE=$(PORT_DONT_USE)'

$(eval $(call stamp_rule,$(PORT_STAMPS)/place.stamp, \
  $(wildcard $(PROJECT_ROOT)/flow/swc_port/*) $(swc_port_SDC) \
  $(PROJECT_ROOT)/flow/common/scan_swap.tcl $(PROJECT_ROOT)/flow/common/scan_stitch.tcl,,$(PORT_VALUES)))
$(eval $(call stamp_rule,$(PORT_STAMPS)/cts.stamp,$(PROJECT_ROOT)/flow/common/post_cts.tcl,,))
$(eval $(call stamp_rule,$(PORT_STAMPS)/grt.stamp,$(PROJECT_ROOT)/flow/common/post_grt.tcl $(PROJECT_ROOT)/flow/common/port_checks.tcl \
  $(LAYOUT_TRIAL_TCL),,))
$(eval $(call stamp_rule,$(PORT_STAMPS)/final.stamp,$(PROJECT_ROOT)/flow/common/final_timing.tcl $(PROJECT_ROOT)/flow/common/port_checks.tcl,,))
$(eval $(call stamp_rule,$(PORT_STAMPS)/def.stamp,$(PROJECT_ROOT)/flow/common/write_def.tcl,,))

$(PORT_RESULTS)/1_synth.odb: $(PORT_NETLIST)
	$(PORT_FLOW) synth

# The flow does not see its own settings change, so every layout run starts
# again from the floorplan; the netlist stays.
$(PORT_PLACED).odb: $(PORT_RESULTS)/1_synth.odb $(PORT_STAMPS)/place.stamp
	rm -f $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	$(PORT_FLOW) -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_synth.odb place

# A DEF beside each stage's database, for the checks and for other readers.
$(PORT_RESULTS)/%.def: $(PORT_RESULTS)/%.odb $(PORT_STAMPS)/def.stamp
	DB=$< DEF=$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/flow/common/write_def.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

# Clock tree and repair, outside CI.
$(PORT_RESULTS)/4_cts.odb: $(PORT_PLACED).odb $(PORT_STAMPS)/cts.stamp
	rm -f $(PORT_RESULTS)/4_*
	$(PORT_FLOW) -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_synth.odb \
	  -o $(PORT_PLACED).odb -o $(PORT_PLACED).sdc cts

# Global route and its repair, judged before the detailed route.
$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_STAMPS)/grt.stamp
	rm -f $(PORT_RESULTS)/5_* $(PORT_RESULTS)/6_*
	$(PORT_FLOW) -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_synth.odb \
	  -o $(PORT_PLACED).odb -o $(PORT_PLACED).sdc -o $(PORT_RESULTS)/4_cts.odb \
	  -o $(PORT_RESULTS)/4_cts.sdc grt

# Detailed route and fill cells.
$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb
	rm -f $(PORT_RESULTS)/5_2_* $(PORT_RESULTS)/5_3_* $(PORT_RESULTS)/5_route.* $(PORT_RESULTS)/6_*
	$(PORT_FLOW) -o $(PORT_RESULTS)/4_cts.odb -o $(PORT_RESULTS)/5_1_grt.odb \
	  -o $(PORT_RESULTS)/5_1_grt.sdc route

# Final database, DEF, netlist, SPEF and GDS.
$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/5_route.odb $(PORT_STAMPS)/final.stamp
	rm -f $(PORT_RESULTS)/6_*
	$(PORT_FLOW) -o $(PORT_RESULTS)/5_1_grt.odb -o $(PORT_RESULTS)/5_route.odb \
	  -o $(PORT_RESULTS)/5_route.sdc finish

$(PORT_RESULTS)/6_final.def $(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.gds ;

# The files that sign-off reads.
$(PORT_BUILD)/final/swc_port.gds: $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.def
	mkdir -p $(dir $@)
	cp $(PORT_RESULTS)/6_final.def $(PORT_BUILD)/final/swc_port.def
	cp $< $@

PORT_ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell

.PHONY: port-synth port-place port-cts port-grt port-route port-final
port-cts: $(PORT_RESULTS)/4_cts.def
port-grt: $(PORT_RESULTS)/5_1_grt.def
port-route: $(PORT_RESULTS)/5_route.odb $(foreach stage,$(PORT_ROUTE_STAGES),$(PORT_RESULTS)/$(stage).def)
port-final: $(PORT_BUILD)/final/swc_port.gds
port-synth: $(PORT_NETLIST)
port-place: $(PORT_PLACED).def $(foreach stage,$(PORT_STAGES),$(PORT_RESULTS)/$(stage).def)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
PORT_SIGNOFF  ?= signoff/swc_port.toml
PORT_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
port_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
              INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
              SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz, \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
PORT_SLOW_LIBS = $(call port_libs,SS)
swc_port_LIBS = $(PORT_SLOW_LIBS)
swc_port_LEFS = $(PORT_LEFS)

# Constraints, placement and supplies of the placed partition. A name in the
# SDC that matches nothing is only a warning of the timer, so the log is read
# for those too.
$(eval $(call stamp_rule,$(PORT_STAMPS)/placed_check.stamp, \
  $(PROJECT_ROOT)/flow/common/check_placed.tcl $(swc_port_SDC),,'LEFS=$(PORT_LEFS)' 'LIBS=$(PORT_SLOW_LIBS)'))

$(PORT_BUILD)/checks/placed.pass: $(PORT_PLACED).def $(PORT_STAMPS)/placed_check.stamp
	mkdir -p $(dir $@)
	DEF=$< LEF_FILES="$(PORT_LEFS)" LIB_FILES="$(PORT_SLOW_LIBS)" SDC=$(swc_port_SDC) \
	  SWC_SDC_ROLE=layout PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(dir $@)placement.rpt \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/flow/common/check_placed.tcl > $(dir $@)placed.log 2>&1; \
	  status=$$?; grep "^CHECK" $(dir $@)placed.log; \
	  if grep -E "STA-03[0-9]+.* not found|does nothing" $(dir $@)placed.log; then exit 1; fi; \
	  grep -q "^CHECK DONE" $(dir $@)placed.log && [ $$status -eq 0 ]
	touch $@

# Floorplan and scan targets against the flow's settings.
# The check reads the settings as data, so their comments count.
$(eval $(call stamp_rule,$(PORT_STAMPS)/floorplan_check.stamp,, \
  $(PROJECT_ROOT)/flow/swc_port/config.mk $(PROJECT_ROOT)/scripts/check_floorplan.py,'LEFS=$(PORT_LEFS)'))

$(PORT_BUILD)/checks/floorplan.pass: $(PORT_PLACED).def $(PORT_STAMPS)/floorplan_check.stamp
	mkdir -p $(dir $@)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $< \
	  --config $(PROJECT_ROOT)/flow/swc_port/config.mk --lef $(PORT_LEFS)
	touch $@

$(eval $(call equivalence_rule,swc_port,$(PORT_PLACED).def,clk_core clk_swc))

.PHONY: port-early ci-port
port-early: $(PORT_PLACED).def
	signoff run $(PORT_SIGNOFF) --early $<

# The partition's part of CI: layout to placement, its checks, the proof
# against the RTL and the early sign-off of its constraints.
ci-port: $(PORT_BUILD)/checks/placed.pass $(PORT_BUILD)/checks/floorplan.pass port-check-case \
         $(PORT_BUILD)/equivalence/pass port-early

# Placed timing, worst path by unit, at SS (PORT_CORNER=FF for hold).
PORT_TIMING_UNITS = u_ctl u_ingress u_agu u_rob u_align
PORT_CORNER      ?= SS

.PHONY: port-timing
port-timing: $(PORT_PLACED).def
	mkdir -p $(PORT_BUILD)/checks
	DEF=$< LEF_FILES="$(PORT_LEFS)" LIB_FILES="$(call port_libs,$(PORT_CORNER))" SDC=$(swc_port_SDC) \
	  SWC_SDC_ROLE=layout PLATFORM_DIR=$(PLATFORM_DIR) UNITS="$(PORT_TIMING_UNITS)" \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $(PORT_BUILD)/checks/timing_$(PORT_CORNER).rpt 2>&1
	grep -E "^(wns|tns|worst slack)" $(PORT_BUILD)/checks/timing_$(PORT_CORNER).rpt

# The floorplan check must fail on its kept bad case: a pin on the wrong edge.
.PHONY: port-check-case
port-check-case:
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --def $(PROJECT_ROOT)/tests/cases/check_floorplan/pin_on_wrong_edge.def \
	  --config $(PROJECT_ROOT)/tests/cases/check_floorplan/settings.mk --lef $(PORT_LEFS) \
	  > $(PORT_BUILD)/checks/case.log
	grep -q "^FAIL  pin_sides .*scan_out\[0\] (south, not north)" $(PORT_BUILD)/checks/case.log
