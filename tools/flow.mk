# ============================================================================
# flow.mk
# Synthesis, layout and equivalence tools of the project
# ============================================================================

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_LOADED := 1

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# The layout flow runs on laypnr and starts from the gatesyn netlist.
export OPENROAD_EXE = $(LAYPNR)

# laypnr's repair_timing pads ends that already meet the hold margin
# (RSZ-9495, "meet hold too narrowly for coupling and variation"): in the
# routed shift-mode ECO of top_route_10, where no end missed (worst +6.17 ps
# against a margin of 3), 1,457 such ends took 1,597 cells. The top's hooks
# after the global route pass this option, so that they add cells only
# where an end misses.
export ROUTED_HOLD_ARGS = -hold_missed_only

# Procedures that try a change and keep it or take it back whole, for the
# partition's output hook (flow/common/post_grt.tcl).
export LAYOUT_TRIAL_TCL = $(TOOLS_DIR)/trial.tcl

LAYOUT_TOOL          = $(LAYPNR) -exit -no_init

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesis_rule,TOP): builds BUILD_DIR/TOP/synth/TOP.v from TOP_RTL
# and TOP_SDC, with the inner stages that guide the equivalence check.
define synthesis_rule
$(call stamp_rule,$(BUILD_DIR)/$(1)/stamps/synth.stamp,$$($(1)_SDC) $(TOOLS_DIR)/synth.tcl,$$($(1)_RTL), \
  'PLATFORM_DIR=$(PLATFORM_DIR)' 'GATESYN=$(GATESYN)')

$(BUILD_DIR)/$(1)/synth/$(1).v: $(BUILD_DIR)/$(1)/stamps/synth.stamp
	mkdir -p $$(dir $$@)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $$(dir $$@) $$($(1)_SDC) $$($(1)_RTL) \
	  > $$(dir $$@)synth.log 2>&1 || (tail -30 $$(dir $$@)synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $$(dir $$@)synth.log || true
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_rule,TOP,LAYOUT,CLOCKS): proves the DEF LAYOUT equal to
# TOP_RTL in functional mode, with the cells of TOP_LIBS and TOP_LEFS.
# scan_en is held at 0 and the scan outputs, which the RTL ties low, are taken
# off both sides. The checker refuses paths through the build link and inputs
# in its own folder, so it runs in the real folder with its inputs below it.
EQUIVALENCE_WALL_S ?= 1800

define equivalence_rule
$(call stamp_rule,$(BUILD_DIR)/$(1)/stamps/equivalence.stamp,$(TOOLS_DIR)/eqcheck_netlist.tcl,$$($(1)_RTL), \
  'LIBS=$$($(1)_LIBS)' 'LEFS=$$($(1)_LEFS)' 'CLOCKS=$(3)' 'EQCHECK=$(EQCHECK)')

$(BUILD_DIR)/$(1)/equivalence/pass: $(2) $(BUILD_DIR)/$(1)/stamps/equivalence.stamp
	rm -rf $(BUILD_DIR)/$(1)/equivalence
	mkdir -p $(BUILD_DIR)/$(1)/equivalence/in
	$(GATESYN) ref --top $(1) $$(foreach lib,$$($(1)_LIBS),--lib $$(lib)) \
	  --remove-port scan_out --findings $(BUILD_DIR)/$(1)/equivalence/in/ref.findings \
	  -o $(BUILD_DIR)/$(1)/equivalence/in/ref.v $$($(1)_RTL) \
	  > $(BUILD_DIR)/$(1)/equivalence/ref.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/equivalence/ref.log; exit 1)
	LEF_FILES="$$($(1)_LEFS)" NETLIST=$(2) OUTPUT=$(BUILD_DIR)/$(1)/equivalence/in/net.v \
	  $(LAYOUT_TOOL) $(TOOLS_DIR)/eqcheck_netlist.tcl > $(BUILD_DIR)/$(1)/equivalence/net.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(1)/equivalence/net.log; exit 1)
	cp -r $(BUILD_DIR)/$(1)/synth/stages $(BUILD_DIR)/$(1)/equivalence/in/stages
	cd $$$$(realpath $(BUILD_DIR)/$(1)/equivalence) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(foreach lib,$$($(1)_LIBS),'$$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$(3))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	} > job.yaml && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence: exit $$$$status, not proved"; exit 1; fi
	touch $$@
endef

comma := ,
space := $(subst ,, )
