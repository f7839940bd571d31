run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
2026-12-22-scratch-flow-checks,2026-12-22,scratch,6_place,-76.0,-3349.4,5.1,,,1982.6,0a2d876,scratch partition and SDC; fatal checks seen failing on damaged inputs
2026-12-22-spc_parser-place,2026-12-22,spc_parser,6_place,-31.3,-40.6,8.1,,,5533.8,2d15882,LANES 6; setup func slow; hold worst mode and corner; ideal clocks; flow files uncommitted
2026-12-22-spc_top-place,2026-12-22,spc_top,6_place,-183.8,-8006.7,6.8,,,4453.6,2d15882,setup func/bist/tap slow; shift met; ideal clocks; flow files uncommitted
2026-12-22-spc_parser-route,2026-12-22,spc_parser,final,-1.7,-1.7,-8.9,0,0,5819.5,c57ce76,func slow setup and hold after extraction; fast hold -4.5; working-tree RTL; separate build root
2026-12-22-placement-closure,2026-12-22,spc_parser,6_place,-4.3,-5.4,4.9,,,,7633fae,setup worst functional mode slow; hold fast; ideal clocks
2026-12-22-placement-closure,2026-12-22,spc_parser,6_place,-11.0,-11.0,5.3,,,,7acd354,registered partition reset; ideal clocks
2026-12-22-placement-closure,2026-12-22,spc_top,6_place,-119.7,-5720.4,7.0,,,,7633fae,setup func/bist/tap slow; ideal clocks
2026-12-22-placement-closure,2026-12-22,spc_parser,6_place,4.0,0.0,4.4,,,5524.7,5d45729,every mode met at placement; ideal clocks
2026-12-22-placement-closure,2026-12-22,spc_top,6_place,2.9,0.0,5.1,,,4396.4,5d45729,against placed partition views; every mode met at placement; ideal clocks
2026-12-22-spc_parser-route,2026-12-22,spc_parser,9_eco,1.3,0.0,0.0,,0,5839.5,c57ce76,ECO on 8_route extracted in a scratch folder; func slow setup and fast hold; not in the delivered GDS
2026-12-22-spc_top-route,2026-12-22,spc_top,7_cts,-616.6,-281514.0,4.4,863,,4893.3,c57ce76,flow SDC after the tree; routed partition views; overflow from a 3-iteration probe; global route did not finish; no GDS
2026-12-22-spc_top-route,2026-12-22,spc_top,7_cts,-233.3,-27509.6,-21.7,,,4642.8,5d45729,flow SDC after the tree's repair; global route stopped without an answer; no GDS
2026-12-22-spc_parser-route,2026-12-22,spc_parser,final,2.9,0.0,-15.0,0,0,5828.6,5d45729,flow report after extraction; separate build root; no ECO
2026-12-22-spc_parser-signoff,2026-12-22,spc_parser,signoff,2.9,0.0,-12.9,0,0,5734.4,5d45729,whole signoff run; open: slack (hold) clocks electrical ir record
2026-12-22-spc_parser-signoff,2026-12-22,spc_parser,signoff,6.0,0.0,3.7,0,0,5748.8,c8b5f7d,whole signoff run after the ECO round; open: clocks electrical(port buffers) ir record
2026-12-22-top-floorplan-fix,2026-12-22,spc_top,7_cts,-17.4,-307.8,4.8,,,4677.4,14c2052,scratch top on partition views after its tree; flow SDC; partitions on a clock branch of their own
2026-12-22-top-floorplan-fix,2026-12-22,spc_top,8_route,-231.4,,-1.6,0,0,4789.8,14c2052,scratch top; worst u_parser0/rst_n from the west-edge pin; not extracted
2026-12-22-top-floorplan-fix,2026-12-22,spc_parser,7_cts,-16.9,-201.6,-3.0,,,5945.1,14c2052,stock repair_clock_nets; spread east pins; worst from test_mode
2026-12-22-top-floorplan-fix,2026-12-22,spc_parser,7_cts,-29.5,-928.2,-7.9,,,5822.7,14c2052,repair_clock_nets at 50 um; worst from test_mode
2026-12-22-top-floorplan-fix,2026-12-22,spc_parser,9_eco,,,,,,,14c2052,ECO failed: incremental global route GRT-0116 with stale parasitics of the earlier layout
2026-12-22-top-floorplan-fix,2026-12-22,spc_parser,9_eco,,,,,,,14c2052,ECO stopped: extraction inside the ECO session dropped the router's patches (539235 violations at 30%)
2026-12-23-spc_parser-eco-corners,2026-12-23,spc_parser,signoff,-5.0,,-6.6,0,0,5741.4,85d78dd,clean build root; whole signoff run; ECO with both corners; hold misses from stream and register ports
2026-12-23-spc_parser-eco-corners,2026-12-23,spc_parser,signoff,-2.2,,,0,0,,4a6842b,split-5: ECO split by corner with 5 ps setup margin; slack electrical clocks only
2026-12-23-spc_parser-eco-corners,2026-12-23,spc_parser,signoff,7.2,0.0,0.7,0,0,5745.2,4a6842b,split-15: whole signoff run; SIGNOFF PASS once the open-item rows were removed and figures recorded
2026-12-23-spc_top-signoff,2026-12-23,spc_top,final,-26.2,-672.5,-23.7,0,0,,85d78dd,first: flow timing per mode and corner; shift hold -137.3 ps at SS between clock domains
2026-12-23-spc_top-signoff,2026-12-23,spc_top,final,-39.7,-65.8,-21.7,0,0,,83636c7,balanced: trees delayed to meet clk; hold buffers on an SRAM write enable cost setup
2026-12-23-spc_top-signoff,2026-12-23,spc_top,signoff,-10.1,-16.2,-22.5,0,0,4580.3,a2b4d18,eco-2: whole signoff run; open: slack clocks electrical ir crossings
2026-12-23-spc_top-signoff,2026-12-23,spc_top,final,-29.4,,-12.7,0,0,,9da9602,eco-3: buffers beside endpoints ahead of the hold repair; taken out again
2026-12-23-spc_parser-closure,2026-12-23,spc_parser,final,-126.2,,-19.3,0,0,,e228de7,f1: flow mode with test_mode free; ECO hold -19.3 ps at FF after extraction; no fix-up stage
2026-12-23-spc_parser-closure,2026-12-23,spc_parser,signoff,15.3,0.0,5.0,0,0,5861.0,513dd2f,r1: fix-up stage after the ECO; whole signoff run with --record: SIGNOFF PASS; utilization 57.3% against 55 to 57
2026-12-23-spc_top-closure,2026-12-23,spc_top,8_route,-95.3,,-3.9,0,0,5011.7,513dd2f,r1: keep-out and grid halo 1 um; routed clean against the r1 partition views; ECO not finished
2026-12-23-spc_top-closure,2026-12-23,spc_top,7_cts,-73.9,-2035.1,4.8,,,4803.8,513dd2f,tB: keep-out and grid halo 2 um with a 9.5 um bank channel; stopped in the incremental global route
2026-12-23-spc_parser-closure,2026-12-23,spc_parser,signoff,15.3,0.0,5.0,0,0,5861.0,9123bf0,m1: r1 build in the project's home; whole signoff run with --record, lock, rebuilt and faults: SIGNOFF PASS
2026-12-23-spc_top-closure,2026-12-23,spc_top,signoff,-28.3,-156.9,2.8,0,0,4831.9,1bdf320,m1: r1 top finished in the project's home (ECO and fix-up route every signal net); whole signoff run with --record: SIGNOFF FAIL (slack, clocks, electrical, ir open; gatesim, crossings, rebuilt fixed and passed with --only)
2026-12-23-b1-release,2026-12-23,spc_parser,signoff,15.3,0.0,5.0,0,0,5861.0,e8dd27c,b1: both levels from an empty folder at one commit; partition views byte-identical to views/; signoff --release SIGNOFF PASS
2026-12-23-b1-release,2026-12-23,spc_top,9_eco_setup,20.2,,2.1,,,,e8dd27c,b1: top at the same commit; kept BIST request flops; ECO routing stopped at 23 violations after 51 iterations (100 um wire limit added 1407 buffers)
2026-12-23-b1-release,2026-12-23,spc_top,final,-452.8,-11757.4,2.2,,0,,1aacdc8,b2: continuation of b1's routed top; ECO at 125 um (e25fbd9) converged in routing; fix-up and final timing at 1aacdc8; worst paths through ECO wire buffers in the strip east of the partitions
2026-12-24-c1-channel-blockage,2026-12-24,spc_top,8_route,-1153.0,-114155.4,-1219.1,0,,,1df780e,c1: hard placement blockage and cut rows in the channel along half A; placement +1.4 ps; stopped in the route stage's repair (clock leaves of u_intake's port registers across the channel; 1059.7 ps on one leaf net); blockage removed in 1dfe1cd
2026-12-24-v2-port-fence,2026-12-24,spc_top,final,-464.0,-5923.7,-0.8,0,0,5039.0,c694c1c,v2: channel along half A blocked and 436 port registers fenced east of half A; route clean; final -464.0 ps at SS (csr broadcast to u_parser0 and u_parser1 detours); hold -0.8 ps in shift at FF
2026-12-24-v2-port-fence,2026-12-24,spc_parser,final,-126.3,-2753.8,5.0,0,0,5955.2,c694c1c,p2: partition from an empty folder at the same commit; views byte-identical to views/ (flow-mode figures)
2026-12-24-v3-port-fence-alone,2026-12-24,spc_top,final,8.7,0.0,3.8,0,0,,14d30ca,v3: port fence alone (channel open to buffers); ECO routed with 0 violations; final timing meets setup and hold in every mode (make final-timing-spc_top)
2026-12-24-w1-w2-view-transition,2026-12-24,spc_parser,final,15.3,0.0,5.0,0,0,5955.2,250a294,w1: partition from an empty folder on a new machine; views byte-identical to p3's; sign-off --record SIGNOFF PASS (30 passed)
2026-12-24-w1-w2-view-transition,2026-12-24,spc_top,final,19.9,0.0,4.0,0,0,4785.6,250a294,w1: top from an empty folder; fix-up slew mend (30 buffers); final timing through the one-value views; flat timing setup -25.3 ps (reset_held_n to u_parser0/rst_n)
2026-12-24-w3-derated-views,2026-12-24,spc_parser,final,15.3,0.0,5.0,0,0,5955.2,ce4943e,w3: w1's partition rebuilt from routing on with byte-identical databases and views; views' checks timed with the partition's derates (224ca25); sign-off --record SIGNOFF PASS (30 passed)
2026-12-24-w3-derated-views,2026-12-24,spc_top,final,15.8,0.0,4.6,0,0,4790.1,ce4943e,w3: top from synthesis with a reset flop beside each partition; route mend (1 net); clock ECO on u_parser0 and u_parser3; flat timing PASS (setup +16.6 ps; hold +1.0 ps at FF); sign-off 30 passed and levels failed on the re-streamed partition GDS
2026-12-25-c11-clean-rebuild,2026-12-25,spc_parser,final,15.3,0.0,5.0,0,0,5955.2,a9f84f9,c11: partition from an empty folder at one commit with the top; netlist and views byte-identical to views/; sign-off --record SIGNOFF PASS (30 passed)
2026-12-25-c11-clean-rebuild,2026-12-25,spc_top,final,18.7,0.0,7.2,0,0,4803.5,a9f84f9,c11: top from an empty folder at one commit; fix-up hold margin 10 ps (341 delay buffers); clock ECO on u_parser0 and u_parser3; flat timing PASS (setup +16.6 ps; hold +4.9 ps at FF); sign-off SIGNOFF OPEN (30 passed; ir tool: row)
2026-12-25-c12-scan-leaf-order,2026-12-25,spc_parser,final,16.6,0.0,3.8,0,0,5835.9,cdd2d78,c12: partition from an empty folder; chains walked by clock leaf after the tree (hold buffers 2645 to 981); utilization 56.1%; routing did not repeat the first build's; sign-off --record SIGNOFF PASS (30 passed)
2026-12-25-c12-scan-leaf-order,2026-12-25,spc_top,final,20.6,0.0,4.4,0,0,4774.4,cdd2d78,c12 first top: built against the first partition build's views; flat timing PASS (hold +3.8 ps at FF); sign-off stopped after macros failed on the partition LEF's obstruction edge
2026-12-25-c12-scan-leaf-order,2026-12-25,spc_top,final,9.9,0.0,1.3,0,0,4767.7,e3dd6fc,c13: top from floorplan against c12's partition views; mirroring in the tree stage; clock ECO measured (u_parser0 and u_parser3); flat timing PASS (setup +9.9 ps; hold +1.3 ps at FF); sign-off SIGNOFF OPEN (30 passed; ir tool: row)
2026-12-25-c14-setup-guard,2026-12-25,spc_top,final,14.2,0.0,7.1,0,0,4768.2,f7b66e3,c14: c13's top from its fix-up stage; setup guard read in the modes (kept 1 endpoint, c13 5); fix-up repeated byte-identically; flat timing PASS (setup +14.2 ps; hold +3.8 ps at FF inside u_parser1); sign-off SIGNOFF OPEN (30 passed; ir tool: row)
2026-12-25-c15-clean-build,2026-12-25,spc_parser,final,17.1,0.0,4.9,0,0,5835.4,08c04cd,c15a: partition from an empty folder at 7 threads; chain weight 0; fix-up without buffering after RSZ-0074; port skew 40.0 ps; sign-off --record SIGNOFF PASS (30 passed)
2026-12-25-c15-clean-build,2026-12-25,spc_parser,final,14.9,0.0,5.0,0,0,5828.4,cadcf1a,c15b: as c15a with chain weight 5; hold buffers 745 against 848; a chain ended on a late register of a long leaf; sign-off SIGNOFF FAIL on port skew (50.1 ps); rebuilt from an empty folder (c15r) byte-identical to the final database
2026-12-25-c15-clean-build,2026-12-25,spc_top,final,21.5,0.0,2.7,0,0,4756.0,414350d,c15: top from an empty folder against c15a's views at 7 threads; clock ECO on u_parser0 and u_parser3; flat timing PASS (setup +17.1 ps; hold +2.7 ps at FF); sign-off --record SIGNOFF OPEN (30 passed; ir tool: row)
2026-12-26-c16-rebuild,2026-12-26,spc_parser,final,16.0,0.0,3.9,0,0,5835.8,39e83d4,c16: main built again from an empty folder at 7 threads; identical to c15a through the clock tree and different from the route on (four routes from one tree database gave four databases); views differ from the committed ones; no sign-off run
2026-12-26-c16-rebuild,2026-12-26,spc_top,final,21.5,0.0,2.7,0,0,4756.0,39e83d4,c16: main built again from an empty folder at 7 threads against the committed views; every database byte-identical to c15's; no sign-off run (c15's stands); release 1.3 runs on c15's folder: top SIGNOFF FAIL on the ir tool: row alone (31 passed)
2026-12-26-c16-rebuild,2026-12-26,spc_parser,final,22.0,0.0,3.0,0,0,5835.3,e57a715,c16s1 and c16s2: partition from c16's clock tree database with the routed stages at one thread and the router at 7; the two builds byte-identical to the final database; views not committed; no sign-off run
2026-12-26-c17-main-build,2026-12-26,spc_parser,final,22.0,0.0,3.0,0,0,5835.3,aa79eb0,c16s1 signed off: views committed (aa79eb0); sign-off --record SIGNOFF PASS (30 passed); view-compare PASS at SS TT FF (worst check 2.57 ps); check-floorplan 56.1%
2026-12-26-c17-main-build,2026-12-26,spc_top,final,20.6,0.0,6.0,0,0,4761.7,aa79eb0,c17: top from an empty folder against c16s1's views with the routed stages at one thread and the router at 7; flat timing PASS (setup +20.6 ps; hold +3.0 ps at FF inside u_parser0); sign-off --record at a713459 SIGNOFF OPEN (30 passed; ir tool: row)
2026-12-26-c17-main-build,2026-12-26,spc_top,final,20.6,0.0,6.0,0,0,4761.7,aa79eb0,c17r: second top build in a fresh clone from an empty top folder; every database byte-identical to c17's; no sign-off run
2026-12-26-c17-main-build,2026-12-26,spc_top,final,8.0,0.0,4.7,0,0,4803.9,77e2d4a,c17m: c17 from its ECO database with the fix-up's hold margin at 15 ps (830 delay buffers against 251); hold +11.1 ps in func and +4.7 ps in shift at FF; setup -12.6 ps against c17; not taken; no sign-off run
2026-12-26-c18-repairs,2026-12-26,spc_parser,9_eco_post,-11.4,,4.5,0,0,5861.2,de65e9b,c18 partition with the RTL repairs of 996a447: first fix-up stopped on DRT-1231 (SE pin of an untouched net); second (fix-up routes every net) ended at -11.4 ps at SS on u_merger.desc_data[244]
2026-12-26-c18-repairs,2026-12-26,spc_parser,final,13.1,0.0,3.5,0,0,5861.4,2fef92a,c18 partition: fix-up repair margin 40 ps; views at 219571d; view-compare PASS; check-floorplan 56.4%; sign-off --record SIGNOFF FAIL on clocks alone (port skew 48.74 ps against 47.05 ps; 29 passed)
2026-12-26-c18-repairs,2026-12-26,spc_top,9_eco_setup,-45.3,,4.1,0,0,4829.8,219571d,c18 top against c18's views: flow-mode setup -87.2 ps at the tree and -45.3 ps after the ECO's setup step, both on test_mode paths that no sign-off mode times; still in the ECO round when the run was recorded
2026-12-27-c19-main-build,2026-12-27,spc_parser,final,36.0,0.0,-0.5,0,0,5849.9,b132b50,c19 partition at the RTL of a72531d: first fix-up read +4.4 ps of hold in its own two-corner timing and -0.5 ps at FF in func (s_axis_tlast to u_writer.current_lane[4]); not used
2026-12-27-c19-main-build,2026-12-27,spc_parser,final,39.1,0.0,4.1,0,0,5852.7,58924eb,c19 partition: fix-up gives port paths the ECO's extra hold margin; views at ba1f8ae; view-compare PASS; check-floorplan 56.3%; sign-off --record at ee416fd SIGNOFF PASS (30 passed; port skew 34.28 ps)
2026-12-27-c19-main-build,2026-12-27,spc_top,final,16.9,0.0,6.6,0,0,4944.7,219571d,c18 top against c18's views restarted from its ECO database and finished: fix-up 356 delay buffers; clock ECO one BUFx4 a partition pin; flow mode -2.6 ps on test_mode paths; no sign-off run (replaced by c19)
2026-12-27-c19-main-build,2026-12-27,spc_top,9_eco_clock,-1.7,-1.9,7.3,0,0,4964.0,ba1f8ae,c19 top against c19's views after fix-up (432 delay buffers) and clock ECO: func setup at SS -1.7 ps on u_dialog_table.s6_sequence[1] to g_bank[0] addr_in[5] behind a fix-up delay buffer
2026-12-27-c19-main-build,2026-12-27,spc_top,final,18.7,0.0,-11.0,0,0,4964.0,d8e048a,c19 top: Vt ECO swapped the four delay buffers on bank 0's addresses to SLVT; flow's two-corner hold read +7.3 ps and final hold at FF -11.0 ps (s6_row_a[2] to addr_in[2]); not used
2026-12-27-c19-main-build,2026-12-27,spc_top,final,16.9,0.0,7.3,0,0,4964.0,f6c2e10,c19 top: Vt ECO with delay buffers and the last three cells ahead of each macro input held (7 cells swapped); every mode; views at e1395da; flat timing PASS; sign-off at e1395da failed lvs (23 nets open around the swapped cells, wires kept)
2026-12-27-c19-main-build,2026-12-27,spc_top,final,13.0,0.0,7.3,0,0,4964.0,f525452,c19 top: Vt ECO routes the 23 nets of the swapped cells again (no router violation); sign-off parasitics PASS; scan stitch fails crossings (pending)
2026-12-27-c20-table-age,2026-12-27,spc_top,6_place,0.0,0.0,5.7,,,,6bbc6bc,c20 top (two-pass age scrub) placed against c19's views; first RTL of 6f4ef34 placed at -28.2 ps on the scrub's bank write enable
2026-12-27-c20-table-age,2026-12-27,spc_top,final,-21.9,-57.2,8.4,0,0,5364.1,6bbc6bc,c20 top after fix-up (434 delay buffers); clock ECO and Vt ECO (3 swaps): s7_steps_a[16..19] from bank 1 read data at -21.9 ps; whole sign-off at fd4915b stopped after lvs PASS (design failed on 13 bench runs)
2026-12-27-c20-table-age,2026-12-27,spc_top,final,5.4,0.0,-3.4,0,0,5364.2,5db79ab,c20 top after the skew ECO (one RVT BUFx2 stage for s7_steps_a[16..19] and sequence_number[42]); hold at FF -3.4 ps on the scan path s7_scale_a[2] to s7_steps_a[16]/SI
2026-12-27-c21-scan-hold,2026-12-27,spc_top,final,5.8,0.0,8.4,0,0,5364.6,d9b087b,c21 top: c20's Vt-ECO database with the skew ECO again, scan inputs of the delayed registers given the same stages as their clocks (5 RVT BUFx2); whole sign-off at 9ba1b9c: 29 passed, failed ir (single-node partitions, 3.77%) and slack (only the stale hold row)
