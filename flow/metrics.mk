# ============================================================================
# metrics.mk
# Layout figures of the routed partition and top
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

METRICS_DIR     ?= $(BUILD_DIR)/metrics
METRICS_SCRIPTS  = $(PROJECT_ROOT)/scripts
METRICS_CASES    = $(PROJECT_ROOT)/tests/cases/metrics

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The live results by default. A kept run is read with, for example,
# METRICS_PORT_SNAP=build/snap/port_route_04, which also names the run.
METRICS_PORT_RUN     ?= swc_port_live
METRICS_PORT_DEF     ?= $(BUILD_DIR)/swc_port/results/asap7/swc_port/base/6_final.def
METRICS_PORT_NETLIST ?= $(BUILD_DIR)/swc_port/results/asap7/swc_port/base/6_final.v
METRICS_PORT_CHAINS  ?= $(BUILD_DIR)/swc_port/reports/asap7/swc_port/base/scan_chains.txt
ifdef METRICS_PORT_SNAP
METRICS_PORT_RUN     = $(notdir $(METRICS_PORT_SNAP))
METRICS_PORT_DEF     = $(METRICS_PORT_SNAP)/6_final.def
METRICS_PORT_NETLIST = $(METRICS_PORT_SNAP)/6_final.v
METRICS_PORT_CHAINS  = $(METRICS_PORT_SNAP)/scan_chains.txt
endif

METRICS_TOP_RUN     ?= swc_top_live
METRICS_TOP_DEF     ?= $(BUILD_DIR)/swc_top/results/asap7/swc_top/base/6_final.def
METRICS_TOP_NETLIST ?= $(BUILD_DIR)/swc_top/results/asap7/swc_top/base/6_final.v
METRICS_TOP_CHAINS  ?= $(BUILD_DIR)/swc_top/reports/asap7/swc_top/base/scan_chains.txt
ifdef METRICS_TOP_SNAP
METRICS_TOP_RUN     = $(notdir $(METRICS_TOP_SNAP))
METRICS_TOP_DEF     = $(METRICS_TOP_SNAP)/6_final.def
METRICS_TOP_NETLIST = $(METRICS_TOP_SNAP)/6_final.v
METRICS_TOP_CHAINS  = $(METRICS_TOP_SNAP)/scan_chains.txt
endif

METRICS_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
METRICS_PORT_LEF ?= $(BUILD_DIR)/flow_top/port_final_views/swc_port.lef
METRICS_LEFS      = $(METRICS_CELL_LEFS) $(METRICS_PORT_LEF)

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
METRICS_UTILIZATION = 62
METRICS_STEP_ROWS   = 2
METRICS_CHANNEL     = 10
METRICS_SLVT        = 25
METRICS_CHAIN       = 700

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Every figure of a level runs even when an earlier one fails, and the target
# fails at the end if any did.
PORT_METRICS = $(METRICS_DIR)/$(METRICS_PORT_RUN)
TOP_METRICS  = $(METRICS_DIR)/$(METRICS_TOP_RUN)

.PHONY: metrics metrics-port metrics-top metrics-case
metrics: metrics-port metrics-top metrics-case

metrics-port:
	mkdir -p $(PORT_METRICS)
	status=0; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_PORT_DEF) --lef $(METRICS_LEFS) \
	  --target $(METRICS_UTILIZATION) --step-rows $(METRICS_STEP_ROWS) --run $(METRICS_PORT_RUN) --csv $(PORT_METRICS)/utilization.csv || status=1; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_vt.py --def $(METRICS_PORT_DEF) --netlist $(METRICS_PORT_NETLIST) \
	  --lef $(METRICS_LEFS) --limit $(METRICS_SLVT) --run $(METRICS_PORT_RUN) \
	  --csv $(PORT_METRICS)/threshold.csv || status=1; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_PORT_DEF) --record $(METRICS_PORT_CHAINS) \
	  --lef $(METRICS_LEFS) --limit $(METRICS_CHAIN) --run $(METRICS_PORT_RUN) \
	  --csv $(PORT_METRICS)/scan_chains.csv || status=1; \
	$(MAKE) --no-print-directory hold-classes-port || status=1; \
	exit $$status

# The chains of the top run through the partitions, so the partition's DEF is
# read as well.
metrics-top:
	mkdir -p $(TOP_METRICS)
	status=0; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_channels.py --def $(METRICS_TOP_DEF) --lef $(METRICS_LEFS) \
	  --partition swc_port --bank fakeram_256x64 --limit $(METRICS_CHANNEL) --run $(METRICS_TOP_RUN) \
	  --csv $(TOP_METRICS)/channels.csv || status=1; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_vt.py --def $(METRICS_TOP_DEF) --netlist $(METRICS_TOP_NETLIST) \
	  --lef $(METRICS_LEFS) --limit $(METRICS_SLVT) --run $(METRICS_TOP_RUN) \
	  --csv $(TOP_METRICS)/threshold.csv || status=1; \
	$(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_TOP_DEF) --record $(METRICS_TOP_CHAINS) \
	  --block swc_port=$(METRICS_PORT_DEF) --lef $(METRICS_LEFS) --limit $(METRICS_CHAIN) \
	  --run $(METRICS_TOP_RUN) --csv $(TOP_METRICS)/scan_chains.csv || status=1; \
	$(MAKE) --no-print-directory hold-classes-top || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Kept cases
# ----------------------------------------------------------------------------
# Each figure must fail on its bad case with the expected line, exit status 1
# for a figure over its limit and 2 for an input that cannot be read. The
# 700-flop chain is checked to pass. The hold-buffer cases stand in
# classes.mk.
CASE_METRICS = $(METRICS_DIR)/cases
CASE_LEFS    = $(METRICS_CELL_LEFS) $(METRICS_CASES)/tiny_partition.lef

comma := ,
METRICS_CASE_TIMEOUT = 120

# $(call expect_case,name,status,line,command)
expect_case = timeout $(METRICS_CASE_TIMEOUT) $(4) > $(CASE_METRICS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne $(2) ] || ! grep -qF -- "$(3)" $(CASE_METRICS)/$(1).log; then \
    cat $(CASE_METRICS)/$(1).log; echo "metrics-case: $(1) gave status $$status, not $(2) with: $(3)"; exit 1; \
  fi; echo "metrics-case: $(1) gave status $(2) with: $(3)"

metrics-case:
	mkdir -p $(CASE_METRICS)
	@$(call expect_case,utilization,1,FAIL  utilization 75.00% of the core against 62.0%$(comma) 150.00% with 1 rows fewer$(comma) 50.00% with 1 more, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/over_utilization.def \
	  --lef $(CASE_LEFS) --target $(METRICS_UTILIZATION) --step-rows 1 --run case --csv $(CASE_METRICS)/utilization.csv)
	grep -q '^case,"utilization, taps left out",,0.41,70.00,' $(CASE_METRICS)/utilization.csv
	@$(call expect_case,utilization_loose,1,FAIL  utilization 37.50% of the core against 62.0%$(comma) 50.00% with 1 rows fewer, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/loose_outline.def \
	  --lef $(CASE_LEFS) --target $(METRICS_UTILIZATION) --step-rows 1 --run case --csv $(CASE_METRICS)/utilization_loose.csv)
	@$(call expect_case,utilization_taps,1,FAIL  utilization 75.00% of the core against 60.0%, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/over_utilization.def \
	  --lef $(CASE_LEFS) --target 60 --step-rows 1 --run case --csv $(CASE_METRICS)/utilization_taps.csv)
	@$(call expect_case,channels,1,FAIL  channels u_port0 to u_port1 11.000 um, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_channels.py --def $(METRICS_CASES)/wide_channel.def \
	  --lef $(CASE_LEFS) --partition tiny_port --bank fakeram_256x64 --limit $(METRICS_CHANNEL) \
	  --run case --csv $(CASE_METRICS)/channels.csv)
	@$(call expect_case,bank_overlap,1,FAIL  channels u_port1 overlaps u_bank0 by 2.000 um, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_channels.py --def $(METRICS_CASES)/bank_overlap.def \
	  --lef $(CASE_LEFS) --partition tiny_port --bank fakeram_256x64 --limit $(METRICS_CHANNEL) \
	  --run case --csv $(CASE_METRICS)/bank_overlap.csv)
	@$(call expect_case,slvt_share,1,FAIL  slvt_share 33.33% of 3 logic cells is over 25.0%, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_vt.py --def $(METRICS_CASES)/slvt_share.def \
	  --netlist $(METRICS_CASES)/slvt_share.v --lef $(CASE_LEFS) --limit $(METRICS_SLVT) \
	  --run case --csv $(CASE_METRICS)/threshold.csv)
	@$(call expect_case,netlist_mismatch,2,netlist and DEF differ on BUFx2_ASAP7_75t_R 1/0, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_vt.py --def $(METRICS_CASES)/slvt_share.def \
	  --netlist $(METRICS_CASES)/netlist_mismatch.v --lef $(CASE_LEFS) --limit $(METRICS_SLVT) \
	  --run case --csv $(CASE_METRICS)/mismatch.csv)
	$(PYTHON) $(METRICS_CASES)/long_chain.py --flops 701 --out $(CASE_METRICS)/chain_701
	$(PYTHON) $(METRICS_CASES)/long_chain.py --flops 700 --out $(CASE_METRICS)/chain_700
	@$(call expect_case,chain_701,1,FAIL  scan_chains chain 0 holds 701 flops, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(CASE_METRICS)/chain_701/long_chain.def \
	  --record $(CASE_METRICS)/chain_701/long_chain.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_701.csv)
	@$(call expect_case,chain_700,0,PASS  scan_chains 1 chains$(comma) 700 flops$(comma) at most 700 a chain, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(CASE_METRICS)/chain_700/long_chain.def \
	  --record $(CASE_METRICS)/chain_700/long_chain.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_700.csv)
	@$(call expect_case,chain_record,1,FAIL  scan_chains chain 0 traced 3 clk f0 to f2, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/chain_record.def \
	  --record $(METRICS_CASES)/chain_record.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_record.csv)
	@$(call expect_case,chain_fork,1,FAIL  scan_chains chain scan_in[0] forks or breaks after 0 flops, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/chain_fork.def \
	  --record $(METRICS_CASES)/chain_fork.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_fork.csv)
	@$(call expect_case,chain_swap,1,FAIL  scan_chains chain scan_in[0] ends at scan_out[1], \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/chain_swap.def \
	  --record $(METRICS_CASES)/chain_swap.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_swap.csv)
	grep -qF "FAIL  scan_chains 1 scan flops on no chain ['f2']" $(CASE_METRICS)/chain_swap.log
	@$(call expect_case,chain_loop,1,FAIL  scan_chains chain scan_in[0] meets f0 a second time, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/chain_loop.def \
	  --record $(METRICS_CASES)/chain_fork.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/chain_loop.csv)
	@$(call expect_case,unknown_master,2,unknown master DLYx9_NO_SUCH_CELL, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/unknown_master.def \
	  --lef $(CASE_LEFS) --target $(METRICS_UTILIZATION) --step-rows 1 --run case --csv $(CASE_METRICS)/unknown.csv)
	@$(call expect_case,unparsed_line,2,unparsed_line.def:14: unparsed line, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/unparsed_line.def \
	  --record $(METRICS_CASES)/chain_record.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/unparsed.csv)
	@$(call expect_case,unparsed_net,2,unparsed_net.def:19: unparsed line: - link ( buffer Y ) inverter A, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_scan.py --def $(METRICS_CASES)/unparsed_net.def \
	  --record $(METRICS_CASES)/chain_record.txt --lef $(CASE_LEFS) --limit $(METRICS_CHAIN) \
	  --run case --csv $(CASE_METRICS)/unparsed_net.csv)
	@$(call expect_case,miscount,2,miscount.def:12: COMPONENTS declares 3$(comma) holds 2, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/miscount.def \
	  --lef $(CASE_LEFS) --target $(METRICS_UTILIZATION) --step-rows 1 --run case --csv $(CASE_METRICS)/miscount.csv)
	@$(call expect_case,missing_file,2,missing file $(METRICS_CASES)/no_such.def, \
	  $(PYTHON) $(METRICS_SCRIPTS)/layout_utilization.py --def $(METRICS_CASES)/no_such.def \
	  --lef $(CASE_LEFS) --target $(METRICS_UTILIZATION) --step-rows 1 --run case --csv $(CASE_METRICS)/missing.csv)
	$(MAKE) --no-print-directory classes-case
	@echo "metrics-case: every case as expected"
