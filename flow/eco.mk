# ============================================================================
# eco.mk
# Functional ECO 1 on the released top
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
ifeq ($(origin port_views_rule),undefined)
include $(PROJECT_ROOT)/flow/top.mk
endif

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The release's RTL, testbench and scripts stay as they are. The change of
# function is a patch of the RTL and one of the testbench, applied to a copy
# of both. The copy's design description names the changed files in the
# copy and the others in place.
ECO1_DIR     = $(BUILD_DIR)/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_STAMPS  = $(ECO1_DIR)/stamps
ECO1_DESIGN  = $(ECO1_DIR)/design.json
ECO1_RTL_PATCH   = $(PROJECT_ROOT)/eco/eco1/rtl.patch
ECO1_BENCH_PATCH = $(PROJECT_ROOT)/eco/eco1/bench.patch
ECO1_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(wildcard $(PROJECT_ROOT)/tb/*.sv) $(PROJECT_ROOT)/design.json

# $(call eco_copy_rule,FOLDER,PATCHES): the copy in FOLDER/src with PATCHES
# applied, and its design description FOLDER/design.json
define eco_copy_rule
$(call stamp_rule,$(1)/stamps/src.stamp,$(PROJECT_ROOT)/scripts/eco_design.py,$(2) $(ECO1_SOURCES),)

$(1)/design.json: $(1)/stamps/src.stamp
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/design.json $(1)/src/
	for patch in $(2); do patch -p1 -s -N -d $(1)/src < $$$$patch || exit 1; done
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_design.py --copy $(1)/src --root $(PROJECT_ROOT) --out $$@
endef

$(eval $(call eco_copy_rule,$(ECO1_DIR),$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)))

# The failing case runs the patched testbench on the release's RTL.
ECO1_CASE_DIR = $(BUILD_DIR)/eco1_case
$(eval $(call eco_copy_rule,$(ECO1_CASE_DIR),$(ECO1_BENCH_PATCH)))

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN) $(ECO1_CASE_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched RTL is synthesized as the release's top was, against the same
# views of the partition.
ECO1_SYNTH   = $(ECO1_DIR)/synth
ECO1_RTL     = $(foreach unit,$(TOP_UNITS),$(ECO1_SRC)/rtl/$(unit).sv)
ECO1_NETLIST = $(ECO1_SYNTH)/swc_top.v

$(eval $(call synthesis_copy_rule,swc_top,$(ECO1_SYNTH),$(ECO1_RTL),$(swc_top_SDC)))

$(ECO1_SYNTH)/synth.stamp: $(ECO1_DESIGN)
$(ECO1_NETLIST): export SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS) $(TOP_PORT_SLOW_LIB)
$(ECO1_NETLIST): $(TOP_PORT_SLOW_LIB)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The ECO starts from the released routed database and writes the flow's
# 6_1_fill stage of its own work folder, from which the flow's final report
# and GDS steps make the final layout.
ECO1_WORK    = $(ECO1_DIR)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/swc_top/base
ECO1_FINAL   = $(ECO1_DIR)/final

# The thread count is fixed, so that the ECO repeats exactly and the names
# that its sign-off lists stay the same.
ECO1_THREADS = 8

ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/swc_top/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO1_WORK) NUM_CORES=$(ECO1_THREADS) \
  TOP_NETLIST=$(ECO1_NETLIST) TOP_SDC=$(swc_top_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
  TOP_PORT_LEF=$(PORT_FINAL_VIEWS)/swc_port.lef TOP_PORT_SLOW_LIB=$(PORT_FINAL_VIEWS)/swc_port_slow.lib \
  TOP_PORT_FAST_LIB=$(PORT_FINAL_VIEWS)/swc_port_fast.lib TOP_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)" \
  TOP_PORT_GDS=$(TOP_PORT_GDS)

# Registers whose synthesis cell suffix alone changed keep their layout
# names.
# The changed registers' next-state logic is copied from the new synthesis
# into the released layout's netlist, which the layout then takes on.
ECO1_REGISTERS = 'u_scoreboard.slot_state*' u_scoreboard.candidate_valid u_scoreboard.fill_start \
                 'u_scoreboard.fill_port*' 'u_scoreboard.fill_slot*' 'u_scoreboard.fill_column*' \
                 'u_scoreboard.port_priority*' 'u_reg_bank.access_rdata[0]' 'u_reg_bank.access_rdata[1]'
ECO1_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
            $(PORT_FINAL_VIEWS)/swc_port.lef

$(eval $(call stamp_rule,$(ECO1_STAMPS)/names.stamp,$(PROJECT_ROOT)/scripts/eco_names.py $(PROJECT_ROOT)/scripts/eco_patch.py,,$(ECO1_REGISTERS)))

$(ECO1_RESULTS)/eco_netlist.v: $(ECO1_NETLIST) $(TOP_RESULTS)/6_final.v $(ECO1_STAMPS)/names.stamp
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_names.py --netlist $(ECO1_NETLIST) --layout $(TOP_RESULTS)/6_final.v \
	  --out $(ECO1_RESULTS)/eco_synth.v --list $(ECO1_RESULTS)/eco_names.tsv
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_patch.py --layout $(TOP_RESULTS)/6_final.v --new $(ECO1_RESULTS)/eco_synth.v \
	  --lef $(ECO1_LEFS) --register $(ECO1_REGISTERS) --out $@.tmp --report $(ECO1_RESULTS)/eco_patch.tsv
	mv $@.tmp $@

$(eval $(call stamp_rule,$(ECO1_STAMPS)/eco.stamp,$(PROJECT_ROOT)/flow/swc_top_eco1/eco.tcl $(TOOLS_DIR)/eco.tcl \
  $(TOP_SHIFT_SDC) $(swc_top_SDC) $(PROJECT_ROOT)/flow/swc_top/config.mk,,'ROUTED_HOLD_ARGS=$(ROUTED_HOLD_ARGS)'))

# The released top's database, netlist and constraints come with its GDS.
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc: $(TOP_RESULTS)/6_final.gds ;

# The flow's run step pipes its log, so success is read from the database
# that the script writes last.
$(ECO1_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco_netlist.v \
                              $(ECO1_STAMPS)/eco.stamp
	rm -f $(ECO1_RESULTS)/6_* $(ECO1_DIR)/final/*
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco_start.sdc
	$(ECO1_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/swc_top_eco1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_NETLIST=$(ECO1_RESULTS)/eco_netlist.v > $(ECO1_DIR)/eco.log 2>&1
	test -f $@ || { tail -30 $(ECO1_DIR)/eco.log; exit 1; }

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb $(TOP_PORT_GDS)
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report do-gds > $(ECO1_DIR)/final.log 2>&1 || { tail -30 $(ECO1_DIR)/final.log; exit 1; }
	test -f $(ECO1_RESULTS)/6_final.def

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v: $(ECO1_RESULTS)/6_final.gds ;

$(ECO1_FINAL)/swc_top.gds: $(ECO1_RESULTS)/6_final.gds $(TOP_STAMPS)/final_gds.stamp
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/swc_top.def
	$(PYTHON) $(TOP_SETTINGS)/final_gds.py --gds $< --top swc_top --library $(TOP_CELL_GDS) \
	  --drop-layer $(TOP_REGION_LAYER) --out $@.tmp
	mv $@.tmp $@

.PHONY: eco1-synth eco1-layout
eco1-synth: $(ECO1_NETLIST)
eco1-layout: $(ECO1_FINAL)/swc_top.gds

# ----------------------------------------------------------------------------
# Checks on the ECO's layout
# ----------------------------------------------------------------------------
# The project's own checks of the top, pointed at the ECO's layout and
# sign-off run. The scan chains are those of the release, since the ECO adds
# no flop, and the hold classes read the release's stage databases.
ECO1_SIGNOFF = $(BUILD_DIR)/signoff/swc_top_eco1
ECO1_CHECK_VARS = FLAT_TOP_RESULTS=$(ECO1_RESULTS) FLAT_DIR=$(ECO1_DIR)/flat CLOCKS_DIR=$(ECO1_DIR)/clocks \
  METRICS_DIR=$(ECO1_DIR)/metrics METRICS_TOP_RUN=swc_top_eco1 METRICS_TOP_DEF=$(ECO1_RESULTS)/6_final.def \
  METRICS_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v CLASSES_DIR=$(ECO1_DIR)/classes \
  CLASSES_TOP_STAGES=$(TOP_RESULTS)/ CLASSES_TOP_SIGNOFF=$(ECO1_SIGNOFF) \
  SCAN_SHIFT_BUILD=$(ECO1_DIR)/scan_shift SCAN_SHIFT_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v
ECO1_CHECKS = flat-timing clock-report metrics-top scan-shift-top

.PHONY: eco1-checks
eco1-checks:
	status=0; \
	for check in $(ECO1_CHECKS); do \
	  $(SIGNOFF_MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || { echo "eco1: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------
# The ECO configuration's groups that need only the sources, on the patched
# copy, so that a patch that no longer applies or a failing new test is seen.
ECO1_CI_GROUPS ?= lock,design,bench

.PHONY: bench-eco1
bench-eco1: $(ECO1_DESIGN)
	signoff run signoff/swc_top_eco1.toml --only $(ECO1_CI_GROUPS) --out $(BUILD_DIR)/signoff/ci_eco1

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# The failing case of the change runs alone on four designs: the patched
# testbench must fail on the release's RTL and on its routed netlist, with
# the retired picture's samples named in the error, and pass on the patched
# RTL and on the ECO's routed netlist. The netlists run with the kit's cell
# models, no delays, and the partition as its RTL.
POPPY             ?= poppy
ECO1_CASE_RUNS     = $(ECO1_DIR)/case
ECO1_CASE_ARGS     = +test=retire +seed=1 +period_ns=1.0
ECO1_CASE_MESSAGE ?= samples of the retired picture
ECO1_CASE_SIM      = $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 --top swc_top_tb
ECO1_MACRO_MODELS  = $(PROJECT_ROOT)/sim/macros/fakeram_256x64.v $(PROJECT_ROOT)/sim/macros/fakeregfile_64x64.v
ECO1_PORT_RTL      = $(shell $(PYTHON) -c "import json; d = json.load(open('$(PROJECT_ROOT)/designs/swc_port.json')); print(' '.join(d['files']))")

# $(call eco_case_files,DESIGN,OUT): the design's files, the macro models and
# the kit's model of the clock gate cell
eco_case_files = $(PYTHON) -c "import json; d = json.load(open('$(1)')); print('\n'.join(d['files'] + d['bench']['files']))" > $(2) && \
  printf '%s\n' $(ECO1_MACRO_MODELS) "-v $(XCHECK_CELLS)" >> $(2)

# $(call eco_netlist_files,DESIGN,NETLIST,FOLDER): a routed top netlist with
# the kit's cell models, the partition's RTL and the design's testbench
eco_netlist_files = $(SCAN_SHIFT_MODELS) --out $(3)/cells --netlist $(2) && \
  { cat $(3)/cells/cells.f; printf '%s\n' $(ECO1_MACRO_MODELS) $(ECO1_PORT_RTL) $(2); \
    $(PYTHON) -c "import json; d = json.load(open('$(1)')); print('\n'.join(d['bench']['files']))"; } > $(3)/files.f

# $(call eco_case_run,FOLDER,OUTCOME): OUTCOME is pass or fail
eco_case_run = cd $(PROJECT_ROOT) && $(ECO1_CASE_SIM) -f $(1)/files.f -nospecify $(ECO1_CASE_ARGS) > $(1)/sim.log 2>&1; \
  status=$$?; \
  if [ "$(2)" = pass ]; then \
    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
      echo "PASS  $(notdir $(1)): passes"; \
    else echo "FAIL  $(notdir $(1)): should pass"; tail -20 $(1)/sim.log; exit 1; fi; \
  else \
    if { [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(1)/sim.log; } && grep -qF '$(ECO1_CASE_MESSAGE)' $(1)/sim.log; then echo "PASS  $(notdir $(1)): fails on the retired picture"; \
    else echo "FAIL  $(notdir $(1)): should fail with '$(ECO1_CASE_MESSAGE)'"; tail -20 $(1)/sim.log; exit 1; fi; \
  fi

.PHONY: eco1-case-rtl eco1-case
eco1-case-rtl: $(ECO1_DESIGN) $(ECO1_CASE_DIR)/design.json
	rm -rf $(ECO1_CASE_RUNS)/release_rtl $(ECO1_CASE_RUNS)/eco_rtl
	mkdir -p $(ECO1_CASE_RUNS)/release_rtl $(ECO1_CASE_RUNS)/eco_rtl
	$(call eco_case_files,$(ECO1_CASE_DIR)/design.json,$(ECO1_CASE_RUNS)/release_rtl/files.f)
	$(call eco_case_files,$(ECO1_DESIGN),$(ECO1_CASE_RUNS)/eco_rtl/files.f)
	@$(call eco_case_run,$(ECO1_CASE_RUNS)/release_rtl,fail)
	@$(call eco_case_run,$(ECO1_CASE_RUNS)/eco_rtl,pass)

eco1-case: eco1-case-rtl $(TOP_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.v
	rm -rf $(ECO1_CASE_RUNS)/release_netlist $(ECO1_CASE_RUNS)/eco_netlist
	mkdir -p $(ECO1_CASE_RUNS)/release_netlist $(ECO1_CASE_RUNS)/eco_netlist
	$(call eco_netlist_files,$(ECO1_CASE_DIR)/design.json,$(TOP_RESULTS)/6_final.v,$(ECO1_CASE_RUNS)/release_netlist)
	$(call eco_netlist_files,$(ECO1_DESIGN),$(ECO1_RESULTS)/6_final.v,$(ECO1_CASE_RUNS)/eco_netlist)
	@$(call eco_case_run,$(ECO1_CASE_RUNS)/release_netlist,fail)
	@$(call eco_case_run,$(ECO1_CASE_RUNS)/eco_netlist,pass)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The changed area of the routed top, with the ECO's cells in red.
ECO1_FIGURE = $(PROJECT_ROOT)/doc/figures/swc_top_eco1.png

$(ECO1_FIGURE): $(ECO1_RESULTS)/6_final.def $(PROJECT_ROOT)/scripts/eco_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/eco_picture.py --def $< \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO1_LEFS) \
	  --changes $(ECO1_WORK)/reports/asap7/swc_top/base/6_0_eco_changes.tsv --width 800 --out $@

.PHONY: eco1-picture
eco1-picture: $(ECO1_FIGURE)
