run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_lanes9_2c1cb8f,2c1cb8f,synthesis,-5.18,,,,,3183108,224411,LANES=9; synthesis estimate; over the 216000-cell ceiling
synth_lanes12_2c1cb8f,2c1cb8f,synthesis,-5.19,,,,,3735752,264946,LANES=12; synthesis estimate; over the ceiling
synth_lanes16_2c1cb8f,2c1cb8f,synthesis,-6.42,,,,,4464750,317777,LANES=16; synthesis estimate; over the ceiling
synth_lanes9_e0d7976,e0d7976,synthesis,-5.17,,,,,2914651,204079,LANES=9; smaller lane and hub
synth_lanes12_e0d7976,e0d7976,synthesis,-5.28,,,,,3420624,241661,LANES=12; over the ceiling
synth_lanes16_e0d7976,e0d7976,synthesis,-6.31,,,,,4069645,289613,LANES=16; over the ceiling
place_2c1cb8f_pivot_relaxed,2c1cb8f,placement,-16.333,-5976.232,-0.560,,,4457611,309513,diagnostic: pivot unit given 30 ns in synthesis only; worst other path -2.084
place_2c1cb8f,2c1cb8f,placement,-6.028,-12993.896,-0.572,,,4446842,306327,flow 6bf6bb3; outline grown to 2897 x 3863 um; pre-tree; no timing repair
place_e0d7976,e0d7976,placement,-6.058,-13713.362,-0.574,,,4070922,280921,flow 6bf6bb3; outline 2883 x 3629 um; utilization 47.8%; pre-tree; no timing repair
synth_lanes9_abd1615,abd1615,synthesis,-5.62,,,,,2755106,193316,LANES=9; pivot unit as a fixed-shift recurrence; under the ceiling
synth_lanes12_abd1615,abd1615,synthesis,-5.58,,,,,3202064,227046,LANES=12; over the ceiling by 11046
synth_lanes16_abd1615,abd1615,synthesis,-5.88,,,,,3819155,274837,LANES=16; over the ceiling
place_abd1615,abd1615,placement,-1.906,-3186.470,-0.557,,,3841032,265400,flow abd1615 with setup repair; outline 2887 x 3447 um; utilization 48.0%; pre-tree
place_9c3bf74,9c3bf74,placement,-1.797,-1820.372,-0.508,,,3414699,229907,196561 cells at synthesis (LANES=12) under the ceiling; outline 2896 x 3119 um; utilization 48.2%; pre-tree
synth_lanes12_9c3bf74,9c3bf74,synthesis,-5.65,,,,,2832273,196561,LANES=12; under the 216000-cell ceiling
cts_9c3bf74_first,9c3bf74,clock tree,-1.718,-1393.236,0.069,,,3565868,240263,flow 85ef3c5; 16x 8x 4x buffers; insertion 2.908 ns; skew 0.278 ns; hold at the fast corner
cts_9c3bf74,9c3bf74,clock tree,-1.579,-1330.153,0.062,,,3562159,236210,flow 38b8984; 16x 8x buffers; clock nets above the leaves on Metal4 and Metal5; insertion 2.629 ns; skew 0.254 ns; hold at the fast corner
grt_9c3bf74,9c3bf74,global route,-2.309,,-0.454,302232,,3562159,236210,flow 38b8984; 95% of the tracks on Metal2 to Metal5; 74% of the vertical overflow on the Metal5 strap rows
grt_9c3bf74_no_strap_vias,9c3bf74,global route,,,,101541,,,,diagnostic: scratch copy without 320 of the 352 via rows along the Metal5 straps; not a valid grid
cts_9c3bf74_chains,9c3bf74,clock tree,-1.548,-931.408,0.062,,,3587983,240016,flow 44c1522; placement's rebuffer chains removed before setup repair; insertion 2.630 ns; skew 0.255 ns; hold at the fast corner
grt_9c3bf74_chains,9c3bf74,global route,-2.526,,-0.876,277447,,3587983,240016,flow 44c1522; 95% of the tracks on Metal2 to Metal5; 74% of the vertical overflow on the Metal5 strap rows
place_6b8e090,6b8e090,placement,-0.137,-1.452,-0.646,,,3462488,234086,CI run of make test at 6b8e090; outline 2882 x 3149 um; utilization 48.6%; pre-tree
cts_6b8e090,6b8e090,clock tree,-0.080,,0.100,,,,,CI run at 6b8e090; insertion 2.504 ns; skew 0.259 ns; hold 0.226 ns slow and 0.100 ns fast
synth_freeze_0ef4dfb,0ef4dfb,synthesis,-2.28,,,,,4529763,173148,synthesis estimate at RTL freeze; clock relaxed; builder product sum longest (record: Whole-block synthesis after RTL freeze)
synth_builder_registered,0ef4dfb,synthesis,-2.64,,,,,4538617,172494,builder products registered again; pivot trial chain longest; clock relaxed
synth_pivot_two_bit_only,abb225a,synthesis,-2.14,,,,,4490788,169382,two-bit pivot unit with the builder as at freeze; builder product sum longest
synth_pivot_and_builder,811c6e3,synthesis,-1.54,,,,,4518659,170957,two-bit pivot unit and builder products registered; lane partial sums longest; clock still relaxed
synth_free_period_47bf960,47bf960,synthesis,0.41,,,,,4674576,180250,free period of at least 7.4 ns with the figures after repair; period 7.40 ns against the 7.8125 ns clock; no relaxation
signoff_04c8ae7,04c8ae7,sign-off,-1.164,,0.073,0,0,3340660,173148,whole sign-off run before the changes; 176 endpoints; 4 slew and 6 capacitance violations (record: Setup closure on the routed block)
eco_47bf960,47bf960,repair,0.190,,0.047,0,0,,180250,flow's extraction; tree +0.302; global route -0.038 with 0 overflow
signoff_47bf960,47bf960,sign-off slack,-0.319,,0.056,,,,180250,slack and electrical checks only; 4 endpoints at SRAM inputs; 2 capacitance violations
signoff_47bf960_margin,47bf960,sign-off slack,-0.153,,0.056,,,,180250,repair aiming at 0.5 ns of setup slack; 2 endpoints
ci_e0924c0,e0924c0,repair,0.156,,0.032,0,0,,180250,CI dry run; tree +0.290; global route -0.225; route 0 markers 0 wiring faults 0 antenna
signoff_e0924c0,e0924c0,sign-off slack,-0.380,,0.021,,,,180250,CI's signoff-layout step; 3 capacitance violations
signoff_e0924c0_margin,3e599fe,sign-off slack,-0.068,,0.021,,,,180250,CI layout of e0924c0 with the repair stage of 3e599fe (flow +0.220); 3 endpoints; 2 port buffers over 300 fF
signoff_eco_rc1,e03c42d,sign-off slack,0.220,,0.072,,,,180250,first repair round on sign-off's parasitics (11_eco_rc) on the layout of e0924c0 with the repair stage of 3e599fe; no electrical violation
signoff_eco_rc2,e03c42d,sign-off slack,0.220,,0.096,,,,180250,second round (12_eco_rc); flow on the kit's extraction +0.192 setup +0.082 hold; no electrical violation
eco_stock_e0924c0,86fc2ce,repair,0.220,,0.032,0,0,3249685,202865,builder's tree on the CI placement of e0924c0 at 4 threads; insertion 2.432 ns; skew 0.360 ns; 4576 clock buffers; clock power 25.95 mW typical; cells without fillers (record: Clock trunk against the builder's tree on the routed block)
eco_trunk_e0924c0,86fc2ce,repair,0.255,,0.022,0,0,3320512,203756,CTS_SCRIPT=flow/cts_trunk.tcl on the same placement; insertion 2.667 ns; skew 0.257 ns; 5031 clock buffers; clock power 31.72 mW typical; tree -0.179; global route +0.002; cells without fillers
signoff_trunk_e0924c0,86fc2ce,sign-off slack,-0.129,,0.001,,,,,trunk layout; slack and electrical checks only; 2 endpoints (correlation macros' capture registers into the sequencer); no capacitance violation
signoff_stock_e0924c0,86fc2ce,sign-off slack,-0.068,,0.021,,,,,builder's tree layout of the same run; slack and electrical checks only; 3 endpoints; 2 port buffers over 300 fF as before
r8_layout_eco_28d66cc,28d66cc,repair,0.242,0.000,0.025,,0,,186841,Release 8 layout ECO on a routed base of the current RTL; 211936 cells laid (+12167/-3454); incremental global route overflow 175 and 37295 nets routed anew with 0 markers; skew 0.684 (base 0.628); final netlist equivalent to the patched RTL
signoff_trunk_eco_rc,8e5b615,sign-off slack,0.232,,0.089,,,,,trunk layout after the two repair rounds on sign-off's parasitics (12_eco_rc at 8 threads); slack and electrical checks pass; func setup +0.235
signoff_whole_fc6dd04,fc6dd04,sign-off whole (two runs),0.220,,0.096,0,0,,180250,make signoff at 8 threads; first run stopped by memory after 17 checks passed; second run: lvs drc routing ir clocks sdc pass; mutants open; gatesim build failed on a full disk; rtl not ended
signoff_whole_trunk_64b983c,64b983c,sign-off whole,0.232,,0.089,0,0,3334624,180237,make signoff-base at 8 threads with the trunk as production tree (layout built at c4c1d1c); SIGNOFF OPEN with only the control mutants open (13 of 20); rtl and gatesim pass; 108 minutes; --record
r8_closure_dd61ad6,dd61ad6,eco rc round 2,-0.108,-1.279,0.086,,0,3497858,215347,drop with the two repair rounds on sign-off's parasitics on the trunk base (flow reading of the scaled extraction); worst path test_mode into the ring resets (layout constraints only; base -0.049); core clock +0.017 (base +0.130); clock 2.735/0.324; r8-utilization fails: hub strip 80.4% against 80%
signoff_whole_r8_a929a35,a929a35,sign-off whole,0.230,,0.107,0,0,3497858,186828,drop on the trunk base in the same build; SIGNOFF FAIL on clock slew at one new register (316.8 ps against 150 at typ) and open control mutants (13 of 20); rtl gatesim drc lvs ir frozen pass; 111 minutes; --record
r8_hub_0cff2cc,0cff2cc,eco rc round 2,0.084,0.000,0.086,,0,3488115,214419,drop on the trunk base with the base's cones kept outside the changed units (flow reading of the scaled extraction); core clock +0.180 (base +0.130); clock 2.772/0.361; hub strip 79.5% (was 80.4%); r8-utilization passes
r8_leaves_8f8b7d5,8f8b7d5,eco rc round 2,0.035,0.000,0.086,,0,3485539,214212,drop with new sinks on clock leaves within 250 um or a sibling leaf (6 siblings; farthest sink 503 um from its leaf; flow reading of the scaled extraction); core clock +0.141; clock 2.789/0.377; hub strip 79.5%; the same figures at 4c3e422 whose sibling cells and nets shared names
signoff_whole_r8_8f8b7d5,8f8b7d5,sign-off whole,0.182,,0.107,0,0,3485539,186828,drop on the trunk base in the same build; SIGNOFF OPEN with only the control mutants open (13 of 20); clock slew 57.0 ps; setup func +0.229 and capture/shift +0.182 (rst_n recovery); rtl gatesim drc lvs ir frozen pass; 109 minutes; --record
make_signoff_base_ef5d7b2,ef5d7b2,sign-off whole,0.232,,0.089,0,0,3334624,180237,make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone with an empty build folder; base SIGNOFF OPEN with only the control mutants open (13 of 20); final DEF equal to the c4c1d1c build byte for byte and 102 of 103 sign-off figures equal to the 64b983c run (the other is the bench's wall time); 16 minutes to the GDS and project checks and 99 minutes of sign-off at 8 jobs (record: Both revisions by one make signoff from a clean clone)
make_signoff_r8_ef5d7b2,ef5d7b2,sign-off whole,0.182,,0.107,0,0,3485539,186828,drop in the same clean clone after the base; its first whole run at 8 jobs was stopped by the kernel for memory after 3028 s and the rerun by its command at 6 jobs took 141 minutes (memory peak 40.2 GB); SIGNOFF OPEN with only the control mutants open (13 of 20); final DEF and netlist equal to the 8f8b7d5 build byte for byte and 107 of 108 figures equal to its run (record: Both revisions by one make signoff from a clean clone)
ci_eac96e0,eac96e0,sign-off slack,0.232,,0.089,0,0,,,CI run of make test on a clean clone in lanes; 36 steps in 45 minutes (98 one after another before); signoff-layout 27.5 minutes at 9 jobs
make_signoff_base_2d77fa4,2d77fa4,sign-off whole (stopped),,,,0,0,3366278,,make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone after the QPSK and ring repairs; electrical failed port_buffers on ring_rst_n (its buffer taken away by the detail placement stage's setup repair); slack passed; stopped after 25 minutes of sign-off (record: Both revisions laid out again after the RTL repairs)
make_signoff_base_003aea4,003aea4,sign-off whole,0.170,,0.069,0,0,3366293,182043,make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone with the port buffer put back in the repair rounds; SIGNOFF OPEN with only the control mutants open (13 of 20); routed utilization 59.82% and hub strip 80.3% are listed misses of the project's checks; 11 minutes to the project checks and 67 minutes of sign-off at 6 jobs (record: Both revisions laid out again after the RTL repairs)
make_signoff_r8_003aea4,003aea4,sign-off whole,0.171,,0.070,0,0,3520353,187460,drop in the same clean clone; its ECO stage and proof ran by make r8-layout r8-equiv beside the base's whole run (589 s) and make signoff found them up to date; SIGNOFF OPEN with only the control mutants open (13 of 20); 66 minutes of sign-off at 6 jobs with at most 40 GB in use; r8-utilization fails on the hub strip (80.3% in both routed databases) so make signoff ended with status 2 (record: Both revisions laid out again after the RTL repairs)
ci_a04b32e,a04b32e,sign-off slack,0.170,,0.069,0,0,3366293,182043,CI run of make test on a clean clone with an empty HOME; 39 passed and 2 listed misses (routed-utilization 59.82% and r8-utilization hub strip 80.3%) in 2478 s; the drop's lane with r8-signoff-layout (1296 s at 6 jobs; setup +0.171 and hold +0.070) is the longest path; at most 20 GB in use
trial_cts_G_2a1e637,2a1e637,repaired on sign-off parasitics (trial),0.069,,0.052,0,0,3255623,208094,gated clock trees held as built with 8x and 4x buffers and 4x buffers in the taps' trees; 57.85% routed; latest sink 2.927 ns; trial scripts not committed (record: Base's routed utilization brought under 58%)
trial_cts_W_2a1e637,2a1e637,repaired on sign-off parasitics (trial),0.073,,0.062,0,0,3292987,206160,as G with 16x buffers above 8x leaves behind gates spanning more than 400 um; 58.51% routed; 2.733 / 0.325 ns; trial scripts not committed
trial_cts_WR_2a1e637,2a1e637,repaired on sign-off parasitics (trial),0.035,,0.020,0,0,3239822,207951,as W with the clock trees evened out on the global routes; 57.57% routed; 2.905 / 0.417 ns; the drop's layout on it failed r8-check-clock at 3.511 ns; trial scripts not committed
trial_price3_G_2a1e637,2a1e637,repaired on sign-off parasitics (trial),0.092,,0.009,0,0,3242647,,as G with repair price 3 in place of 20 from placement on; 57.62% routed; trial scripts not committed
trial_cts_V7_2a1e637,2a1e637,repaired on sign-off parasitics (trial),0.146,,0.070,0,0,3247034,205537,16x above 8x leaves behind gates spanning more than 700 um and price 3 at 6 threads; 57.70% routed; equal to the 73c83c4 build at 8 threads; trial scripts not committed
make_signoff_base_73c83c4,73c83c4,sign-off whole,0.247,,0.080,0,0,3247034,182043,make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone with the gated clock trees held and sized by their reach and repair price 3; SIGNOFF OPEN with only the control mutants open (13 of 20); routed utilization 57.70% and hub strip 77.1%; clock 2.727 / 0.345 ns; power 131.3 mW (record: Base's routed utilization brought under 58%)
make_signoff_r8_73c83c4,73c83c4,sign-off whole,0.240,,0.079,0,0,3401585,187460,drop in the same clean clone; its ECO stage and proof ran by make r8-layout r8-equiv beside the base's whole run; SIGNOFF OPEN with only the control mutants open (13 of 20); routed utilization 60.44% and hub strip 77.2%; clock 2.730 / 0.272 ns; every project check passed and make signoff ended with status 0 after 7730 s
ci_05a6afb,05a6afb,sign-off slack,0.247,,0.080,0,0,3247034,182043,CI run of make test on a clean clone with an empty HOME; 41 passed and no listed miss in 2133 s; the drop's sign-off layout checks at 9 jobs (1007 s) and the base's at 6 (1293 s); the drop's lane is the longest path; at most 18 GB in use
ci_a55dd94,a55dd94,sign-off slack,0.247,,0.080,0,0,3247034,182043,CI run of make test on a clean clone with an empty HOME after a change of documents only; 41 passed and no listed miss in 2572 s; r8-layout 539 s and the sign-off layout checks 1581 s (base at 6 jobs) and 1207 s (drop at 9 jobs); the drop's lane is the longest path; at most 18 GB in use
