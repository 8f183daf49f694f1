run,level,stage,date,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
emp_slice_r01,emp_slice,pdn,2026-12-20T14:45Z,c72d552-dirty,,,,,,2833.4,20761,synthesis 20761 cells; core on the die edge left each SRAM channel's lowest VSS rail unconnected (emp_slice_r01_supply.rst)
emp_slice_r02,emp_slice,global_place,2026-12-20T14:46Z,c72d552-dirty,0.0028,0.0000,-0.0034,,,3732.0,21705,core 2.16 um above the die edge; end strips blocked; ideal clock; detailed placement not run
emp_slice_r03,emp_slice,global_place,2026-12-20T14:53Z,c72d552-dirty,-0.0733,-4.2767,0.0150,,,3737.8,21776,new RTL (synthesis 20820 cells); detailed placement stopped at DPL-0033 on end caps in the blocked strips after repair reached +0.0087 (emp_slice_r03_rows.rst)
emp_slice_r04,emp_slice,detail_place,2026-12-20T14:59Z,c72d552-dirty,0.0158,0.0000,0.0153,,,3703.7,21826,rows under 5 um dropped; utilization 52.00%; first LEF and Liberty views
emp_slice_r05,emp_slice,global_place,2026-12-20T15:08Z,c72d552-dirty,,,,,,,,landing checks: first runs failed on the checks' own faults; figures not kept (emp_slice_r05_ci.rst)
emp_slice_r07,emp_slice,detail_place,2026-12-20T15:16Z,c72d552-dirty,0.0062,0.0000,0.0102,,,3705.4,21840,SDC and budgets fixed after the early run (emp_slice_r06_early.rst); early verdict PARTIAL; global placement -0.0683 before repair
emp_slice_r08,emp_slice,detail_place,2026-12-20T15:30Z,c72d552-dirty,0.0062,0.0000,0.0102,0,,3705.4,21840,clean rebuild with stage times (emp_slice_r08_place.rst); shift WNS 7.6906 ns; scratch global route 0 overflow; floorplan check pass and fail (emp_slice_r08_check.rst)
emp_top_r01,emp_top,synth,2026-12-20T16:43Z,25e38a1-dirty,,,,,,2467.2,17602,first synthesis 17527 cells at 14:44; 4834 flops; cells by unit and early run PARTIAL with nothing failed (emp_top_r01_synth.rst)
emp_top_r02,emp_top,detail_place,2026-12-20T15:10Z,2c52497-dirty,-0.1937,-4.2454,-0.0113,,,3596.6,30018,stub slice views; channel rows on the die edge lost their VSS vias (PSM-0069) and were dropped; every miss on a scan port (emp_top_r02_floorplan.rst)
emp_top_r03,emp_top,detail_place,2026-12-20T15:38Z,2c52497-dirty,0.0102,0.0000,-0.0116,0,,3486.4,29928,first slice views; no guides; core control beside slice 0 and lane middles near the slices; scratch global route -0.0818 on scan ports
emp_top_r04,emp_top,detail_place,2026-12-20T15:50Z,1119694-dirty,0.0046,0.0000,-0.0134,,,3620.1,30620,core control guided to the centre; a region kept to legalization failed (DPL-0036 and check_placement); scratch global route: longest lane +0.0112
emp_top_r05,emp_top,detail_place,2026-12-20T16:51Z,25e38a1-dirty,0.0610,0.0000,-0.0137,0,,3695.4,31939,lane and core control guides; 10 core chains of 452 to 453 flops and one of 299; shift WNS 0.6216; scratch global route -0.0868 on the slice reset (emp_top_r05_place.rst)
emp_top_r06,emp_top,detail_place,2026-12-20T17:17Z,b58bf68-dirty,0.0542,0.0000,-0.0138,0,,3699.7,31958,reset registers at their loads (RTL b58bf68); scratch global route worst +0.0005 on the write bus to slice 3; early run on the placed database PARTIAL (emp_top_r06_reset.rst)
emp_top_r07,emp_top,detail_place,2026-12-20T18:09Z,310b583-dirty,0.0664,0.0000,-0.0123,,,3766.6,32089,routed slice views (clock pin 7.1 fF and 221.6 ps); M9 straps under each rail's bumps; slices on the M5 tracks (channels 8.064 um); floorplan check pass and fail (emp_top_r07_views.rst)
emp_top_r08,emp_top,cts,2026-12-20T18:17Z,310b583-dirty,0.0036,0.0000,0.0185,,,4522.4,40911,core tree built out to 480 ps (flops 471 to 532 ps; register files 478 to 546 ps; slice registers 466 to 468 ps); 5982 hold buffers (emp_top_r08_cts.rst)
emp_top_r09,emp_top,global_route,2026-12-20T18:25Z,310b583-dirty,,,,,,,,DRT-0073 on every slice pin (abstract obstructs the pin band); abstract copy with the band open and top blockages (emp_top_r09_pin_access.rst)
emp_slice_r09,emp_slice,cts,2026-12-20T16:20Z,1119694-dirty,0.0031,0.0000,0.0129,,,4092.8,29667,clock tree balanced to 212.6-244.7 ps from the pin on the placement estimate (late/1.05 figure); SRAM taps on the nearest leaf; 2928 hold buffers (emp_slice_r09_cts.rst)
emp_slice_r10,emp_slice,global_route,2026-12-20T16:57Z,1119694-dirty,-0.0050,-0.0686,0.0151,0,,4420.4,33971,hold repair on global routes crashed (DRT-0073); hold on the placement estimate at 25 ps; SDC read after parasitics (emp_slice_r10_global_route.rst)
emp_slice_r11,emp_slice,final,2026-12-20T17:29Z,1119694-dirty,0.0056,0.0000,0.0018,0,0,4420.4,33971,first routed slice; signoff FAIL: SRAM clocks behind an entry clock gate (equiv) 215 ports without buffer bench model missing; sinks 193.5-224.8 ps from the pin (emp_slice_r11_first_route.rst)
emp_top_r10,emp_top,global_route,2026-12-20T18:56Z,3845258-dirty,-0.0211,-0.2118,-0.0078,0,,4715.3,43050,abstract copy from run r09; 12.4% of resources used; repair stopped twice on RSZ-0025 (utilization limit) and now runs without one; 1870 hold buffers (emp_top_r10_route.rst)
emp_top_r11,emp_top,detail_route,2026-12-20T19:50Z,3845258-dirty,,,,,,,,first iteration 8841 violations in 19.6 min (M2 shorts and end-of-line); 119 violations at 60% of the second; stopped at the deadline with no database written (emp_top_r10_route.rst)
emp_slice_r12,emp_slice,final,2026-12-20T21:30Z,3845258-dirty,0.0021,0.0000,0.0138,0,0,4452.8,34361,port buffers; SRAM taps on free leaves; pin band; ECO root BUFx12f: sinks 211.9-253.0 ps from the pin; signoff FAIL on VSS drop 2.55% (top row rail on the die edge) and design.json macros (emp_slice_r12_eco.rst)
emp_slice_r13,emp_slice,final,2026-12-20T23:56Z,161e63f,0.0040,0.0000,0.0145,0,0,4338.9,34388,top row removed: static drop 0.29% VDD 0.34% VSS; ECO retried after DRT-1231 on a pin it had not touched; signoff FAIL on slew (60 loads of a 108-pin net laid again by the retry) (emp_slice_r13_top_row.rst)
emp_top_r12,emp_top,global_route,2026-12-20T23:52Z,ff66b1d,-0.0185,-0.5523,-0.0117,0,,4691.6,43504,leaves balanced at CTS and on global routes: leaf means 502-535 ps (5-95%: 509-526) against 483-540 before; slice pins 265-317 ps; input budgets counted from a reference register picked before routing (emp_top_r12_clock.rst)
emp_slice_r14,emp_slice,final,2026-12-21T01:06Z,ff66b1d,0.0040,0.0000,0.0145,0,0,4338.9,34388,retry keeps neighbours' nets over 16 pins; same 60 slew misses to the fourth digit so the retry was not their cause; signoff FAIL on slew alone (emp_slice_r13_top_row.rst)
emp_slice_r15,emp_slice,final,2026-12-21T02:14Z,21882cf,0.0026,0.0000,0.0144,0,0,4339.4,34389,ECO repairs slew on the extraction (1 buffer on the 108-pin net); SIGNOFF PASS 27 checks; static drop 0.29% VDD 0.34% VSS; scan shift 12 x 405 passes (emp_slice_r15_signoff.rst)
emp_top_r12,emp_top,final,2026-12-21T02:50Z,ccd94e8,0.0000,0.0000,-0.0005,0,0,4753.5,44326,ECO retried once after DRT-1231; signoff FAIL on crossings (scan inputs to slices) slew (60 pins) port buffers (17) hold (-0.5 ps and -0.7 ps) and mgmt_clk pin slew; power and ir stopped on the power entry for fakeram_256x128; drc lvs routing grid levels pass; scan shift 59 chains pass; flat timing FAIL (skew 113.1 ps) (emp_top_r12_clock.rst)
emp_top_r13,emp_top,eco,2026-12-21T07:13Z,fb21119,-0.0049,-0.0049,-0.0141,0,0,4890.4,45751,ECO round 1 from the routed database of r12 on slice views r15: 18 inputs buffered; 25 slow clock pins on 6 leaves moved to buffers of their own; the cells' 320 ps slew limit on the whole design (1323 buffers in 815 nets); 897 hold buffers; 3718 nets routed again without a retry; an earlier try was lost when its script was edited while it ran (emp_top_r13_eco.rst)
emp_top_r13,emp_top,final,2026-12-21T07:52Z,82a781d,0.0004,0.0000,0.0039,0,0,4909.4,45959,ECO round 2 on the extraction of round 1: 195 slew buffers and 11 hold buffers; 443 nets routed again; signoff FAIL on slew at 2 pins (0.3219 and 0.3213 ns); slack clocks crossings drc lvs grid and port buffers pass; power and ir stopped on the power entry for fakeram_256x128; flat timing FAIL (setup -18.1 ps at SS; skew 81.4 ps and insertion 575.5 ps within limits); scan shift 59 chains pass (emp_top_r13_eco.rst)
emp_top_r13,emp_top,eco,2026-12-21T10:53Z,eb10ee4,0.0024,0.0000,-0.0053,0,0,4910.2,45968,ECO round 3 on round 2's extraction: 34 nets over the slew limit less 15% got 7 buffers (the resizer times the nets it changes with no wire); 54 nets rerouted; the two slow pins stayed (0.3213 and 0.3207 ns) and the reroute left a hold miss of -5.3 ps at FF on a scan path (emp_top_r13_eco.rst)
emp_top_r13,emp_top,final,2026-12-21T12:00Z,b002385,0.0045,0.0000,0.0065,0,0,4912.2,45986,ECO round 4 on round 3's extraction: 16 nets over 288 ps split halfway to their slow loads; 2 hold buffers; 74 nets rerouted; own one-corner check: setup +4.5 ps SS and hold +6.5 ps FF with no slew over 320 ps (emp_top_r13_eco.rst)
emp_top_r14,emp_top,cts,2026-12-21T11:30Z,df16562,0.0063,0.0000,0.0062,,,4193.6,36930,new grid (M5 and M6 at 5.4 um; M7 and M8 at 12.5 um); slice pin buffers at the tree; hold repaired to 8 ps: 3732 hold buffers against r12's 40704 cells at this stage (emp_top_r14_clock.rst)
emp_top_r14,emp_top,global_route,2026-12-21T11:45Z,df16562,-0.0316,-0.2188,-0.0199,0,,4313.7,38196,full global routes after repair and around every trunk and chain move: no trunk net on M2; slice pins 249.6 to 295.9 ps from the port; core flops at 554.2 ps; stage port registers 548.7 to 557.0 ps by stage (emp_top_r14_clock.rst)
emp_top_r14,emp_top,detail_route,2026-12-21T12:30Z,df16562,,,,,0,,,detailed route at 8 threads to 0 violations; on the extraction the slice pins came out 301.1 and 302.9 ps (west) and 258.9 and 260.5 ps (east) and the core at 510.2 ps (emp_top_r14_clock.rst)
emp_slice_r16,emp_slice,final,2026-12-21T14:48Z,a18e174,0.0026,0.0000,0.0144,0,0,4339.4,34389,release run from a clean clone (make signoff): SIGNOFF PASS 27 checks on the new limits; every figure equal to run r15's (emp_top_r15_release.rst)
emp_top_r15,emp_top,detail_route,2026-12-21T15:44Z,a18e174,,,,0,0,,38196,release run: equal to run r14 through detailed route; on the extraction slice pins 301.1 302.9 258.9 260.5 ps and core 510.1 ps (emp_top_r15_release.rst)
emp_top_r15,emp_top,eco,2026-12-21T16:36Z,a18e174,-0.0710,-0.9674,-0.0202,0,0,4719.9,42608,ECO round 1 (figures on its extraction): 739 slow nets split and 2518 repair and 1118 hold buffers; 7018 nets routed again in 51 min; links ahead of the pin buffers had the trunk's east end routed again (slice 2 pin 258.9 to 331.9 ps) (emp_top_r15_release.rst)
emp_top_r15,emp_top,eco2,2026-12-21T17:18Z,a18e174,-0.0114,-0.0207,-0.0115,0,0,4741.2,42772,ECO round 2 (figures from a final stage on its database outside the release run): slice pins 327.1 to 332.1 ps; top flops 536.6 to 625.4 ps nominal at SS (emp_top_r15_release.rst)
emp_top_r15,emp_top,final,2026-12-21T18:04Z,a18e174,-0.0243,-0.0856,-0.0169,0,0,4748.4,42807,release run after ECO round 3 (one more core link; 30 hold buffers; 260 nets routed again): top flops 560.9 to 670.7 ps nominal at SS against a window ending at 571 ps; top build 13561 s (emp_top_r15_release.rst)
emp_top_r16,emp_top,global_route,2026-12-21T20:12Z,051143b,-0.0277,-0.1514,-0.0088,0,,4331.9,38281,clock nets on M5 to M7 (trunk all on M6 after two trials with region adjustments failed); slice pins 269.7 271.9 256.4 246.4 ps on routes (emp_top_r16_clock.rst)
emp_top_r16,emp_top,eco,2026-12-21T21:26Z,051143b,-0.0441,-0.1173,-0.0392,0,0,,38281,ECO round 1 (figures before the round on its extraction): slice pins 282.8 285.9 267.6 247.8 ps; 2847 repair and 786 hold buffers; 6203 nets routed again (emp_top_r16_clock.rst)
emp_top_r16,emp_top,eco2,2026-12-21T21:54Z,051143b,-0.0473,-0.3010,-0.0109,0,0,4659.5,41947,ECO round 2 (figures before the round): slice pins 260.1 258.9 258.2 283.9 ps; links could only be added and brought all to 284 ps (emp_top_r16_clock.rst)
emp_top_r16,emp_top,final,2026-12-21T22:26Z,49cd232,0.0019,0.0000,-0.0030,0,0,4674.1,42098,third round with links taken off (core chain 6 to 5): every sink 488.0 to 545.9 ps nominal at SS; sign-off FAIL on one hold path (-3.0 ps FF) and 8 clock pins' slew; flat FAIL setup -38.1 ps SS; insertion 598.7 ps and skew 79.9 ps in the flat run (emp_top_r16_clock.rst)
emp_top_r17,emp_top,global_route,2026-12-22T01:26Z,b174b3c,-0.0675,-1.3797,-0.0317,0,,4322.7,38017,flow asks 50 ps more setup margin at the slice clock pins (figures include it); grid halo 0.81 um; ECO hold margin 15 ps; slice r16 views (emp_top_r17_views.rst)
emp_top_r17,emp_top,eco,2026-12-22T02:49Z,b174b3c,-0.0822,-0.4843,-0.0473,0,0,4322.7,38017,ECO round 1 (figures before the round on its extraction): 2845 repair and 2481 hold buffers; 9238 nets routed again (emp_top_r17_views.rst)
emp_top_r17,emp_top,eco2,2026-12-22T03:25Z,b174b3c,-0.1271,-5.3959,0.0133,0,0,4773.0,43389,ECO round 2 (figures before the round): setup 70 to 130 ps worse than round 1 had left it on its own timing (emp_top_r17_views.rst)
emp_top_r17,emp_top,final,2026-12-22T04:00Z,b174b3c,-0.0129,-0.0346,0.0119,0,0,4583.2,43631,"sign-off FAIL: setup -12.9 ps at SS on stage3_rsp_ready to u_port3.u_output (3 endpoints); hold and every clock item pass; IR open (tool); flat: no boundary path below 0, insertion 630.6 ps at the late derate (emp_top_r17_views.rst)"
emp_top_r18,emp_top,global_route,2026-12-22T01:51Z,ef24f64,-0.0522,-1.4322,-0.0147,0,,4855.9,40443,slice views with OCV and a 160 ps input slew limit; no flow margin; ECO hold margin 15 ps (emp_top_r17_views.rst)
emp_top_r18,emp_top,eco,2026-12-22T04:40Z,ef24f64,-0.0369,-0.9846,-0.0281,0,0,4855.9,40443,ECO round 1 (figures before the round) after two DRT-1231 retries; round 2 read -71.6 ps before and -5.1 ps after its repair and was killed by the kernel for memory in its detailed route (emp_top_r17_views.rst)
emp_top_r18,emp_top,eco3,2026-12-22T06:55Z,ef24f64,-0.0072,,0.0199,0,,,,ECO round 3 (figures before the round; after its repair -3.1 ps and hold +15.0 ps); stopped by hand in its detailed route for memory (emp_top_r19_budgets.rst)
emp_top_r19,emp_top,eco,2026-12-22T07:40Z,9114047,-0.0369,,-0.0595,0,,,,budget views of the slice outputs; ECO round 1 (figures before the round; after its repair +2.1 ps and hold +8.0 ps); lost with the machine in its DRT-1231 retry (emp_top_r19_budgets.rst)
emp_top_r20,emp_top,global_route,2026-12-22,064b76b-dirty,-0.0574,,-0.0061,0,,,,split clock trunk (committed as 48da610); slice pins 224 to 249 ps at global route against 254 to 326 ps in r18; lost with the machine before its detailed route (emp_top_r19_budgets.rst)
emp_slice_r17,emp_slice,final,2026-12-22T10:46Z,48da610,-0.0004,-0.0004,0.0138,0,0,4503.2,35023,release run; sign-off FAIL: setup -0.45 ps at SS on u_bank1.entry_request_key[18] to u_result.rsp_action[31] (1 of 10833 endpoints); ECO repaired to 3 ps and its reroute took 3.4 ps (release_r21.rst)
emp_slice_r18,emp_slice,final,2026-12-22T14:34Z,48da610-dirty,0.0002,0.0,0.0138,0,0,4503.7,35025,r17's routed database with the ECO's setup margin at 8 ps; sign-off PASS (28 items) with setup +2.37 ps at SS and hold +13.6 ps (release_r21.rst)
emp_top_r21,emp_top,final,2026-12-22T13:50Z,48da610,0.0019,0.0,0.0029,0,0,5391.6,46667,"release run on slice r17; sign-off FAIL on a stale pending row and on levels (the slice failed), every slack item passes (setup +1.9 ps SS, hold +2.9 ps FF), IR open (tool); flat: 0 of 5120 boundary paths over budget, insertion 511.4 to 586.2 ps, skew 74.8 ps (release_r21.rst)"
emp_slice_r19,emp_slice,final,2026-12-22T17:29Z,6604589,0.0002,0.0,0.0138,0,0,4503.7,35025,"release run; same routed database as r17 and ECO as r18 (8 ps margin); sign-off PASS (28 items) with setup +2.37 ps at SS and hold +13.6 ps, also with --release (release_r22.rst)"
emp_top_r22,emp_top,final,2026-12-22T21:08Z,6604589,-0.0145,-0.0145,0.0104,0,0,5338.8,45710,"release run on slice r19; sign-off FAIL on one slack item: setup -14.5 ps at SS on u_core_ctl.wr_data[221] to u_slice3/wr_data[221] timed on the slice's view; IR open (tool); flat PASS in all four sessions with 0 boundary paths over budget; insertion 507.0 to 596.6 ps, skew 89.6 ps (release_r22.rst)"
checks_r04,emp_top,final,2026-12-22T23:56Z,6d28237,0.0141,0.0,0.0104,,,,,signoff run on the top database of run emp_top r22 with slice views of r19 written with setup tables over the input transition; slack passes (setup +14.1 ps at SS on u_slice3/wr_data[221]; r22: -14.5 ps); levels and record fail as the folder holds no slice run; IR open (tool); no layout changed (checks_r04_view_tables.rst)
emp_slice_r20,emp_slice,final,2026-12-23T00:22Z,1ca78f4,0.0002,0.0,0.0138,0,0,4503.7,35025,release run (clean clone of 6d28237 moved to 1ca78f4 before sign-off); same figures as r19; sign-off PASS and --release PASS (28 items; record 19 of 19); views with setup tables over the input transition (release_r23.rst)
emp_top_r23,emp_top,eco,2026-12-23T02:04Z,1ca78f4,,,,0,,,,release run on slice r20; global route -45.1 ps setup SS and -27.5 ps hold FF with no overflow (r22: -71.6/-22.7); the first ECO round stopped on DRT-1231 in three attempts (a new scan pin each time); no top figures (release_r23.rst)
checks_r05,emp_top,eco,2026-12-23T02:48Z,0e25ba8-dirty,,,,,0,,,first ECO round on r23's routed database with the nets around every changed cell rerouted: passed at the first attempt (16668 nets; 0 violations); repair setup +7.9 ps and hold +8.0 ps (checks_r05_eco_access.rst)
checks_r06,emp_top,final,2026-12-23T07:27Z,4e820d0,-0.0010,-0.0010,0.0105,,0,,45438,third ECO round of the top run again on the second round of r23's continuation (not a release run): with SDFHx2 to x4 allowed in the setup repair the round reached +8.0 ps (was -3.3) and the final stage -4.0 ps (was -8.3); with the last round keeping the clock links as well it started at -3.2 ps (not -32.5) and the final stage read -1.0 ps on u_slice3/wr_data[137] (5.0 ps launch clock and 4.3 ps wire from the reroute); hold +24.3 ps SS and +10.5 ps FF (checks_r06_last_round.rst)
emp_slice_r21,emp_slice,final,2026-12-23T05:27Z,4e820d0,0.0002,0.0,0.0138,0,0,4503.7,35025,release run (clean clone of 4073e64 moved to 873fa86 and 4e820d0 before the top's ECO); slice build 3329 s; --release PASS (28 items; record 19 of 19) with the figures of r19 and r20 (release_r24.rst)
emp_top_r24,emp_top,eco,2026-12-23T08:25Z,4e820d0,,,,0,,,,release run on slice r21; global route as r23; ECO 1 +7.9/+8.0 ps passed detailed routing at the first attempt; ECO 2 +2.2 ps; ECO 3 started at +0.7 ps with the links kept and repaired to +8.1 ps; lost with its machine in ECO 3's detailed routing (release_r24.rst)
emp_slice_r22,emp_slice,final,2026-12-23T11:00Z,3efefd5,0.0002,0.0,0.0138,0,0,4503.7,35025,release run (clean clone of 9582285 moved to 3efefd5 before the top's global placement); slice build 6172 s on a 2.0 GHz machine; --release PASS (28 items; record 19 of 19) with the figures of r19 (release_r25.rst)
emp_top_r25,emp_top,final,2026-12-23T19:18Z,3efefd5,0.0057,0.0,0.0114,0,0,5397.7,47153,"release run on slice r22 (ECO 2's second attempt run by hand with the flow's command); sign-off OPEN: every check passes but ir (tool), all 42 slack items (setup +5.7 ps SS, hold +11.4 ps FF); flat: three sessions PASS, func SS timed out in the make step and failed on a rerun with clk insertion 625.1 ps and skew 116.7 ps (late gated branch u_lane_p1_s1.request_clk), setup +4.5 ps and 0 of 5,120 boundary paths over budget; top --release stopped twice by a memory guard (release_r25.rst)"
emp_slice_r23,emp_slice,final,2026-12-23T21:53Z,2cc5f47,0.0002,0.0,0.0138,0,0,4503.7,35025,development build with the procedures merged into flow/common: the same placement and tree databases byte for byte and the same Liberty views and abstract as a clone of b48917b built beside it; every final figure of r22 (emp_top_r26_clock.rst)
emp_top_r26,emp_top,final,2026-12-24T00:48Z,aefa962,0.0028,0.0,0.0024,0,0,5288.0,45453,"development run, not a release run: stages through the route extraction from a clone of b48917b, ECO rounds to sign-off at aefa962 on slice r23; the first two ECO rounds took 54 and 16 late leaf delay links off; final top flops 474.9 to 542.4 ps nominal at SS (r25: 468.2 to 571.2 ps); two global-route trials not kept (emp_top_r26_clock.rst)"
emp_slice_r24,emp_slice,final,2026-12-24T10:40Z,dc9c2d0,-0.0037,-0.0048,0.0111,,,4503.3,35027,"clean clone, make slice-views: final database and views, no GDS (the views target does not build it); flow timing setup -3.7 ps at SS where r23 read +0.2 ps on the same inputs; GDS built later; sign-off at 6222662 FAIL on setup/func/SS -3.94 ps (rst_n to _34581_/D, 2 of 10,833 endpoints), every other check passes, power 57.66 mW (emp_top_r27_handshake.rst)"
emp_top_r27,emp_top,final,2026-12-24T13:16Z,740e63f,0.0118,0.0,0.0127,,,5269.0,45934,"first layout with the hold-off of withdrawn core requests (4b2367a), on slice r24; ECO rounds took 4 and 0 leaf links off; final stage setup +11.8 ps SS, hold +20.6 ps SS and +12.7 ps FF; GDS stopped on the missing slice GDS; own drop check with slices at 57.66 mW on its placement 2.289% VDD, 1.918% VSS; sign-off, flat timing and the routed drop check not run (emp_top_r27_handshake.rst)"
emp_slice_r25,emp_slice,final,2026-12-24T19:16Z,4cc02fc,-0.0007,-0.0007,0.0110,,,4503.1,35027,"clean clone on run r24's build folder; first ECO round again (same database), then the new sizing round eco2 resized 4 cells (-3.7 ps to +7.1 ps on its estimate, 12 nets rerouted); flow timing -0.7 ps at SS; sign-off SIGNOFF PASS, also with --release: setup +0.26 ps SS, hold +10.5 ps FF, 57.66 mW (emp_top_r28_signoff.rst)"
emp_top_r28,emp_top,final,2026-12-24T21:24Z,4cc02fc,-0.0543,-0.4325,0.0129,,,5267.6,45924,"run r27's stages through detailed route; ECO rounds, final, GDS and views again on slice r25's views in make signoff; rounds repaired to +2.1, +3.2 and +9.5 ps (RSZ-0062); final -54.3 ps SS behind clone28921 of the last round (net26734 reaches it after 75.3 ps of wire); sign-off slack fails setup/func/SS -54.8 ps on 9 of 12,482 endpoints, every other ended check passes, ir not ended at close; flat timing fails func SS on that setup alone, clock limits met (508.8 to 588.6 ps, skew 79.8 ps); own drop 2.295% VDD, 1.919% VSS (emp_top_r28_signoff.rst)"
emp_top_r29,emp_top,final,2026-12-24T23:27Z,5c55437,0.0074,0.0,0.0131,,,5268.1,45928,"run r28 with the new fourth ECO round eco4 (flow/emp_top/eco_last.tcl) on the third round's extraction: 58 of net26734's 68 loads on 4 buffers, -54.3 ps to +7.8 ps on its estimate, 5 nets rerouted; final +7.4 ps SS, hold +19.8 ps SS and +13.1 ps FF; sign-off in make signoff: 42 timing slack items pass, every other check passes but ir (tool: 6.478% VDD, 4.508% VSS), FAIL only on the stale pending row emp_top:slack; flat timing FLAT PASS in four sessions (clk 508.8 to 591.4 ps, skew 82.7 ps); own drop 2.295% VDD, 1.919% VSS; 385.38 mW (emp_top_r29_eco4.rst)"
emp_slice_r26,emp_slice,final,2026-12-26T05:55Z,eda423b,-0.0034,-0.0042,0.0136,,,4503.6,35025,"clean clone on an empty build folder, make slice-final slice-views; the sizing round eco2 resized 3 cells (+4.0 ps on its estimate) and its reroute left the reset net's 56-load branch with 52.8 ps of wire to _21783_/C; flow timing -3.4 ps at SS; signoff run (own --out) FAIL on setup/func/SS -2.66 ps (rst_n to _34581_/D, 2 of 10,833 endpoints), every other check passes (emp_top_r31_clean.rst)"
emp_slice_r27,emp_slice,final,2026-12-26T06:34Z,41fe700,0.0025,0.0,0.0138,,,4503.8,35027,"run r26's stages through eco2, then the far-load round eco3 (flow/common/eco_split.tcl): 22 of net4290's 56 loads on 2 buffers, 3 nets rerouted; flow timing +2.5 ps at SS; signoff run (own --out) SIGNOFF PASS, 29 passed, setup +2.47 ps SS, hold +12.7 ps FF, 57.66 mW; in run emp_top r31's make signoff on a copy of this build folder, signoff run --record SIGNOFF PASS (28 passed) with the same setup and hold, and make slice-check 13 of 13 (emp_top_r31_clean.rst)"
emp_top_r30,emp_top,eco2_before,2026-12-26T08:08Z,eda423b,-0.0292,-0.1700,-0.0183,,,5170.1,44255,"clean clone on an empty build folder, top on slice r26; first top with the input buffer's entry loads (449a384); stopped in the second ECO round to give run r31 the machine; stageN_req_valid paths 108.4 to 167.5 ps at SS on the first round's extraction (probe); worst before the second round: write bus, -29.2 ps (emp_top_r31_clean.rst)"
emp_top_r31,emp_top,final,2026-12-26T10:15Z,41fe700,0.0051,0.0,0.0071,,,5289.8,45716,"make signoff JOBS=8 in a clean clone, top from synthesis on slice r27; detailed route -58.9 ps before the ECO rounds, the first round routed on its third attempt (DRT-1231 twice); the third round +6.7 ps on its estimate, the fourth split nothing; final +5.1 ps SS (stage3_rsp_ready to u_port3.u_output.entry0[55]), hold +17.0 ps SS and +7.1 ps FF; stageN_req_valid paths 118.3 to 188.7 ps at SS on the detailed route's extraction (probe); signoff run --record on this database, run again by hand after the session that started it ended: SIGNOFF OPEN, 28 passed, only ir open (tool:), slack 42 of 42, setup +5.73 ps SS (stage3_rsp_ready to u_port3.u_output.entry0[55]), hold +7.13 ps FF, 385.57 mW; make flat-timing FAIL, 1 of 5,120 boundary paths over budget (u_slice3/lane2_rsp_action[3] output minimum -62.2 ps against -55.0 ps at func SS, -58.8 ps at shift SS), flat setup +2.5 ps and hold +19.9 ps at func SS, hold +7.1 ps at func FF; scan-shift, slvt-check, ir-spec (2.295%, 1.918%) and handoff pass (emp_top_r31_clean.rst)"
emp_slice_r28,emp_slice,final,2026-12-26T12:33Z,0ed0441,0.0054,0.0,0.0110,,,4503.4,35029,"make signoff JOBS=8 in a clean clone on an empty build folder; the first ECO round routed on its third attempt (DRT-1231 twice); eco3 moved 23 of net4290's 56 loads to 2 buffers; flow timing +5.4 ps at SS; signoff run --record in make signoff SIGNOFF PASS, 28 passed, setup +4.99 ps SS, hold +10.57 ps, 57.66 mW; make slice-check passes (emp_top_r32_clean.rst)"
emp_top_r32,emp_top,final,2026-12-26T15:30Z,0ed0441,0.0058,0.0,0.0115,,,5300.8,45739,"the same make signoff, top from synthesis on slice r28; global route -54.1 ps, the first ECO round routed on its second attempt (DRT-1231), eco3 ended on RSZ-0062, eco4 split nothing; final +5.8 ps SS, hold +15.0 ps SS and +11.5 ps FF; signoff run --record in make signoff SIGNOFF OPEN, 28 passed, only ir open (tool:, 6.490%, 4.507%), slack 42 of 42, setup +5.2 ps SS (stage2_rsp_ready to u_port2.u_output.entry1[21]), hold +11.5 ps FF, 385.87 mW; make flat-timing FAIL, 2 of 5,120 boundary budgets over at func SS (u_slice0/lane3_req_key[15] and [18], 531.8 and 529.8 ps against 525.0 ps; flat setup +5.2 ps, hold +17.9 ps; the other three sessions pass); scan-shift, slvt-check, ir-spec (2.296%, 1.919%) and four-state pass (emp_top_r32_clean.rst)"
