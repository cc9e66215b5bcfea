Closing run (run6)
==================

Run6 is the flow from a clean clone of the repository in its own folder, on 8 threads, with every stage made by ``make``.
The clone was made at commit ``616212b`` (outline and taps), ``make grt`` and ``make route`` ran there, and the clone was then brought forward to ``ad9792a`` (routed repair stage) for ``make final`` (run6a, below), to ``e650820`` for ``make final`` again, and to ``fcfc969`` for ``make signoff NUM_CORES=16 SIGNOFF_FLAGS=--record``, which found the base up to date and ran its checks beside the reduced revision's ECO.
The later commits changed no input of the stages already made, so no stage was redone or restarted by hand, but the run is three ``make`` calls at three commits rather than one ``make signoff`` at one.

Outline
-------

Run5 read 46.84% at its routed utilization, with 9,135 um2 of cells where the outline was sized for 16% growth over the scan netlist.
With growth at 9% the core height came to 140.40 um, the next step of the 2.16 um macro grid, which gives 48.3% at run5's cell area; one step lower gives 49.8%.
The core height is now counted in row pairs (0.54 um), and the outline is die 317.09 x 144.18 um (45,718 um2), core 312.77 x 139.86 um:

::

   floorplan.py: die 317.09 x 144.18 um, core 312.77 x 139.86 um
   floorplan.py: cells 7574 um2 at synthesis, 11295 scan flops (+823 um2), 9154 um2 after 9% growth, macros 11964 um2, estimate 48.7%

``scripts/check_floorplan.py`` passed on the placed database (47.3% placed, 48.1% to 51.1% routed over 8% to 24% growth).

Placement and clock tree
------------------------

Placement ended at -22.5 ps of setup with ideal clocks (run5: +9.1 ps), in the smaller core.
Taps are now cut to 60 um of width plus height as well as 96 sinks, since run5b's clock-pin slew misses sat under one leaf net 75 um long in a tap whose registers spread over 113 um.
That gave 75 taps (run5: 47) and 49 trunk nets, and the balance added 323 delay cells in four rounds:

::

   [INFO FLW-0953] tap balance round 0: 75 taps, means 221.3 to 391.7 ps, 0 delay cells so far
   [INFO FLW-0953] tap balance round 3: 75 taps, means 382.7 to 405.3 ps, 323 delay cells so far
   stage 4_cts.odb clock clk slow registers 11070 mean 393.1 ps min 371.8 max 419.0; port registers 241, worst 16.9 ps from the mean
   stage 4_cts.odb clock clk slow slew at 11070 clock pins: worst 73.2 ps at u_merge/g_lane[1].u_fifo/g_slot[8].stored[57]$_DFF_P_/CLK, 392 over 60 ps
   stage 4_cts.odb clock clk fast slew at 11070 clock pins: worst 54.3 ps at u_merge/g_lane[1].u_fifo/g_slot[8].stored[57]$_DFF_P_/CLK, 0 over 60 ps

The worst clock-pin slew at SS fell from 122.0 to 73.2 ps (run5 at the same stage), and the register agent's row no longer stands out.
The insertion delay rose by 35 ps against run5, from the deeper trunk over more taps.
The tree took 5 min 2 s.

Global route
------------

No overflow, with M7 at 3.4% of its resource.
The repair took setup at SS to +0.4 ps before hold repair, which stopped with RSZ-0064 after 165 hold buffers and left setup at -27.0 ps on five lane 3 endpoints (``mg_position``, ``rec_valid``, ``mg_action``).
The stage took 26 min 18 s.

::

   stage 5_1_grt.odb slow setup wns -27.0 ps tns -82.6 ps
   stage 5_1_grt.odb slow hold wns 14.8 ps tns 0.0 ps
   stage 5_1_grt.odb fast hold wns 5.2 ps tns 0.0 ps
   stage 5_1_grt.odb clock clk slow slew at 11070 clock pins: worst 84.8 ps at u_merge/g_lane[2].u_fifo/g_slot[3].stored[49]$_DFF_P_/CLK, 367 over 60 ps
   stage 5_1_grt.odb clock clk fast slew at 11070 clock pins: worst 64.4 ps at u_merge/g_lane[2].u_fifo/g_slot[3].stored[49]$_DFF_P_/CLK, 16 over 60 ps

The slowest clock pins are now under the merge FIFO's gate copies, each an ICGx5 driving 24 registers in a 20 x 9 um patch of the densest unit.

Detailed route
--------------

The trunk rule of double spacing alone routed clean: 21,759 violations after the first pass, 0 after the last, in 66 min at 29.8 GB.

Routed repair
-------------

On the extracted parasitics the routed database read -1.2 ps of setup and -6.1 ps of hold at SS, with 93 slew misses and 29 clock nets over the stage's 65 ps at SS.
The stage resized 29 clock drivers (merge FIFO gate copies, leaf buffers and the macro buffers), added 86 cells and resized 41, and routed 235 nets again:

::

   eco input slow setup wns -1.2 ps tns -1.2 ps
   eco input slow hold wns -6.1 ps tns -6.1 ps
   eco input slew violations 93
   eco input clock sink slew slow 86.3 ps at clkbuf_macro_14/A, nets over 65 ps 29
   eco repaired slow setup wns 10.6 ps tns 0.0 ps
   eco repaired slow hold wns 10.2 ps tns 0.0 ps
   eco repaired fast hold wns 10.1 ps tns 0.0 ps
   eco repaired slew violations 0
   eco cells added 86 resized 41 moved 0 removed 0

Its detailed route stopped once on DRT-1231 (``u_merge/g_lane[3].u_fifo/g_slot[11].stored[108]/SE``, a pin on a net that the repair did not touch) and ran again with that net's wires removed.

Its detailed route, with the old wires kept, stopped twice on DRT-1231, both times at a scan flop's SE pin on a net that the repair had not touched (``u_merge/g_lane[3].u_fifo/g_slot[11].stored[108]``, then ``u_fanout/issue_basket[0]``), and ran again each time with that net's wires removed.
The third attempt fell from 3,299 violations to 579 in five iterations and then stayed at 579 for the remaining 60:

::

   Viol/Layer          M1     M2     M3     V3     M4     M5     V5     M6
   Metal Spacing      150    333     19      0      3      0      0      1
   Short                0     38      2      0      0      1      0      0

The markers lie across the die, mostly on trunk and tap nets (``clknet_trunk_*``, ``clknet_0_clknet_tap_*``) against the rails and the delay cells' pins.
Those nets were not changed by the repair, and the full route had routed them clean from the same guides, so we take the cause to be the router's treatment of kept wires under their spacing rule in this session; it was not found.
This database, with its finishing stage, is run6a.
A whole ``signoff run`` on it (``build/signoff-run6a``, 6 threads) passed every check but the pending rows under which nothing failed any more, and ``record``:

::

   slack pass setup/func/SS 0.009617 ns (at least 0), u_merge/g_lane[2].u_fifo/read_slot[11]$_SDFFE_PP0P_/QN to u_merge/trig_data[45]$_DFF_P_/D
   slack pass hold/func/FF 0.005277 ns (at least 0), g_lane[2].u_lane/cp_term[80]$_DFF_P_/QN to g_lane[2].u_lane/l2_term[68]$_DFF_P_/SI
   clocks pass slew/func/TT 58.227 ps (at most 60), u_merge/g_lane[2].u_fifo/g_slot[3].stored[49]$_DFF_P_/CLK; 0 of 11310 pins over
   clocks pass port_skew/func/SS/clk 0.018787 ns (at most 0.04545), u_fanout/issue_change[22]$_DFF_P_/CLK at 0.3759, mean 0.3571
   ir pass drop/VSS 1.5327 % (at most 3), 10.7 mV at g_lane[3].u_lane/g_bank[0].u_state/u_sram (260.064, 12.96)
   routing pass rules 0 violations

Sign-off's routing rules are checked on sampled tiles, which missed the router's 579 markers, and its DRC deck ran on 96 of 480 windows, so run6a is not taken as clean.
The stage now removes every signal wire and routes the whole block from its guides (commit ``e650820``), which the help for ECOs on this kit gives as the fallback, and run6 is that route.
``scripts/check_layout.py`` on run6a read 48.74% utilization and failed the M7 band count by 9 tracks (see signoff/pending).

Run6
----

With every signal wire removed, the routed repair's detailed route went from 21,560 violations to 0 in 56 min at 27.9 GB, on the same repair (the repair step gave the same figures in both sessions).
The stage's own extraction then read:

::

   eco routed slow setup wns 5.4 ps tns 0.0 ps
   eco routed slow hold wns 6.6 ps tns 0.0 ps
   eco routed fast hold wns 7.1 ps tns 0.0 ps
   eco routed slew violations 0
   eco routed clock sink slew slow 70.9 ps at clkbuf_macro_0/A, nets over 65 ps 5

The whole ``signoff run --record`` on run6 (``build/signoff`` in the clone, 8 threads) ended ``SIGNOFF PASS sbt_engine: 27 passed``, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run5b
     - run6a
     - run6
   * - Setup, func, SS / TT / FF (ps)
     - -47.5 / +169.7 / +220.8
     - +9.6 / +177.4 / +223.6
     - +5.4 / +177.5 / +220.6
   * - Hold, func and shift, SS / TT / FF (ps)
     - +7.5 / +5.2 / +0.6
     - +8.6 / +12.2 / +5.3
     - +10.4 / +10.2 / +7.1
   * - Setup, shift, SS (ps)
     - +4,623
     - +4,648
     - +4,646
   * - Port skew at SS (ps, limit 45.45)
     - 25.9
     - 18.8
     - 18.4
   * - Clock latency and skew at SS (ps)
     - 342, 58
     - 357, 65
     - 356, 65
   * - Clock-pin slew at TT (ps, limit 60)
     - 71.3 on 7 pins
     - 58.2
     - 55.0
   * - Electrical slew misses at SS
     - 66
     - 0
     - 0
   * - IR drop VSS / VDD
     - 1.84% / 1.37%
     - 1.53% / 1.05%
     - 1.53% / 1.05%
   * - Power, clock power (mW)
     - 64.1, 6.1
     - 64.8, 6.8
     - 64.8, 6.8
   * - DRC beyond stock rules, router violations
     - 8, 0
     - 0, 579 (router's own report)
     - 0, 0
   * - Utilization (check_layout), cells
     - 46.84%, 55,932
     - 48.74%, 56,208
     - 48.74%, 56,208

The worst setup path at SS is a merge FIFO read (``u_merge/g_lane[0].u_fifo/read_slot[7]`` to ``u_merge/trig_data[45]``) at +5.4 ps, and the lane register read that failed run4 and run5b now has slack to spare.
The worst hold at FF is a scan link inside the merge FIFO of lane 1 (``g_slot[8].stored[32]`` to ``g_slot[0].stored[2]/SI``) at +7.1 ps, and at SS ``scan_in[2]`` to its first flop at +10.4 ps.
The worst clock pin at TT is under a merge FIFO gate copy that the stage did not resize (55.0 ps); the five clock nets that the stage's extraction left over 65 ps at SS drive macro clock pins and tap inputs, which sign-off's pin slew does not judge.
The project's own checks passed scan shift (16 of 16 chains), four-state reset, clock slew (no mode sets a clock-path limit) and utilization, and failed the M7 band count by 9 tracks (signoff/pending).

What was not done
-----------------

- The closing run is three ``make`` calls at three commits in one clean clone, not one ``make signoff`` at one commit.
- Why the router stalled with the old wires kept was not found; the stage now routes the whole block again, which costs about an hour where an incremental route was meant to take minutes.
- The views of run6 and the reduced revision are in the integration notes only where they say so.
