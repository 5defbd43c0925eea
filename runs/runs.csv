run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
pad_ring_fillers,pad row DRC,,,,,187,,,16 abutted pads gave 187 markers; a 1 um filler east of each IOVDD pad cleared them
first_placement,place,-0.078,-0.078,-0.635,,,610292,34155,func mode; shift mode -12.588 ns and -31270.458 ns before its constraints were fixed; area and cells from synthesis
shift_constraints,place,-0.390,-0.476,-0.612,,,755335,39616,func mode; shift mode +0.864 ns
placement_current,place,-0.390,-0.478,-0.622,,,739151,38493,func mode; shift mode +1.021 ns; RTL of the latest synthesis
scan_stitching,stitch,-0.136,-0.136,-0.590,,,735585,38619,func mode on ideal clocks; 4 chains of 1780 to 1781 flops; 26 lockup latches; miss is the status outputs
clock_tree_first,cts,-0.915,-2.685,0.100,,,,,func mode only; IRQ misses by 0.92 ns behind 2.10 ns of tree latency
clock_tree_status,cts,-0.163,-0.389,0.100,,,774899,40252,all modes at both corners; status registers moved under their pads and clocked 0.44 ns early; misses are the status outputs
first_route,route,0.037,0.000,0.062,0,0,773283,40240,func mode repair only; sign-off setup -0.057 (VOUT_D[22]) and shift hold -1.431; 31 pad pins over their Liberty limits
all_modes_route,route,-0.150,-0.180,0.021,0,0,778205,40553,routed extraction; sign-off setup -0.199 (VOUT_D[17]) and hold +0.001; electrical passes
routed_repair,route,0.023,0.000,0.046,0,0,778182,40554,routed extraction after repair; sign-off setup +0.018 and hold +0.030 in every mode and corner; clocks and routing pass; ports on Metal5
rebuild_current_rtl,route,0.057,0.000,0.062,0,0,776981,40607,rebuilt from synthesis on the latest RTL; sign-off setup +0.062 and hold +0.049 in every mode and corner; electrical and routing pass; port skew of the status registers 0.558 ns over the 0.5 ns bar; Metal2 density 34.3%
status_early_full,signoff,0.299,0.000,0.082,0,1,787357,41863,status registers 0.8 ns early and listed as offset; whole sign-off passes but for Metal2 global density 34.33% (M2.j)
bond_pads,route,-1.817,-5.440,0.040,0,,789736,41737,BOND_PADS=1 variant; die 5563.0 x 1273.9; 1.62 pF of bond pad metal on every port net; status outputs miss by 1.8 ns; not signed off
north_pad_join_first,signoff,0.299,0.000,0.082,0,16,787357,41863,north supply pads joined to the ring with the wrong via; VDD-VSS short (routing and lvs) and TopVia2 width and space (drc)
north_pad_source,signoff,0.299,0.000,0.082,0,0,787357,41863,routing, lvs and drc pass; ir stops on one VSS feed point left at the old strap position
signoff_pass,signoff,0.299,0.000,0.082,0,0,787357,41863,SIGNOFF PASS in every mode and corner; sign-off setup +0.206 and hold +0.047; static drop 3.4 mV; Metal2 fill 4.58 um squares
bond_pads_slack,signoff,-1.817,-5.440,0.040,0,,789736,41737,bond pads; flow extraction misses the status outputs; sign-off slack and electrical pass (setup +0.124 and hold +0.021)
bond_pads_first_full,signoff,-1.817,-5.440,0.040,0,1,789746,41739,bond pads; structure (stale VIN_HS allow) and drc (Activ global density 33.72%) and record (die area) fail
bond_pads,signoff,-1.817,-5.440,0.040,0,0,789746,41739,SIGNOFF PASS with bond pads; sign-off setup +0.124 and hold +0.021; static drop 3.6 mV; WNS column is the flow's own extraction
port_load_signed_off,route,0.113,0.000,0.020,,0,789736,41737,new routed report on the signed-off layout with 10.1 pF outputs; sign-off setup +0.123 and hold +0.021; within 25 ps of sign-off in every mode and corner (default extraction engine 72 ps); 0 pins past limits beside 31 output pads
port_load_synthesis,stitch,,,,,,,32739,synthesis with 10.1 pF outputs gives a new netlist; scan stitching stops because global placement buffered u_show_sync between its two stages; cells from synthesis
port_load_rebuilt,signoff,0.255,0.000,0.049,,0,776318,40396,layout stages rebuilt from the signed-off netlist with 10.1 pF outputs; sign-off slack electrical and sdc pass (setup +0.249 and hold +0.051); new routed report within 16 ps of sign-off
port_load_clean_clone,stitch,,,,,,,,make flow-ci from a clean clone with 10.1 pF outputs stops at scan stitching (no second stage behind u_show_sync.stage1); the load change was reverted
port_load_margin,route,0.113,0.000,0.020,,0,789736,41737,trial on the signed-off layout with 10.1 pF outputs and 0.1 pF inputs; status outputs +0.165 and VOUT +0.113 at slow; hold unchanged; margin for the integration notes
port_load_final,signoff,0.114,0.000,0.020,,0,789736,41737,flow from the ports branch rebuilds the signed-off layout exactly; sign-off slack and electrical pass (setup +0.124 and hold +0.021); new routed report within 25 ps of sign-off in every mode and corner
clock_spine_taps,cts,-0.033,-0.033,0.100,,,,,hand-built spine of 16 taps with a tree per tap and per gated net; registers spread 2.01 ns at the clock tree stage
clock_spine_builder,cts,-0.624,-1.784,0.100,,,,,same spine with the tree builder below it; spread 0.31 ns and 0.56 ns more latency
clock_trunk,cts,0.083,0.000,0.100,,,,,trunk to the band's middle alone; spread 0.22 ns as the stock tree
clock_sram_0p7,signoff slack,0.039,0.000,0.078,,,,,SRAMs 0.7 ns and status registers 0.9 ns early; sign-off setup and hold; latency 2.149 ns
clock_sram_0p5,signoff slack,0.393,0.000,0.074,,,,,SRAMs 0.5 ns and status registers 1.0 ns early (kept); sign-off setup and hold; latency 1.961 ns; 679 delay cells
record_before_scan_fix,signoff,0.232,0.000,0.039,0,0,788239,,10.1 pF outputs and early clocks; SIGNOFF PASS with --record but the own scan and flow-ci checks failed (every chain's output mux took TEST_MODE); flow's report 98 ps under sign-off's setup
release_1_0,signoff --release,0.268,0.000,0.052,0,0,787290,41440,SIGNOFF PASS with --release from a clean clone of 43e6107 and every own check; flow's report within 28 ps of sign-off (setup +0.268 and hold +0.051); static drop 3.6 mV
eco_first,eco routed report,0.271,0.000,-0.161,,,,225,black level hold ECO on release 1.0; hold missed on the row copy's scan link and a 2.8 ns slew on a NOR4_1 zero detector
eco_scan_delay,eco sign-off,0.270,0.000,0.052,0,0,,225,delay cell on each new scan link and stronger hold drivers; sign-off failed frozen (start DEF without the bond pad LEF) goals and record; equiv and rtl passed
eco_gates_at_registers,eco sign-off --record,0.264,0.000,0.051,0,0,789879,225,gates placed at their registers (0.458 to 2.154 ns through new cells); SIGNOFF PASS with record written; 574 nets rerouted; row copy on the early status leaf
eco_on_time_leaves,eco routed report,0.266,0.000,0.052,,,,228,leaves qualify only if clocked within 0.15 ns of the neighbour; delay cell on both links of each new register
release_1_1_first,signoff --release,0.266,0.000,0.052,0,0,,228,clean clone of b7cc6aa: release 1.0 SIGNOFF PASS; release 1.1 failed clocks (300 ps slew at the row copy's clock pin 1980 um from its leaf buffer); every own check passed on both layouts
eco_at_leaf,eco sign-off clocks slack electrical frozen,0.264,0.000,0.052,,,,228,new registers placed at their leaf's buffer (5 um); clock slew 54 ps; one new register a scan link; chains 1781 1783 1781 1781
release_1_1,signoff --release,0.264,0.000,0.051,0,0,789928,41668,clean clone of 7acdd5c: SIGNOFF PASS for release 1.0 and release 1.1 with every own check on both layouts; 228 cells added 0 removed or moved 592 nets rerouted; 2898 s
release_evidence,signoff --release,0.264,0.000,0.051,0,0,789928,41668,clean clone of a88261d with the new bench: SIGNOFF PASS for release 1.0 and release 1.1 with every own check on both layouts; routed DEF and netlist sums equal to the 48a8904 rebuild; 2832 s
release_rebuild,signoff --release,0.264,0.000,0.051,0,0,789928,41668,clean clone of 1b94d43 on a replaced machine: SIGNOFF PASS for release 1.0 and release 1.1 with every own check; routed DEF netlist and both hand-off manifests equal to the committed ones; 2603 s
drc_extra_1,drc with extra rules,,,,,84,,,release 1.0 GDS of the 1b94d43 rebuild: 3 Slt.c.TM2 at the north VDD joins and 81 Pad.dR (recommended); 5691 s
drc_extra_2,drc with extra rules,,,,,84,,,release 1.1 GDS of the 1b94d43 rebuild: the same 3 Slt.c.TM2 and 81 Pad.dR; 6618 s
drc_extra_fix,drc with extra rules,0.267,,0.052,,81,,,probe not applied: release 1.0 with each north VDD join split into three strips; Slt.c.TM2 cleared; 81 Pad.dR left; grid routing ir lvs passed
drc_extra_3,drc with extra rules,,,,,84,,,make drc-extra at 6995527 on the release 1.0 GDS: the same 3 Slt.c.TM2 and 81 Pad.dR; 5844 s
release_1_2_record,sign-off without drc,0.264,,0.051,,,789928,32939,release 1.2 at 5c00ed5's content with --record: frozen 20 of 20; 0 cells added removed moved or resized; 1 net rerouted; VDD drop 2.54 mV
drc_extra_4,drc with extra rules,,,,,81,,,release 1.2 GDS at 5c00ed5's content: no Slt.c.TM2; 81 Pad.dR (recommended; pending); 863 rules; 6224 s beside other runs
release_1_2,release run,0.264,,0.051,,81,789928,32939,clean clone of 5c00ed5 with --release: releases 1.0 1.1 1.2 SIGNOFF PASS with the manifests' sums; extra decks on release 1.2: 81 Pad.dR only (pending) in 5964 s; current density worst 0.222; 8268 s
gates_skew_0_3,routed report,-0.057,,0.076,,,,,first layout with 133 clock gates at a tree skew bound of 0.3 ns: gated branches skewed apart; 2365 hold cells (900 register to register and 954 between scan neighbours); IRQ output at 0.00 ns with the status registers 1.0 ns early
gates_skew_0_15,routed report,0.250,,0.096,,,,,skew bound 0.15 ns and status registers 1.5 ns early: register spread 0.138 ns at the clock tree stage
release_2_0_record,signoff --record,0.270,,0.089,0,0,757846,28761,release 2.0 at 4a275de's content: SIGNOFF OPEN on the mutant draw alone (25 of 30); core 22.66 mW of 63.53 mW; 1088 hold cells and 462 delay cells; register spread 0.201 ns
drc_extra_2_0_dev,drc with extra rules,,,,,0,,,release 2.0 GDS of the final RTL before the bond pad pin label: 863 rules; no marker; no Slt.c.TM2 and no Pad.dR; 7696 s beside three other runs
releases_rebuild,make releases,0.264,,0.051,,81,,,clean clone of 0d32c96 (a first try at ea2a900 exported with git archive and stopped: release 1.1's patched copy found no git files): releases 1.0 1.1 1.2 rebuilt from e224e1c in build/releases; SIGNOFF PASS for all three under --release; every hand-off manifest equal (16 sums each); 1.2 extra decks 81 Pad.dR only (pending there); 10800 s beside other runs
release_2_0,signoff --release,0.270,,0.089,0,0,757846,28761,clean clone of 4a275de: SIGNOFF FAIL on the mutant draw alone (25 of 30); every other check and every own check passed; extra decks 863 rules and no marker in 6796 s; core 22.66 mW; hand-off read-back 336 passed after 30e4e36; 7321 s
corner_power_2_0,power and ir at slow and fast,,,,,,,,release 2.0 layout of 4a275de's content in the working tree: core 18.76 mW slow and 27.96 mW fast; drop 2.08 and 2.55 mV on VSS; current density in each corner's own analysis worst 0.148 of the limit (fast VSS); about 9 minutes for both
release_2_0_rerun,signoff --release,0.270,,0.089,0,0,757846,28761,clean clone of 8504c38 with an empty HOME: same routed DEF and netlist as release_2_0 (b5714678 and 866adf9d); SIGNOFF FAIL on the mutant draw alone (25 of 30); every own check passed with the routed reset simulation and its bad copy and per-corner current density (worst 0.148); extra decks 863 rules and no marker in 6117 s; 6545 s
release_2_1_record,signoff --record,0.373,,0.085,0,0,762356,28656,release 2.1 on the workspace layout of dff5d31's content (RTL of 757af1e): SIGNOFF OPEN on the mutant draw alone (25 of 30); core 21.79 mW of 62.65 mW; register spread 0.169 ns; 741 hold cells of which 423 delay cells; 1261 s
flex_switching_4,flex switching,,,,,,,,release 2.1 pad table and board-level margins (0.46 and 0.58 ns) on the workspace layout of 16ef4a0: every margin positive up to 3 nH; least 0.305 ns setup and 0.607 ns hold
release_2_1,signoff --release,0.373,,0.085,0,0,762356,28656,clean clone of 6d88cd8 with an empty HOME: same routed DEF and netlist as release_2_1_record (eacc95a4 and 99c0e852); SIGNOFF FAIL on the mutant draw alone (25 of 30); record passed; all 11 own checks passed; extra decks 863 rules and no marker in 6349 s; hand-off read-back 336 passed, 16 sums equal to the workspace; 6842 s
release_2_2_record,signoff --record,0.257,,0.089,0,0,755297,28792,release 2.2 on the workspace layout of 79c1117's content (RTL of e830ed0): SIGNOFF OPEN on the mutant draw alone (25 of 30); core 22.27 mW of 63.14 mW; register spread 0.146 ns; 1017 hold cells of which 474 delay cells; 1183 s
flex_switching_5,flex switching,,,,,,,,release 2.2 pad table and board-level margins (0.26 and 0.50 ns) on the workspace layout of ad32ee0: every margin positive up to 3 nH; least 0.101 ns setup and 0.527 ns hold
release_2_2,signoff --release,0.257,,0.089,0,0,755297,28792,clean clone of ad32ee0 with an empty HOME: same routed DEF and netlist as release_2_2_record (f0ac92a0 and 8ed70257); SIGNOFF FAIL on the mutant draw alone (25 of 30); record passed; all 11 own checks passed; extra decks 863 rules and no marker in 6170 s; hand-off read-back 336 passed; 16 sums equal to the workspace; 6627 s
one_lane_ci,ci,,,,,,,,"fresh clone of d0915c2 with an empty HOME: make ci passed in 135 s; one-lane 12 of 12 runs pass in Verilator and in the simulator; one-lane-bad (correction_lanes.sv:589 inverted, one lane) fails 12 of 12 runs"
