run,stage,clk_wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,result
synth-1,synthesis,,,,,,,,"129,302 cells, 61,199 logic cells without buffers; BUTTERFLIES stays 1"
place-1,global placement,,,,,,,,"aborted in the placer's rebuffer step; timing-driven iterations made virtual"
place-2,detailed placement,-7.306,-13252.953,-0.531,,,1100729,60.53,"no setup repair at placement; fanout trees of unsized buffers"
place-3,placement with setup repair,-1.096,-217.615,0.003,,,1108355,60.78,"strings of rebuffer cells on side paths"
place-3b,placement with setup repair,-0.051,-1.499,0.003,,,1108749,60.79,"strings removed; scratch pins face away from its logic"
place-4,placement with setup repair,-0.155,-1.595,-0.094,0,,1105501,60.68,"scratch on the arm's south edge; L utilization above 53%"
place-5,placement with setup repair,-0.383,-12.157,0.000,0,,1103772,60.63,"own repair script legalizes a buffer at a notch-facing pad; clk misses by 8 ps in the butterfly"
place-6,placement with setup repair,-1.076,-182.193,0.001,,,1106833,52.99,"L sized for 53%; density 0.60 spreads each unit"
place-6b,placement with setup repair,-0.353,-20.892,0.002,,,1109322,53.06,"density 0.70"
place-6c,placement with setup repair,-0.433,-1.913,0.001,,,1108275,53.03,"density 0.60 and a second repair pass"
place-7,placement with setup repair,0.000,-1.374,0.002,0,,1109516,53.06,"clean checkout through CI; density 0.70 and two repair passes"
cts-1,scan stitching,,,,,,,,"8 chains of 1057 or 1058 flops on the placed database; shift simulation passes"
cts-1a,clock tree at global route,-3.829,-3265.627,-6.315,0,,,,"buffer distance 100 um; 2,728 clk setup misses, not broken down; SRAM clocks 2.3 ns early"
cts-1b,clock tree at global route,-4.724,-4785.275,-5.776,0,,,,"buffer distance 200 um and balanced levels; clk skew 1.94 ns; out_clk register 734 um from its pad"
route-1a,clock tree (placement parasitics),-0.620,-6.629,-0.136,,,,,"slow and fast corners read alone; SRAMs on the register tree; divided clocks' hold per corner"
route-1b,global route with repair,-1.175,-20.314,-0.099,0,,,,"146 rebuffer cells strung on side paths"
route-1c,global route after removing the strings,-0.717,-13.051,-0.028,0,,,,"routed again with the floorplan's layer adjustments; 0 antenna violations"
route-1d,detailed route,,,,,54743,,,"stopped after three iterations (109,436 then 58,797 then 54,743), nearly all Metal2 shorts and spacing; platform tracks at 0.42 um miss the 0.48 um pin grid"
route-2a,global route on tracks at the site pitch,,,,,,,,"layer adjustment 0.3: overflow through five rounds of 30 extra iterations, clock NDRs dropped; stopped"
route-2b,global route on tracks at the site pitch,-0.866,-13.147,-0.033,0,,,,"floorplan's adjustments; demand 678,276 edges against 777,205; 53 rebuffer cells unstrung"
route-2c,detailed route,,,,,79694,,,"stopped at the end of the session after the first iteration (route-1: 109,436); Metal2 shorts 36,763"
route-3,detailed route,,,,,74,,,"twelve iterations, 79,694 to 74 (the fourth took 41,942 to 3,722); flow's antenna repair then stopped at DPL-0036 with the fillers in the rows, database lost"
route-3b,detailed route,,,,,74,,,"same counts at 14 threads, 73.5 min; 163 antenna nets; repair in a session of its own (313 diodes) and incremental route crashed in write-back (signal 11); routed database without that repair taken to GDS"
route-4a,antenna repair and incremental route,,,,,29,,,"fillers out, 313 diodes, fillers back; incremental route reached 29 and crashed in the write-back (signal 11) again in a fresh session"
route-4b,antenna repair and incremental route,,,,,0,,,"clock nets' non-default rule cleared (467 nets): no crash, 0 router markers after five iterations, 9 antenna nets left"
signoff-1,whole sign-off on route-3b,-4.893,-341.8,-0.004,,74,1252569,,"SIGNOFF FAIL, 22 checks pass; misses in signoff/pending; core paths -2.293 ns at slow; 840,844 fill shapes off the 5 nm grid"
signoff-1b,drc on the new GDS,,,,,,,,"fill on the 5 nm grid: off-grid markers gone; M2.b 13, M3.b 4, M2.j, M2Fil.h 7, M3Fil.h 1, M4Fil.h 2 windows"
signoff-2,whole sign-off on route-4b,-4.929,-339.5,-0.158,,0,,,"stopped after routing found 110 clock nets open; route stage back to route-3b"
route-3c,detailed route from a clean checkout,,,,,74,,,"synth to route in a fresh clone of 0d2efe8 through make signoff; every iteration's count equal to route-3b's (79,694 to 74); 99.5 min at 14 threads beside other runs"
fill-1,fill on route-3b's GDS,,,,,17,,,"second fill pass on Metal2 to Metal4: Metal2 37.1% of the die, every 800 um window at least 32%; sign-off drc keeps only the 17 router markers (M2.b 13, M3.b 4)"
eco-1a,repair and incremental global route,,,,,,,,"incremental global route from a fresh session ran over 30 minutes in its congestion passes; stopped"
eco-1b,repair and route,,,,,,,,"database written after extraction: 49 nets with non-orthogonal wires (DRT-1010); extraction moved to a session of its own"
eco-1c,repair and route,-0.060,-14.7,0.050,0,59,,,"repair's view -2.293 to -0.060 ns before the route; router 15,494 to 59 at route-3b's places; stopped in the ninth iteration"
eco-1d,repair and route with the trees off the clock rule,-3.367,-202.2,-0.018,0,0,,,"1,416 nets rerouted, 0 router markers, write-back intact; 355 diodes, 33 antenna nets left; setup repair's fanout buffers drove up to 0.64 pF once routed"
signoff-3a,eco stage in two rounds from a clean checkout,-2.939,,-0.120,0,0,,,"round 1: 0 router markers, 358 diodes, 31 antenna nets; round 2 stopped in detailed route, DRT-0206 on clknet_0_u_core.sens_clock"
signoff-3,make signoff from a clean checkout,-3.907,-159.1,-0.127,0,0,,,"eco in one round: 0 router markers, 327 diodes, 31 antenna nets; worst path through a delay cell used as fanout buffer (0.738 pF); sign-off cut off by the machine's stop before drc, lvs and the project checks"
signoff-4,make signoff from a clean checkout in one go,-4.906,,-0.046,0,0,1260210,,"SIGNOFF FAIL, 21 checks pass; core paths -0.756 ns, recovery -0.195 ns; one clock trunk open (clknet_0_u_core.sens_clock); 24 antenna nets; M5Fil.h one window; 2 h 27 min at 12 jobs"
signoff-5,eco in two rounds with trunks routed afresh,-4.932,,-0.179,0,0,,,"SIGNOFF FAIL, 21 checks pass; DRC clean, 7 antenna nets, clock slew met; 8 trunk nets open at Metal1 pins; core paths -2.376 ns after the second round's detours"
signoff-6,eco in one round with every clock net off the double-width rule,-5.057,,-0.481,0,0,,,"SIGNOFF FAIL, 21 checks pass; no open net, DRC and LVS pass, every net with parasitics; core paths -1.346 ns, hold -0.481 ns on store scan paths; 23 antenna nets; trunks at minimum width"
signoff-7a,make signoff from a clean checkout with the closure fixes,,,,,,,,"stopped at the floorplan (STA-0562): a bound on registers came back empty from the flow's written constraints once scan replaced the flops"
signoff-7b,the same with the flow keeping clock-level bounds,-0.436,-1.745,-1.279,,,,54.0,"stopped at global route: TopMetal1 straps at 37.8 um filled the band store's channels, 80 iterations and the trunk rule dropped on two nets; out_sof_q head hold -1.28 ns blocked by setup; CI check-place over the 54% bar"
signoff-7c,TopMetal1 straps at 75.6 um and no slew margins at placement,-0.710,-2.419,0.080,74,,,53.7,"global route GRT-0116 with 74 overflows on Metal3 and Metal5 in the band store's north channels; tree stage hold met at both corners"
signoff-7d,global route on with congestion then without horizontal derating,,,,0,,,53.7,"0 overflow without the 5% derating on Metal3 and Metal5, but the stock incremental route after repair_design ran over 15 minutes twice and dropped the trunk rule"
signoff-7,global-route repair in a session of full routes,-1.756,-28.4,-0.164,59,,,53.7,"not finished: setup repair at global route to -1.756 ns against a 0.3 ns margin (out_pix[0]); 58 to 59 overflows in the band store's channels after it, trunk rule dropped on two nets; stopped in antenna repair (full routes of 18 minutes); the channel between strips 2 and 0 went from 41.6% to 54.7% density"
signoff-8a,partial blockages at 45% in the channels between stacked SRAMs,,,,,,,,"stopped at detailed placement (DPL-0036); reverted"
signoff-8b,120 um pin channels and capture registers at the sensor pads,-0.550,-3.892,0.064,0,,,,"placed congestion 0 overflow; tree stage clk -0.550 ns and sens_clk +1.263 ns at slow, hold met (+0.064 fast); global route 0 overflow through every repair, 0 antenna nets after three rounds; stopped at EST-0104 after the antenna repair"
signoff-8c,a full route after the antenna repair,,,,0,,,,"stopped at EST-0104 again in the estimate after the full route; the stage now ends after the antenna repair"
signoff-8,make chip and the whole sign-off with 120 um channels and the reworked eco stage,-1.270,-7.904,-0.250,0,0,,,"SIGNOFF FAIL, 23 checks pass; DRC, LVS, IR, grid pass; setup met at typical and fast, recovery and spi_miso met; hold -0.250 ns fast on two scan links; 135 antenna nets after the eco route; clock trunks, scan shift and capture, BIST, reset and utilization pass; EM 19 segments over"
lane-select,placement with setup repair,0.301,0.000,,,,,,"window positions registered once per lane and line; lanes' first stage +1.544 ns (lane 0) and +2.362 ns (lane 1) against +0.365 and +0.319 ns in signoff-8's placement; copies' inputs +0.641 ns; not routed"
antenna-1,antenna rounds on signoff-8's routed database before the eco stage,-0.659,,-0.092,,0,,,"sign-off timing on the pre-eco database reads -0.659 ns at slow like the eco stage's extraction (eco route lost 0.611 ns); 132 antenna nets before the eco; one repair round (no margin) to 12 nets in 16 minutes of detailed routing, 0 markers; a second round stopped at DRT-0206 on clock trunks"
signoff-9-tree,tree stage of run signoff-9 (commit c89c60c),-0.512,-23.105,0.042,,,,,"103 endpoints in the correlator's load unit behind 1.59 ns of hold delay cells; the correlator's gated tree 0.89 ns after the register tree at slow"
clock-balance-t1,tree stage with a branch from the pad to the correlator's gate (300 um steps),0.115,0.000,0.080,,,,,"correlator tree 3.731 to 3.296 ns against 2.872 for the register tree; 760 + 141 hold buffers"
clock-balance-t2,tree stage with branches to the correlator's and lane 0's gates (500 um steps),0.214,0.000,0.080,,,,,"lane 0's tree overshot to 0.49 ns early"
clock-balance-t3,tree stage with a branch kept only where it brings its tree nearer,0.210,0.000,0.080,,,,,"correlator 3.159 ns, lane 0 unchanged; 734 + 141 hold buffers; global route -0.942 ns, -5.581 ns, 29 endpoints (signoff-9: -0.923, -10.454, 27), worst the refit unit split across the coefficient SRAM"
signoff-9,make signoff from a clean clone of c89c60c (stopped with the session in the route stage's first antenna round),-0.923,-10.454,0.042,0,92,,,"tree stage -0.512 ns (correlator's gated tree 0.89 ns late); global route 0 overflow, worst the refit unit detouring round the coefficient SRAM; detailed route 2 h 59 min to 92 markers at the west end of the channel between strips 2 and 0; 131 antenna nets on the routed database"
place-8,placement with setup repair,0.137,-1.734,0.001,0,,1134973,53.80,"hard placement blockage under the coefficient SRAM, four rows left for the south output registers; no refit register under the SRAM (368 in signoff-9), HPWL 3.288 m against 3.410; checks pass"
place-8-tree,tree stage on place-8,-0.161,-1.146,0.053,,,,,"18 endpoints; correlator's gated tree 0.41 ns after the register tree (3.155 against 2.741 ns); 608 + 121 hold buffers"
place-8-grt,global route on place-8,-0.684,-5.167,0.016,,,,,"45 endpoints; no step_word path left (signoff-9 -0.923 ns, -10.454 ns, 27; t3 -0.942, -5.581, 29); worst the correlator fetch into u_strip_2 A_MEN through a nand3_1 driving 0.271 pF; hold +0.105 slow, +0.016 fast"
hold-shift-1a,eco stage's three shift-mode hold sessions alone on signoff-9's routed database (no route),,,-0.013,,,,,"shift at fast -0.025 ns (13 endpoints) to -0.013 (4, functional warp paths left to the two-corner repair); 3 + 75 hold buffers at typical and fast"
hold-shift-1b,eco repair then the three shift-mode hold sessions on signoff-9's routed database (no route),-1.223,,0.080,,,,,"two-corner repair 143 hold buffers; shift +0.272 / +0.154 / +0.080 ns and func +0.283 / +0.154 / +0.082 ns at slow / typical / fast, one corner a session; setup in the repair's own view"
clock-slew-5,tree stage on place-8 with long clock leaves split,-0.161,-1.154,0.053,,,,,"clock pins over 150 ps at typical 18 (224 ps, all output registers) against 41 (362 ps); sens_clk +0.526 ns as before; 661 + 118 hold buffers"
xpow-lead,synthesis,,,,,,,,"lead cone 414 to 302 logic cells; worst lead path 5.762 to 5.567 ns with ABC buffers removed, ideal clocks, no wires"
sram-outputs-1,tree stage and global route on place-8 with the read registers moved to the SRAM pins (reverted),-0.791,-57.855,0.014,0,,,,"944 registers moved 112 um on average; worst A_DOUT load 23.9 fF at global route (57.9); worst read path +0.979 ns (+0.512); tree stage +0.016 ns; global route 184 endpoints (45), wirelength 6.493 m (6.054), 23 nets over the slew limit (2)"
antenna-2,tree stage and stock global route on place-8 with 2152 SRAM diodes,-0.161,-1.170,0.055,0,,,,"diodes 23.5 um from their pins on average, 57.0 at most; 1,387 cells moved, 56.0 um at most; SRAM inputs +0.473 to +0.129 ns and read path +0.646 to +0.634 ns at the tree; stock global route before repair -3.256 to -3.438 ns, -358.7 to -487.6 ns, wire +0.5%; repair_design moved 76 diodes off their nets, put back"
grt-adjust-a,global route alone on place-8's tree stage with adjustments 0.65/0.5/0.15/0.15 on Metal2 to Metal5,,,,,,,,"still overflowing after 14 extra iterations; stopped"
grt-adjust-b,global route alone on place-8's tree stage with adjustments 0.45/0.3/0.1/0.1 on Metal2 to Metal5,,,,0,,,,"Metal2 to Metal5 at 30.8% / 28.6% / 11.6% / 8.8% of their derated capacity (platform's 5%: 23.1% / 21.5% / 5.2% / 3.7%); wire 6.236 m against 6.029 m"
tC,tree stage and global route on place-8 with rebuffer strings removed and the second slew repair (platform's layer adjustments),-0.297,-4.151,-0.005,0,,,,"tree stage -0.161 ns, -1.067 ns, 17 endpoints; 90 strung cells removed after setup repair at global route; worst the lanes' first stage and u_xpow.lead (-0.22 ns); hold +0.108 slow, -0.005 fast (3 endpoints); the first version stopped with GRT-0703 in remove_buffers and ran again with flow/grt_finish.tcl"
signoff-10,make signoff from a clean clone of 0e525ca (tree stage and earlier kept from the start at 6a95779; eco stage running when the session ended),-1.000,-26.851,-0.247,0,0,,,"tree stage -0.161 ns, -1.067, 17; global route with adjustments 0.45/0.3/0.1/0.1: worst the g_stream[1] buffer writes behind a nor2_2 driving 0.316 pF; hold at fast -0.247 ns (38) after the second slew repair; detailed route 0 markers after 8 iterations in 69 min (signoff-9: 92 after 12 in 2 h 59 min); 35 antenna nets on the routed database, 1 after the first round and 0 after the second, with no marker"
signoff-10-route,sign-off timing (--only slack) on signoff-10's routed database before the antenna rounds and the eco,-0.526,-8.047,-0.153,,0,,,"func: setup at slow 24 endpoints (23 g_stream[1] buffer writes, lane 0 s0_p01[11] -0.070); typical +2.224 and fast +3.066; hold +0.136 slow, +0.002 typical, -0.153 fast (30, strip 8 address and enable)"
signoff-10-eco,eco stage of signoff-10 (same clone at 0e525ca) and the sign-off timing (--only slack) on its database,-0.320,-4.767,0.037,,,,,"eco view: clk -0.579 before, +0.084 after slew and setup repair, -0.232 after hold repair (three delay cells on g_strip[8].owner[0] into u_fetch), -0.320 after the route; 229 nets rerouted, 7 antenna nets then 0; stage stopped in its compare on two path groups without paths; sign-off: func slow 22 endpoints -4.77 ns, typical +1.855, fast +2.637, hold met at every corner in func and shift (+0.048 / +0.037 at fast)"
signoff-10-byhand,final stage and GDS run by hand on signoff-10's eco database at 0e525ca after its eco compare stopped the make; whole sign-off and make em / make notch / antenna-strict,-0.320,-4.767,0.037,,0,,,"DRC, LVS, grid, macros, power, IR, gatesim, bench, coverage, equiv, crossings pass; no antenna net; hold met in every mode and corner; electrical fails at typical and fast (u_strip_0 A_WEN 0.511 ns, u_strip_8 A_CLK 0.394 ns at fast, captured[14] 364.8 fF); EM passes (worst Metal1 rail 30.8% of DCCURRENTDENSITY); notch passes; strict antenna deck 2 gates at 212.5 and 209.5"
signoff-11,"make signoff from a clean clone: tree stage at d8daa13; global route tried four times (d8daa13, 4b1726d, 69e826b, e4563d4); detailed route from 06:12 on 2026-12-25",-0.425,-2.994,-0.135,3,3359,,,"tree -0.161 ns, -1.075, 17; hold +0.255 / +0.055; third global-route try stopped with GRT-0232 in the incremental route after its repairs (2,738 nets); fourth: repairs to -0.079 ns / +0.080 ns, incremental route 23 gcells over, full route 3 (Metal5, store channel), then -0.425 ns (21 endpoints) at slow and -0.135 ns (8) of hold at fast in the stage's one-corner reports; detailed route 38,839 / 19,715 / 18,814 / 4,095 / 3,359 violations after iterations 0 to 4 (signoff-10: 31,386 to 23 in five), clustered in the west store channel between strips 6 and 4 where 131 SRAM diodes raised utilization from 52.0% to 56.4%; still routing when the session ended"
signoff-12,"make signoff from a clean clone at 38313a0 (no SRAM diodes); synthesis, floorplan and placement kept from signoff-11 with unchanged inputs",-0.097,-0.582,-0.068,0,0,,,"tree -0.161 ns, -1.075, 17 (u_sched.job[1] behind a 0.90 ns hold delay cell); global route in one pass, 0 overflow after every repair, no full route after them, -0.097 ns (11) at slow and -0.068 ns (14) of hold at fast; detailed route 35,709 / 17,027 / 15,427 / 784 / 213 ... 17 after 12 iterations (1 h 40 min); antenna rounds 39 -> 1 -> 0 nets, 0 markers; sign-off timing before the eco: setup met everywhere (+0.187 ns at slow), hold -0.056 ns func/bist fast (5), -0.072 ns shift fast (5), -0.023 ns shift typical (1); eco compare clk setup +0.187 -> +0.166, hold -0.072 -> -0.019; final and GDS done; sign-off not finished in the session"
closure-13-prep,stitch and tree stage on signoff-12's placed database with scan link buffers and the leaf split by macro sides (3 threads),-0.161,-1.075,0.053,,,,,"15 scan links off clock tree nets buffered, shift simulation passes; on a copy of signoff-12's eco database the fast shift session repairs the out_clk link from -0.024 to +0.080 ns (one hold buffer); g_strip[3].captured[14] on its own branch (tree estimate 51.3 to 18.2 ps at typical), 10 leaves split by side; setup, hold, skew and latency as signoff-12's tree stage; out_clk register stays sdfrbpq_1; not routed"
signoff-12-final,"make signoff JOBS=12 at a8ea836 on signoff-12's stamped stages (flow of 38313a0): sign-off and project checks, 125 min",0.166,0,-0.019,0,0,1294447,54.25,"SIGNOFF OPEN: 26 groups pass; open hold/shift/fast -0.019 ns (1 endpoint, out_clk register to u_xpow.z_high[59]/SCD), clock pin slew 161.84 ps at typical (1 of 8,555), routing:top_layer (tool); every project check passes (scan shift and capture, BIST, reset, utilization 54.25% of the L, clock trunks, EM 33.1% worst, signal layers, notch); release 1.0 cut from it"
tree-setup-1,"cts stage and global route on signoff-13's stitched placement, the two-corner hold session without the divided clocks' setup and with the 0.3 ns setup margin (4 and 3 threads)",0.285,0.000,0.053,,,,,"signoff-13's tree stage -0.161 ns (17, u_sched.job[1] behind hold43618, 0.90 ns at slow, for a 0.041 ns hold need at u_load.ws_addr[2]); now the delay cells sit on the hold-critical branches, worst setup u_corr.sc_q[16] to u_xpow.x[14], hold +0.254 / +0.053 and 1,069 hold cells as before, skew and latency reports unchanged; global route -0.098 ns (11, u_refit.accumulator[1] to keystone_fit[29] behind a nand3_1 driving 0.079 pF) against signoff-13's -0.104 ns (12), hold at fast +0.081 ns against +0.051 ns, 0 overflow; not routed further"
signoff-13,"make signoff at 74008fe (closure-13) with signoff-12's synthesis, floorplan and placement: stitch with 15 scan link buffers, tree stage with leaves split by macro side and loadless buffers removed; stopped in detailed route",-0.104,-0.795,0.051,0,77,,,"tree -0.161 ns (17) / hold +0.053 ns at fast; global route -0.104 ns (12) at slow, hold +0.051 ns at fast, no overflow after any repair; detailed route 35,291 / 16,803 / 15,205 / 657 / 142 / 98 / 82 / 77 / 77 after iterations 0 to 8, stopped at 21:13 for signoff-14"
signoff-14,"make signoff at 1bcd6f3 with signoff-13's synthesis, floorplan, placement and stitch, continued at 562edb3 (records only) from detailed route: tree stage's two-corner hold session without the divided clocks' setup; stopped by the eco compare",-0.098,-0.728,0.081,0,,,,"tree +0.285 ns (0) at slow, hold +0.254 / +0.053 ns; global route -0.098 ns (11, all u_refit keystone_fit/smile_fit), hold +0.081 ns at fast, no overflow; detailed route 72 min, route stage 47 / 2 / 0 antenna nets; eco: setup +0.172 ns, 80 hold buffers, eco route hold +0.033 ns; the antenna round after the eco laid clknet_1_0_0_clk_core again on 3,269 um (eco route 2,513 um), and the compare failed on clk hold -0.033 to -0.346 ns (u_regs.cmd_data[6] into u_spi.req_data[2]/SCD)"
refit-sum,"placement with setup repair of the refit change (c1 summed in its own state, make place at 2 threads), timed with the placement of signoff-12 to signoff-14",0.299,-1.681,0.001,0,,1133238,53.75,"synthesis 63,015 logic cells and 8,556 registers (frozen RTL 63,022 and 8,555); refit fit registers +0.31 to +1.17 ns at slow, refit worst now step_word +0.351 ns (was +0.309 ns on smile_fit) and accumulator +0.418 ns; congestion route 12.09% usage, no overflow; make test passes; not stitched or routed"
trunk-guides,"antenna round after the eco, and the whole eco stage, on signoff-14's databases with each trunk laid along its last guides (6 threads)",0.185,,0.042,0,0,,,"antenna round: 17 trunks on their last guides, router 1,010 / 29 / 9 / 1 / 0, clknet_1_0_0_clk_core 2,513 to 2,487 um (signoff-14's round: 3,269 um); global-route-stage guides added instead: 30 violations after seven iterations, stopped; eco stage: trunks within 3% of the route stage's lengths, compare clk setup +0.172 to +0.185 ns, hold -0.033 to +0.042 ns, passes; sign-off not read"
signoff-15,"make signoff from a fresh clone at cde13ee (refit change), moved to 9eafdc0 (trunk guides, route and eco stages only) before the route stage; stopped in detailed route",-0.300,-1.868,-0.059,0,,,,"tree +0.258 ns (0) at slow, hold +0.059 ns at fast; global route -0.300 ns (13: u_peak.numerator/denominator behind an xnor2_1 on 0.101 pF, g_stream[1] buffer[0]), hold -0.059 ns at fast (1 scan link into out_sof_q), no overflow; detailed route 38,081 / 18,110 / 16,959 / 1,153 / 343 / 312 / 302 after iterations 0 to 6, stopped at 03:50 for the session's end"
signoff-16,"make signoff from fresh clones at 579a4b0, 8407b1e and 77c5de7 (mends of defects 2 to 5, SPI arming clock); stopped at the tree stage or global route each time",0.030,,0.140,,,,,"tree stage: clock on the spi_cs_n port -12.238 ns (recovery into the SPI clears under clk, 40 delay cells on spi_armed's scan input); clock on the port propagated into the clears (nand2_1 on 0.474 pF, 4.37 ns edge) and -7.808 ns in sens_clk; clock on the multiplexer's output: clk +0.030 ns, all -0.470 ns (core reset recovery), hold +0.140 ns; early passes; stopped when the ring store was merged (runs/spi-clock-1.rst)"
signoff-17,"make signoff from a fresh clone at 57f62a4 (all five mends), continued at db3b309 from the router-marker stage; whole sign-off",-0.593,,-0.950,0,0,,55.7,"synthesis 140,721 cells; placement 55.7% of the L; tree +0.194 ns at slow, hold +0.037 ns at fast; global route -3.38 ns before repair, -0.853 ns (81) after, peak unit nets round the scratch SRAM; detailed route 33 min, 2 markers (sens_clk_core short) through the route stage; eco -0.618 to -0.443 ns, hold +0.080 ns; drc stage 0 markers, 3 antenna nets; sign-off: setup func/bist slow -0.593 ns (10), hold shift -0.950 / -0.662 / -0.493 ns at spi_armed, antenna 3 nets, clock slew met, gatesim 24 of 24, DRC pass (runs/signoff-17.rst)"
signoff-18,"make signoff from a fresh clone at acabccd (six mends, scratch SRAM pocket, flow SDC with clk at spi_armed), eco stage at c2cd6f1, e6c5953 and e50c118 (second round); drc, final and gds recipes run by hand after the eco compare failed; whole sign-off",-0.028,-0.073,-0.010,0,0,1383251,56.18,"placement 55.70% of the L (base) and 56.18% (scan); tree -0.145 ns at slow (7, u_peak.tracks behind a 0.88 ns hold cell), hold +0.051 ns at fast; global route -0.777 ns at the repair's start, -0.071 ns (57) after, no overflow; detailed route 28.6 min, 0 markers, 42 antenna nets then 0; routed +0.113 ns; eco round 1 -0.235 ns (fanout split of a diode-loaded net at its driver), compare failed; round 2 (sizing) crashed in GlobalRouter::addDirtyNet until global_route -start_incremental, then -0.028 ns, compare failed; sign-off FAIL: setup -0.028 ns (4), hold -0.007 ns func/bist fast and -0.010 ns shift fast, capacitance 312.8 fF, clock pad fanout 9, antennas 0, LVS 27 of 27, DRC pass, gatesim 24 of 24 (runs/signoff-18.rst)"
