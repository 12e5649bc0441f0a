# ============================================================================
# sim.mk
# Four-state reset and scan shift checks
# ============================================================================

POPPY ?= poppy

XCHECK_BUILD = $(BUILD_DIR)/xcheck
XCHECK_BENCH = $(PROJECT_ROOT)/tests/xcheck/swc_xcheck_tb.sv
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The design's files come from design.json, the clock gate's model from the
# kit's cell models, and the macros from their own models.
$(eval $(call stamp_rule,$(XCHECK_BUILD)/files.stamp,,$(PROJECT_ROOT)/design.json,))

$(XCHECK_BUILD)/files.f: $(XCHECK_BUILD)/files.stamp
	mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" > $@
	echo $(PROJECT_ROOT)/sim/macros/fakeram_256x64.v >> $@
	echo $(PROJECT_ROOT)/sim/macros/fakeregfile_64x64.v >> $@

XCHECK_RUN = cd $(PROJECT_ROOT) && $(POPPY) sim -f $(XCHECK_BUILD)/files.f -v $(XCHECK_CELLS) \
  $(XCHECK_BENCH) --top swc_xcheck_tb --seed 1 -nospecify

# No control output may be unknown once every reset has acted.
.PHONY: xcheck xcheck-case
xcheck: $(XCHECK_BUILD)/files.f
	$(XCHECK_RUN) > $(XCHECK_BUILD)/xcheck.log 2>&1 || (tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1)
	grep "^XCHECK PASS" $(XCHECK_BUILD)/xcheck.log

# Without any reset the same check must fail.
xcheck-case: $(XCHECK_BUILD)/files.f
	! ( $(XCHECK_RUN) +no_reset > $(XCHECK_BUILD)/case.log 2>&1 )
	grep "^XCHECK FAIL" $(XCHECK_BUILD)/case.log

# ============================================================================
# Held macro outputs
# ============================================================================
# The locked bench runs with the macro models' held outputs poisoned
# (SWC_POISON_HELD), so that any user of a value that a macro holds between
# accesses fails. The case is a bank that takes a held output for a repeated
# read: it passes on the plain models and must fail on the poisoned ones.
HELD_BUILD    = $(BUILD_DIR)/held_output
HELD_CASE     = $(PROJECT_ROOT)/tests/held_output/repeat_read_held.patch
HELD_PLUSARGS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(PROJECT_ROOT)/design.json'))['bench']['plusargs']))")
HELD_SIM      = $(POPPY) sim -v $(XCHECK_CELLS) --top swc_top_tb --timescale 1ns/1ps -nospecify --threads 2 +period_ns=1.0

$(HELD_BUILD)/files.f: $(XCHECK_BUILD)/files.f
	mkdir -p $(@D)
	cat $< > $@
	python3 -c "import json; print('\n'.join(json.load(open('$(PROJECT_ROOT)/design.json'))['bench']['files']))" >> $@

$(HELD_BUILD)/case/files.f: $(HELD_BUILD)/files.f $(HELD_CASE)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(PROJECT_ROOT)/rtl $(@D)/rtl
	cd $(@D) && patch --quiet -p1 < $(HELD_CASE)
	sed 's|^rtl/|$(@D)/rtl/|' $< > $@

# Arguments: file list, plusargs, defines, log.
held_run = cd $(PROJECT_ROOT) && $(HELD_SIM) -f $(1) $(2) $(3) > $(4) 2>&1; \
  tail -1 $(4) | grep -q "^BENCH"

.PHONY: held-output held-output-case
held-output: $(HELD_BUILD)/files.f
	@status=0; for run in $(HELD_PLUSARGS); do \
	  log=$(HELD_BUILD)/$$(echo $$run | tr -d '+=' | tr ',' '_').log; \
	  $(call held_run,$<,$$(echo $$run | tr ',' ' '),-D SWC_POISON_HELD,$$log) || { echo "held-output: $$run did not finish"; status=1; continue; }; \
	  result=$$(tail -1 $$log); echo "held-output: $$run: $$result"; \
	  test "$$result" = "BENCH PASS" || status=1; \
	done; exit $$status

held-output-case: $(HELD_BUILD)/case/files.f
	$(call held_run,$<,+test=workload +seed=1,,$(HELD_BUILD)/case/plain.log)
	test "$$(tail -1 $(HELD_BUILD)/case/plain.log)" = "BENCH PASS"
	$(call held_run,$<,+test=workload +seed=1,-D SWC_POISON_HELD,$(HELD_BUILD)/case/poisoned.log)
	tail -1 $(HELD_BUILD)/case/poisoned.log | grep -q "^BENCH FAIL"
	@echo "held-output-case: the repeated read passes on the plain models and fails on the poisoned ones"

# ============================================================================
# Scan shift on the routed netlists
# ============================================================================

SCAN_SHIFT_BUILD        = $(BUILD_DIR)/scan_shift
SCAN_SHIFT_PORT_NETLIST ?= $(BUILD_DIR)/swc_port/results/asap7/swc_port/base/6_final.v
SCAN_SHIFT_PORT_RECORD  ?= $(BUILD_DIR)/swc_port/reports/asap7/swc_port/base/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST  ?= $(BUILD_DIR)/swc_top/results/asap7/swc_top/base/6_final.v
SCAN_SHIFT_TOP_RECORD   ?= $(BUILD_DIR)/swc_top/reports/asap7/swc_top/base/scan_chains.txt
SCAN_SHIFT_PORT_ORDER   ?= $(dir $(SCAN_SHIFT_PORT_RECORD))scan_order.txt
SCAN_SHIFT_TOP_ORDER    ?= $(dir $(SCAN_SHIFT_TOP_RECORD))scan_order.txt
SCAN_SHIFT_MARKS        ?= 0
SCAN_SHIFT_THREADS      ?= 4
SCAN_SHIFT_SEED         ?= 1

SCAN_SHIFT_BENCH  = $(PROJECT_ROOT)/tests/scan/swc_scan_tb.sv
SCAN_SHIFT_MACROS = $(PROJECT_ROOT)/sim/macros/fakeram_256x64.v $(PROJECT_ROOT)/sim/macros/fakeregfile_64x64.v
SCAN_SHIFT_MODELS = $(PYTHON) $(PROJECT_ROOT)/tests/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_TRACER = $(PYTHON) $(PROJECT_ROOT)/tests/scan/scan_chains.py
SCAN_SHIFT_BREAK  = $(PYTHON) $(PROJECT_ROOT)/tests/cases/scan_shift/break_chain.py
SCAN_SHIFT_SIM    = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS) --seed $(SCAN_SHIFT_SEED) --top swc_scan_tb

# Models, chain list and file list of one run. Arguments: folder, netlists
# (the partition first), tracer options.
define scan_shift_prepare
	rm -rf $(1) && mkdir -p $(1)
	$(SCAN_SHIFT_MODELS) --out $(1)/cells $(foreach netlist,$(2),--netlist $(netlist))
	$(SCAN_SHIFT_TRACER) $(3) --models $(1)/cells/*.v $(SCAN_SHIFT_MACROS) --out $(1)/scan_chains.svh
	( cat $(1)/cells/cells.f; for model in $(SCAN_SHIFT_MACROS); do echo "-v $$model"; done; \
	  for netlist in $(2); do echo $$netlist; done ) > $(1)/files.f
endef

# The run itself, with its wall time at the end of the log. Arguments:
# folder, simulator options.
scan_shift_sim = cd $(PROJECT_ROOT) && start=$$(date +%s%N); \
  $(SCAN_SHIFT_SIM) -f $(1)/files.f +incdir+$(1) $(2) $(SCAN_SHIFT_BENCH) > $(1)/scan_shift.log 2>&1; \
  status=$$?; echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1)/scan_shift.log; \
  test $$status -eq 0

SCAN_SHIFT_PORT_TRACE = --netlist $(SCAN_SHIFT_PORT_NETLIST) --record $(SCAN_SHIFT_PORT_RECORD) \
  --order $(SCAN_SHIFT_PORT_ORDER) --marks $(SCAN_SHIFT_MARKS)
SCAN_SHIFT_TOP_TRACE  = --netlist $(SCAN_SHIFT_TOP_NETLIST) --record $(SCAN_SHIFT_TOP_RECORD) \
  --order $(SCAN_SHIFT_TOP_ORDER) --marks $(SCAN_SHIFT_MARKS) \
  --partition $(SCAN_SHIFT_PORT_NETLIST) --partition-record $(SCAN_SHIFT_PORT_RECORD) \
  --partition-order $(SCAN_SHIFT_PORT_ORDER)

# A shifted sequence must return at every scan output after exactly the
# recorded number of flops, with the polarity of the chain's links, and each
# marked flop (SCAN_SHIFT_MARKS a chain, 0 for all) must hold the bits of the
# position that the stitching order gives it.
.PHONY: scan-shift-port scan-shift-top scan-shift-case
scan-shift-port:
	$(call scan_shift_prepare,$(SCAN_SHIFT_BUILD)/port,$(SCAN_SHIFT_PORT_NETLIST),$(SCAN_SHIFT_PORT_TRACE))
	$(call scan_shift_sim,$(SCAN_SHIFT_BUILD)/port,) || (tail -20 $(SCAN_SHIFT_BUILD)/port/scan_shift.log; exit 1)
	grep "^SCAN PASS" $(SCAN_SHIFT_BUILD)/port/scan_shift.log

scan-shift-top:
	$(call scan_shift_prepare,$(SCAN_SHIFT_BUILD)/top,$(SCAN_SHIFT_PORT_NETLIST) $(SCAN_SHIFT_TOP_NETLIST),\
	  $(SCAN_SHIFT_TOP_TRACE))
	$(call scan_shift_sim,$(SCAN_SHIFT_BUILD)/top,+define+SCAN_TOP) \
	  || (tail -20 $(SCAN_SHIFT_BUILD)/top/scan_shift.log; exit 1)
	grep "^SCAN PASS" $(SCAN_SHIFT_BUILD)/top/scan_shift.log

# Each broken netlist or record must fail with the lines that its generator
# expects, and a missing netlist or order must stop the run. The exchanged
# flops shift correctly under the one test clock, so only the clock trace and
# the order can fail that case. The cases mark every flop.
SCAN_SHIFT_CASE = $(SCAN_SHIFT_BUILD)/case
SCAN_SHIFT_CASE_ORDER = --order $(SCAN_SHIFT_PORT_ORDER) --marks 0

# Arguments: folder, file of expected lines.
scan_shift_expect = test -s $(2) && while read -r expected; do \
    grep -qE -- "$$expected" $(1)/scan_shift.log || { echo "not reported: $$expected"; exit 1; }; \
  done < $(2)

# A broken partition netlist. Arguments: name, generator options.
define scan_shift_port_case
	$(SCAN_SHIFT_BREAK) $(2) --record $(SCAN_SHIFT_PORT_RECORD) --expect $(SCAN_SHIFT_CASE)/$(1).expected \
	  $(SCAN_SHIFT_PORT_NETLIST) $(SCAN_SHIFT_CASE)/$(1).v
	$(call scan_shift_prepare,$(SCAN_SHIFT_CASE)/$(1),$(SCAN_SHIFT_CASE)/$(1).v,\
	  --netlist $(SCAN_SHIFT_CASE)/$(1).v --record $(SCAN_SHIFT_PORT_RECORD) $(SCAN_SHIFT_CASE_ORDER))
	! ( $(call scan_shift_sim,$(SCAN_SHIFT_CASE)/$(1),) )
	$(call scan_shift_expect,$(SCAN_SHIFT_CASE)/$(1),$(SCAN_SHIFT_CASE)/$(1).expected)
endef

scan-shift-case:
	rm -rf $(SCAN_SHIFT_CASE) && mkdir -p $(SCAN_SHIFT_CASE)
	$(call scan_shift_port_case,swap,swap --chain 1 --chain 3)
	$(call scan_shift_port_case,cut,cut --chain 2)
	$(call scan_shift_port_case,bypass,bypass --chain 4)
	$(call scan_shift_port_case,exchange,exchange --chain 0 --chain 2)
	$(call scan_shift_port_case,order,order --chain 3 $(SCAN_SHIFT_CASE_ORDER))

	# Record one flop longer than chain 5
	$(SCAN_SHIFT_BREAK) miscount --chain 5 --record $(SCAN_SHIFT_PORT_RECORD) \
	  --expect $(SCAN_SHIFT_CASE)/miscount.expected $(SCAN_SHIFT_PORT_RECORD) $(SCAN_SHIFT_CASE)/miscount.txt
	$(call scan_shift_prepare,$(SCAN_SHIFT_CASE)/miscount,$(SCAN_SHIFT_PORT_NETLIST),\
	  --netlist $(SCAN_SHIFT_PORT_NETLIST) --record $(SCAN_SHIFT_CASE)/miscount.txt $(SCAN_SHIFT_CASE_ORDER))
	! ( $(call scan_shift_sim,$(SCAN_SHIFT_CASE)/miscount,) )
	$(call scan_shift_expect,$(SCAN_SHIFT_CASE)/miscount,$(SCAN_SHIFT_CASE)/miscount.expected)

	# Chains 1 and 2 of u_port0 crossed at the partition's pins
	$(SCAN_SHIFT_BREAK) cross --instance u_port0 --chain 1 --chain 2 --record $(SCAN_SHIFT_PORT_RECORD) \
	  --expect $(SCAN_SHIFT_CASE)/cross.expected $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_CASE)/cross.v
	$(call scan_shift_prepare,$(SCAN_SHIFT_CASE)/cross,$(SCAN_SHIFT_PORT_NETLIST) $(SCAN_SHIFT_CASE)/cross.v,\
	  $(subst --marks $(SCAN_SHIFT_MARKS),--marks 0,$(subst $(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_CASE)/cross.v,\
	  $(SCAN_SHIFT_TOP_TRACE))))
	! ( $(call scan_shift_sim,$(SCAN_SHIFT_CASE)/cross,+define+SCAN_TOP) )
	$(call scan_shift_expect,$(SCAN_SHIFT_CASE)/cross,$(SCAN_SHIFT_CASE)/cross.expected)

	# Opposite polarity expected on chain 3
	$(call scan_shift_prepare,$(SCAN_SHIFT_CASE)/polarity,$(SCAN_SHIFT_PORT_NETLIST),\
	  --netlist $(SCAN_SHIFT_PORT_NETLIST) --record $(SCAN_SHIFT_PORT_RECORD) $(SCAN_SHIFT_CASE_ORDER))
	! ( $(call scan_shift_sim,$(SCAN_SHIFT_CASE)/polarity,+flip_polarity=3) )
	grep -E "^CHAIN FAIL 3 .*returns after [0-9]+ flops but [a-z-]+, where the netlist gives" \
	  $(SCAN_SHIFT_CASE)/polarity/scan_shift.log

	# Missing netlist and missing order
	! $(SCAN_SHIFT_TRACER) --netlist $(SCAN_SHIFT_CASE)/absent.v --record $(SCAN_SHIFT_PORT_RECORD) \
	  $(SCAN_SHIFT_CASE_ORDER) --models $(SCAN_SHIFT_MACROS) --out $(SCAN_SHIFT_CASE)/absent.svh \
	  2> $(SCAN_SHIFT_CASE)/absent.log
	grep "missing netlist" $(SCAN_SHIFT_CASE)/absent.log
	! $(SCAN_SHIFT_TRACER) --netlist $(SCAN_SHIFT_PORT_NETLIST) --record $(SCAN_SHIFT_PORT_RECORD) \
	  --order $(SCAN_SHIFT_CASE)/absent.txt --models $(SCAN_SHIFT_MACROS) --out $(SCAN_SHIFT_CASE)/unordered.svh \
	  2> $(SCAN_SHIFT_CASE)/unordered.log
	grep "missing chain order" $(SCAN_SHIFT_CASE)/unordered.log

# ============================================================================
# Fetches stopped by rst_noc_n
# ============================================================================
# The directed bench stops one fetch in every column of every port and must
# see the same column fetched next. The case is a state gate that misses the
# stopped fetch of port 0's slot 4. It runs with the RTL's assertions left
# out, as the sign-off's mutant runs do, so that only the bench's own checks
# can fail it.
REFETCH_BUILD = $(BUILD_DIR)/refetch
REFETCH_CASE  = $(PROJECT_ROOT)/tests/refetch/stopped_fetch_kept.patch
REFETCH_BENCH = tb/swc_tb_pkg.sv tb/swc_core_agent.sv tb/swc_axi_slave.sv tb/swc_ahb_master.sv \
  tests/bench/swc_top_refetch_tb.sv
REFETCH_SIM   = $(POPPY) sim -v $(XCHECK_CELLS) --top swc_top_refetch_tb --timescale 1ns/1ps -nospecify \
  --threads 2 --build-threads 2 +seed=1 +period_ns=1.0

$(REFETCH_BUILD)/files.f: $(XCHECK_BUILD)/files.f
	mkdir -p $(@D)
	cat $< > $@
	for file in $(REFETCH_BENCH); do echo $$file; done >> $@

.PHONY: refetch-bench refetch-bench-case
refetch-bench: $(REFETCH_BUILD)/files.f
	cd $(PROJECT_ROOT) && $(REFETCH_SIM) -f $< > $(REFETCH_BUILD)/refetch.log 2>&1 \
	  || (tail -20 $(REFETCH_BUILD)/refetch.log; exit 1)
	test "$$(tail -1 $(REFETCH_BUILD)/refetch.log)" = "BENCH PASS" || (tail -20 $(REFETCH_BUILD)/refetch.log; exit 1)
	@echo "refetch-bench: BENCH PASS"

# The patched copy is made anew in every call, so that it follows rtl/.
refetch-bench-case: $(REFETCH_BUILD)/files.f
	rm -rf $(REFETCH_BUILD)/case && mkdir -p $(REFETCH_BUILD)/case
	cp -r $(PROJECT_ROOT)/rtl $(REFETCH_BUILD)/case/rtl
	cd $(REFETCH_BUILD)/case && patch --quiet -p1 < $(REFETCH_CASE)
	sed 's|^rtl/|$(REFETCH_BUILD)/case/rtl/|' $< > $(REFETCH_BUILD)/case/files.f
	-cd $(PROJECT_ROOT) && $(REFETCH_SIM) -D SYNTHESIS -f $(REFETCH_BUILD)/case/files.f > $(REFETCH_BUILD)/case/refetch.log 2>&1
	tail -1 $(REFETCH_BUILD)/case/refetch.log | grep -q "^BENCH FAIL" || (tail -20 $(REFETCH_BUILD)/case/refetch.log; exit 1)
	grep "CHECK FAIL" $(REFETCH_BUILD)/case/refetch.log | head -3
	@echo "refetch-bench-case: the stopped fetch of port 0's slot 4 fails the bench"

# Each of the 48 slots' compares in the state gate's dropped-fetch term is
# inverted alone, and every variant must fail the bench. Outside CI. With
# REFETCH_VARIANT=true no slot is inverted, and the sweep must fail.
REFETCH_SWEEP   = $(REFETCH_BUILD)/sweep
REFETCH_VARIANT ?= python3 $(PROJECT_ROOT)/tests/refetch/slot_variant.py

.PHONY: refetch-sweep
refetch-sweep: $(REFETCH_BUILD)/files.f
	rm -rf $(REFETCH_SWEEP) && mkdir -p $(REFETCH_SWEEP)
	@status=0; for port in 0 1 2 3 4 5 6 7; do for slot in 0 1 2 3 4 5; do \
	  dir=$(REFETCH_SWEEP)/p$${port}_s$${slot}; mkdir -p $$dir; cp -r $(PROJECT_ROOT)/rtl $$dir/rtl; \
	  $(REFETCH_VARIANT) $$dir/rtl/swc_scoreboard.sv $$port $$slot || exit 1; \
	  sed "s|^rtl/|$$dir/rtl/|" $< > $$dir/files.f; \
	  ( cd $(PROJECT_ROOT) && $(REFETCH_SIM) -D SYNTHESIS -f $$dir/files.f > $$dir/refetch.log 2>&1 ); \
	  result=$$(tail -1 $$dir/refetch.log); first=$$(grep -m1 "CHECK FAIL" $$dir/refetch.log | sed 's/^ *//'); \
	  echo "port $$port slot $$slot: $$result: $$first" | tee -a $(REFETCH_SWEEP)/results.txt; \
	  case "$$result" in "BENCH FAIL"*) ;; *) status=1 ;; esac; \
	done; done; \
	echo "refetch-sweep: $$(grep -c ': BENCH FAIL' $(REFETCH_SWEEP)/results.txt) of 48 variants fail the bench"; \
	exit $$status
