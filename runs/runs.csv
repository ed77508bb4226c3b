run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization,source,note
synth-1,synth,,,,,,7563.3,0.520,synthesis estimate,first synthesis at 16 18 and 20 rules; 20 chosen (49579 cells)
place-1,place,65.0,0.0,-4.4,,,11163.2,0.571,flow (ideal clocks),scan chains stitched after global placement
cts-1,cts,41.6,0.0,7.0,,,,,flow (placement wires),SRAM clock pins on the register tree; template SRAM gate moved; -max_skew 0
route-1,route,41.0,0.0,7.9,0,0,,,signoff --only timing,electrical fails on constant nets and bare ports; clock pin slew 66.9 ps at TT
route-2,route,28.6,0.0,7.7,0,0,,,signoff --only timing,47 slip FIFO endpoints unconstrained (wclk left off its branch)
route-3,route,11.8,0.0,8.0,0,0,11359.3,0.574,flow (extracted),LVT clock tree; trigger inputs carry four hold buffers
route-4,route,95.2,0.0,8.1,0,0,11127,0.575,signoff --only timing and layout,SLVT clock tree; timing and layout pass but power and ir cannot run
ir-1,route,,,,,,,,flow/ir.tcl,static drop 0.70% VDD and 0.75% VSS at TT with bounded activity; 5.3% with propagated activity
pad-1,route,32.8,0.0,6.8,0,0,11555.3,0.577,flow (extracted),RS encoder padding taken out for one run; its paths became the worst; padding kept
route-5,route,53.1,0.0,8.6,0,0,11257,0.577,signoff --only timing and layout,RTL of the APB read fix; timing and layout pass but power and ir cannot run; DRC and LVS passed on route-4
signoff-1,final,53.1,0.0,8.6,0,0,11257.1,0.577,signoff (whole run),make signoff from a clean checkout of 4ba9826: SIGNOFF PASS in func and shift at SS TT FF; power 136.6 mW; IR 2.12% VDD 2.23% VSS
eco-1,eco,51.2,0.0,4.6,0,0,11258.5,0.577,signoff (whole run of the ECO),make signoff-eco from a clean checkout of 62752ca: SIGNOFF PASS with 10 ps hold uncertainty and 80 ps signal transition; setup 1.9 ps under the base from the port budget's reference register
eco-2,eco,56.5,0.0,4.6,0,0,11258.4,0.577,signoff (whole run of the ECO),make signoff-eco from a clean checkout of af28df6: SIGNOFF PASS; 36 instances changed; 10 moved (0.013%); hold buffers 2.01% of cell area
signoff-2,final,53.1,0.0,8.6,0,0,11257.1,0.577,signoff (whole run),make signoff-base from a clean checkout of 4393ae5 with the final bench: SIGNOFF PASS; figures equal to signoff-1 and to runs/signoff.csv
release-1,final,53.1,0.0,8.6,0,0,11257.1,0.577,signoff (whole run of both revisions),make signoff SIGNOFF_FLAGS=--release from a clean checkout of 25acf0c: base SIGNOFF PASS; own checks with equivalence of the final netlist (3124 of 3124 points proved) and gate-level bench runs pass; figures equal to signoff-2
release-1-eco,eco,56.5,0.0,4.6,0,0,11258.4,0.577,signoff (whole run of both revisions),same run: ECO SIGNOFF PASS with 10 ps hold uncertainty and 80 ps signal transition; own checks and ECO limits pass; figures equal to eco-2
polarity-1-a,route,44.8,0.0,4.9,,,11379.4,0.580,flow (routed; power by the sign-off power check),polarity step without the AOI22 form: 2654 inverters removed in synthesis; 7790 in the layout; 135.97 mW
polarity-1-b,route,84.3,0.0,8.4,,,11053.5,0.576,flow (routed; power by the sign-off power check),registers that would drive three pins or more keep their polarity: 3244 removed; 14055 in the layout after rebuffering; 135.88 mW
polarity-1-c,route,81.2,0.0,7.7,,,11306.5,0.579,flow (routed; power by the sign-off power check),x2 flop on inverted registers that drive three pins or more: 3764 removed; 6568 in the layout; 137.40 mW
polarity-1-d,route,93.4,0.0,8.1,,,11117.2,0.576,flow (routed; power by the sign-off power check),every form (kept): 3764 removed; 14927 in the layout after rebuffering; 136.17 mW
eco-3,eco,98.9,0.0,4.2,0,0,11117.2,0.576,signoff (--only slack on each form),ECO on the release 1.1 base: hold repair at missed ends only and a setup aim 15 ps above the base; 16 instances changed; 2 moved (0.002%); none added
release-2,final,98.6,0.0,6.8,0,0,11117.2,0.576,signoff (whole run of both revisions),make signoff SIGNOFF_FLAGS=--release from a clean checkout of 5b3a5de: base SIGNOFF PASS; record check against the figures recorded in 5b3a5de passes; own checks pass (equivalence chain 3124/29812/29812 points proved)
cts-2-a,route,84.1,0.0,7.6,,,,,flow (routed; clock report),five-level own tree: 163 um trunk to four centre buffers; mean arrival 216.1 ps at SS; skew 32.9 ps; 18 clock pins over 60 ps at TT
cts-2-b,route,80.5,0.0,8.0,,,,,flow (routed; clock report),six levels with branch buffers halfway to groups of equal count; 208.5 ps; skew 44.6 ps; 21 clock pins over 60 ps at TT
cts-2-c,route,60.5,0.0,5.7,,,,,flow (routed; clock report),as b with cells sized on global routes to even out the leaves; 211.4 ps; skew 45.9 ps; 8 clock pins over 60 ps at TT
cts-2-d,route,85.6,0.0,7.8,,,,,flow (routed; clock report),groups by place and branch buffers at equal halves (BUFx16f leaves); 212.4 ps; skew 38.2 ps; 1 clock pin over 60 ps at TT
cts-2,route,91.1,0.0,7.5,0,0,11147.4,0.577,flow (routed; clock report) and signoff --only slack/clocks/electrical/power,kept tree at 96617bb: six levels; 213.4 ps (214.9 by sign-off); skew 36.7 ps; no clock pin over 60 ps at TT; 458 clock buffers; sign-off setup +88.0 ps at SS and hold +7.5 ps at FF; clock network 9.44 mW
eco-4,eco,88.9,0.0,3.5,0,0,,,signoff --only slack/clocks/electrical/power,ECO on the cts-2 base with the constraints read after the parasitics and a setup aim of base + 5 ps; 26 changed; 6 moved (0.007%); 2 added; hold buffers 2.39%
signoff-3,final,88.0,0.0,7.5,0,0,11147.4,0.577,signoff (whole run of both revisions with --record),layouts of 96617bb rebuilt in the working tree: base SIGNOFF PASS (28 passed) and ECO SIGNOFF PASS (29 passed; setup +88.9 ps; hold +3.5 ps at FF with 10 ps); IR 2.16%; figures recorded in runs/signoff.csv
cts-3-a,route,88.8,0.0,7.1,,,,,flow (routed; clock report; clock power report),leaves up to 64 registers and 70 um: clock cells 9.67 mW; 215.5 ps; skew 42.7 ps; 4 clock pins over 60 ps at TT
cts-3-b,route,89.0,0.0,6.7,,,,,flow (routed; clock report; clock power report),leaves up to 80 registers and 85 um: clock cells 9.08 mW; 217.4 ps; skew 46.6 ps; 33 clock pins over 60 ps at TT
cts-3-c,route,91.5,0.0,4.6,,,,,flow (routed; clock report; clock power report),BUFx8 leaves: clock cells 9.55 mW; 216.6 ps; skew 40.1 ps
cts-3-d,route,78.5,0.0,7.3,,,,,flow (routed; clock report; clock power report),BUFx8 leaves up to 40 registers and BUFx10 above: clock cells 9.82 mW; 213.5 ps; skew 41.5 ps
cts-3-e,route,42.1,0.0,8.4,,,,,flow (routed; clock report; clock power report),BUFx8 leaves and region buffers by estimated arrival: clock cells 9.56 mW; 217.7 ps; skew 39.4 ps; trigger inputs lose setup
cts-3-f,route,81.9,0.0,6.8,,,,,flow (routed; clock report; clock power report),as cts-3-e with late leaves BUFx12: clock cells 9.71 mW; 217.4 ps; skew 37.1 ps
cts-3-g,route,84.0,0.0,7.5,,,,,flow (routed; clock report; clock power report),as cts-3-e with late leaves BUFx10: clock cells 9.62 mW; 217.5 ps; skew 36.6 ps
cts-3,route,83.4,0.0,7.3,,,,0.577,flow (routed; clock report; clock power report) and signoff --only power,kept tree at ecf3ab9: as cts-3-g with BUFx16f branch buffers; clock cells 9.47 mW (sign-off clock network 8.40 mW); 213.3 ps; skew 34.7 ps; no clock pin over 60 ps at TT; 458 clock buffers in 96.1 um2
release-3-a,final,88.0,0.0,7.5,0,0,11147.4,0.577,make signoff SIGNOFF_FLAGS=--release (clean checkout of 67b4a7b),release run of the cts-2 tree: base SIGNOFF PASS (29 passed) and ECO SIGNOFF PASS (30 passed) with the release bars; superseded by the cts-3 tree before release
signoff-4,final,95.0,0.0,7.4,0,0,11164.4,0.577,signoff (whole run of both revisions with --record),layouts of ecf3ab9 (cts-3 tree): base SIGNOFF PASS (28 passed; clock network 8.40 mW; setup +95.0 ps) and ECO SIGNOFF PASS (29 passed; setup +95.0 ps; hold +3.4 ps at FF with 10 ps); IR 2.16%; figures recorded in runs/signoff.csv
release-3,final,95.0,0.0,7.4,0,0,11164.4,0.577,make signoff SIGNOFF_FLAGS=--release (clean checkout of b8c8553),release 1.2: base SIGNOFF PASS (29 passed) and ECO SIGNOFF PASS (30 passed) with the release bars; own checks and hand-off views of both; figures equal to signoff-4
synth-2,synth,,,,,,7197.1,,synthesis (results.rpt; cells.py),register clock gating inferred on enables of six or more: 674 gates on 3510 registers; 42443 standard cells after the polarity step (45812 in release 1.2); record clock-gating-1
cts-4-4,route,33.2,0.0,5.91,,,11189.1,0.573,flow (routed; clock report),first tree with the gates from synthesis as leaves: skew 56.5 ps; mean 215.8 ps; port register +30.1 ps (miss); 7 clock pins over 60 ps at TT; record cts-4
cts-4-kept,route,45.6,0.0,6.21,,,,,flow (routed; clock report),kept tree at 0110b86 with repair hook 1e4b59d: three loads a branch; ten a region; edge and port register steps; hold repaired twice (scan_en held then free): skew 42.2 ps; mean 216.2 ps; port +21.3 ps; record cts-4
final-5,route,49.9,0.0,7.15,0,,11106.3,0.572,flow (routed; clock report),layout of b469f6d (reset exceptions settled; same synthesized netlist): skew 42.6 ps; mean 215.8 ps; port +22.0 ps; no clock pin over 60 ps at TT; 270 enable gates; ECO setup +57.98 hold +3.15 (10 ps) moved 6 (0.008%) hold buffers 3.43%
signoff-5,final,57.7,0.0,7.0,0,0,10807.3,0.572,make signoff SIGNOFF_FLAGS=--record (layouts of b469f6d),release 1.3 layouts: base 27 passed with rtl failed on a [[retimed]] gap (fixed in f6fb380; rtl then passed on its own); ECO SIGNOFF PASS (29 passed; setup +59.2; hold +3.0 ps at FF with 10 ps); power 131.12 mW (registers 12.24; clock network 8.01); IR 2.11/2.16%; own checks and hand-off views of both passed; record runs/signoff-5.rst
rtl-1,final,,,,,,,,signoff --only rtl (layout of b469f6d; configuration of f6fb380),rtl check PASS 7 of 7: 2961 of 4198 points on 20000 random cycles; 0 differences in 64 random runs
final-6,route,62.9,0.0,8.2,0,,11031.4,0.571,flow (routed; clock report),layout of 5c96134 (CRC mark look-ahead descrambled with the corrected history; 34 registers more): skew 52.4 ps; mean 215.5 ps; port +28.1 ps; no clock pin over 60 ps at TT; 275 enable gates; ECO setup +67.87 hold +4.20 (10 ps) moved 9 (0.012%) hold buffers 2.57%
signoff-6,final,63.1,0.0,8.0,0,0,10732.4,0.571,make signoff SIGNOFF_FLAGS=--record (layouts of 5c96134),base SIGNOFF PASS (28 passed); ECO SIGNOFF PASS (29 passed; setup +68.6; hold +4.0 ps at FF with 10 ps); power 130.86 mW (registers 12.18; clock network 8.05); IR 2.09/2.14%; sign-off skew 54.0 ps; own checks and hand-off views of both passed; record runs/signoff-6.rst
