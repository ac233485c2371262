run,stage,open_warps,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,note
r01,place,8,208.008x166.050,97.2,0,,,,6733,39316,53.3,utilization over 52%; shift endpoints unconstrained in OpenSTA; sign-off sdc entries missing
r02,synth,6,,,,,,,16600,35096,,synthesis only; area and cells include the 14 macros
r02,synth,8,,,,,,,17100,37674,,synthesis only; area and cells include the 14 macros
r02,synth,10,,,,,,,17500,40079,,synthesis only; area and cells include the 14 macros
r03,place,10,219.024x175.230,87.8,0,,,,7083,40477,48.9,core derived again from r01's area; all floorplan and scan checks pass
r04,check,10,219.024x175.230,,,,,,,,,floorplan check fails as it should on a rotated tag macro
r05,cts,10,219.024x175.230,-86.7,-3918,,,,8633,54901,53.0,trial tree; 5520 hold buffers for QN to SI links; scan_en paths under the crossing bound in the flow SDC
r06,place,10,219.024x175.230,88.7,0,,,,7080,40480,48.9,CI pass in 609 s; scan_en bounded as in shift in the flow SDC
r07,place,10,219.024x175.230,62.3,0,-10.3,,,7091,40622,48.9,CI pass in 554 s; one crossing bound per endpoint group; scan stitched leaf by leaf (201 leaf changes against 6761); hold at SS with ideal clocks
r08,place,10,219.024x175.230,62.3,0,-15.1,,,7091,40622,48.9,stage constraints had lost the crossing endpoints at the scan swap; fixed in flow/scan_swap.tcl; figures from the stage constraints after the fix
r09,cts,10,219.024x175.230,3.4,0,-2.4,,,7827,46158,50.9,SLVT tree without insertion delays and balanced ungated registers; 2289 HB4 hold cells; insertion 430 ps and skew 117 ps at SS; hold at FF
r10,grt,10,219.024x175.230,14.2,0,-2.8,0,,7838,46287,50.9,tree rebuilt with root rule on buffer-only nets; global route without overflow; flow slack +3.2 ps on both corners with global-route parasitics; WNS at SS and hold at FF from placement parasitics
r11,route,10,219.024x175.230,16.6,0,-1.0,0,15835,7838,46287,50.9,first route stopped at pass 3 (4398 markers; root rule on 1213 nets broke rect-only); rule cut to 20 trunk nets; second route one pass only; WNS and hold from sign-off timing (SS setup; FF hold); skew 115 ps; 6_final.gds streamed
s01,signoff-netlist,10,219.024x175.230,,,,,,,40622,48.9,size structure crossings equiv gatesim rtl pass on the placed database
s02,signoff,10,219.024x175.230,16.6,0,-1.0,0,244,7838,46287,50.9,first full sign-off run: FAIL on routing drc lvs (unfinished route) slack hold -1.0 ps clocks port skew electrical slew and record; 22 checks pass; own insertion 391.6 ps and skew 116.7 ps miss
r12,cts,10,219.024x175.230,3.1,0,2.3,,,7469,43329,49.9,clock gates copied beside every 24 registers and driven without a tree; macros on own clock buffers; insertion 348 ps and skew 57 ps at SS with derate
r13,route,10,219.024x175.230,-1.5,,1.0,0,0,,,,detailed route of the r12 tree with double-spacing root nets: 0 markers after 7 passes in 31 min; first try with double width kept 44 markers on the root nets; setup and hold from OpenRCX with both corners
s03,signoff-trial,10,219.024x175.230,0.3,0,1.0,0,0,7486,43467,50.0,sign-off trial on the r13 route without the repair stage: routing drc lvs clean; misses clock-pin slew 61.3 ps at TT on 4 pins and port buffers on scan_in 0 2 3; own insertion 303.3 ps and skew 66.3 ps pass
r14,route-repair,10,219.024x175.230,10.8,0,0.5,0,0,,,,repair stage after routing: 3 port buffers 303 ICGx5 76 hold cells; whole block routed again in the repair session; router reported 0 markers but sign-off found thousands (s04); stage removed
s04,signoff,10,219.024x175.230,10.8,0,0.5,0,16993,7499,43546,50.0,make signoff on r14: FAIL on drc routing lvs gds/wires from the repair-stage route and slew 12 pins at FF; clock slew port buffers setup hold and own checks pass
r15,route,10,219.024x175.230,8.9,0,-0.04,0,0,7497,43503,50.0,edits ahead of the global route (4 port buffers 400 ICGx5 slew margin 10%); flow detailed route 0 markers in 7 passes; figures from OpenRCX in the hold ECO session
s05,signoff,10,219.024x175.230,10.7,0,-0.045,0,0,7497,43503,50.0,make signoff on r15: routing drc lvs slew port buffers clean; misses hold 0.045 ps on one scan link at FF and clock-pin slew 69.9 ps at TT behind one entry gate; own checks pass
r16,eco,10,219.024x175.230,8.9,0,1.2,0,,,,,hold ECO on r15: 2 launching clock gates to ICGx5 LVT; hold at FF -0.04 to +1.21 ps with OpenRCX; database written from the ECO session
s06,signoff,10,219.024x175.230,10.7,0,,0,,7497,43503,50.0,make signoff on r16 (hold ECO database written after OpenRCX): hold passes; lvs gds/wires 9 stubs and routing corner spacing fail as in s04; clock-pin slew 69.9 ps at TT
r17,eco,10,219.024x175.230,8.9,0,1.2,0,0,7497,43503,50.0,hold ECO swaps applied by a separate session to the flow-written filled database
s07,signoff,10,219.024x175.230,11.3,0,1.2,0,0,7497,43503,50.0,make signoff on r17: SIGNOFF OPEN with 27 checks passed; open only clock-pin slew 69.9 ps at TT on 11 pins behind one entry gate; own checks pass
r18,probe,10,219.024x175.230,8.9,0,-0.04,,,,,,extract_parasitics reorders every routed wire in the block: all 75127 router patch rectangles dropped and 3 nm M2 stubs joined to longer paths; a database written after it lacks 9 stubs in the GDS (lvs as in s06); wires copied before the extraction and put back keep the DEF identical and pass lvs
r19,final,10,214.758x171.720,42.4,0,5.81,0,0,7903,45611,52.7,flow at the final outline (die 38566 um2): gate groups of 16 within 24 um (739 gates); hold to 11 ps at the global route (1710 buffers); no overflow; 0 router markers; hold ECO 1 swap 3.47 to 5.81 ps
s08,signoff,10,214.758x171.720,35.1,0,5.81,0,1,7750,45611,52.72,make signoff on r19: SIGNOFF FAIL with 25 passed; clock-pin slew 32.7 ps at TT (s07 pending rows removed); one M3 corner spacing between a signal and a gate copy's clock net; utilization 52.72 over 52.5; own checks pass
r20,final,10,214.758x171.720,19.5,0,-0.83,0,0,7644,44688,52.4,placement of r19 with gate groups of 24 within 24 um (617 gates) and hold to 9 ps at the global route (877 buffers); no overflow; 0 router markers; hold ECO 2 swaps; one scan_in path left at -0.83 ps
s09,signoff,10,214.758x171.720,21.9,0,-1.4,0,0,7644,44688,52.43,make signoff on r20: SIGNOFF FAIL with 27 passed; only hold at FF fails by 1.4 ps on scan_in[6] to one scan input; utilization 52.43%; routing drc lvs clean; clock-pin slew 43.2 ps; own checks pass
r21,final,10,214.758x171.720,19.5,0,5.36,0,0,7644,44691,52.4,hold ECO of r20 with delay buffers: 2 gate swaps and 3 BUFx2 before scan_in[6]'s first scan input and two queue write-data pins; placed with every other cell locked and routed on the routed database (6 nets); 54 router markers read on wires of r20 (supply against clock root nets) none on nets routed here
s10,signoff,10,214.758x171.720,21.3,0,5.36,0,0,7644,44691,52.43,signoff on r21: SIGNOFF PASS with 28 passed; hold at FF +5.36 ps setup at SS +21.3 ps in func; routing drc lvs clean; clock-pin slew 43.2 ps; port skew 27.2 ps; own checks pass (insertion 301.4 ps skew 69.2 ps)
r22,eco_route,10,214.758x171.720,14.0,,5.7,0,661,,,,ECO revision on r21: patch of 2004 gates 28 registers 921 removed; 9 existing instances moved 19 resized; global route setup +14.0 ps at SS; route of 3423 nets stopped with 661 router markers (475 on routed nets) and the second round never started (error matched by text); no ECO database
r23,eco_final,10,214.758x171.720,18.7,0,2.14,0,0,7743,45853,52.70,ECO revision on r21 with every signal net routed again: new cells spread by a global placement with existing cells locked (worst 10 um window 83% to 66%); 11 patch hold delays; flow's detailed route 0 markers in 7 passes; hold ECO 3 gate swaps only (its 3 delay buffers stopped the router on DRT-1231); 2 existing cells moved
s11,signoff,10,214.758x171.720,18.7,0,2.14,0,0,7743,45853,52.70,signoff on r23 (trp_eco): SIGNOFF FAIL with 21 passed; pipe 0's 14 new registers differ from the ECO netlist (equiv gatesim rtl power ir); 3 clock gate swaps (frozen); clock-pin slew 63.4 ps on a new flops' leaf; utilization 52.70%; routing drc lvs clean; own checks pass
r24,eco_final,10,214.758x171.720,25.2,0,3.75,0,0,7743,45855,52.70,ECO revision as r23 with the tap fix (eco_56923/B on close_valid's QN) under make from the patch stage on; 17 patch hold delays; detailed route 0 markers in 7 passes; hold ECO 1 gate swap; 3 existing cells moved
s12,signoff,10,214.758x171.720,25.2,0,3.75,0,0,7743,45855,52.70,signoff on r24 (trp_eco): SIGNOFF FAIL with 16 passed; equiv and rtl now pass; the function checks ran without the ECO test cases and passed in a rerun; 1 gate swap (frozen); clock-pin slew 60.2 ps; scan enable slew 0.324 ns; utilization 52.70%
r25,eco_final,10,214.758x171.720,15.0,0,6.33,0,0,7747,45913,52.71,ECO revision with leaves that clock no port-facing flop (at most 3 new and 9 in all); a scan enable buffer per group; 76 delay buffers before the detailed route on every endpoint under 9 ps of hold at FF on the global route (73 outside the patch); detailed route 0 markers in 5 passes; no hold ECO swap; 3 existing cells moved
s13,signoff,10,214.758x171.720,15.0,0,6.33,0,0,7747,45913,52.71,signoff on r25 (trp_eco): SIGNOFF FAIL with 27 passed; frozen and electrical pass; clock-pin slew 61.0 ps at TT on one new flop 69 um from its leaf driver; utilization 52.71% (pending); own checks pass
r26,eco_final,10,214.758x171.720,18.6,0,4.05,0,0,7746,45899,52.71,ECO revision as r25 with each new flop's leaf chosen by its driver's distance from the flop's estimated place (14 leaves; none port-facing); 66 delay buffers before the detailed route; detailed route 0 markers in 6 passes; the hold ECO's one planned gate swap not applied; 1 existing cell moved and 13 resized
s14,signoff,10,214.758x171.720,18.6,0,4.05,0,0,7746,45899,52.71,signoff on r26 (trp_eco): SIGNOFF OPEN with 28 passed; only the utilization goal open (pending); clock-pin slew 45.7 ps at TT; hold +4.0 ps at FF; own checks pass
r27,eco_route,10,214.758x171.720,,,,,,,,,ECO revision as r26 with a 14 ps hold margin on macro inputs at the global route (120 delay buffers); detailed route killed for memory in its second pass (15,920 markers after the first) beside the clean-checkout sign-off; change taken out and r26 restored
s15,signoff,10,214.758x171.720,21.3,0,5.36,0,0,,44691,52.43,make signoff from a clean clone of 2777b1f: trp SIGNOFF PASS (27 passed; lock not applicable in the clone); figures equal to s10; own checks pass; 2 h 55 min with a 15.5 min hold
s15,signoff,10,214.758x171.720,15.0,0,6.34,0,0,,45913,52.71,make signoff from a clean clone of 2777b1f: trp_eco SIGNOFF FAIL (clocks 61.0 ps; utilization open) with figures equal to s13 on r25; own checks pass
r28,eco_final,10,214.758x171.720,13.1,0,3.72,0,0,,,52.48,ECO revision with the patch mapped again for area (2004 to 1301 gates; 181.7 to 133.5 um2; 41 base inverters removed) and area recovery after the global route (2076 cells sized down; 42 um2); routed at -13.64 ps setup at SS; 137 LVT cells on late paths swapped to SLVT after the route (+13.12 ps); utilization of the global route database 52.478%; 3 existing cells moved and 1922 resized
s16,signoff,10,214.758x171.720,,,,,,,,,signoff on r28 (trp_eco) stopped after 8 minutes: electrical FAIL (11163 pins over the 0.32 ns slew limit at SS; worst 0.639 ns; the recovery sized scan enable and reset tree buffers down to BUFx2); slack passed; goals not judged
r29,eco_patch,10,214.758x171.720,2.5,,9.01,0,,,,52.50,ECO revision as r28 with recovered drivers of pins over 260 ps of slew sized up again (387 cells); utilization of the global route database 52.4986%; 390 pins still over the slew limit in a fresh session (382 ps at pipe 0's slot clock gate SE pins); detailed route stopped in its first pass
r30,eco_final,10,214.758x171.720,10.9,0,4.54,0,0,7668,45185,52.50,ECO revision as r29 with the slew loop after the hold delays and its parasitics estimated each pass (300 ps; 327 cells sized up again); no pin over the slew limit at the global route; detailed route 0 markers in 7 passes; 89 cells to SLVT after the route (-5.24 to +6.88 ps); utilization 52.4988%; 3 existing cells moved and 1881 resized
s17,signoff,10,214.758x171.720,10.9,0,4.54,0,0,7668,45185,52.50,signoff on r30 (trp_eco): SIGNOFF PASS with 29 passed; --release passes on trp_eco and on trp (r21); own check x_after_reset fails (warp0_valid unknown 20 ns after reset; pending); other own checks pass
r31,eco_final,10,214.758x171.720,7.2,0,5.35,0,0,7668,45146,52.50,ECO revision as r30 with a four-state safe remap on the reset bench trace (37 copied gates kept for 2 outputs; the bench passes on the plan); base gates that feed the patch alone mapped with it unless an output gets deeper (107 of 599 removed); port-net cells held in the recovery; slew step-up at 315 ps (300 cells); utilization of the global route database 52.4980%; detailed route 0 markers; 201 cells to SLVT after the route (-6.92 to +7.24 ps); 2 existing cells moved and 1872 resized; own checks scan_shift x_after_reset layout_targets pass; check_views passes
s18,signoff,10,214.758x171.720,7.2,0,5.35,0,0,7668,45146,52.50,make signoff from a clean clone of 9186bd9 (2 h 37 min): SIGNOFF PASS on trp (r21 rebuilt; 27 passed) and trp_eco (r31 rebuilt; 28 passed; lock not applicable in the clone); every own check passes on both; --release passes on trp_eco (29) and on trp (28; its first run beside the trp_eco one was killed for memory in routing)
r32,eco_final,10,214.758x171.720,6.4,0,5.63,0,0,7694,45128,52.57,ECO revision as a contained change: the rule as a module joined to base nets of equal function (399 gates and 28 flops; 48.2 um2; 283 base pins moved; no base cell removed moved or resized by the patch stage); new cells spread over 10 um windows; 699 nets routed again globally; route round 1 on 696 nets left 322 markers; round 2 on 1907 nets at those markers on global guides reached 0; 66 cells to SLVT after the route (-14.87 to +6.41 ps)
s19,signoff,10,214.758x171.720,6.4,0,5.63,0,0,7694,45128,52.57,make signoff from a clean checkout (base at 60c7648; ECO stages at 31b7470 with the route rounds after the first at 2127e40): trp SIGNOFF PASS (27 passed; figures of s10 again); trp_eco SIGNOFF OPEN (27 passed; utilisation 52.568% over 52.5 and pending); own checks pass on both; the stage's wire comparison was stopped when make signoff reran the route stage for a script change
s20,release,10,214.758x171.720,6.4,0,5.63,0,0,7694,45128,52.57,signoff run --release in the s19 clone one revision after the other: trp SIGNOFF PASS (28 passed; 998 s); trp_eco SIGNOFF FAIL (28 passed; goals fail on utilisation 52.568%; 956 s)
s21,signoff,10,214.758x171.720,16.6,0,5.62,0,0,7665,45038,52.49,make signoff from a clean clone of efbc9d1: trp SIGNOFF PASS (27 passed; r21 rebuilt to the figures of s10); trp_eco on the first r33 layout SIGNOFF FAIL (26 passed; 140 base cells downsized on placement wires left 12 scan-enable pins at 327 ps of slew; nets_rerouted 2138 over 2000; utilisation 52.490% in the band); own checks pass on both; views of trp_eco fail check_views at scan_out[0]; wire comparison 2120 nets with 1 unexplained
r33,eco_final,10,214.758x171.720,19.4,0,5.60,0,0,7667,45110,52.49,ECO patch in small-drive cells too (370 gates and 28 flops; 39.3 um2) and 237 base cells downsized on the base's routed parasitics to 52.495%; route round 1 on 1323 nets, round 2 on 1967, round 3 on 81 nets left no marker on nets routed in it; 104 cells to SLVT after the route (-31.68 to +18.87 ps)
s22,signoff,10,214.758x171.720,19.4,0,5.60,0,0,7667,45110,52.49,ECO half of make signoff again in the s21 clone at 0d4e59a: trp_eco SIGNOFF FAIL (26 passed; slew 346.9 ps on 3 loads of a new NOR5xp2; 24.47 fF on the downsized _50002_; nets_rerouted 2541 over 2000); own checks pass; views pass check_views; eco-clock-report at most +8.0 ps a leaf; wire comparison 2527 nets with 5 unexplained
s23,release,10,214.758x171.720,19.4,0,5.60,0,0,7667,45110,52.49,signoff run --release in the s21 clone one revision after the other: trp SIGNOFF PASS (28 passed; about 600 s); trp_eco on r33 SIGNOFF FAIL (27 passed; slew on 3 loads of a new NOR5xp2, capacitance on the downsized _50002_, nets_rerouted 2541; 668 s)
r34,eco_final,10,214.758x171.720,5.9,0,5.49,0,0,7667,45128,52.49,ECO patch as in r33 with its repair to three quarters of the slew and capacitance limits and 13 slow nets strengthened on the global route (10 larger drivers, 3 buffers); 302 base cells downsized with a capacitance margin to 52.495%; route round 1 on 1506 nets, round 2 on 1922, round 3 on 21 nets (two sessions stopped on DRT-1231 at scan enable pins) left no marker on nets routed in it; 4 cells to SLVT after the route (1 existing; -34.42 to +5.92 ps)
s24,signoff,10,214.758x171.720,5.9,0,5.49,0,0,7667,45128,52.49,make final at 052717f then make signoff at 8737ed5 in a fresh clone: trp SIGNOFF PASS (27 passed; r21 rebuilt to the figures of s10); trp_eco on r34 SIGNOFF FAIL (26 passed; electrical failed only on the stale pending rows of r33's slew and capacitance; goals open on nets_rerouted 2682); own checks pass on both; make eco-wires 2669 nets each with a reason; views of trp_eco pass check_views; eco-clock-report at most +9.2 ps a leaf
s25,release,10,214.758x171.720,5.9,0,5.49,0,0,7667,45128,52.49,in the s24 clone: signoff run --release on trp at 8737ed5 beside s24's own sign-off runs: SIGNOFF PASS (28 passed; 1065 s); then at 561f78a (pending list without r33's rows) signoff run on trp_eco SIGNOFF OPEN (28 passed; goals open on nets_rerouted 2682) and beside it signoff run --release on trp_eco SIGNOFF FAIL (28 passed; goals fail on nets_rerouted, since a release run allows nothing open; 1064 s)
r35,eco_final,10,214.758x171.720,5.8,0,5.49,0,0,7667,45128,52.49,ECO patch as in r34 (302 base cells downsized to 52.495%); route rounds 2 and 3 take up only the nets that a marker names: round 1 on 1506 nets, round 2 on 305, round 3 on 2 nets left no marker on nets routed in it, in three sessions; 3 cells to SLVT after the route (1 existing; -26.17 to +5.79 ps)
s26,signoff,10,214.758x171.720,5.8,0,5.49,0,0,7667,45128,52.49,make signoff at 8a57a30 in the s24 clone (base stages up to date by content; every ECO stage again): trp SIGNOFF PASS (27 passed; figures of s24); trp_eco on r35 SIGNOFF FAIL (27 passed; goals failed only on the pending row of nets_rerouted; nets_rerouted 1657 of at most 2000); own checks pass on both; make eco-wires 1656 nets each with a reason
s27,signoff,10,214.758x171.720,5.8,0,5.49,0,0,7667,45128,52.49,make signoff at 0029f74 in the s24 clone (pending list removed; no stage to rebuild): trp SIGNOFF PASS (27 passed; figures of s24); trp_eco on r35 SIGNOFF PASS (28 passed; nets_rerouted 1657; cells_resized 303; cells_moved 0); own checks pass on both; make eco-wires 1656 nets each with a reason; beside it make views VIEWS_REVISION=trp_eco (check_views pass) and make eco-clock-report (at most +8.7 ps a leaf)
s28,release,10,214.758x171.720,5.8,0,5.49,0,0,7667,45128,52.49,in the s24 clone at 0029f74: signoff run --release on trp SIGNOFF PASS (28 passed; 608 s) then on trp_eco (r35) SIGNOFF PASS (29 passed; 671 s); a first release run on trp beside s27 and make views was killed by the kernel for lack of memory after its macros check
r36,measure,10,214.758x171.720,21.3,0,5.36,0,0,7644,44691,52.43,ring-side cells on r21: counters hold register and copy of both pipes (4481 cells 798 um2) in pipe 1's half from the south edge to the center line; pipe 1 does not pay in timing (scanner to bin table setup at SS +68.3 ps against pipe 0's +39.2 ps routed; difference set by clock latency); layout figures of s10
r37,grt,10,214.758x171.720,3.35,0,9.00,0,,,,,ring-side trial: counters hold and copy per pipe in the gaps beside the queue macros (ring node in the south gap); placer fences diverge (GPL-0305); cells dealt to rows then a second global placement; global route 503893 um (r21 467478) setup +3.35 ps (r21 +8.04); not taken
r38,place,10,214.758x171.720,,,,,,,,,ring-side trial: two boxes about the center line between the scanners and the ring node at the south edge; cells spread then a second global placement; placement half perimeter 355673 um (r21 332233); stopped in the clock tree stage; not taken
r39,grt,10,214.758x171.720,12.74,0,9.00,0,,,,,ring-side trial: boxes of r38 with the registers fixed in bit slices before one global placement; global route 470220 um (+0.59% on r21) setup +12.74 ps (r21 +8.04) hold +9.00 ps 765 hold buffers (r21 877); pipe 1 further ahead of pipe 0; not taken (wire length and pipe figures); routed in detail afterwards for information: 381234 um (r21 377896) and 0 violations
r40,route,10,214.758x171.720,-69.7,,25.0,,,,,,r21 timed at 909 ps (trp_1100 constraints) with sign-off extraction: 106 failing endpoints at SS (warp ready 27 with queue macro writes; scanner to bin table 69 in pipe 0 and 10 in pipe 1); FF +114.9; placed +3.7 ps
r41,route,10,214.758x171.720,8.1,0,5.2,0,,19357,44938,52.489,speed grade trials at 909 ps in the base outline: A base RTL routed and timed by sign-off extraction (setup +8.1 SS / hold +5.2 FF / port skew 28.1 ps); B1 late ready and tag copies +9.82 at global route; B2 with the close word +1.22 and +16% wire; A taken, grade keeps the base RTL
r42,route,10,215.730x172.530,13.5,0,2.96,0,0,19339,44748,51.959,speed grade trp_1100 in its own outline: base RTL at 909 ps; placed -17.1; grt +3.5/+9.0 467829 um; hold ECO 4 swaps 3 delays; slew repair 1 flop to SLVT after s29 failed one pin (321.4 ps); s30 SIGNOFF PASS
r43,route,10,214.758x171.720,48.4,0,5.92,0,0,19321,44457,52.393,base trp laid out again from the repaired RTL of 89fb2f6 (group stream after a link stall; control word crossing); placed +70.4; grt +38.05/+8.98 470956 um; route 379838 um 0 violations; hold ECO 3 swaps 1 delay; s33 SIGNOFF PASS
r44,route,10,215.730x172.530,9.3,0,5.68,0,0,19358,44909,52.008,speed grade trp_1100 from the repaired RTL; placed +3.3; grt +1.28/+9.00 480818 um; route 388784 um; hold ECO 1 swap; slew repair 0 swaps; s34 failed one M3 corner spacing (net7136 by a ring_clk leaf); route repair rerouted net7136 (and net7310 after DRT-1231); s35 failed the same rule (same wires); repair of both nets (net7136 and clknet_leaf_49_ring_clk); s37 SIGNOFF PASS
r45,route,10,214.758x171.720,28.2,0,-0.50,0,0,,44981,52.495,ECO trp_eco on r43: patch 364 gates 28 registers 288 pins moved; join for pipe 1 entry 6; 123 base cells downsized; route 4 rounds 659 nets; 1 setup swap; s36 SIGNOFF FAIL: hold FF -0.504 ps on a new scan link and 4 SE pins at 320.6 ps slew; open
r46,route,10,214.758x171.720,28.6,0,5.79,0,0,,44983,52.495,ECO trp_eco: r45 with the post-route repair stage (make eco-repair): place6905 to BUFx5 SLVT (SE net slew 320.6 -> 304.2 ps at SS); BUFx2 delays before starve_pick[1] and [3]/SI in pipe 1 (hold FF -0.50 -> +5.79 ps); route session 1 stopped on DRT-1231 (net6757); session 2 clean; s38 SIGNOFF PASS; eco-wires 1501 nets all with a reason
