run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,die_area_um2,note
f01_floorplan_height,76c5396,synth,,,,,,,generator stopped: core at 53% taller than the pad ring allows
f02_scan_constraints,76c5396+,floorplan (2_1),,,,,,,STA-0562 on the floorplan SDC after scan_replace
f03_first_placement,462e9f7,place (3_5),-13.653,-3365.729,-0.298,0.77% tiles (placer estimate),not routed,7525140,die 2460 x 3059 um; core 1699.20 x 2298.24 um; clk group WNS -5.093 ns
f04_check_fails,462e9f7,check,,,,,,,check_floorplan fails on a wrong u_ring orientation and on a wrong top layer
f05_output_column,28b23e3,place (3_5),-5.746,-1588.385,-0.296,0.87% tiles (placer estimate),not routed,7525140,clk group WNS -5.746 ns; output link +0.264 ns; check_floorplan passes
r01_cell_count,84f05c9,synth,,,,,,,55742 cells without buffers ties pads and macros (planned 31000); LANES kept at 4
f06_place_repair,702a272,place (3_5),-0.881,-22.044,-0.710,,not routed,7542360,setup repair after detailed placement; first try -1.107 ns on a 46-cell rebuffer chain; clk group left: calibrator divider
f07_clock_tree,5db1724,cts (4_1),-1.054,-77.140,0.051,,not routed,7542360,slow corner alone after the tree; registers at 4.15 ns and SRAMs at 1.84 ns; 225 hold cells; output link +2.169 ns at one corner
f08_first_gds,5db1724,gds (6_final),-0.568,,+0.051 (flow after the tree),0 (global route),0 (router),7542360,RTL 702a272; routed with no router or antenna violation; 203 antenna diodes; utilization 57.3%; output link +1.985 ns slow
r02_ci_placement,f55576b,place (3_5),0.002,0.000,-0.296,,not routed,7562040,CI on a clean clone at the RTL freeze; die 2460 x 3074 um; utilization 54.7%; hold repaired after the tree
f09_frozen_rtl,abb55d0,final (6_report),-3.230,-89.430,+0.150 (flow after the tree),0 (global route),0 (router),7562040,RTL 88db3ef; placed setup +0.010 ns; 897 hold cells; one nor3_1 net detoured round the east macro stack (4.6 ns slew); GDS stopped for the seal ring fix
f10_route_repair,5dfdbd8,route (5_2 stopped),-0.636 (global routes),-112.416 (global routes),+0.150 (flow after the tree),0 (global route),105 (router after 20 iterations),7562040,repair at global route added 586 buffers and resized 571 cells; detailed route stuck over the east macro stack; stopped
f11_signoff,d1b668a (ECO out of the chain: be058ba),gds (6_final) and sign-off,-4.223 (sign-off slow),-182.4 (sign-off slow; 437 endpoints),-0.059 (sign-off fast),0 (global route),0 (router); decks in runs/f11_signoff.rst,7562040,no repair at global route; 133 antenna diodes; power 119.1 mW; IR 1.21%; utilization 57.72%; insertion 4.149 ns and skew 2.680 ns; ECO stage stopped (DRT-1010 and 462106 faults)
f12_clean_signoff,f18a8dd (clone made at 7a824a0),gds (6_final) and sign-off,-1.696 (sign-off slow),-152.5 (sign-off slow; 450 endpoints),-0.066 (sign-off fast; 7 endpoints),0 (global route),0 (router); 0 DRC markers (main and density rules; extra rules not run),7562040,make signoff in a clean clone; slew repair at detailed route start (16 buffers 7 resized); power 119.1 mW; IR 1.19%; utilization 57.73%; insertion 4.082 ns and skew 2.638 ns; LVS clean
f14_clean_signoff,29fbd06,gds (6_final) and sign-off,-0.722 (sign-off slow),-25.46 (sign-off slow; 120 endpoints),0.014 (sign-off; met at every corner),0 (global route),0 (router); 0 DRC markers (main and density rules; extra rules not run),7562040,one make signoff in a fresh clone (192 min); setup repair on the global routes (1128 buffers 816 resized) and 173 hold cells; power 119.4 mW; IR 1.195%; utilization 58.19%; insertion 4.075 ns and skew 2.628 ns; LVS clean
v01_views_readback,e7fe73f (views of run f14's database),views and read-back,,,,,,7562040,make views and make views-check on run f14's final database: 12 of 12 views read back; run f14's own views failed 9 of 12 (models without a clk to out_clk arc; netlist without the 134 antenna diodes; one SPEF and one SDC)
e01_eco_stage,7ae968f (on run f14's router output),eco (router stopped with 22 faults at iteration 16),-0.722 (ECO stage before repair; sign-off -0.72212) and +0.042 (repair estimate),-25.459 (ECO stage before repair; 120 endpoints),0.014 (ECO stage before repair),,22 (router; 2387 after the first pass),,ECO stage on 4 threads: 33 cells changed; 86 changed nets and 2248 extension-point nets routed again; extraction in its own session and wire capacitance scaled 1.12 and 0.88 by corner; final stage and sign-off not run on it
t15a_grt_trial,"5bfbbb9 working tree (run f14's RTL, new outline, fitted RC)",global route and its repair,-1.033 (global routes before repair) / -0.796 (resizing only) / -1.198 (with buffering),-252 / -68.9 / -13.7,,0 (global route; 12.85% of tracks),,8057000 (about),build folder lost with the machine; figures noted while it ran (runs/t15_grt_repair_trials.rst)
t15b_grt_trial,"5bfbbb9 working tree (current RTL, own clock trunk)",global route (no repair),-0.910 (global routes before repair),-201,,0 (global route),,8110000 (about),1514 hold cells after the tree; build folder lost with the machine (runs/t15_grt_repair_trials.rst)
t16a_nonrestoring_divider,4ac7418 + divider change (not merged),placement (stopped),-1.391 (placement slow; 60 endpoints),-26.416 (placement slow),-0.723 (placement before the tree),,,8110000 (about),run f15 at the same stage -0.052 ns; change dropped (runs/t16_divider_and_mapping_trials.rst)
t16b_slow_mapping,4ac7418 + divider change with LIB_FILES slow (not merged),synthesis,-4.74 (synthesized netlist; ideal clocks; no wires),,,,,,area +2.9% against the typical mapping (-3.21 ns); dropped (runs/t16_divider_and_mapping_trials.rst)
e02_eco_full_reroute,dc86976 (on run f15's router output),eco + final + sign-off slack/electrical/clocks,-0.1227 (sign-off slow; 6 endpoints) and -0.383 (output setup; 2 of 20),-0.4026 (sign-off slow),0.0517 (sign-off; met at every corner),,0 (router after the full reroute; 15266 after its first pass),8110000 (about),ECO_REROUTE=all on 7 threads in 65 min: 4 slew buffers and 2 resized; setup buffering failed (RSZ-0075); 3 hold buffers; clocks pass 21 of 21; electrical: fanout 32 on 6 clock buffers and slew on 2 pins
f15_clean_signoff,c432a47 (GDS and sign-off from f21fb6c in the same clone),gds (6_final) and sign-off,-0.110 (sign-off slow; 6 endpoints) and -0.445 (output setup; 2 of 20),-0.4498 (sign-off slow),-0.0587 (sign-off slow; 2 SRAM inputs),0 (global route; 12.82%),0 (router); DRC see runs/f15_clean_signoff.rst,8111000,make signoff in a fresh clone; fill hung at Metal4 and was fixed; 23 clock nets named as their cells: gatesim power and ir not run and parasitics failed; lvs clean; clocks items all pass; electrical: slew 4 pins and fanout 32 on 6 clock buffers
f15r_renamed_nets,f15's final database with 23 nets renamed (scripts/rename_colliding_nets.py),sign-off parasitics gatesim power ir slack clocks electrical and own checks,-0.1347 (sign-off slow; 6 endpoints) and -0.4485 (output setup),-0.4969 (sign-off slow),-0.0866 slow / -0.0197 typ / -0.0051 fast (2 SRAM inputs),,,8111000,parasitics pass; gatesim 24 of 24; power 118.44 mW; clocks 21 of 21; IR 0.957% VDD and 0.807% VSS (1.197% at clock cells at 1.25 times); insertion 2.677 ns and skew 0.411 ns; utilization 52.96%
e03_eco_output_registers,53906f4 (on run f15's router output; final database's 23 clock nets renamed),eco + final + sign-off parasitics/slack/electrical/clocks,-0.12965 (sign-off slow; 7 endpoints); output setup met (+0.358),-0.4844 (sign-off slow),0.0435 (sign-off; met),,0 (router),8111000,18 output registers to sg13g2_sdfrbpq_2; 58 min on 7 threads; clocks pass; electrical: slew 2 pins and fanout 32 on 6 clock buffers
r05_clock_fanout,6ca0638 (tree stage on run f15's placement),cts (4_1_cts),-4.359 (both corners; link outputs' phantom),,0.125 (after the stage's repair),,,8111000,22 fanout buffers; 0 clock nets over 8 loads (6 in f15); 0 nets named as cells (23 in f15); 1388 hold cells (1514 in f15)
e04_eco_load_isolation,f2ef5e2 (on run f15's router output; final database's 23 clock nets renamed),eco + final + sign-off parasitics/slack/electrical/clocks,0.047989 (sign-off slow; met),0 (sign-off),0.047599 (sign-off; met),,0 (router),8111000,7 isolating and 2 slew buffers (sg13g2_buf_8) before the repair; 49 min on 7 threads; slack 60 of 60 and clocks 21 of 21 pass; electrical: fanout 32 on 6 clock buffers (f15's tree predates 6ca0638)
f16_clean_signoff,860415e (fresh clone of 1e7bd78 pulled to 860415e after the route stage; make went on from the ECO stage),full make signoff RECORD=1 (release run of release 1.0),-0.131014 (sign-off slow; 1 of 18660 endpoints),-0.131 (sign-off slow),0.043613 (sign-off; met at every corner and mode),0 (global route),0 (router); drc main and density clean,8111088,SIGNOFF FAIL: slack (1 endpoint) and electrical (slew on 2 pins of one net) open; 8 checks failed only on stale pending rows of run f15; lvs drc routing clocks gatesim 24 of 24 power 118.62 mW IR 0.959%/0.809% pass; own checks pass (insertion 2.649 ns skew 0.376 ns utilization 52.92% IR at clock cells 1.199% at 1.25x scan 4 x 2188); views 12 of 12 read back; 4 h 20 min on 8 threads
e05_eco_isolation_threshold,256ed98 (ECO stage alone on run f16's router output),eco + final + sign-off parasitics/slack/electrical/clocks,-0.019391 (sign-off slow; 1 endpoint),-0.019 (sign-off slow),0.041258 (sign-off; met),,0 (router),8111088,14 isolating buffers (off-path sg13g2_buf_4; stage threshold 0.3 ns) and 1 slew buffer; electrical 28 of 28 and clocks 21 of 21 pass; 57 min on 7 threads
f17_eco_stage_only,6812777 (copy of run f16's clone and build; make went on from the ECO stage; stopped in the GDS stage),eco (the stage's own report; no sign-off check),0.054 (the ECO stage's extraction; met),0,0.045 (the ECO stage's extraction; met),,0 (router); 1 antenna net after 5 repair rounds,8111088,12 isolating buffers (4 loads kept on their drivers; 2 stages left alone) and 1 slew buffer; slew 2.738 ns on the nand3_1 net of run f16; 81 min on 8 threads; stopped at 21:27 in the GDS stage for the end of the session
e06_eco_slew_fraction,df1879c (ECO stage alone on run f16's router output),eco + final + sign-off antenna/parasitics/slack/electrical/clocks,0.059313 (sign-off slow; met),0 (sign-off),0.044635 (sign-off; met),,0 (router); 0 antenna nets after 1 diode round,8111088,28 slew buffers (nets over 80% of their slew limit) and 12 isolating buffers; antenna 1 of 1 parasitics 3 of 3 electrical 28 of 28 slack 60 of 60 clocks 21 of 21 pass; 59 min on 6 threads
d01_extra_rules_release,860415e (run f16's GDS; make drc-extra configuration),sign-off drc with decks.extra_rules (--only drc),,,,,0 (863 rules; 967 Pad.fR markers inside the kit's pad cells not counted),8111088,PASS 3 of 3 items; 3 h 7 min on 4 threads at lowered priority
f18_clean_signoff,2b5e71c (fresh clone of 8a86119 run to the route stage; pulled to 735ef2e after it and to 2b5e71c in the final stage; no stage input changed by either pull before its stage),full make signoff RECORD=1 (run of release 1.1),0.059313 (sign-off slow; met),0 (sign-off),0.044635 (sign-off; met at every corner and mode),0 (global route),0 (router); drc main and density clean,8111088,SIGNOFF PASS 28 passed; own checks pass (insertion 2.630 ns skew 0.368 ns utilization 52.94% IR at clock cells 1.199% at 1.25x scan 4 x 2188 link capture hold +0.155 ns); views 12 of 12 read back; power 118.63 mW; 28 slew and 12 isolating buffers in the ECO stage; 4 h 21 min on 8 threads
f18_extra_rules,2b5e71c (run f18's GDS; make drc-extra configuration),sign-off drc with decks.extra_rules (--only drc),,,,,0 (863 rules; Pad.fR markers inside the kit's pad cells not counted),8111088,PASS 3 of 3 items; 2 h 40 min on 3 threads at lowered priority
f19_release_rebuild,098bf54 (fresh clone; release 1.1's rtl/ and flow/ of 2b5e71c),full make signoff (release 1.1 alone at that commit),0.059313 (sign-off slow; met),0 (sign-off),0.044635 (sign-off; met),,0 (router); drc main and density clean,8111088,SIGNOFF PASS 29 passed; the 15 recorded figures of run f18; own checks as run f18; 1 h 41 min on 8 threads
e07_eco_route_trial,4b70c16 (run f19's final database),make eco1-route-trial (incremental route of 5855 nets with every other net held),,,,,1 router fault after 4 rounds (33 3 2 1),8111088,38 to 41 antenna nets; no sign-off; 43 min on 4 threads
e08_eco1_run,ecb37fe and 4b70c16 (run f19's final database; not a clean checkout),ECO 1 steps and release 1.2 sign-off,-3.780 (sign-off slow; 46 endpoints),-89.41,0.046193 (sign-off),,1 Via1 short (routing and lvs),8111088,SIGNOFF FAIL 23 passed; cells added 1587 removed 568 moved 0; nets rerouted 3466; 416 nets with partial parasitics; power and IR stopped on a net name
f20_release_rebuild,1d7ffca (repository checkout on a new machine; release 1.1's rtl/ and flow/ of 2b5e71c),make final and make signoff-release,0.059313 (sign-off slow; met),0 (sign-off),0.044635 (sign-off; met),,0 (router); drc main and density clean,8111088,SIGNOFF PASS 30 passed; record 17 of 17; own checks as run f18; 3 h 21 min on 8 threads beside release 1.2's runs
e09_eco1_run,49c6b33 to 50c5e76 (run f20's final database; not a clean checkout),ECO 1 steps and release 1.2 sign-off,-0.525354 (sign-off slow; 9 endpoints),-2.328,0.018694 (sign-off),,1 Metal1/Via1 short (routing and lvs; stale wires of net19224); drc clean,8111088,SIGNOFF FAIL 21 passed; cells added 1581 removed 568 moved 0 resized 1; nets rerouted 3603; 88 new flops on the gated datapath clock fail gatesim equiv rtl and the power workload
e10_eco1_partial,111b94b (run f20's final database; repository checkout),ECO 1 steps from placement and a partial release 1.2 sign-off (frozen gatesim equiv routing antenna parasitics slack electrical power goals),-0.397411 (sign-off slow; 10 endpoints),-1.971,0.040499 (sign-off),,0 (router); no short; drc and lvs not run,8111088,gatesim equiv power routing parasitics electrical frozen pass their items; antenna 200.60 on clk_node_1_o; cells added 1585 moved 0; nets rerouted 3611; power 120.10 mW
e11_eco1_run,8394218 to 6453018 (run f20's final database; repository checkout; not a clean checkout),ECO 1 steps from placement and the whole release 1.2 sign-off with own checks,0.065134 (sign-off slow; met),0 (sign-off),0.017728 (sign-off; met),,0 (router); drc and lvs clean,8111088,SIGNOFF FAIL 29 passed; failed frozen only (2 moved resized start cells unlisted; passes with the table of d4adf6e); views check failed on hold19225 (passes with 156c12a); cells added 1588 removed 568 moved 2 resized 7; nets rerouted 3633; power 120.11 mW; IR 0.975%
f21_clean_signoff,f1e0284 pulled to 156c12a during the run (fresh clone; empty home folder),make signoff of release 1.1 and release 1.2,0.059313 / 0.065134 (sign-off slow; met),0 (sign-off),0.044635 / 0.017728 (sign-off; met),,0 (router); drc and lvs clean for both,8111088,SIGNOFF PASS kakamega_ifp 29 passed and SIGNOFF PASS kakamega_ifp_eco1 30 passed; record 17 of 17 for each; every stage database equal to runs f20 and e11; own checks pass; make signoff exited 2 on the release 1.2 IR map step (fixed in 2d88525; own checks run again in the clone and pass); 5 h 10 min
c01_clock_tree_sizing,6ac8be6 (release 1.1's placed database of run f20),clock tree trials (cts_trial.tcl; no repair),,,,,,8111088,clock network 45.849 to 22.912 mW at the typical corner with buf_4 leaves and buf_8 branches; insertion 3.163 to 3.266 ns and skew 0.431 to 0.510 ns (placement estimate)
p01_power_census,54723c6 (run f21's release 1.2 sign-off tables),power census (no build),,,,,,8111088,120.106 mW: clock network 43.964 flops 39.676 SRAMs 14.969 pads 12.331 logic 9.166; 163 enable groups of 8 or more flops (4627 flops) with 25.7 mW of estimated saving
g01_gated_clock_tree,820210a RTL with the flow of 6c8cd52 (worktree; not a clean checkout),cts,-0.314 (placement estimate slow; 138 endpoints),-12.181,0.170 (placement estimate slow),,not routed,8111088,117 clock gates; insertion 3.606 ns and skew 0.524 ns on the placement estimate; clock network 22.389 mW (default activity); utilization projected 51.8%
f22_clean_signoff,7c0027d pulled to 7a084af during the final stage (fresh clone; empty home folder),make signoff RECORD=1 of release 2.0,0.053348 (sign-off slow; met),0 (sign-off),0.033789 (sign-off fast; met),0 (global route),0 (router); drc and lvs clean,8111088,SIGNOFF PASS 28 passed; power 77.168 mW (goal 100); own clock tree check failed on skew 0.648 ns against 0.6 (insertion 3.217 ns); other own checks pass; utilization 51.02%; make exited 2; 3 h 28 min
f23_clean_signoff,f7cd342 pulled to f159999 (route stage) and f303323 (before sign-off) (fresh clone; empty home folder),make gds views then make signoff RECORD=1 of release 2.0,-0.256 (sign-off slow; 2 endpoints missed),-0.408 (ECO stage estimate),0.0661 (sign-off fast; met),0 (global route),0 (router after the ECO stage); drc and lvs clean; the route stage antenna round stopped at 44 faults,8111088,SIGNOFF FAIL 26 passed (slack failed; goals open); power 100.31 mW in the power-virus window (goal 100; missed) and 80.389 mW over the whole run; clock tree 3.136 ns / 0.503 ns; IR 0.748% VDD in the window; utilization 51.83%; own checks pass
f24_eco_weak_drivers,42ec790 in run f23's clone (ECO stage run again on run f23's routes; pulled to 2286ec2 before sign-off),ECO stage then make signoff RECORD=1 of release 2.0,0.10226 (sign-off slow; met),0 (sign-off),0.000627 (sign-off fast; met),0 (global route),0 (router after the ECO stage); drc and lvs clean,8111088,SIGNOFF OPEN 27 passed (goals open: power 100.51 mW); own check weak-drivers failed on 4 nets; other own checks pass; views 12 of 12
f25_touchup,dab2ed2 in a copy of run f24's clone (touch-up stage on run f24's ECO result),touch-up stage then make signoff RECORD=1 of release 2.0,0.10226 (sign-off slow; met),0 (sign-off),0.0006 (sign-off fast; met),0 (global route),0 (router; 23 nets routed again); drc and lvs clean,8111088,SIGNOFF OPEN 27 passed (goals open: power 100.51 mW in the power-virus window; 80.534 mW whole run); every own check passes; views 12 of 12; utilization 52.06%; clock tree 3.161 / 0.519 ns
f26_first_eco,776b626 pulled to fd250df before the floorplan (fresh clone; empty home folder),ECO stage (stopped by its own report after the route),-0.157 (ECO stage report; slow),-1.619 (ECO stage report),-0.066 (ECO stage report; fast),0 (global route),0 (router after five antenna rounds),8111088,new layout of release 2.0 with TopMetal2 VDD and VSS 5.5 um apart and 1156 SRAM diodes fixed at the floorplan; 17 setup misses (u_calibrator remainder) and 5 hold misses (u_ifg1 A_ADDR); 271 SRAM pins or SRAM-driven gates without a diode within 25 um; on a scratch GDS of the stopped database antenna-strict found one flop input at 201.3 and no SRAM input
f26_eco_margins,040809a in run f26's clone (ECO stage on the same routes with the diode join and margins 0.2 / 0.12 ns),ECO stage (stopped by its own report after the route),-0.176 (ECO stage report; slow),-2.055 (ECO stage report),-0.074 (ECO stage report; slow and fast),0 (global route),0 (router after two antenna rounds),8111088,483 diodes joined and 868 added; 94 pins without a diode within 25 um (91 tied mask inputs); 21 setup and 5 hold misses at the same endpoints; no final database; tm2-wide-space passes on a scratch GDS of the stopped database
f26_touchup_signoff,d593d6f (ECO stage) and f140019 (touch-up stage and make signoff RECORD=1) in run f26's clone (fresh clone; empty home folder),ECO stage then make signoff RECORD=1 of release 2.0,0.087431 (sign-off slow; met),0 (sign-off),0.055994 (sign-off; met),0 (global route),0 (router; touch-up 56 + 1 + 2 nets routed again); drc and lvs clean,8111088,SIGNOFF OPEN 27 passed (goals open: power 100.35 mW); ECO stage report after its route -0.193 ns setup (23) and -0.054 ns hold (5) repaired by the touch-up stage in two passes (15 + 1 weak-driver; 3 setup and 6 hold buffers; 26 + 1 diodes); every own check passes incl. antenna-strict and tm2-wide-space on the final GDS with no marker; views 12 of 12; power whole run 80.403 mW
f26_head_rebuild,bb1be84 in run f26's clone (touch-up stage onward run again on 6 threads),touch-up stage then make signoff RECORD=1 of release 2.0,0.087431 (sign-off slow; met),0 (sign-off),0.055994 (sign-off; met),0 (global route),0 (router); drc and lvs clean,8111088,SIGNOFF OPEN 27 passed (goals open: power 100.35 mW); 6_final.odb byte-equal to run f26's at f140019; every own check passes incl. antenna-strict and tm2-wide-space; views 12 of 12; make exit 0
