run,design,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,die_area_um2,cell_area_um2,cells,record
place-1,sbt_engine,floorplan (scan swap stopped),,,,,,47463,,,runs/trial-placement.rst
place-2,sbt_engine,detailed placement,-110.0,-1260.1,-10.6 ideal clocks,not run,not run,47463,8587,59064,runs/trial-placement.rst
place-3,sbt_engine,detailed placement,-106.2,-1100.5,-5.8 ideal clocks,0,not run,47463,8725,59172,runs/trial-placement.rst
place-4,sbt_engine,detailed placement,31.9,0.0,-6.9 ideal clocks,0,not run,47463,8729,57739,runs/trial-placement.rst
place-5,sbt_engine,detailed placement,31.9,0.0,-6.9 ideal clocks,0,not run,47463,8729,57739,runs/trial-placement.rst
ci-1,sbt_engine,detailed placement (clean checkout through make ci),31.9,0.0,-6.9 ideal clocks,0,not run,47463,8729,57739,runs/trial-placement.rst
flow-1,sbt_engine,global route (stopped in its hold repair),-85.8 global route,,-357.4 global route,0,not run,47463,,,runs/clock-tree.rst
run2,sbt_engine,global route (stopped in its hold repair),-128.4 global route,,-249.5 global route,0,not run,47463,,,runs/clock-tree.rst
run3,sbt_engine,global route (stopped in its setup repair),-213.1 global route,,,0,not run,47463,,,runs/clock-tree.rst
run4,sbt_engine,GDS and full signoff run,-489.4,-54300,-262.8,0,263 (M6.W.2),47462,10080,76156,runs/routed-pass.rst
ct1,sbt_engine,clock tree and global route without repair (run4 placement),-143.6 global route,-3074 global route,-82.2 global route,0,not run,47462,,,runs/clock-tree.rst
ct2,sbt_engine,clock tree (run4 placement),43.9 clock nets alone,,-64.0 clock nets alone,,not run,47462,,,runs/clock-tree.rst
run5,sbt_engine,detailed route (stopped at 115 violations after ten iterations),-15.5 global route,-15.5 global route,5.1 global route,0,108 router (Rect Only),47462,9135,55932,runs/routed-pass-2.rst
run5b,sbt_engine,GDS and full signoff run (run5's global route with the trunk rule changed),-47.5,-105,0.6,0,8 (M6.W.3 6; M7.W.3 2),47462,9135,55932,runs/routed-pass-2.rst
run6a,sbt_engine,GDS and full signoff run (run6's routed repair with the old wires kept; its router stalled at 579 markers),9.6,0,5.3,0,579 router (sign-off's sampled checks 0),45718,9167,56208,runs/routed-pass-3.rst
run6,sbt_engine,GDS and whole signoff run --record (SIGNOFF PASS),5.4,0,7.1,0,0,45718,9167,56208,runs/routed-pass-3.rst
strip-2,sbt_engine_strip,GDS and whole signoff run --record (SIGNOFF PASS),2.4,0,5.7,0,0,41523,9208,56772,runs/strip.rst
run7a,sbt_engine,routed repair stopped (DRT-0222: a clock net split left its driver without a load),,,,0,,45360,,,runs/routed-pass-4.rst
run7b,sbt_engine,routed repair stopped (a second split of one clock net reused the copy's name),,,,0,,45360,,,runs/routed-pass-4.rst
run7c,sbt_engine,routed repair routed (eco's own extraction; stopped before sign-off for the threshold swap),-25.2,-64.8,5.8,0,0,45360,,,runs/routed-pass-4.rst
run7,sbt_engine,GDS and whole signoff run --release (27 passed; record failed on run6's wire length),14.6,0,4.6,0,0,45360,9206,56221,runs/routed-pass-4.rst
strip-3,sbt_engine_strip,GDS and whole signoff run --release (27 passed; hold FF -1.5 ps and record failed),11.3,0,-1.5,0,0,41268,9220,56401,runs/strip.rst
run7bc,sbt_engine,views of run7's base after the band clearance (check_views PASS; view_faults PASS),,,,,,45360,,,runs/band-margins.rst
strip-4,sbt_engine_strip,hold swap on strip-3's routed database (not signed off),11.3,0,1.6,,,41268,,,runs/strip.rst
run8,sbt_engine,release run from a clean clone of 1921fe3: GDS; signoff run --release by hand on its database (SIGNOFF PASS 28); bump check failed on order,14.6,0,4.6,0,0,45360,9206,56221,runs/release-run.rst
strip-5,sbt_engine_strip,cut from run8's base in the release run: signoff run --release failed only on the stale record; after --record SIGNOFF PASS,12.3,0,1.75,0,0,41268,9219,56400,runs/strip.rst
run9,sbt_engine,release 1.0: one unbroken make signoff --release from a clean clone of b361cbc (SIGNOFF PASS 28; own checks pass; figures equal to run8),14.6,0,4.6,0,0,45360,9206,56221,runs/release-run.rst
strip-6,sbt_engine_strip,cut from run9's base in the same make: SIGNOFF PASS 29 (lock not applicable in a clone); strip_check passes; figures equal to strip-5,12.3,0,1.75,0,0,41268,9219,56400,runs/release-run.rst
t1,sbt_engine,global route: band-margin grid and tree-stage clock slew repair without spares (4 threads),-34.9,-129.2,13.5,0,not run,45360,,,runs/release-1-1-flow.rst
t2,sbt_engine,global route: t1's changes with spares (8 threads); setup lost after the hold repair's legalization,-121.3,-950.5,-10.4,0,not run,45360,8736,57712,runs/release-1-1-flow.rst
w10,sbt_engine,clean rebuild of e2fc422 (release 1.0) to GDS for reference and as a routed database for the repair and views work; not signed off,,,,,,45360,,,runs/release-1-1-flow.rst
t2-route,sbt_engine,t2 to GDS with the routed repair keeping unchanged wires (56591 kept; 616 rerouted); signoff --only timing: electrical fails on 49 pins of one u_csr_agent net,11.1,0,8.5,0,0,45360,,,runs/release-1-1-route.rst
e1,sbt_engine,routed repair session alone on t2's route with slew groups: 0 slew violations after the repair; route not run,10.3,0,13.0,,not run,45360,,,runs/release-1-1-route.rst
b1,sbt_engine,post-route clock balance on t2 (hold margin 9): tap spread 22.4 ps SS and 19.8 ps FF; signoff --only timing: slack and clocks pass,4.7,0,8.5,0,0,45360,,,runs/release-1-1-route.rst
b2,sbt_engine,balance session alone with the pull-in of the latest tap: refused by the timing floors; diagnostic of delay behind the price SRAM taps; stopped,,,,,not run,45360,,,runs/release-1-1-route.rst
s1,sbt_engine_strip,reduced revision cut from t2 with kept wires (54973 kept; 2391 rerouted; 0 violations); stopped in the balance's route,10.4,0,8.5,0,0,41268,,,runs/release-1-1-route.rst
t3,sbt_engine,first full run of release 1.1 (flow of bd1619a): routed repair kept 56587 and rerouted 624; clock balance 19.3 ps at SS before its route; route restarting on pins without access; not finished,11.1,0,8.8,0,0,45360,,,runs/release-1-1-route.rst
t4,sbt_engine,full base run of 21cfc20 to sign-off: SIGNOFF FAIL on goals only (hold +3.8 ps at FF at leg_data ports; 27 checks passed); tap spread 13.8 ps SS and 18.5 ps FF on sign-off parasitics; reduced revision stopped in its route,6.7,0,3.8,0,0,45360,9232.3,56576,runs/release-1-1-route.rst
t5a,sbt_engine,recording run on 424c0df over t4 databases: port hold stage routed (39 cells; setup +7.1 SS; hold +12.2 FF; ports +11.7 FF alone) then failed on its figures pattern; stopped,7.1,0,12.2,0,,45360,,,runs/release-1-1-route.rst
t5,sbt_engine,recording run on 5d6b56f over t4 databases: SIGNOFF PASS sbt_engine (28 passed; hold +11.7 ps FF); reduced revision lost with the machine before it finished and the base's record rows never committed,7.1,0,11.7,0,0,45360,9235.1,56615,runs/release-1-1-route.rst
rec1,sbt_engine,recording run from a clean clone of 5f207f7 on a new machine (8 threads): global route repeated t2 (setup -121.3 SS; hold -10.4 FF); first detailed route pass 22695 violations in 38 min; stopped by the session's end,-121.3,,-10.4,0,not run,45360,,,runs/release-1-1-route.rst
t6,sbt_engine,make signoff on 12 threads from a clean clone (ddd37a6; restarted on a58ff35 in its tree stage): global route as t2; detailed route 1 h 48 min; routed repair as t3 and t4 (setup +10.3 SS; hold +13.0 FF); its route over 1 h (passes of 25.6 and 24.2 min for 627 nets); stopped for g1,-121.3,-950.5,-10.4,0,not run,45360,,,runs/release-1-1-route.rst
g1,sbt_engine,t6's tree-stage database through global route with M2 and M3 derated to 0.5 and 0.35 for the global router alone (uncommitted hook); detailed route on 12 threads,-126.4,-725.3,-5.3,0,see record,45360,,,runs/release-1-1-route.rst
r1,sbt_engine,make signoff on 12 threads from a clean clone of 3ba3de6 (first register agent repair f0bd059; M2 and M3 global-route derates committed): placement setup +5.8 hold -9.5; tree setup +43.4 SS; stopped in global route for the repaired RTL,5.8,0,-9.5,,not run,45360,,,runs/release-1-1-route.rst
r2,sbt_engine,make signoff on 12 threads from a clean clone of cd8ce59 (repaired register agent): detailed route 0 violations (1 h 48 min of routing); routed repair setup +11.0 SS hold +13.0 FF (223 cells) and its route (813 nets rerouted) setup +11.1 SS hold -1.7 FF; port hold first pass crashed (signal 11) and was mended in 7fac938; restarted from the balance (233 cells 18.65 um2; setup +5.4 SS hold +13.0 FF); machine replaced in the balance route,5.4,0,13.0,0,not run,45360,,,runs/release-1-1-route.rst
r3,sbt_engine,make signoff on 12 threads from a clean clone of 7fac938 on a new machine: every stage to the balance as r2; port hold 0 cells in both passes (+10.4 FF); SIGNOFF PASS of the base (28 passed; setup +5.20 SS; hold +10.4 FF); reduced revision stopped in its clock balance with signal 11,5.2,0,10.4,0,0,45718,9272,56951,runs/release-1-1-route.rst
r4,sbt_engine,make signoff on 12 threads in a clone of 60874b0 with r3's build folder: the clock balance (estimate set on load) stopped with EST-0104 at its first tap delay cell; no database,,,,,,45718,,,runs/release-1-1-route.rst
r5,sbt_engine,make signoff on 12 threads on cd3bb6c with r3's build folder: base from the clock balance on as r3 (233 cells; port hold 0 cells); SIGNOFF PASS (28 passed; setup +5.20 SS; hold +10.4 FF),5.2,0,10.4,0,0,45718,9272,56951,runs/release-1-1-route.rst
r5,sbt_engine_strip,reduced revision of r5's base: balance 22 cells; port hold 1 cell; SIGNOFF PASS (29 passed; setup +9.75 SS; hold +12.9 FF); views stop in the abstract (M5 wire in csr_wdata[41]'s opening),9.8,0,12.9,0,0,41523,9310,57466,runs/release-1-1-route.rst
r6,sbt_engine,make signoff on 12 threads on ddb66f0 with r5's build folder: base flow up to date; its checks and sign-off again: SIGNOFF PASS (28 passed; every figure as r5),5.2,0,10.4,0,0,45718,9272,56951,runs/release-1-1-route.rst
r6,sbt_engine_strip,reduced revision of r5's base with an M5 keep-out beside the moved north pins (1 net unrouted near a pin opening; 294 obstructions): balance 23 cells; port hold 0 cells; SIGNOFF PASS (29 passed; setup +9.75 SS; hold +12.9 FF); views pass their check,9.8,0,12.9,0,0,41523,9311,57474,runs/release-1-1-route.rst
