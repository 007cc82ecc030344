run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
plan-regions,place,-0.090,-0.176,0.046,,,717184,plan floorplan and regions; separator region 62.3%
plan-regions,groute,,,,25097,,717184,full layer capacity; 495% at the tightest gcell
unit-fences,place,-0.461,-0.461,0.056,,,721033,every unit fenced; middle row halfway; density 0.50
unit-fences,groute,-4.692,-99.545,0.058,22610,,721033,full layer capacity
unit-fences-lowered,place,0.151,0.000,0.046,,,722365,every unit fenced; middle row 34.5 um lower
unit-fences-lowered,groute,-7.577,-181.858,0.047,29344,,722365,full layer capacity
unit-fences-corridor,place,-0.251,-0.251,0.056,,,724577,every unit fenced; middle row 27.6 um lower; separator takes street 1 west end
unit-fences-corridor,groute,-5.049,-232.721,0.056,25064,,724577,full layer capacity
fronts-in-street2,place,0.276,0.000,0.040,,,727071,south front ends in street 2; merge and register bank in south-west pocket
fronts-in-street2,groute,-4.408,-193.938,0.047,37592,,727071,full layer capacity
free,place,0.699,0.000,0.052,,,700178,no regions; plan macro arrangement; density 0.60
free,groute,-0.070,-0.133,0.053,4822,,700178,20% kept back; 0 overflow at full layer capacity
free-d50,place,0.181,0.000,0.052,,,704416,no regions; density 0.50
free-d50,groute,-4.276,-59.592,0.053,7241,,704416,20% kept back
lowered-d50,place,0.580,0.000,0.061,,,703232,middle row 27.6 um lower; 40 um gaps; density 0.50
lowered-d50,groute,0.364,0.000,0.061,3015,,703232,20% kept back
lowered-gap60-d50,place,0.525,0.000,0.054,,,703437,middle row 27.6 um lower; 60 um gaps; density 0.50
lowered-gap60-d50,groute,0.271,0.000,0.054,1322,,703437,20% kept back
lowered-gap60,place,0.613,0.000,0.062,,,700654,middle row 27.6 um lower; 60 um gaps; density 0.60
lowered-gap60,groute,0.263,0.000,0.064,807,,700654,20% kept back
separator-fence,place,0.660,0.000,0.056,,,701703,separator fenced north of the middle row; street 2 and south-west pocket at 68%
separator-fence,groute,-0.118,-0.208,0.058,22453,,701703,20% kept back
histogram-fences,place,0.603,0.000,0.048,,,707152,histogram controllers fenced at their macros
histogram-fences,groute,-1.000,-3.422,0.049,11276,,707152,20% kept back
gap80,place,0.250,0.000,0.044,,,701180,80 um gaps
gap80,groute,-0.103,-0.103,0.044,479,,701180,20% kept back
reserve-in-placement,place,0.482,0.000,0.073,,,700131,placer sees the 20% reserve; chosen settings
reserve-in-placement,groute,-0.034,-0.067,0.070,447,,700131,20% kept back
reserve-seed2,place,0.355,0.000,0.068,,,702780,chosen settings; placement seed 2
reserve-seed2,groute,0.139,0.000,0.065,1315,,702780,20% kept back
gap80-reserve,place,0.567,0.000,0.045,,,700797,80 um gaps; placer sees the reserve
gap80-reserve,groute,0.196,0.000,0.045,514,,700797,20% kept back
shift20-gap80-reserve,place,0.571,0.000,0.044,,,701044,middle row 20.7 um lower; west strip at 55.2%
shift20-gap80-reserve,groute,0.330,0.000,0.044,1226,,701044,20% kept back
halo8,place,0.622,0.000,0.047,,,700387,8 um macro halo
halo8,groute,-0.084,-0.084,0.048,432,,700387,20% kept back
mouth-blockages,place,0.285,0.000,0.054,,,701024,buffers only 30 um into the streets at each gap
mouth-blockages,groute,-0.788,-5.362,0.053,1260,,701024,20% kept back
plan-macros-seed1,place,0.337,0.000,0.053,,,702546,chosen settings on the plan floorplan; west strip 60.7%
plan-macros-seed1,groute,-2.019,-17.391,0.053,11232,,702546,20% kept back
plan-macros-seed2,place,-0.187,-0.187,0.055,,,702556,chosen settings on the plan floorplan; placement seed 2; west strip 56.8%
plan-macros-seed2,groute,-2.788,-31.740,0.055,8239,,702556,20% kept back
groute-final,place,0.482,0.000,0.073,,,700131,chosen floorplan through make; pole-zero loop 0.858 ns; check-floorplan 9 passed
groute-final,groute,-0.034,-0.067,0.070,447,,700131,20% kept back; all 428 edges have free tracks; 0 at full capacity
backend-baseline,cts,0.386,0.000,0.100,,,785426,plan-regions placement; fitted wire estimates; 645 clock buffers
backend-baseline,groute,-1.714,-192.295,0.058,38948,,785426,20% kept back; over the 8000 limit so detailed routing not started
backend-library-rc,cts,0.458,0.000,0.101,,,709646,groute-final placement; library wire estimates
backend-library-rc,route,-1.746,-325.256,0.077,1962,0,720706,extracted; routed clock 0.8 ns wider than built
backend-skew-bound,route,0.355,0.000,0.044,3015,0,762274,tree bounded to 150 ps skew and 220 ps slew; extracted
backend-skew-bound,signoff,0.536,,0.039,,,764607,slack passes; electrical fails on the template SRAM's 32 dout1 pins
backend-groute-final,cts,0.293,0.000,0.100,,,769512,groute-final placement; fitted wire estimates; tie cells split
backend-groute-final,groute,-1.358,-131.927,0.071,3329,,770131,20% kept back; estimates read heavier than extraction
backend-groute-final,route,0.150,0.000,0.057,,0,770131,extracted; 166 slew and 39 capacitance pins over
backend-groute-final,eco,0.150,0.000,0.105,,0,771843,404 cells changed and 772 nets routed again; 32 pins over
backend-groute-final,signoff,0.378,,0.091,,,771843,slack passes; electrical fails on the template SRAM's 32 dout1 pins
make-final-44d0d2a,route,0.140,0.000,0.068,2148,0,771135,make final from committed files on the current RTL; extracted
make-final-44d0d2a,final,0.141,0.000,0.089,,0,773160,after the ECO round; GDS merged; whole sign-off run whole1 started on it
whole1,signoff,0.243,,0.084,,26,773160,"SIGNOFF FAIL: 24 passed; antenna 25 nets, electrical 34 pins, npc.2 26 markers"
review-cases-before,bench,,,,,,,RTL of 9fd8f75: 2 of 12 bench runs pass
review-cases-after,bench,,,,,,,RTL of ad94170: 12 of 12 pass; model tests 66 of 66; 58480 cells
closure-run1,route,0.957,0.000,0.097,2748,0,814845,template RAM lowered under a 16.3 um strip; gaps 15/15 um; west gap over by 1 track on 30 edges
closure-run1,signoff,1.260,,0.074,,,814845,--only slack electrical antenna: pass
closure-run2,route,0.420,0.000,0.065,647,0,810466,west gap 25 um; and2_0 swapped; antenna rounds; slew margin 50
closure-run2,signoff,0.622,,0.049,,0,810466,--only slack electrical antenna drc: pass
whole2,signoff,,,,,,,stopped after the placement check failed: 3 cells on a row piece without a tap beside the template RAM
make-final-b6b530d,final,0.323,0.000,0.094,,0,817136,make final views from committed files; gap blockages reach into the halos
whole3,signoff,0.591,,0.031,,0,790636,SIGNOFF PASS: 29 passed; own checks pass (skew 0.555 ns at ss; idle ratio 4.57%)
restorer-first,groute,,,,13047,,,final revision in the base floorplan at the base's placement settings; west strip 57.6%
restorer-first,route,,,,16004,,,overflow over the route stage's limit; run stopped
restorer-b050fd3,final,0.007,0.000,0.103,4745,0,879183,placer density at the region limit; timing pass from the stitched places
whole4,signoff,0.591,,0.031,,0,790636,SIGNOFF PASS base: 29 passed; own checks pass (idle ratio 4.54%)
rwhole1,signoff,0.006,,0.096,,0,852683,SIGNOFF PASS final revision: 30 passed incl. frozen; own checks pass (idle ratio 4.71%)
restorer-incremental-eco-run1,route,,,,4182,392,,incremental ECO on the routed base at density 0.60; 345 antenna nets; stopped
restorer-incremental-eco-run3,route,-0.908,-15.4,0.020,2818,3,888918,density 0.40; west strip 71.1%; 314 antenna nets; timed outside the flow
restorer-incremental-eco-run4,route,-0.947,,0.031,2879,0,,clean route; west strip 71.5%; repair round stopped; path not taken
release-1.0-af59ac3,signoff,0.591,,0.031,,0,790636,clean clone: make signoff and --release both SIGNOFF PASS (base)
release-1.0-af59ac3,signoff,0.006,,0.096,,0,852683,clean clone: make signoff and --release both SIGNOFF PASS (final revision)
reset-tree1,eco,0.502,0.000,0.113,3811,0,877642,final revision; spares and reset tree fixed against the optimizer; 178 pins over the slew limit
reset-tree2,eco,0.114,0.000,0.104,,0,873538,final revision; tree wires left to repair; worst path a hit finder multiplier
reset-tree3,final,0.529,0.000,0.101,3481,0,880160,final revision; setup repaired to +0.30/+0.25 ns; slew 0
reset-tree3-base,final,1.230,0.000,0.112,5111,0,820668,base revision with the same flow; no reset tree (script found no reset pin)
rwhole2,signoff,0.837,,0.093,,0,853660,SIGNOFF PASS (final revision); recovery +3.941 ns; removal +0.170 ns at ff
whole5,signoff,1.300,,0.087,,0,794168,"SIGNOFF PASS (base without its reset tree, the script found no reset pin); recovery +4.018 ns; removal +0.214 ns at ff"
whole6,signoff,0.521,,0.094,,0,789943,SIGNOFF PASS (base with its reset tree); recovery +4.016 ns; removal +0.385 ns at ff
reset-tree4-base,final,0.415,0.000,0.113,5292,0,816443,base revision with its reset tree (2046 pins under 73 buffers)
release-1.1-f50b10f,signoff,0.521,,0.094,,0,789943,clean clone: make signoff and --release both SIGNOFF PASS (base)
release-1.1-f50b10f,signoff,0.837,,0.093,,0,853660,clean clone: make signoff SIGNOFF PASS; --release SIGNOFF PASS on its second run (final revision)
metal-try1,final,-1.387,-10.804,0.101,,0,880160,metal revision on met1-met2: arming flop wired straight to the NAND2; slew 29 load 5 pins over
metal-try2,final,-0.604,-1.103,0.101,,0,880160,metal revision: buffer hops by straight-line distance; slew 15 load 2
metal-try3,final,-0.473,-0.689,0.101,,0,880160,metal revision: inverted hit beside the gate; slew 9 load 1
metal-try4,final,-0.248,-0.248,0.101,,0,880160,metal revision on met1-met3 with antenna bridges; slew 14 load 1
metal-try5,final,-0.202,-0.202,0.101,,0,880160,metal revision on met1-met3: ID change at the gate's input; slew 2
metal-try6,final,-0.205,-0.205,0.102,,0,880160,metal revision on met1-met4 (try 5's plan); slew 5
metal-try7,final,-0.371,-0.824,0.101,,0,880160,"metal revision on met1-met3: hops around the macros, nearest group first; slew 5"
metal-try8,final,0.126,0.000,0.101,,0,880160,"metal revision on met1-met2: cheapest chain of groups; slew 5 (+0.131 on met1-met3, +0.119 on met1-met4)"
metal-try9,final,0.006,0.000,0.101,,0,880160,metal revision on met1-met2: first hop up to 130 um and middle-row gaps closed; no limit broken
m_early1,signoff,,,,,,,equiv and rtl pass; frozen fails li1 and via2 to met4 as kept layers (base_layers pins pin_order outline pass)
m_slack1,signoff,0.419,,0.092,,,,slack and electrical pass on try 9's layout
mwhole1,signoff,0.419,,0.092,,0,853660,SIGNOFF FAIL on design alone (13 bench runs where 12 are allowed); every other check passed (metal revision)
mwhole2,signoff,0.419,,0.092,,0,853660,SIGNOFF PASS (metal revision); frozen keeps every cell and via4 and met5; 42 nets rerouted
whole7,signoff,0.521,,0.094,,0,789943,SIGNOFF PASS with --record (base; layout byte-identical to whole6)
rwhole3,signoff,0.837,,0.093,,0,853660,SIGNOFF PASS with --record (final revision; layout byte-identical to rwhole2)
release-1.2-7d2f7f0,signoff,0.419,,0.092,,0,853660,clean clone: make signoff FAIL on the metal revision (its synthesis was not built: size equiv gatesim record); base and final PASS; --release base and final PASS
release-1.2-026c834,signoff,0.521,,0.094,,0,789943,clean clone: make signoff and --release both SIGNOFF PASS (base)
release-1.2-026c834,signoff,0.837,,0.093,,0,853660,clean clone: make signoff and --release both SIGNOFF PASS (final revision)
release-1.2-026c834,signoff,0.419,,0.092,,0,853660,clean clone: make signoff and --release both SIGNOFF PASS (metal revision)
lp1,place,0.519,0.000,0.138,,,,low-power revision; groups of up to 16 bits (581 inferred gates); 43.17% placed
lp1,cts,0.863,0.000,0.100,,,836705,2266 tree buffers (979 clkbuf_16); registers 4.186 to 4.513 ns at ss
lp1,groute,-2.838,-110.340,-0.001,8459,,836705,over the limit of 8000; detailed routing not started
lp2,route,0.513,0.000,-0.155,3857,0,808168,groups of up to 64 bits; clock rule on the trunk only; registers 4.704 to 5.986 ns at ss
lp2,eco,-0.623,-9.096,0.074,,0,813513,late gated trees of spread groups
lp3,route,0.356,0.000,-0.007,4019,0,829463,groups of up to 32 bits; layout tool's extraction
lp3,eco,0.068,0.000,0.088,,0,834214,sign-off run p3: setup +0.140 hold +0.067 power 97.728 mW; 39 slew faults; own skew 0.642 ns
lp4,route,0.881,0.000,0.025,3986,0,824536,OpenROAD extraction and refitted wire estimates; 131 slew faults
lp4,eco,0.518,0.000,0.085,,0,,9 slew and 2 capacitance faults left; skew 0.547 ns at ss
lp5,eco,-0.415,-1.194,0.083,,0,,two ECO rounds; 8 slew and 1 capacitance faults; rerouted nets led round the windows
lp6,eco,0.600,0.000,0.087,,0,830512,every signal net routed again after the round; no pin over its limits
lpwhole1,signoff,0.603,,0.087,,0,804010,SIGNOFF PASS with --record (low-power revision); 98.605 mW; 50930 cells; IR 0.38%
release-1.3-fb230a2,signoff,0.521,,0.094,,0,789943,clean clone: make signoff with --release runs SIGNOFF PASS (base)
release-1.3-fb230a2,signoff,0.837,,0.093,,0,853660,clean clone: make signoff with --release runs SIGNOFF PASS (final revision)
release-1.3-fb230a2,signoff,0.419,,0.092,,0,853660,clean clone: make signoff with --release runs SIGNOFF PASS (metal revision)
release-1.3-fb230a2,signoff,0.603,,0.087,,0,804010,clean clone: make signoff with --release runs SIGNOFF PASS (low-power revision)
whole8,signoff,0.521,,0.094,,0,789943,SIGNOFF PASS with --record (base; figures as recorded)
release-1.3-fb230a2,signoff,,,,,,,clean clone: separate --release runs of all four configurations SIGNOFF PASS at the second try (the first ended in ERROR when the disk filled)
fast-measure,place,0.893,0.000,0.066,,,688390,revision 4's RTL synthesized at 10.0 ns in the base floorplan; ideal clocks; north-west pocket 49.1%
fast-measure,cts,0.469,0.000,0.100,,,,revision 4's tree settings at 10.0 ns; worst is a front gate's enable
fast-measure,groute,0.297,0.000,0.066,1148,,688390,placement's global-route judgement at 10.0 ns
f1,route,0.273,0.000,-0.025,4736,0,,revision 5 with revision 4's layout settings; clock 4.707 to 5.543 ns at ss
f1,eco,-0.508,-2.186,0.088,,0,,two ECO rounds routing every signal net again; 52 pins over the slew limit
f2,route,0.069,0.000,-0.010,5344,0,,inferred and SRAM port gates at their loads; clock 4.507 to 5.166 ns at ss
f2,eco,-0.261,-0.514,0.082,,0,,two ECO rounds routing every signal net again; 55 pins over the slew limit
v1,route,0.490,0.000,0.008,5806,0,,f2 with clkbuf_8 and clkbuf_16 only; clock 4.127 to 4.806 ns at ss
v2,route,0.163,0.000,-0.024,5957,0,,v1 with the tree's skew bound at 0.25 ns; clock 5.771 to 6.510 ns at ss
v3,route,-0.118,-0.225,0.027,7666,0,,f2 with the wide clock rule on half the levels; clock 4.414 to 5.013 ns at ss
e1,eco,0.189,0.000,0.092,,0,,v1 with two ECO rounds routing every signal net again; 90 pins over the slew limit
f3,eco,0.225,0.000,0.015,,0,,v1 with limits first then repair on the routed design; 3 pins over the slew limit on two detours
f5,eco,0.227,0.000,0.015,,0,,f3 with a last limits round and the detours routed again; no pin over a limit
fwhole2,signoff,0.228,,0.015,,0,,revision 5 whole run with --record: FAIL on coverage and mutants (cannot run at 10.0 ns); 116.46 mW; listed since
fwhole3,signoff,0.228,,0.015,,0,,"revision 5 whole run with --record and every item listed: SIGNOFF OPEN (26 passed; open: bench, coverage, mutants, gatesim); 116.46 mW"
release-1.4-37e5e9b,signoff,0.521,,0.094,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (base)
release-1.4-37e5e9b,signoff,0.837,,0.093,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (final revision)
release-1.4-37e5e9b,signoff,0.419,,0.092,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (metal revision)
release-1.4-37e5e9b,signoff,0.603,,0.087,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (low-power revision)
release-1.4-37e5e9b,signoff,0.228,,0.015,,0,,clean clone: make signoff with --release runs SIGNOFF FAIL on the four listed checks alone (speed grade)
fwhole4,signoff,0.228,,0.015,,0,,revision 5 whole run with --record on the bench and cases at 10.0 ns (59e2252): SIGNOFF PASS (30 passed); coverage 99.1/96.2%; mutants 29/30 and 19/20; 116.46 mW
fold-builder,route,0.299,0.000,-0.046,5205,0,843439,revision 5 with folded clock gates (make fold) and the tree builder's own tree; skew 0.261 ns at the tree stage and 0.722 ns routed at ss
fold-copies,route,0.314,0.000,-0.004,4732,0,828719,fold-builder with the gates copied per channel; skew 0.243 ns at the tree stage and 0.720 ns routed at ss
fold-chain,route,0.684,0.000,0.008,4558,0,838996,fold-copies with a chained trunk along the streets and the west strip; skew 0.303 ns at the tree stage and 0.526 ns routed at ss
fold-chain,final,0.030,0.000,0.052,,0,840206,fold-chain after the ECO: own skew check 0.528/0.284/0.209 ns (fails at ss); setup at a folded enable; idle ratio 14.95%; not taken
fold-hubs,route,-0.257,-0.493,-0.015,4687,0,833185,fold-copies with a trunk at most four buffers deep; skew 0.317 ns at the tree stage and 0.605 ns routed at ss
release-1.5-cc7949b,signoff,0.521,,0.094,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (base)
release-1.5-cc7949b,signoff,0.837,,0.093,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (final revision)
release-1.5-cc7949b,signoff,0.419,,0.092,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (metal revision)
release-1.5-cc7949b,signoff,0.603,,0.087,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (low-power revision)
release-1.5-cc7949b,signoff,0.228,,0.015,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (speed grade at 10.0 ns; 31 checks)
h256-synth,synth,,,,,,,first synthesis of the 256-bin derivative: 51051 cells (revision 4: 50939)
h256-base-channels,place,0.734,0.000,0.082,,,,base channels (die 3799591 um2; 1.513:1); 35.92% placed; largest region west strip 51.4%
h256-base-channels,groute,-1.246,-2.632,0.078,1701,,,no repair at this stage; six register-bank read endpoints fail
h256-base-channels,cts,0.732,0.000,0.100,,,828411,
h256-smaller,place,0.814,0.000,0.072,,,,street 1 168.3 um under the template (die 3734382 um2; 1.539:1); 37.10% placed
h256-smaller,groute,-0.130,-0.273,0.073,1989,,,
h256-smaller,cts,1.803,0.000,0.100,,,833245,
h256-smaller,route,0.855,0.000,-0.026,3369,0,834243,240 pins over the slew limit
h256-smaller,eco,0.820,0.000,0.088,,0,,two rounds routing every net; 63 slew and 2 capacitance pins left; not taken (outside 3:2)
h256-base-channels,route,-0.562,-3.125,0.027,3519,0,829348,192 pins over the slew limit
h256-base-channels,eco,0.381,0.000,0.097,,0,,three rounds routing every net (-0.132 ns after round 2); 14 slew pins left; replaced
h256-base-channels,eco,0.267,0.000,0.081,,0,,repair on the routed design in small steps; no pin over a limit; taken
h256-base-channels,final,0.267,0.000,0.060,,0,834632,own checks: skew 0.618 ns at ss; idle ratio 6.90%; IR drop 0.47% / 0.46%
h256whole1,signoff,0.267,,0.080,,0,,SIGNOFF FAIL: power and ir stop on the 2 kbyte SRAM's macro_mw entry; no power_mw for its goal; record had no row
h256whole2,signoff,0.267,,0.080,,0,,"SIGNOFF OPEN (--record): 26 passed; power, ir and the power goal open in signoff/pending (tool: the 2 kbyte SRAM's macro_mw entry); own IR drop 0.47% / 0.46%, 91.2 mW"
h256power2,signoff,,,,,,,only power and ir with sign-off 1.6d on the rebuilt layout (final.def unchanged): the same stop on the 2 kbyte SRAM entry; rows stay open
release-1.6-9d2adb9,signoff,0.521,,0.094,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (base)
release-1.6-9d2adb9,signoff,0.837,,0.093,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (final revision)
release-1.6-9d2adb9,signoff,0.419,,0.092,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (metal revision)
release-1.6-9d2adb9,signoff,0.603,,0.087,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (low-power revision)
release-1.6-9d2adb9,signoff,0.228,,0.015,,0,,clean clone: make signoff with --release runs SIGNOFF PASS (speed grade at 10.0 ns; 31 checks)
release-1.6-9d2adb9,signoff,0.267,,0.080,,0,,clean clone: make signoff with --release runs SIGNOFF FAIL (derivative; 27 passed; power ir and goals are the listed tool: rows)
corr-base-larger-die,route,-0.421,-1.998,0.019,8523,0,,corrected RTL with the die sized from its cells (2411.66 x 1601.20 um); replaced by the block's outline
corr-base-larger-die,eco,0.274,0.000,0.083,,0,,three rounds routing every net then a limits round; 0 pins in the flow; goal check failed the die area
corr-base-larger-die-routed,eco,-1.041,-21.786,0.048,,0,,ECO in small steps alone; changed nets routed alone took detours; not taken
corr-base,route,-0.789,-3.945,0.037,10952,0,,block's outline; 114 slew pins
corr-base-rounds,eco,-0.982,-11.419,0.069,,0,,three full rounds (+0.149 +0.185 -0.469) then two limits rounds (-1.344); 7 slew pins; replaced
corr-base,eco,0.241,0.000,0.074,,0,,two full rounds then repair in small steps; 0 pins in the flow's extraction
corr-base-limits-trial,eco,-0.523,-3.177,0.076,,0,,limits repair on OpenROAD's extraction routing changed nets alone; 17 slew pins; not kept
corr-final,route,0.015,0.000,-0.042,3473,0,,block's outline with one site of padding; 255 slew pins; north-west pocket 55.0%
corr-final-rounds,eco,-0.785,-24.153,0.111,,0,,three full rounds (-1.602 -1.414 -0.785); 47 slew pins; replaced
corr-final-steps,eco,-0.343,-1.174,0.026,,0,,repair in small steps reached +0.202 before its limits round; replaced
corr-metal,route,0.412,0.000,0.053,4057,0,,three sites of padding; pockets 53.7% and 53.4%
corr-metal,eco,0.390,0.000,0.053,,0,,repair in small steps; 0 pins
corr-lowpower,route,0.535,0.000,-0.031,5306,0,,clock gates at their loads
corr-lowpower,eco,0.428,0.000,0.056,,0,,repair in small steps; 0 pins; own skew 0.778 ns at ss
corr-fast,route,-0.686,-2.396,-0.026,9961,0,,clock gates at their loads; 685 slew pins
corr-fast,eco,0.078,0.000,0.026,,0,,repair in small steps stopped at +0.141; limits round; detour buffered; 0 pins; below the +0.20 goal
corr-h256,route,-0.675,-1.869,-0.001,258,0,,own outline; clock gates at their loads
corr-h256,eco,0.204,0.000,0.062,,0,,repair in small steps; 0 pins; own skew 0.809 ns at ss
corr-base,signoff,0.341,,0.075,,0,,whole run with --record: SIGNOFF OPEN; electrical listed (2 slew pins at ss 0.793 and 0.786 ns)
corr-final,signoff,0.227,,0.016,,0,,whole run with --record: SIGNOFF PASS (30 checks)
corr-metal,signoff,0.653,,0.043,,0,,whole run with --record: SIGNOFF PASS (30 checks)
corr-lowpower,signoff,0.428,,0.056,,0,,whole run with --record: SIGNOFF PASS (30 checks)
corr-fast,signoff,0.080,,0.026,,0,,whole run with --record: SIGNOFF FAIL on goals alone (setup below +0.20 ns); listed afterwards
corr-h256,signoff,0.203,,0.062,,0,,whole run with --record: SIGNOFF PASS (29 checks); power 96.64 mW and IR drop 0.40% measured under the standalone limits
corr-final-d051,place,0.021,0.000,0.044,,,,target density 0.51 with one site of padding; pockets 54.3% and 54.1%
corr-final-d051,route,-0.057,-0.086,0.058,4234,0,,171 slew pins
corr-final-d051,eco,0.201,0.000,0.099,,0,,repair in small steps; -0.183 before the second repair; 0 pins
corr-final-d051,signoff,0.260,,0.063,,0,,whole run with --record: SIGNOFF PASS (30 checks); 154.18 mW
corr-base-split,eco,0.239,0.000,0.084,,0,,slew round on OpenROAD's extraction: 2 buffers split 2 nets; +0.335/+0.076 on that extraction; 0 pins
corr-base-split,signoff,0.337,,0.075,,0,,whole run with --record: SIGNOFF PASS (29 checks) after its electrical row was removed; a first run failed on that stale row alone
corr-fast-price-trial,eco,0.259,0.000,0.026,,0,,price of period 20% and a second repair on the earlier routed database; 4 threads; scratch; +0.119 then -0.134 before the second repair
corr-fast-price,eco,0.259,0.000,0.026,,0,,production ECO from an empty build folder; +0.119 then -0.134 before the second repair; 0 pins; detours' routing took 3789 s
corr-views-base,eco,0.239,0.000,0.084,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf for the views and own checks; same figures as corr-base-split
corr-views-final,eco,0.201,0.000,0.099,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf; same figures as before
corr-views-metal,eco,0.390,0.000,0.053,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf; same figures as before
corr-views-lowpower,eco,0.428,0.000,0.056,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf; same figures as before
corr-views-fast,eco,0.259,0.000,0.026,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf; same figures as corr-fast-price
corr-views-h256,eco,0.204,0.000,0.062,,0,,rebuilt from an empty build folder with the layout inputs of 9120aaf; same figures as before
