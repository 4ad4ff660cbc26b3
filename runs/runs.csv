run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,commit,notes
lane-place-00,lane,place,-60.8,-331,,,,5531,37.6,31000,f8b0761,125 x 250 first outline; middle strip between the pairs holds no rows
lane-place-c112,lane,place,-234.9,-12521,,38,,5346,99.4,29694,f8b0761,112 x 230 with 18 um channels; channel rows under 14 um dropped by the tap step
lane-place-d109,lane,place,-83.8,-591,,52,,5512,52.0,31176,f8b0761,109.2 x 232 with 20 um channels; global route WNS -166.6
lane-place-f107,lane,place,-92.6,-1565,,42,,5510,57.8,31178,f8b0761,107.2 x 226 with 19 um channels; expander to history address paths fail
lane-place-g109fp,lane,place,-93.6,-1036,,39,,5501,51.9,31072,f8b0761,109.2 x 232 with synthesis reading the floorplan; not kept
lane-place-01,lane,place,-36.8,-442,,51,,5512,55.2,31244,f8b0761,109.2 x 226 with 20 um channels and pair backs together; global route WNS -86.0; SLVT 9.1%
top-place-00,top,place,-605.8,-307033,,,,,,42087,882c8ca,550 x 366.7 first placement; core reset and read beats cross the die in one cycle
top-place-01,top,place,-624.1,-131432,,,,,,48220,882c8ca,reset copies and staging registers; clk_fab +67.5; worst inside the top -405.5; WNS set by lane 3 scan outputs
top-place-02,top,place,-383.9,-18286,,,,,,46856,882c8ca,write pins under the page buffers and setup repair at placement; pins alone gave -680.7 / -224261
top-place-03,top,place,-346.6,-3079,,,,9051,27.2,66300,882c8ca,514 x 342.7 for the 109.2 x 226 lane; clk_fab +26.7; worst inside the top -5.3; rest is lane reset pins and func-mode scan outputs
lane-cts-00,lane,cts,5.0,0,15.0,,,6034,,38405,80d0cb2,first tree with SRAM clock pins on register leaves and chains stitched before the tree; 6428 hold buffers (8.4% of cell area)
lane-cts-01,lane,cts,12.9,0,15.0,,,5710,,33947,80d0cb2,chains restitched by leaf in tree order and SRAM clocks on leaf buffers of their own; 2093 hold buffers (3.0%); tree skew 19.7 ps
lane-route-01,lane,route,-17.3,-17,13.1,96,6,5825,,35171,80d0cb2,router extraction; M4 spacing at history bank seams; head bank clock edge 197 ps on a shared leaf
lane-route-02,lane,eco,-330.8,,,1,0,5733,,34271,80d0cb2,sign-off; shift-mode hold round broke functional setup at u_regs.entry_data; before it shift hold missed by 75.7 ps at FF
lane-route-03,lane,final,20.6,0,13.5,1,0,5816,55.3,34932,80d0cb2,sign-off slack electrical clocks placement macros grid routing pass; flow SDC keeps hold between the clocks; 3073 hold buffers (4.45%); SLVT 14.9%
lane-route-04,lane,final,-5.9,-5.9,14.5,0,0,,,,80d0cb2,reset synchronizers at their pins; core reset paths into register data through the scan bypass declared false; sign-off setup misses from the head1 read to resolve_tested
lane-route-05,lane,final,19.0,0,14.5,0,0,5811,55.6,34910,80d0cb2,head banks clocked one tree level early (-35 ps); history SRAM straps at 1.35 um and lane M5 straps at 2.7 um (drop 0.38%); reset port buffers kept; every lane group but gatesim passes alone
top-place-04,top,place,-163.9,-505,,,,8819,,58141,2852b06,routed lane views of lane-route-03; lanes first on the scan chains; M7 over the strip SRAMs joins M6 to M8; inside the top -1.7; rest is lane reset pins
top-cts-01,top,cts,-11.8,-20,15.0,,,9326,,62842,2852b06,latches in front of lanes clocked from the lane pin; BUFx4 at lane clk_core pins; insertion 451-473 ps; 4269 hold buffers (3.6%); SLVT 8.1%
top-route-01,top,route,,,,653,24,,,,2852b06,lane global-route settings; M6 over the middle page buffers
top-route-02,top,route,,,,0,42693,,,,2852b06,M2 M4 M6 at full capacity; detailed route did not close
top-route-03,top,route,,,,2,26338,,,,2852b06,M4 M6 full and M2 0.05; detailed route did not close
top-route-04,top,route,,,,653,62,,,,2852b06,lane settings again; ECO extraction refuses the shorts
signoff-lane-1,lane,signoff,19.0,0,14.5,0,0,5811,55.6,34910,c7785ce,lane-route-05 rebuilt from a clean checkout; whole sign-off run passes
top-route-05a,top,route,-19.6,-167,,4,4,,,,5ff2882,560 x 373.3 um; routes with 4 spacing violations at the seam of the middle page buffers; lane ECO settings broke the routed ECO
top-route-05b,top,eco,-17.8,-133,,26,0,,,,5ff2882,gap between middle page buffers; lane clock pins balanced by buffer chains; clk_fab 6 buffers at its root; hold-only ECO; sign-off slack -17.8 ps
signoff-top-1,top,signoff,0,0,13.5,1,0,11210,,,5ff2882,first whole top run: ir 12.8%/13.3%; 52 slew pins; crossings and structure unlisted; setup hold drc lvs pass
lane-route-06,lane,signoff,38.8,0,14.5,0,0,5885,55.6,35462,7524d05,25 fF on ring and scan outputs; ECO setup margin 40 ps and hold 5 ps; sign-off passes (earlier margins -2.4 and -7.4 ps on the decode loop)
top-route-06a,top,eco,-76.3,-5312,,13,0,,,,78f5981,M7 across the core; clk_core pin among the handshakes; lane 3 clock pin at 264 ps
top-route-06b,top,final,0,0,13.1,1,0,11561,,85263,7524d05,clk_core pin in the middle of the south edge; lane pins 176-219 ps; routed setup met
signoff-top,top,signoff,0,0,13.1,1,0,11561,,85263,7524d05,whole top run: ir 9.28%/10.16% at lane centres; 6 slew pins; exceptions match no path; equiv and rtl pass alone with the committed configuration
lane-route-07,lane,final,21.8,0,14.5,0,0,5848,55.7,34934,328e846,50 fF on ring and scan outputs: BUFx5 and BUFx6f drivers; placement moved with them
top-route-07,top,final,-0.5,-0.5,,,0,,,86461,5fae750,2 um M8 and M9 straps at 6.25 um; lane M7 at 2.7 um; scan false paths by endpoint; ECO repairs the failing paths in two rounds; flow's own extraction
signoff-lane-2,lane,signoff,21.8,0,14.5,0,0,5848,55.7,34934,328e846,lane-route-07 rebuilt from a clean folder; whole sign-off run passes
signoff-top-2,top,signoff,-4.2,-5.0,9.5,,0,11688,,86461,5fae750,whole top run: 27 checks pass incl. ir 1.72%/2.25% and exceptions; setup -4.2 ps on two src_ready endpoints; 9 slew pins open
lane-route-08,lane,final,36.6,0,13.1,0,0,,66.1,34175,765e8ba,102.2 x 226 um with 16.5 um channels and 12.4 um rows tapped at both ends; decode loop +46.7 ps; flow's own extraction
lane-route-09,lane,final,36.6,0,14.4,0,0,,66.1,34944,ddcb8ce,decode loop gates moved to the table's pin edge: loop +72.2 ps within 15.3 um; flow's own extraction
signoff-lane-3,lane,signoff,40.6,0,14.3,0,0,5840,66.1,34944,ddcb8ce,lane-route-09: every check passes but record (figures of the 109.2 um lane); ir 0.42%/0.39%; die 23097 of 23400 um2
lane-cts-02,lane,final,19.9,0,13.6,,,,,,0f94b0c,SRAM clock chains hung by arrival; undeclared SRAMs within 9.4 ps of the mean register; head banks -44.7/-46.0 ps; sign-off slack and electrical only
top-cts-02,top,final,0,0,4.6,,,,,85109,0f94b0c,SRAM chains by arrival; lane clk_ring pins 50-67 ps after clk_core; flat shift hold +4.4 ps; two SRAMs at +17.7/+21.7 ps; m_axi_arready port buffer lost; sign-off slack and electrical only
top-route-08,top,final,0,0,13.1,,0,11621,,85294,1ae7e5b,staging units held in front of their SRAMs in global placement; nets over 120 um buffered by length before the tree; ECO sizes slew-limited drivers and keeps slew buffers only where setup allows; slack and electrical pass at sign-off (worst slew 316 ps)
top-route-09,lane,final,43.6,0,14.2,,,5900,,34396,38f1cef,scan exceptions by mode; hold buffers 2293 (3.25%); partial sign-off slack at SS and FF
top-route-09,top,final,,,,,,11258,,,f70a1a7,shift waives scan D and synchronizer inputs; clk_fab root delay removed; hold buffers 6157 (4.30%); flat timing met in both modes
signoff-lane-4,lane,signoff,22.9,0,10.5,0,0,5762,66.1,34030,1b1b45a,clean checkout with make signoff: every check passes; M5 straps at 1.35 um (ir 0.32%/0.34%; 0.514% on VSS at 2.7 um); die 23097 of 23400 um2
signoff-top-3,top,signoff,34.5,0,11.7,,0,11430,,,1b1b45a,clean checkout with make signoff: setup and hold met; electrical fails on 14 slew pins at SS and the m_axi_arready port buffer; ir 2.11%/1.89%; report.json lost to a full disk, drc not reported
lane-route-10,lane,signoff,21.9,0,13.6,0,0,5868.6,,34020,d0483e8,ring and scan output buffers beside the east pins (BUFx6f; east pins in the lowest 20 um); SRAM clock pins trimmed in the ECO from extracted wires (worst undeclared offset +6.6 ps); whole sign-off run passes
top-route-10,top,final,0,0,12.3,,,,,,f6f266b+,working tree on the lane of lane-route-10: lane ring nets no longer over the slew limit; lost port buffers put back (m_axi_arready); slew 1 pin over at SS (354 ps on a 236 um detour); slack and electrical only
top-route-11,top,final,0,0,12.3,,,,,,d0483e8,ECO reads long routed wires for slew and routes detoured nets again (five nets of 211-301 um back to 88-95 um); slew repair in the third round; slack and electrical pass
signoff-lane-5,lane,signoff,21.9,0,13.6,0,0,5768.7,66.0,34020,3228ab1,clean checkout with make signoff --record: SIGNOFF PASS; own checks met (SRAM offsets within 6.6 ps or declared; hold buffers 2.43%)
signoff-top-4,top,signoff,0,0,12.3,0,0,11352.6,,80561,3228ab1,clean checkout with make signoff --record: SIGNOFF PASS (setup 0 where lockup latches behind scan_in borrow; +34.6 ps without); own checks met but clk_ring skew across the hierarchy 141.8 ps (120)
release-lane-1,lane,release,21.9,0,13.6,0,0,5768.7,66.0,34020,9ccb157,signoff run --release on the build of signoff-lane-5: SIGNOFF PASS, record compared
release-top-1,top,release,0,0,12.3,0,0,11352.6,,80561,3507fb0,signoff run --release on the build of signoff-top-4: SIGNOFF PASS, record compared
top-cts-03,top,final,0,0,12.6,,,,,,dfbefa2,three BUFx4 at the clk_ring port: clk_ring skew across the hierarchy 88.7 ps; every clock check met; trial from the placement of release 1.0
signoff-top-5,top,signoff,0,0,10.8,0,0,11356.3,,80583,94a0e2f,whole sign-off of the top-cts-03 layout (clk_ring root delay): SIGNOFF PASS with record compared; own clock checks met (clk_ring across the hierarchy 88.7 ps); flat timing met
signoff-lane-6,lane,signoff,21.9,0,13.6,0,0,5768.7,66.0,34020,a7bface,clean checkout with make signoff --record: SIGNOFF PASS; the same lane as signoff-lane-5 (the flow repeats exactly); own checks met
signoff-top-6,top,signoff,0,0,10.8,0,0,11356.3,,80583,a7bface,clean checkout with make signoff --record: SIGNOFF PASS (setup 0 where lockup latches behind scan_in borrow; +20.4 ps without); every own check met (clk_ring across the hierarchy 88.7 ps; flat shift hold with all 46746 SI pins checked)
release-lane-2,lane,release,21.9,0,13.6,0,0,5768.7,66.0,34020,77a6ca8,signoff run --release on the build of signoff-lane-6: SIGNOFF PASS, record compared
release-top-2,top,release,0,0,10.8,0,0,11356.3,,80583,77a6ca8,signoff run --release on the build of signoff-top-6: SIGNOFF PASS, record compared; worst path touching no lockup latch +20.4 ps
eco1-top-01,top,eco,-589.6,,,,0,,,,7b41c75,functional ECO 1 trials 1 to 7: new cones copied whole (89 cells; 69 removed); setup -589.6 to -72.3 ps at SS through reused weak drivers and four-gate cones; 3342 nets rerouted in trial 1
eco1-top-02,top,eco,-50.3,,,,0,,,,7b41c75,trials 8 to 11: old logic kept and the tag joined by one AO21 a register; equivalence refused 20 registers until matches were checked on two more vector sets; setup -248.7 to -50.3 ps at SS
eco1-top-03,top,eco,0,0,10.8,,0,11364.8,,80678,90122d7,trial 12: new cells SLVT; 95 cells added and none moved resized or removed; sign-off slack electrical equiv and frozen pass; 1527 nets rerouted against the goal of 300
signoff-lane-7,lane,signoff,21.9,0,13.6,0,0,5768.7,66.0,34020,90122d7,clean checkout with make signoff --record (release 1.2 build): SIGNOFF PASS; the lane of release 1.1 figure for figure; run again in a fresh folder after a leftover run of an earlier start wrote into its own
signoff-top-eco1-1,top,signoff,0,0,10.8,0,0,11364.8,,80678,90122d7,clean checkout with make signoff --record (release 1.2 build) after signoff-lane-7: SIGNOFF OPEN with every check passing and the ECO goal nets_rerouted (1527 against 300) pending; +20.4 ps on the worst path touching no lockup latch; every own check met (drop split 2.43%/2.22%)
signoff-lane-8,lane,signoff,21.9,0,13.6,0,0,5768.7,66.0,34020,257b596,release 1.2 build: clean checkout with make signoff --record: SIGNOFF PASS; figures and DEF equal to signoff-lane-7 and to release 1.1's lane
signoff-top-eco1-2,top,signoff,0,0,10.8,0,0,11364.8,,80678,257b596,release 1.2 build after signoff-lane-8: SIGNOFF OPEN with every check passing and the ECO goal nets_rerouted (1527 against 300) pending; ECO top DEF and netlist equal to those of signoff-top-eco1-1; every own check met
release-lane-3,lane,release,21.9,0,13.6,0,0,5768.7,66.0,34020,cbeeec7,signoff run --release on the build of signoff-lane-8: SIGNOFF PASS, record compared
release-top-eco1-1,top,release,0,0,10.8,0,0,11364.8,,80678,cbeeec7,signoff run --release on the build of signoff-top-eco1-2: SIGNOFF FAIL on the ECO goal nets_rerouted alone (1527 against 300; open in signoff/pending); record compared; the other 30 checks pass
eco1-top-04,top,eco,0,0,11.0,,0,11364.8,,80678,f57f916,fourth attempt at the rerouting goal on the release 1.2 build's lane and frozen top: new cells moved to free places with no other net's M1/M2 wire over them (62 of 95) within 6 um and +2 um of wire; changed and freed nets routed with every other wire held; 229 nets rerouted; flat timing met (no wire bound: -11.1 ps; 2 um radius: routing did not close)
signoff-top-eco1-3,top,signoff,0,0,11.0,0,0,11364.8,,80678,f57f916,whole run on the eco1-top-04 layout: every check and goal passes (nets_rerouted 229 of 300); SIGNOFF FAIL only because signoff/pending still listed the goal (row removed); +21.9 ps on the worst path touching no lockup latch; every own check met
signoff-top-eco1-4,top,signoff,0,0,11.0,0,0,11364.8,,80678,5113b3f,second whole run on the eco1-top-04 layout with the pending row removed: SIGNOFF PASS (31 passed; nets_rerouted 229 of 300)
eco1-top-05,top,eco,0,0,,,0,11364.8,,80678,23df08c,the ECO routing keeps the clock tree's non-default spacing (held NDR wires widened; violations among fixed shapes alone set aside) and new cells avoid clock wires; trial on the release 1.2 build's lane and frozen top: no clock net rerouted; clknet_0_clk_core coupling 5.6 fF (eco1-top-04: 14.9 fF); clk_core insertion 514.6 ps and skew across the hierarchy 70.4 ps; flat timing met; +28.6 ps setup through the new cells at SS
signoff-lane-9,lane,signoff,21.9,0,13.6,0,0,5768.7,66.0,34020,23df08c,release 1.2.1 build: clean checkout with make signoff --record: SIGNOFF PASS; lane DEF equal to release 1.2's; record unchanged for the lane
signoff-top-eco1-5,top,signoff,0,0,10.8,0,0,11364.8,,80678,23df08c,release 1.2.1 build after signoff-lane-9: SIGNOFF PASS (30 passed; nets_rerouted 232 of 300); ECO DEF and netlist equal to the eco1-top-05 trial's; +20.4 ps on the worst path touching no lockup latch; record: wire length 1190069 um and power 651.928 mW
release-lane-4,lane,release,21.9,0,13.6,0,0,5768.7,66.0,34020,fdc618c,signoff run --release on the build of signoff-lane-9: SIGNOFF PASS, record compared (17 minutes)
release-top-eco1-2,top,release,0,0,10.8,0,0,11364.8,,80678,fdc618c,signoff run --release on the build of signoff-top-eco1-5: SIGNOFF PASS (31 passed; nets_rerouted 232 of 300), record compared (50 minutes); release 1.2.1
lane-route-11,lane,signoff,28.0,0,13.8,0,0,5724.4,,34463,d2f592d,new RTL (registered reset copies; header tag in the RTL) laid out afresh from a clean checkout; whole sign-off without record: crossings entries out of date (fixed in 3fdf6ac: 9 of 9 on this build) and record of the old lane; every other check and all 25 own checks pass
top-route-12,top,final,-17.8,-34.7,-4.2,,,,,,d2f592d,first top of the new RTL; timing groups only: chain 1 into the lanes timed against clk_core (lane stitching moved clk_ring flops to chain 0 alone); 20 hold buffers on a clk_fab lockup latch to clk_core SI link broke the 740 ps bound by 7.6 ps; scan_in hold -4.2 ps; slew 495 ps on a 250 um net
top-route-13,top,final,0,0,13.3,,,,,,d1df20a,false path into lane scan inputs by capture clock; no layout hold padding from lockup latches across clocks (hold buffers 8925 to 7876); timing groups pass (electrical 13 of 13; slack 45 of 45; clocks 22 of 22)
signoff-lane-10,lane,signoff,28.0,0,13.8,0,0,5724.4,65.8,34463,d1df20a,clean checkout with make signoff --record (139 min in all): SIGNOFF PASS (28 passed); lane DEF equal to lane-route-11's; every own check passes (25 targets; equivalence; scan shift; reset check; probe of words taken in a core reset)
signoff-top-7,top,signoff,0,0,13.3,0,0,11906.8,,85010,d1df20a,same make signoff after signoff-lane-10: SIGNOFF PASS (29 passed); top DEF equal to top-route-13's; every own check passes (clk_core skew across the hierarchy 83.8 ps; clk_ring 97.0 ps; flat timing 14 of 14; drop 2.43%/2.22% together); hand-off check 21 of 24 and offset table refused (lane shift reference register)
handoff-01,lane,handoff,,,13.8,,,,,,e7be50e,hand-off views of the layouts of signoff-lane-10 and signoff-top-7 with the clock gates' views as at sign-off: lane shift reference registers equal the sign-off's at SS TT and FF; make handoff-check 24 of 24 (21 before); make offset-table accepts the layouts
lane-route-12,lane,final,21.3,0,13.6,,,5774.4,65.9,,9a623e3,RTL with the reset crossings (bridge words without reset; ring stop toggles cleared by a ring reset only); trial flow of both levels in 20 min; final database equal to signoff-lane-11's
signoff-lane-11,lane,signoff,21.3,0,13.6,0,0,5774.4,65.9,,c4aa35b,clean checkout with make signoff --record: SIGNOFF PASS (28 passed); own checks pass but lane_sram_offsets (history banks h0_b2 and h1_b2 at +16.2 and +16.5 ps against 15 undeclared)
signoff-top-8,top,signoff,0,0,,,,11361.6,,,c4aa35b,same make signoff after signoff-lane-11: FAIL electrical (7 pins over slew; scan_mode branch on an INVxp33 at 584 ps at SS that the ECO's timer read as 0 under case analysis); stopped after the failure was known
top-route-14,top,final,0,0,10.7,,,,,,9f1da2f,ECO reads and repairs slews with scan_mode released: the INVxp33 made INVx1 (598.1 to 209.5 ps in the ECO's timer); final database equal to signoff-top-9's
signoff-top-9,top,signoff,0,0,10.0,0,0,11361.6,,,9f1da2f,top ECO and final stages again on the checkout of signoff-lane-11 with 9f1da2f: SIGNOFF PASS (29 passed); own checks pass; hierarchy skew clk_core 76.2 ps and clk_ring 63.1 ps; hand-off check 24 of 24; offset table written (2 lane rows failing as above)
signoff-lane-12,lane,signoff,21.3,0,13.6,0,0,5774.4,65.9,,6422943,the lane of signoff-lane-11 signed off with the head's lane bench (ring run holding code selection off the encode table): SIGNOFF PASS (28 passed); mutants 27 of 30 and 19 of 20 (the selection-count mutant caught); record equal to signoff-lane-11's
lane-route-13,lane,final,25.6,0,13.9,,,,,,a64c043,ECO and final stages again from the routed database of signoff-lane-11 with the trim resizing feed tree buffers: four upsized (clkbuf_5_11/12/16/19); undeclared lane SRAMs within 7.4 ps of the mean register and head banks at -30.4/-38.0 ps (router extraction); slack from the ECO report
top-cts-04,top,final,0,0,,,,,,,3af6ad8,three root buffers as before; top from the placement of signoff-top-10 with the paired clk_ring pins hung again in up to three passes: lanes clk_ring pins 212.8/248.8/241.7/288.4 ps (clk_core 211-216); clk_ring across the hierarchy 124.9 ps on the router extraction (153.1 before); lane 3 no earlier from the port
top-cts-05,top,final,0,0,13.9,,,,,,3af6ad8,as top-cts-04 with four BUFx4 in the clk_ring root delay: clk_ring across the hierarchy 101.4 ps, clk_core 43.5 ps (router extraction); ECO setup 0 where the lockup latches borrow and hold +13.9 ps
signoff-lane-13,lane,signoff,24.3,0,13.6,0,0,5738.3,65.9,,a64c043,clean checkout with make signoff --record: SIGNOFF PASS (28 passed); final DEF equal to lane-route-13's; lane own checks pass (undeclared SRAMs within 7.3 ps; head banks -30.4/-37.9 ps declared; clk_core skew 33.9 ps)
signoff-top-10,top,signoff,0,0,13.0,0,0,11558.7,,,a64c043,same make signoff after signoff-lane-13: SIGNOFF PASS (29 passed); own checks pass but hierarchy_skew (clk_ring 153.1 ps against 120: lanes' ring pins 61 to 121 ps after their clk_core pins once later chains loaded the root delay); flat timing 14 of 14; hand-off check 24 of 24
signoff-top-11,top,signoff,0,0,13.7,0,0,11339.3,,,3af6ad8,top tree to final again from signoff-top-10's placement (the build of top-cts-05): SIGNOFF PASS (29 passed); clk_ring across the hierarchy 101.4 ps; flat timing misses shift FF hold by 3.2 ps inside lane 0 (clk_ring pin 4 ps before clk_core; ring reg_write into a clock gate enable)
top-route-15,top,final,0,0,14.0,,,,,,6425b06,top ECO and final from signoff-top-11's routed database with the paired clock pins trimmed: lane 0 clk_ring 207.4 to 222.1 ps against 226.0 (lags +11.3 to +68.9 ps after routing); flat timing 14 of 14 (shift FF hold +4.8 ps); clk_ring across the hierarchy 101.4 ps; DEF equal on a second run with the shared resize loop
signoff-top-12,top,signoff,0,0,13.7,0,0,11339.3,,,6425b06,top ECO and final again from signoff-top-11's routed database (the build of top-route-15) on the checkout of signoff-lane-13: SIGNOFF PASS (29 passed); every own check passes (clk_ring across the hierarchy 101.4 ps; flat timing 14 of 14 with shift FF hold +4.8 ps); hand-off check 24 of 24; offset table 30 rows none failing
signoff-lane-14,lane,signoff,24.3,0,13.6,0,0,5738.3,65.9,,e641a3e,clean checkout with make signoff --record in one piece with signoff-top-13: SIGNOFF PASS (28 passed); recorded figures equal to signoff-lane-13's; lane own checks pass
signoff-top-13,top,signoff,0,0,13.7,0,0,11339.3,,,e641a3e,same make signoff after signoff-lane-14: SIGNOFF PASS (29 passed); recorded figures equal to signoff-top-12's; gatesim 22 of 22 with the bench's reads of the top's registers across a core reset; every own check passes (119 ok; flat timing 14 of 14)
