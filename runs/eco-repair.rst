Routed repair (eco-repair)
==========================

The routed repair stage (``flow/eco_repair.tcl``, rules in ``flow/eco_repair.mk``) runs between the route stage and the finishing stage.
It repairs clock drivers, slew, setup and hold once more on the routed database against its extracted parasitics, and routes again only the nets that it touched.
We ran it on a copy of run5b, whose sign-off (``build/signoff-run5b``) missed setup at SS by 47.5 ps on 5 endpoints, the slew limit at 66 pins and the clock-pin slew limit at 7 pins.
The repair ran to its global route. The detailed route was stopped in its first iteration, so nothing below has been routed or signed off.

Stage
-----

The stage reads the route stage's ``5_3_fillcell.odb``, which it never writes.
ORFS makes ``5_route.odb`` as a copy of that file, and the stage's result takes its place because the finishing stage reads ``5_route.odb``.
``5_route.sdc`` stays as the route stage left it.
The stage runs in three OpenROAD sessions, chosen by ``ECO_STEP``:

- ``extract``: extraction with the platform's rules, in a session of its own because ``extract_parasitics`` orders every wire of the block and drops the router's patches.
  ASAP7 has one rules file, so the one SPEF is read for the slow and the fast corner.
- repair (the default): the constraints are sourced after the SPEF, with scan enable and test mode free, so that the port budgets count from the mean arrival under routed parasitics and shift paths are repaired with the functional ones.
  Then clock drivers are resized or split, ``repair_design`` runs with a slew pass of our own, and ``repair_timing`` runs for setup and then for hold at both corners.
  Cells that the repair left alone are LOCKED around ``detailed_placement``.
  Each net whose pins changed, moved or belong to a resized cell loses its wires, and ``global_route`` routes every net without wires (``5_4_eco_grt.odb``).
- ``route``: ``detailed_route``, filler cells and ``global_connect``, then ``5_4_eco.odb`` is written before a second extraction gives the routed figures.
  Detailed routing has a session of its own so that it can be run apart from the repair.

Make stops the stage when a session fails, when ``5_4_eco_input.spef``, ``5_4_eco_grt.odb`` or ``5_4_eco.spef`` is missing, or when a routed figure (setup and hold at both corners, failing endpoints, slew violations, clock sink slew) is missing or not a number.
It then removes ``5_4_eco.odb``, so the next ``make final`` runs the stage again.
The stage's hash (``eco.sha``) is the route stage's hash with the stage's two files, and the finishing stage's hash follows it.

Three things differ from the usual incremental round, because of what this OpenROAD build does on a routed database:

- The global router treats a net with wires as routed and builds no route for it, so the resizer can't use global-route estimates (RSZ-0074 in ``repair_design``, GRT-0703 under ``-start_incremental``).
  The resizer estimates the nets that it changes from their placement, and every other net keeps its extracted parasitics.
- ``repair_design`` judges a net that it leaves alone by its placement estimate, so a long wire can stay over the slew limit under its extracted parasitics.
  On run5b it left six pins so, the worst ``u_csr_agent/_2994_/B`` at 347 ps behind a BUFx3 and 113 um of wire.
  The stage reads ``report_check_types -max_slew -violators`` and puts a BUFx4 halfway between the driver and the loads of each such net.
- ``insert_buffer`` crashes (signal 11 in ``dbBlock::makeNewInstName``) on a net with one load unless it is given ``-buffer_name`` and ``-net_name``, so the stage always names them.

Clock drivers
-------------

Sign-off limits the slew at the clock pins to 60 ps at TT, a corner that the flow does not load.
We timed the loads of run5b's clock nets at SS and at TT on its extracted parasitics to set the stage's limit at SS:

.. list-table::
   :header-rows: 1

   * - Loads of clock nets on run5b
     - Count
     - Least slew at SS
   * - over 60 ps at TT
     - 54
     - 67.5 ps
   * - over 57 ps at TT
     - 93
     - 65.2 ps

The ratio of SS to TT slew ran from 1.05, on a leaf whose wire dominates, to 1.47.
The stage's limit is therefore 65 ps at SS (``ECO_CLOCK_SLEW``), which holds a pin to about 57 ps at TT.
It judges every load of a clock net: register and macro clock pins, clock gates and buffer inputs.
Sign-off's check counts only the 11,310 register clock pins, so run5b's clock gates behind ``clknet_2_*__leaf_clknet_tap_2`` (up to 74.4 ps at TT) did not show there.

A net over the limit gets the next larger driver from ``ECO_CLOCK_BUFFERS`` or ``ECO_CLOCK_GATES`` until it is under.
Where the largest is not enough, the wire dominates, and a copy of the driver on the same input net takes the loads beyond half the net's reach, so that their latency barely moves.
A net with a non-default rule (the trunk) is not split, and a resized driver keeps its nets and their rules.
A second pass takes up nets that the larger input pins of the first pushed over.

On run5b 51 clock nets were over 65 ps at SS, the worst at ``clkbuf_macro_0/A`` (95.7 ps, behind a BUFx8 that drives 14 clock gates and macro buffers).
The stage resized 50 drivers and split one:

.. list-table::
   :header-rows: 1

   * - Driver
     - Now
     - Count
   * - BUFx8
     - BUFx12, BUFx12f, BUFx16f, BUFx24
     - 34, 2, 3, 1
   * - ICGx5
     - ICGx5p33DC, ICGx6p67DC
     - 6, 4
   * - BUFx8, split
     - two BUFx8
     - 1

::

   eco clock net clknet_3_6__leaf_clknet_tap_25 (rule none) slew 79.5 ps at u_csr_agent/tbl_wdata\[4\]$_DFFE_PP_/CLK: clkbuf_3_6__f_clknet_tap_25 split, 7 of 11 loads on clkbuf_3_6__f_clknet_tap_25_split
   [WARNING FLW-0963] Clock net clknet_trunk_2 (rule clock_trunk_rect) stays at 69.4 ps behind clkbuf_trunk_2 (BUFx16f_ASAP7_75t_L).
   eco resized clock sink slew slow 69.4 ps at clkbuf_trunk_2_0/A, nets over 65 ps 1

The leaf under tap 25 is the one that failed sign-off (71.3 ps at TT).
Even a BUFx24 left it at 66.5 ps at SS, since its BUFx8 at x 253 reaches registers at x 182.
The trunk net is over only at the input of the next trunk buffer.

Margins
-------

After the global-route repair with its 15 ps hold margin, 7,500 endpoints of run5b lie between 10 and 20 ps of hold slack at FF, and 69 lie under 10 ps.
The flow's ``HOLD_SLACK_MARGIN`` of 20 ps would add thousands of hold buffers, as it did on run4, where 15,100 of them took detailed routing past 31 GB.
The stage's timing at its input equals sign-off's within 0.7 ps, so its own margins are 10 ps for setup and hold and 10% for slew.

Run on run5b
------------

The sessions ran on 4 threads with the Makefile's ``$(FLOW)`` settings, on copies of run5b's ``5_3_fillcell.odb``, ``5_route.sdc`` and ``plan/`` in ``build/ecorepair/run5b_rerun``.
The repair's own figures against sign-off's on run5b:

.. list-table::
   :header-rows: 1

   * - Figure
     - run5b sign-off
     - Stage input
     - After repair (placement estimates for changed nets)
   * - Setup at SS
     - -47.5 ps, 5 endpoints
     - -47.5 ps, 5 endpoints
     - +10.1 ps
   * - Hold at SS, FF
     - +7.5, +0.6 ps
     - +6.8, +1.2 ps
     - +22.0, +10.1 ps
   * - Pins over the slew limit at SS
     - 66
     - 66
     - 0
   * - Clock nets over 65 ps at SS
     - not judged
     - 51
     - 1 (the trunk)
   * - Register clock pins over 60 ps at TT
     - 7 (71.3 ps)
     - 7 (71.3 ps)
     - 0 (49.6 ps)
   * - Any clock net load over 60 ps at TT
     - not judged
     - 54 (74.4 ps)
     - 1 (66.3 ps, ``clkbuf_trunk_2_0/A``)

The TT rows come from a scratch session with the typical libraries on the same SPEF, in which the split leaf and the other changed nets have no true parasitics.

``repair_design`` fixed 67 slew violations with 41 buffers and 9 resized cells, and the slew pass added 5 buffers.
Setup repair took 13 endpoints within its margin (5 buffers, 5 threshold swaps), and hold repair 93 (89 hold buffers).
In all 159 cells were added and 64 resized, the legalizer moved none of the others (largest move 12.5 um), and the global route of 418 nets ended without overflow.

The detailed route did not finish.
Its first attempt stopped in the first iteration with DRT-1231 on a pin that the repair did not touch, and the same pin stopped a route of the reduced revision on run5b:

::

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane/rec_data\[82\]$_DFF_P_/SE does not have access point
   eco wires of net9726 destroyed for g_lane\[2\].u_lane/rec_data\[82\]$_DFF_P_/SE

The second attempt reached 40% of its first iteration with 1,907 violations after 9 minutes, at 26 GB, and was stopped so that the closing run's detailed route could go first.
The first attempt took 12 minutes for half of its first iteration, which covers the whole block however few nets the repair touched.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - extract
     - 33 s
     - 1.0 GB
   * - repair
     - 2 min 23 s
     - 3.5 GB
   * - route
     - stopped after about 38 min, in its second attempt
     - 26.3 GB

Repeatability
-------------

The extraction and repair sessions were run twice on 4 threads (``build/ecorepair/run5b`` and ``run5b_rerun``).
``5_4_eco_grt.odb`` was the same byte for byte, and the two SPEFs differed only in their date line.
The detailed route has not been repeated.

What failed or was not checked
------------------------------

- No routed result: the detailed route, the routed figures, ``do-finish``, ``do-gds`` and the sign-off run on the repaired database did not run, so the routed slack, slew, clock-pin slew at TT, DRC, routing and LVS are unknown.
- The slack after repair rests on placement estimates for the 418 changed nets.
- The clock limit of 65 ps at SS rests on run5b's ratio of SS to TT slew alone.
- The split clock driver and its net are made with odb calls, outside the resizer, and what parasitics the repair gave them was not checked.
- The trunk net ``clknet_trunk_2`` stays at 69.4 ps at SS and 66.3 ps at TT at the next trunk buffer's input, over 60 ps at TT, which sign-off does not judge there.
- The Makefile rule ran under make once, on a scratch copy with a buffer name that the library lacks: the hashes started the stage alone, and the repair session's error stopped make with no database left.
  Its figure check was seen to fail on a missing line and on ``nan``.
  The routed part of the rule has not run under make.
- DRC markers M6.W.3 and M7.W.3 of run5b come from its trunk rule, and the stage does not route those nets again.
