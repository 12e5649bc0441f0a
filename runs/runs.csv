run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
port_place_01,2026-12-23,swc_port,3_place,-0.070,-0.151,0.010,0.100,,1583,9468,first placement on the RTL; plan outline 102 x 54.5 um at 30%; scan_out ends far from their pins
port_place_02,2026-12-23,swc_port,3_place,-0.012,-0.014,-0.010,0.098,,1642,,outline 102.06 x 28.62 um from the measured area; chains folded back to their pins
port_place_03,2026-12-23,swc_port,3_place,-0.002,-0.002,0.017,0.100,,1644,9069,outline 102.06 x 29.43 um (59.7% placed); scan ends timed on their own chain's clock
port_cts_01,2026-12-23,swc_port,4_cts,-0.006,-0.007,-0.020,,,1753,,104-row outline; clk_core root delayed 67.8 ps to match clk_swc; 923 hold buffers at 6 ps margin; output hold left at FF
port_place_04,2026-12-23,swc_port,3_place,-0.003,-0.003,0.012,0.100,,1636,,outline 102.06 x 30.24 um (104 rows) after the tree run; 57.7% placed; the CI layout
top_place_01,2026-12-23,swc_top,3_place,-0.251,-228.320,,0.098,,,,first floorplan on planned-outline views; top scan stitching held off (9 chains needed for 8 ports)
top_place_02,2026-12-23,swc_top,3_6_place_repair_timing,-0.181,,,,,4747,36664,placed-partition views; scan_en pin moved to the middle of the north edge
top_place_03,2026-12-23,swc_top,3_6_place_repair_timing,-0.181,,,,,4692,34710,placer keeps none of its buffers (GPL_KEEP_OVERFLOW 0)
top_place_04,2026-12-23,swc_top,3_6_place_repair_timing,-0.264,-2.166,,0.095,,4723,34873,post-tree partition views; request and response registers in strips beside the partitions
top_place_05,2026-12-23,swc_top,3_6_place_repair_timing,-0.244,-2.018,,0.095,,4775,35396,top scan chains stitched (8 chains by domain); report classes met at SS but die outputs not yet judged; scan_en misses at partition pins
top_place_06,2026-12-23,swc_top,3_place,-0.247,-1.774,,0.095,,4716,33794,setup-only repair after detailed placement (no hold cells with ideal clocks); functional classes met at SS
port_place_05,2026-12-24,swc_port,3_place,0.007,0.000,0.013,,,1870,,reorder depth 28; outline 102.06 x 34.56 um (120 rows); 57.2% placed
top_place_07,2026-12-24,swc_top,3_place,0.057,0.000,,,,4781,34418,partition views at depth 28 and 34.56 um height; die 424.224 x 198.99 um; scan ends at 500 ps and scan_en at 200 ps; every class met at SS
port_route_01,2026-12-24,swc_port,6_final,0.008,0.000,-0.030,0,0,2002,11194,first route to GDS; no overflow and no router violation; 12 output delay buffers after the tree; flow's timer reads outputs 15 ps worse than sign-off
port_signoff_01,2026-12-24,swc_port,signoff,0.036,,-0.017,,0,1988,11194,first whole sign-off FAIL: bench without the top's memory models; output hold -14.9 ps at FF; two ports without buffer; crossings and unread inputs unlisted; no record row
port_route_02,2026-12-24,swc_port,6_final,-0.015,,-0.014,0,0,2001,,output delay buffers moved after global route and judged without clock derates (82); sign-off slack: shift output hold -1.5 ps on scan_out[3]
port_route_03,2026-12-24,swc_port,6_final,-0.015,,-0.014,0,0,2001,,hold aim 4 ps and a faster second cell; no change: setup floor of 0 binds
port_route_04,2026-12-24,swc_port,6_final,-0.028,-0.636,-0.008,0,0,2002,11214,setup floor -8 ps without clock derates (101 buffers); sign-off slack met (+3.7 ps setup on xb_req_bank[2]; +3.1 ps hold); flow figures are the derated reading
port_signoff_02,2026-12-24,swc_port,signoff,0.004,,0.003,,,,,group reruns on route_02 and route_04: slack; electrical; crossings; structure; bench; coverage; mutants; gatesim; power and ir PASS; three mutants survive
port_signoff_03,2026-12-24,swc_port,signoff,0.004,,0.003,,0,1988,11214,whole sign-off with --record on route_04 rebuilt: SIGNOFF PASS; outputs hold the thinnest slack (+3.7 ps setup; +3.1 ps hold)
top_cts_01,2026-12-24,swc_top,4_cts,-0.183,-10.279,0.0065,,,4933,37031,tree on placed top; views of routed partition; SRAM clocks on register leaves; clk_coreN 250 ps before clk_swc at partitions; misses are scan_en only
top_route_01,2026-12-24,swc_top,6_final,-0.026,-0.048,0.0054,0,0,5587,44381,route and GDS merged with partition; SS miss is scan_en into u_port0/4/7 (layout only); wns/hold single-corner SS and FF on final SPEF
top_signoff_01,2026-12-24,swc_top,signoff,0.002,,-0.179,,0,5587,,SIGNOFF FAIL: structure; crossings; electrical; slack (shift hold); clocks (SRAM clock slew 100 ps); record
top_route_02,2026-12-24,swc_top,6_final,-0.005,-0.005,0.0053,0,0,5826,46643,SRAM clock pins behind own BUFx12; clk_noc hclk clk_coreN roots delayed to clk_swc; clk_coreN -54 to -24 ps at SS; 5931 hold buffers
top_signoff_02,2026-12-24,swc_top,signoff,-0.006,,-0.025,,0,5826,,SIGNOFF FAIL: structure; crossings; electrical; slack (func setup -5.8 ps on a scan input; shift hold -25 ps); record; clocks now pass
top_signoff_03,2026-12-24,swc_top,signoff,,,,,,,,structure and crossings entries with reasons; both groups PASS on the top_route_02 layout; no whole run
top_route_03,2026-12-24,swc_top,6_final,0.032,,0.004,0,0,,,pin strips of 12 rows with port buffers; core ports from the partition pin; replicas fitted on global route; flat timing passes; clk_coreN 9 to 30 ps late
top_route_04,2026-12-24,swc_top,6_final,0.004,,-0.0004,0,0,6449,,replicas aimed early; global-route estimate misleads; hold buffers 10.94% over 10%
top_route_05,2026-12-24,swc_top,6_final,0.030,,0.0066,0,0,6135,48692,replica trim and shift hold on extracted wires after the route; clk_coreN 10 to 21 ps late at every corner; hold buffers 7.72%
top_signoff_04,2026-12-24,swc_top,signoff,0.044,,0.0063,,0,5844,48692,whole run with --record on top_route_05: every group passes but record; the pending row of this run was still listed
top_signoff_05,2026-12-24,swc_top,signoff,0.044,,0.0063,,0,5844,48692,whole sign-off with --record on top_route_05: SIGNOFF PASS; 3 mutants survive
port_signoff_04,2026-12-24,swc_port,signoff,0.004,,0.003,,0,1988,11214,whole sign-off with --record and the partition bench: SIGNOFF PASS; 1 mutant survives
top_route_06,2026-12-24,swc_top,6_final,0.037,,0.0060,0,38,6190,49141,crossbar channel 24.96 um clears the clean build's congestion; north partitions half an M6 pitch off: 38 router faults at their inner pins
top_clean_01,2026-12-24,swc_top,5_1_grt,,,,62891,,,,make signoff in a clean clone: the top's global route overflowed in the crossbar channel (13251 repair buffers); partition identical
top_route_07,2026-12-24,swc_top,6_final,0.035,,0.0054,0,0,6089,47880,crossbar channel 29.28 um on the 8.64 um track grid; router clean; clk_coreN 0 to 19 ps late at every corner; hold buffers 7.98%
top_signoff_07,2026-12-24,swc_top,signoff,0.045,,0.0053,,0,5788,47880,whole sign-off with --record on top_route_07: SIGNOFF PASS; 3 mutants survive
top_clean_02,2026-12-24,both,signoff,0.045,,0.0053,0,0,5788,47880,make signoff in a clean clone at d6362c2: both levels SIGNOFF PASS and every own check passes in 27 min 52 s; top DEF identical to top_route_07
make_deps_01,2026-12-24,swc_port,5_1_grt,,,,,,,,stages depend on input stamps: kept build in a fresh clone redoes nothing; comment in config.mk nothing; PLACE_DENSITY 0.68 redoes floorplan to grt in 68 s at 3 threads
port_route_05,2026-12-24,swc_port,6_final,-0.025,-0.589,-0.011,1,0,1991,11164,outline 102.06 x 34.02 um (3472 um2): routed 62.31% of the core; 58 output delay buffers; metal under the 24 unread pins; flow figures are the derated reading
port_signoff_05,2026-12-24,swc_port,signoff,0.003,,0.0039,,0,1991,11164,whole sign-off with --record on port_route_05 with the outline goal: SIGNOFF PASS (+3.1 ps setup; +3.9 ps hold; IR 0.17%)
hold_classes_01,2026-12-24,both,hold classes,,,,,,,,hold buffers classed by the worst hold path through each: partition 4.44% (crossings 2.03%); top 7.95% with no crossing (partition pins 2.72% scan 2.37% macro 1.43%)
margins_01,2026-12-24,both,margins,0.0037,,0.0031,,,,,worst path of each class at SS TT FF in both modes on the sign-off parasitics: every class positive; partition +3.7 ps on xb_req_bank[2] behind three output hold buffers; top stage 2 +45.3 ps
top_route_08,2026-12-24,swc_top,6_final,0.050,,0.0062,0,0,5843,48879,around the resized partition: die 424.224 x 211.41 um (89685 um2); clk_coreN 5 to 16 ps late at the pins; flat +29.5 / +6.2 ps; hold buffers 8.16%
top_signoff_08,2026-12-24,swc_top,signoff,0.0485,,0.0061,,0,5843,48879,whole sign-off with --record on top_route_08 with the die-area goal: SIGNOFF PASS; IR 1.76%; 3 mutants survive
top_clean_03,2026-12-24,both,signoff,0.0485,,0.0061,0,0,5843,48879,make signoff in a clean clone at f9581b8: both levels SIGNOFF PASS with the outline goals and every own check passes in 38 min; both DEFs identical to port_route_05 and top_route_08
handoff_02,2026-12-24,both,handoff,0.045,,0.0053,,,,,views of port_route_04 and top_route_07: 12 plain SDC files match sign-off by class and group; partition views within 2.4 ps of flat on register paths; merged GDS fails on layer 31/0 (placement regions)
handoff_03,2026-12-24,both,handoff,0.0485,,0.0061,,,,,make handoff on port_route_05 and top_route_08: 12 plain SDC files equal sign-off by class and group; partition views equal the signed-off ones and within 4.5 ps of flat on register paths (reset pins 87 to 163 ps better); merged GDS streamed without the 31/0 regions layer; pin skew margin 7.6 ps late and 14.3 ps early; hold buffers 4.15% and 8.16%
timer_corr_01,2026-12-24,both,timer correlation,0.0021,,0.0059,,,,,flow final report of port_route_05 read against reference pins as sign-off: +2.1 ps setup SS and +5.9 ps hold FF (was -24.6 and -10.7); top_route_08 clock estimate on clock layer values within 6 ps of extraction at clk_swc pins (was 21 to 29 ps slow)
faults_01,2026-12-24,both,faults,,,,,,,,design-review faults planted: --only faults passes 5 of 5 at the top and 6 of 6 in the partition; sign-off sdc and slack miss the removed inter-clock uncertainty (own check added); +test=position misses the removed echo wait
faults_02,2026-12-24,both,faults,,,,,,,,design-review faults refitted to the AXI reset contract and T1 and T4 faults added: --only faults passes 8 of 8 at the top and 6 of 6 in the partition; model faults now need their run's failing row; +test=position still misses the removed echo wait
port_route_06,2026-12-24,swc_port,6_final,0.001,,0.0059,0,0,1990,11161,output hook reads outputs as sign-off does: 55 output delay buffers (58); routed 62.30%; flow's final report as sign-off reads it +1.0 ps setup SS; scan order written
port_signoff_06,2026-12-24,swc_port,signoff,0.0031,,0.0030,,0,1990,11161,whole sign-off with --record on port_route_06: 27 groups pass; faults fail on two patches the new models no longer take (refitted in faults_02)
top_route_09,2026-12-24,swc_top,6_final,0.0551,,0.0077,0,0,5708,46551,RTL with T1 T3 T4 fixes around port_route_06: replica steps turn back at the strip's end; routed setup ECO (163 cells); flat +29.3 / +6.3 ps; clk_coreN -12.2 to +17.5 ps at the pins; hold buffers 6.78%
top_signoff_09,2026-12-24,swc_top,signoff,0.0681,,0.0072,,0,5708,46551,whole sign-off with --record on top_route_09: every group passes but levels (partition run had failed its faults); IR 1.35%; mutants 96.7% and 100%; peak reads 8
margins_02,2026-12-24,both,margins,0.0031,,0.0030,,,,,class margins on port_route_06 and top_route_09 with their sign-off parasitics: 360 checks none negative
release_01,2026-12-24,both,release,0.0681,,0.0030,0,0,,,make signoff SIGNOFF_ARGS=--release in a clean clone of 8e151ac: swc_port and swc_top SIGNOFF PASS at the release bars and every own check passes in 38 min; DEFs identical to port_route_06 and top_route_09; CI 10 passed 0 failed in 11 min
port_route_07,2026-12-24,swc_port,6_final,0.0074,,0.0006,0,0,1992,11280,layout hold uncertainty 66 ps on clk_swc to clk_core (sign-off 60): worst crossing hold alone 7.3 to 15.1 ps at FF; 925 hold buffers at the tree; utilization 62.36%; hold buffers 4.46%
top_route_10,2026-12-24,swc_top,6_final,0.0580,,0.0060,0,0,5832,48385,around port_route_07; merged GDS cleaned of layer 31/0 and doubled library cells; replica trim five rounds (9.9 to 21.7 ps); flat +9.35 / +5.51 ps; hold buffers 7.63%
port_signoff_07,2026-12-24,swc_port,signoff,0.0074,,0.0006,,0,1992,11280,whole sign-off with --record on port_route_07: 27 groups pass; faults fail on the inter-clock patch (refitted; faults alone then 6 of 6)
top_signoff_10,2026-12-24,swc_top,signoff,0.0580,,0.0060,,0,5832,48385,whole sign-off with --record on top_route_10: every group passes but levels (partition run failed faults); DRC and LVS pass on the cleaned GDS; IR 1.19%
margins_03,2026-12-24,both,margins,0.0074,,0.0006,,,,,class margins and hold classes on port_route_07 and top_route_10 with their sign-off parasitics: 360 checks none negative; partition clk_swc to clk_core hold +14.3 ps at FF; hold buffers 4.46% and 7.63%
mutant_proofs_01,2026-12-25,both,formal,,,,,,,,kept proofs of top mutant 15 and partition mutant 4: make mutant-proofs proves both miters by k-induction under the interface's rules (76 s and 105 s side by side) and reaches ordinary traffic; make mutant-proofs-cases ends all 3 bad cases in a counterexample on the claim; both steps in CI
bench_rob_01,2026-12-25,both,bench,,,,,,,,pointer trials added to +test=conflicts: same reads under the same refill writes at reorder-buffer entries 0 and 1 must return every beat alike; partition mutant 11 caught on the top bench alone (96.7% at the release bars); top 96.7% and coverage unchanged; workload 7940 and 8 unchanged; conflicts 17 to 24 us
release_02,2026-12-25,both,release,0.0580,,0.0006,0,0,,,make signoff SIGNOFF_ARGS=--release in a clean clone of f9f3716 beside the lock: swc_port (29) and swc_top (31) SIGNOFF PASS at the release bars and every own check passes in 38 min; DEFs identical to port_route_07 and top_route_10; handoff-check all pass; handoff-cases 14 of 14; CI 12 passed 0 failed
timer_corr_02,2026-12-25,swc_top,timer correlation,,,,,,,,replica fit and shift-mode hold settled at global route: walk from the port (fit had stalled at 78 ps); estimate read back from guides (in-session reading 5 to 11 ps early after a second incremental route); clock layer values read gaps within 10 ps of a detailed route (platform 15 ps); routed shift ECO of top_route_10 was padding of 1457 ends that met the margin
top_route_11,2026-12-25,swc_top,6_final,0.0570,,0.0050,0,0,5799,47252,around port_route_07; replica fit at global route 6.0 to 16.9 ps and routed 9.4 to 25.1 ps before trim; 2 replicas trimmed in 1 round; shift hold 93 cells at global route and 0 routed; flat +9.35 / +5.49 ps; hold buffers 6.43%
top_signoff_11,2026-12-25,swc_top,signoff,0.0570,,0.0050,,0,5799,47252,whole sign-off on top_route_11 in the working build: 30 groups pass and levels fails on the partition's old faults verdict; setup +57.0 ps hold +5.0 ps IR 1.33% skew 46 ps
margins_04,2026-12-25,both,margins,0.0074,,0.0006,,,,,class margins and hold classes on port_route_07 and top_route_11 with their sign-off parasitics: 360 checks none negative; top setup +57.0 ps and hold +5.0 ps; scan-class hold buffers 2212 to 868; hold buffers 4.46% and 6.43%
release_03,2026-12-25,both,release,0.0570,,0.0006,0,0,,,make signoff SIGNOFF_ARGS=--release in a clean clone of 7579fe5 beside the lock: swc_port (29) and swc_top (31) SIGNOFF PASS at the release bars and every own check passes in 40 min; DEFs identical to port_route_07 and top_route_11; replica-fit passes on its logs; handoff-check all pass; handoff-cases 14 of 14
signoff_record_01,2026-12-25,both,signoff,0.0570,,0.0006,,0,,,whole sign-off of both levels with --record in the working build on port_route_07 and top_route_11 (the layouts of release 1.2): swc_port (28) and swc_top (30) SIGNOFF PASS with levels passing; runs/signoff.csv rewritten, top setup 0.056998 ns hold 0.005041 ns
eco1_01,2026-12-25,swc_top,eco,0.0391,,0.0055,,0,5819,,functional ECO 1 on top_route_11: 165 registers' logic copied into the layout netlist; 47 register inputs changed; 396 cells added 85 removed 0 moved; 872 nets rerouted; 0 DRC; shift hold 0 cells; flow setup 44.5 to 39.1 ps
eco1_signoff_01,2026-12-25,swc_top_eco1,signoff,0.0570,,0.0050,,0,5819,21573,whole sign-off of swc_top_eco1 with --record in the working build: 30 groups pass (frozen, goals, equiv, rtl, faults 3 of 3); levels fails as the working build's partition run predates its rewritten GDS; runs/signoff.csv gains its rows
release_04,2026-12-25,all,release,0.0570,,0.0006,0,0,,,clean clone of 182f953: make signoff --release gives swc_port (29) and swc_top (31) SIGNOFF PASS and every own check passes on both tops in 61 min; swc_top_eco1 fails only record on the working build's power; at 1b7c4d6 (power recorded from this build; one bench case more) swc_top_eco1 SIGNOFF PASS (32) and eco1-case passes; DEFs equal port_route_07 top_route_11 eco1_01; handoff-check 303 pass; handoff-cases 16 of 16
power_01,2026-12-25,swc_top,power,,,,,,,,power split of release 1.3 (release_04) by class: 192.615 mW closes to 0.0 uW; bank macro clock pins 86.1 mW and FIFO clock pins 8.2 mW of which 72.4 mW in cycles that access nothing; register gating at most 3.5 mW (scoreboard 1.26; crossbar 0.84); sign-off counts no power on the macros' bus pins (2.9 mW)
top_route_12,2026-12-25,swc_top,6_final,0.0299,,0.0056,0,0,5826,47729,SRAM clock gates hung on the register tree beside their macros; core grid 0.2 um from the macros (layout A dropped VSS 2.95%); partition views with raised reset arcs (layout B was 112 ps late on rst_swc_n to u_port3 flat); threshold recovery 6567 cells SLVT to LVT at no setup cost; flat setup +9.37 hold +5.51 ps; hold buffers 8.08%; SLVT 1.10%
top_signoff_12,2026-12-25,swc_top,signoff,0.0415,,0.0054,,0,5826,21729,layout A fails ir (VSS 2.95%); layout B passes all but levels and record; layout C passes bench size placement routing power slack constrained exceptions sdc clocks ir with --record; power 119.08 mW; IR 0.52%; the power goal fails on release 1.3's layout (192.62 mW)
power_02,2026-12-25,swc_top,power,,,,,,,,power split of layout C against release 1.3: 192.615 to 119.082 mW; macro clock pins 94.33 to 21.96 mW (72.37 mW saved as expected); gates cost 0.189 mW; every macro clocked exactly in its access cycles (make power-split); no register gating
release_05,2026-12-25,all,release,0.0415,,0.0006,0,0,,,clean clone of efc432b: make signoff --release built both levels in 8 min; the partition's faults stopped on a full disk; a second call on the same clone rebuilt nothing and gave swc_port (29) and swc_top (31) SIGNOFF PASS with every own check passing in 28 min; DEFs equal port_route_07 and top_route_12; make handoff 7 min; handoff-check failed the top's timing on unraised views; at af5e300 handoff-check 306 pass and handoff-cases 16 of 16; CI 13 steps 16.2 min
margins_05,2026-12-25,all,margins,0.0415,,0.0054,,,,,class margins on port_route_07 and top_route_12 in the release build: 372 class checks none negative; SRAM clock gate enables +44.7 ps setup at SS and +96.5 ps hold at FF; macro inputs +98.3 to +46.9 ps setup at SS
fetch_reset_01,2026-12-26,swc_top,rtl,,,,,,,,a fetch granted just before hresetn read its address from the reset registers; refill copy of PIC_BASE and STRIP_PITCH held at fill_start; reset_ahb sweeps hresetn over 64 steps of 0.75 ns and fails 2 on the previous RTL; workload window 100000 cycles: 7939 reads per kcycle
core_budgets_01,2026-12-26,swc_top,constraints,0.0465,,0.0035,,,,,core budgets count from the partition pin plus its mean insertion (202.1 SS 147.7 TT 115.9 FF); make core-budgets passes 3040 delays a corner and its case fails FF; sign-off's sdc reads the pin as the mean and fails input_delay and output_delay (tool rows)
top_route_16,2026-12-26,swc_top,6_final,0.0465,,0.0035,0,0,5767,50362,release 2.2 layout from synthesis with the refill copy and the new core budgets; flat setup +9.35 hold +1.85 ps; skew 68.2 ps; hold buffers 8.02%; SLVT 2.09%; shift setup +76.2 ps after the recoveries
port_signoff_08,2026-12-26,swc_port,signoff,0.0074,,0.0006,,0,1992,9138,port_route_07 signed off again on the RTL and testbench of release 2.2 with --record: SIGNOFF PASS; 7939 reads per kcycle; 2.97 mW
top_signoff_15,2026-12-26,swc_top,signoff,0.0465,,0.0035,,0,5767,21918,top_route_16 with --record: SIGNOFF OPEN on sdc input_delay and output_delay (tool rows); 117.49 mW; IR 0.59%; 18 of 18 faults; mutants 96.7% all 100% control
release_08,2026-12-26,all,release,0.0465,,0.0035,0,0,,,clean clone of 25bc712: make signoff --release built both levels and signed off in 48 min; swc_port SIGNOFF PASS; swc_top FAIL on sdc input_delay and output_delay alone (tool rows open nothing at release); DEFs equal the working build's; handoff 9 min; handoff-check every check passed (311 PASS lines) in 41 min; handoff-cases 16 of 16; margins 384 none negative
