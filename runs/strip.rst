Reduced revision (strip-1 on run5b, strip-2 on run6)
====================================================

The reduced revision ``sbt_engine_strip`` is an ECO on a copy of the routed base database (``eco/strip.mk``, ``make strip``).
This record is its run on run5b (``build/run5b``) in ``build/strip/run5b`` on 4 threads, up to global route:

::

   make strip STRIP_BASE=build/run5b STRIP_BUILD=build/strip/run5b STRIP_CORES=4 ROUTE_LOCK=/tmp/notes/drt.lock

Run5b is not the closing base.
Its utilization is 46.84% where the outline was sized for 49%, so the reduced revision can't read 54% here, and its setup and clock misses come with it.
Detailed route did not finish (see below), so every figure here is from the globally routed database, finished to GDS without detailed routing in ``build/strip/scratch5b/fin``.
That database shows the outline, the moved share, the pins, the logic and the reduced outline's IR drop, which detailed routing does not change, and it tried every later stage and check.

ECO
---

- ``eco/strip_outline.py`` brings the die top down by ``FP_STRIP`` (9%) of the base die's height, rounded down so that the core ends on a row boundary and keeps its northern margin (``eco/strip_cut.py``).
  Rows, taps and fill above the new core go, tracks are cut back, supply shapes above the top rail go and the straps and M9 pins end on it, the M7 band obstructions end at the die top, and the strip's placement blockage goes.
  Each north pin is made again 13.230 um lower with its layer, width and x, and the nets of moved pins and of wires beyond the new die lose their wires.
- ``eco/strip_place.tcl`` legalizes the cells above the new core edge into the remaining rows with every other cell LOCKED, and routes the nets of the cells in scope globally.
- ``eco/strip_repair.tcl`` repairs by sizing and buffering only, on the cells in scope, with the rest held by ``dont_touch``, then legalizes and routes the changed nets globally.
- ``eco/strip_route.tcl`` connects the new cells to the supplies and routes in detail, and fill, finishing and GDS are the flow's own stages.

The base's die is never written into a script or the sign-off configuration.
``make strip_signoff`` reads it from the base's floorplan database and passes it to the outline goals (``-D base_height``, ``-D base_width``), and ``make strip_bumps`` writes the reduced outline's bumps from the same database with the die cut to the reduced height (``flow/bumps.py`` with a height).

Earlier attempt on run4
-----------------------

The scripts were first tried on run4 in ``build/strip/run4`` and never reached GDS.
The faults and their fixes, which are in the scripts run here:

- ``repair_design`` stopped with RSZ-0074 (``found route to 1 pins, expected 2``), because the resizer built its trees from global routes of nets that still had their old wires.
  Every net of a cell in scope now loses its wires before the global route.
- The global router's overflow passes stopped with ``vector::_M_range_check`` on the partly routed database.
  It now runs with ``-congestion_iterations 0 -allow_congestion`` and leaves the few gcells over capacity to the detailed router.
- Hold repair stopped with RSZ-3009 when every load of a net that it buffered was held.
  The cells are let go for the hold repair, which still adds buffers only on nets in scope.
- Detailed route was stopped twice, after 40 minutes an iteration on 4 threads at 27 GB, with 1,078 violations left after the second.
  Run4's base missed setup by 489 ps and hold by 263 ps, so its repair could show nothing either.

Faults found on run5b
---------------------

- The first detailed route on run5b stopped after 18 minutes, halfway through its first iteration, on a pin that the ECO did not touch, in lane 2 at 93 um, 38 um below the strip:

  ::

     [ERROR DRT-1231] Pin g_lane\[2\].u_lane/rec_data\[82\]$_DFF_P_/SE does not have access point

  A routed repair on the same base stopped on the same pin, so it comes with run5b rather than with the strip.
  The route step is now ``eco/strip_route.tcl``, which removes the wires of that pin's net and starts the router again, up to four times, and keeps the pins in ``5_2_route_access.txt`` so that a later run unroutes them from the start.
  It has not yet run to the end.
- The 148 hold buffers of the repair had their supply pins on no net, and sign-off's IR check could not count their current.
  The finishing stage connects them too, but the route step now runs ``global_connect`` before routing.
- The ECO writes the cut straps anew, so the reduced layout lists the same feed points in another order than the file written from the base's floorplan.
  ``strip_bumps_current`` now compares the two files sorted, and it still fails on a planted change of one point.

Fixed for the closing base:

- The committed bumps came from run4's reduced layout, so they could only be made after the strip. ``make strip_bumps`` now makes them from the base's floorplan (``flow/bumps.py`` with a height), and the base's own file is unchanged by that.
- The outline goals named run5b's die (323.136 um width, 133.661 um height). They are now the reduced die's height as a share of the base's, at most 0.91, and the change in width, within half a nanometre.
- The planted utilization fault added one macro, about 1.7 points, which a good database at the edge of the band could absorb. It now adds macros until utilization is half a point above the band.

Results
-------

The reduced die is 323.136 x 133.650 um, 90.99% of the base's height, on a core of 318.816 x 129.330 um.
The limit of 9% of 146.880 um would allow 133.661 um, and the core ends on the row boundary below it.
287 standard cells lay above the new core edge and were moved, 148 hold buffers were added, and no cell was removed or resized.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run5b (base)
     - strip, global route
     - Check and folder
   * - Die
     - 323.136 x 146.880 um
     - 323.136 x 133.650 um
     - ``signoff run`` goals, ``build/strip/scratch5b/signoff-preroute``
   * - Utilization (cells, taps, macros over core)
     - 46.84%
     - 51.63% (target 54% +/- 1)
     - ``make strip_layout``, ``build/strip/scratch5b/fin``
   * - Standard cells placed
     - 55,932
     - 56,080
     - ``signoff run`` placement
   * - Moved share
     -
     - 287 of 55,932 (0.51%, limit 15%)
     - ``make strip_moves`` and the goal ``moved_share``
   * - West, east, south pins
     - 66, 106, 38
     - identical in layer and shape
     - ``make strip_pins``, ``signoff run`` frozen (pins, with the north pins excepted)
   * - North pins
     - 147 at 146.880 um
     - 147 at 133.650 um, same x, width and order
     - ``make strip_pins``, frozen pin_order
   * - SRAMs
     - 21
     - in their places, the highest with its halo 24.85 um below the core edge
     - ``make strip_moves``
   * - Logic
     -
     - frozen logic 0 changes, equiv and rtl pass
     - ``signoff run``
   * - Power (workload)
     - 64.07 mW
     - 64.05 mW
     - ``signoff run`` power
   * - Static IR drop, own bumps
     - VSS 1.84%, VDD 1.37%
     - VSS 1.87% (13.1 mV), VDD 1.37% (9.6 mV)
     - ``signoff run`` ir, 150 VSS and 165 VDD feed points
   * - Setup at SS, func
     - -47.5 ps
     - -35.2 ps (the base's path to ``u_csr_agent/read_data[37]``)
     - ``signoff run`` slack
   * - Hold at SS, TT, FF
     - +7.5, +5.2, +0.6 ps
     - -21.8, -18.7, -17.9 ps on ``csr_addr[9]``, whose net is not routed
     - ``signoff run`` slack
   * - Clock-pin slew at TT
     - 71.3 ps on 7 pins
     - 70.4 ps on 7 pins
     - ``signoff run`` clocks

The flow's own estimate after the repair, on global routes, was -31.0 ps of setup on the base's path and -2.5 ps of hold at ``g_lane[1].u_lane/g_bank[0].u_sums/u_sram/din0[62]``, both outside the ECO's scope.

The outline, placement and repair took 3 minutes, and finishing and GDS 4.5 minutes.
The whole ``signoff run`` on 4 threads took 31.5 minutes and ended ``SIGNOFF FAIL``:

- routing and lvs: 1,383 nets without wires, 12 shorts on M2 in lane 0 near the new core edge, and n-wells without a tap, since this database has no fill;
- parasitics: the same 1,383 nets;
- slack and clocks as in the table;
- electrical: 63 pins over the 320 ps slew limit at SS (66 in the base);
- drc: M6.W.3, 8 markers, the base's trunk rule;
- record: ``runs/signoff.csv`` has no row for the reduced revision.

lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, corners, sdc, constrained, exceptions and goals passed.

The own checks were each seen to fail on their planted fault (``make strip_faults``, ``tests/cases/make_strip_faults.py``, on ``build/strip/scratch5b/fin``): a west pin raised one track, two north pins swapped, one cell in six moved by a site, an SRAM moved, an M7 band left at full height, and macros added for utilization.
With the target at 54% the good database already fails utilization, so that fault was also run with ``STRIP_UTIL_TARGET=52``, where every fault is caught by its own items and the good database passes.

Run on the closing base (strip-2)
---------------------------------

``make signoff`` in the closing run's clean clone (``runs/routed-pass-3.rst``) cut the reduced revision from run6 beside the base's checks, on 8 threads, at commit ``fcfc969``, with every signal net routed again from its guides as in the base's routed repair:

::

   strip_outline: die 317.088 x 130.950 um (limit 131.203), core top 142.020 -> 128.790 um, north edge down 13.230 um
   strip_outline: 147 north pins moved down, 243 nets unrouted
   [INFO FLW-0970] 566 cells lie above the new core edge at 128.79 um
   [INFO RSZ-0032] Inserted 564 hold buffers.

The detailed route went from 21,581 violations to 0 in about 55 minutes, with no DRT-1231 stop.
The own checks passed the pin comparison, moved share (566 of 56,208, 1.01%), SRAM places, utilization (53.90%) and bumps, and failed the M7 band count by 9 tracks, as the base does.
``signoff run --record`` ended ``SIGNOFF PASS sbt_engine_strip: 28 passed``: frozen logic, ports, pins and pin order 0 changes, height share 0.908, width change 0, moved share 0.0101, setup +2.4 ps at SS, hold +5.7 ps at FF, clock-pin slew 53.9 ps at TT, IR drop 1.53% on VSS and 1.05% on VDD with the reduced outline's bumps.
The 564 hold buffers come from the repair's margin, not from misses.
The repair (``eco/strip_repair.tcl``) repairs hold to the flow's ``HOLD_SLACK_MARGIN`` of 20 ps on global-route estimates, and on run6 the whole base sat close under that margin, where run5b had more room:

::

   before repair
   worst slack max -13.88
   worst slack min 5.05
   [INFO RSZ-0046] Found 6772 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% |   5.051 |   0.000 | u_csr_port.wdata_q[54]$_DFF_P_/D
     final |       0 |     564 |            0 |    +0.2% |   6.162 |   0.000 | u_merge/g_lane[1].u_fifo/g_slot[7].stored[57]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every one of the 6,772 endpoints had positive hold slack (worst +5.05 ps), and the repair could buffer only the nets of the 566 moved cells, since every other net is held.
It stopped at the iteration limit with the worst endpoint, a scan input in the merge, still at +6.2 ps, after about two minutes.
Sign-off's hold on the routed result was +8.2 ps at SS and +5.7 ps at FF, so the buffers bought little, and a margin taken from the base's own hold slack would add far fewer.
The setup figure of -13.88 ps on the same estimates was +2.4 ps at SS in sign-off.

What failed or went unchecked
-----------------------------

- Detailed route, fill on routed wires and the sign-off of a routed reduced layout have not run on run5b.
  A second attempt with ``eco/strip_route.tcl`` finished pin access in 5 min 32 s with no pin left without an access point (``#stdCellPinNoAp = 0``) and was stopped as its first iteration began, to free the machine's one detailed-route slot.
- Routed timing of the reduced revision is unknown. The hold misses on the register port's inputs rest on nets without wires; the north pins now lie 13.23 um nearer their input registers, so their hold margin is the figure to read once routed.
- Old wires of untouched nets cross some moved cells near the new core edge (16 M2 shorts and 7 end-of-line markers in the routing check). The detailed router leaves routed nets alone in its first three iterations and has to clear these afterwards.
- Utilization of the reduced revision is 51.63% against 54%, from run5b's base at 46.84%.
- The ECO sessions read the base's written SDC (``6_final.sdc``), not the mode SDCs.

Run on run7's base (strip-3)
----------------------------

``make signoff`` in run7's clone (``runs/routed-pass-4.rst``) cut the reduced revision from run7's base on 8 threads, at commit ``c5a3849``, which added the threshold swap stage after its route:

::

   strip_outline: die 315.792 x 130.680 um (limit 130.712), core top 141.480 -> 128.520 um, north edge down 12.960 um
   [INFO FLW-0970] 535 cells lie above the new core edge at 128.52 um
   [INFO RSZ-0032] Inserted 180 hold buffers.
   eco vt input slow setup wns 11.3 ps tns 0.0 ps
   eco vt input fast hold wns -1.2 ps tns -1.2 ps
   eco vt cells swapped 0

The detailed route went from 22,555 violations to 0.
Setup needed no swap, and the stage repairs no hold, so the one hold miss that its extraction read went through.
The own checks all passed: pins (west, east and south identical, 147 north pins 12.960 um lower in the base order), moved share 535 of 56,221 (0.95%), SRAM places, utilization 54.27%, 1,647 of 4,867 core M7 tracks in the bands, bumps.
``signoff run --release`` passed 27 checks and failed two:

::

   FAIL  slack        46 of 48 items passed, 134 s
           fail hold/func/FF: -0.001495 ns (at least 0), csr_wdata[38] to u_csr_port.wdata_q[38]$_DFF_P_/D; 1 of 24968 endpoints miss, by 0.001495 ns in all
   FAIL  record       19 of 21 items passed, 0 s
           fail moved_share: 0.009516, recorded as 0.01007 (within 0.000201)
           fail wire_length_um: 5.7982e+05, recorded as 5.6121e+05 (within 1.12e+04)
   SIGNOFF FAIL sbt_engine_strip (not signed off): 27 passed; failed: slack, record

The hold path runs from the port through ``input168`` (BUFx2, LVT) to ``wdata_q[38]``, 22.7 ps of data against a capture clock 13.7 ps later than the register that the input delay is taken from (``wdata_q[24]``).
The two registers hang on different leaves of ``clk_csr`` since the base's routed repair split the leaf net under ``clkbuf_1_1__f_clk_csr`` (``runs/routed-pass-4.rst``), and the reduced revision moved the north pins 12.96 um nearer the registers.
The base reads +4.6 ps at FF on the same kind of path (``csr_addr[9]``).
A hold pass in the threshold swap stage, which swaps cells on a hold path to a slower flavour while setup keeps its slack, would take ``input168`` to RVT on the same wires. It was not written or run in this session.
The record holds run6's figures and is to be written again once the hold passes.
Other figures: setup +11.3 ps at SS, hold +6.9 ps SS and +3.5 ps TT, port skew 25.2 ps, clock-pin slew 42.5 ps at TT, IR drop 1.51% on VSS and 0.90% on VDD, height share 0.9098, width change 0.

Hold swap on run7's reduced revision (strip-4)
----------------------------------------------

``eco/strip_hold.tcl`` is the threshold swap's counterpart for hold, run after it (``make strip`` stage ``5_6_eco_hold.odb``).
It takes the worst hold path under a 5 ps margin, swaps its first data cell that has a slower flavour of the same outline (SLVT to LVT, LVT to RVT), and keeps the swap only if the endpoint's hold slack rises, the block's worst hold slack does not fall and worst setup stays at or above the lesser of its value before and the 10 ps setup margin.
Sequential cells and clock buffers keep their flavour, since a swap there moves the tree's arrivals.
An endpoint with no cell left to swap is set aside.
The margin covers the 4 to 6 ps by which hold inside a top reads worse than in the block alone.

It was run on a copy of strip-3's swap result and extraction (``build/holdtest``, 4 threads):

::

   eco hold input fast hold wns -1.2 ps tns -1.2 ps
   eco hold swap input168 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco hold stuck u_csr_port.wdata_q[38]$_DFF_P_/D
   eco hold swap input127 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco hold swapped slow setup wns 11.3 ps tns 0.0 ps
   eco hold swapped slow hold wns 15.5 ps tns 0.0 ps
   eco hold swapped fast hold wns 1.6 ps tns 0.0 ps
   eco hold cells swapped 2

.. list-table::
   :header-rows: 1

   * - Flow's extraction, strip-3
     - Setup SS
     - Hold SS
     - Hold FF
   * - Before the hold swap
     - +11.3 ps
     - +6.7 ps
     - -1.2 ps
   * - After
     - +11.3 ps
     - +15.5 ps
     - +1.6 ps

``wdata_q[38]`` stays under the margin at +1.6 ps, since its path holds only the input buffer, already at RVT, and BUFx2 is the kit's smallest buffer.
A delay cell there would need a new placement and route, which the stage does not do.
Sign-off read this path 0.3 ps worse than the flow on strip-3.
The stage's figure check was seen to fail on its own log with the line of fast hold removed (``hold swap: figures missing or unparsed``).
This trial was not signed off; the reduced revision's sign-off with the stage comes from the release run.

Release run (strip-5)
---------------------

Run8's ``make signoff`` cut the reduced revision from its base at ``1921fe3`` on 8 threads (``runs/release-run.rst``).
The cut, placement and repair match strip-3 (535 cells above the new core edge, 179 hold buffers against 180), the route ended with no violation, and the two swap stages gave:

::

   eco vt input fast hold wns -0.7 ps tns -0.7 ps
   eco vt cells swapped 1
   eco hold swap input168 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco hold swap input127 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco hold stuck u_csr_port.wdata_q[38]$_DFF_P_/D
   eco hold swapped slow setup wns 12.3 ps tns 0.0 ps
   eco hold swapped fast hold wns 2.1 ps tns 0.0 ps
   eco hold cells swapped 2

Sign-off reads hold at FF +1.75 ps on the same path (``csr_wdata[38]``), setup +12.3 ps at SS, and every check but the stale record passed in the make.
The own checks passed: pins (west, east and south identical, 147 north pins 12.960 um lower in the base order), moved share 535 of 56,221 (0.95%, 179 added, 3 resized), 21 SRAMs in place, utilization 54.27%, 1,647 band tracks, bumps.

Release 1.0 (strip-6)
---------------------

Strip-6 is the reduced revision cut from run9's base in release 1.0's ``make signoff`` (``runs/release-run.rst``).
Its inputs are strip-5's, and every figure of its sign-off report equals strip-5's: ``SIGNOFF PASS sbt_engine_strip: 29 passed`` from ``signoff run --release`` inside the make, with the lock comparison not applicable in a clone.
``make strip_check`` passed there with strip-5's figures (pins, 535 cells moved, 21 SRAMs in place, 54.27%).
