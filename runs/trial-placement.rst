Trial placement of sbt_engine
=============================

The flow was run from the RTL through global and detailed placement four times as the RTL landed (``make place``, then ``make check`` and ``make early``).
Each run synthesized with Yosys and slang at the SS corner, swapped the flops for scan flops at the floorplan, stitched 16 chains after global placement and timed the result at SS and FF with the functional SDC, 5% derates and 27 ps setup uncertainty.
Clocks are ideal, so the hold figures say little before the clock tree.
Every figure that involves a macro rests on typical-only SRAM models and is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and what followed
   * - place-1
     - stopped at the floorplan, ``[ERROR FLW-0912] 1 functional flops are not scan flops``
     - ``u_csr_port.req_level`` has an asynchronous clear (``DFFASRHQNx1``), which no ASAP7 scan flop has. The scan swap now keeps flops with an asynchronous clear off the chains with a warning, and still fails on any other plain flop.
   * - place-2
     - placed, WNS -110.0 ps, TNS -1260.1 ps
     - All 20 failing endpoints were in the lanes' compare stage (see below). The input column, both front-end columns and the index array took 40% of the width for little logic, so the third front-end channel was dropped by abutting the west price column against the first index bank, and the width saved went to the crossbar channel and the lane datapath.
   * - place-3
     - placed, WNS -106.2 ps, TNS -1100.5 ps, no global-route overflow
     - Same paths. ``scan_en`` had gone unbuffered with 10,800 loads, since the resizer skips a port under case analysis; the case analysis is now lifted for the repair step (``flow/scan_enable.tcl``).
   * - place-4
     - placed, WNS +31.9 ps, TNS 0, no global-route overflow
     - The RTL registers both state macro reads ahead of the loops (commit ``0dc962a``).

Worst paths at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Slack (ps)
   * - place-3
     - ``g_lane[2].u_lane/g_bank[0].u_state/u_sram/dout1[47]``
     - ``g_lane[2].u_lane/mg_position[1]``
     - -106.2
   * - place-3
     - ``g_lane[2].u_lane/g_bank[0].u_state/u_sram/dout1[47]``
     - ``g_lane[2].u_lane/mg_position[0]``
     - -101.8
   * - place-4
     - ``g_lane[3].u_lane/sum_fair[12]``
     - ``g_lane[3].u_lane/rec_valid``
     - +31.9
   * - place-4
     - ``u_front`` stored-price loop
     - ``u_front/ch_price_q[23]``
     - +40.0

In place-3 the failing path was the SRAM's clock-to-output (240 ps with the 10% derate) followed by 17 levels of the exit band compare; wire delay on it was small.
The port paths had room: ``trig_ready`` to ``u_merge/credit_return[0]`` +153.8 ps, ``leg_*`` to ``u_front/in_valid_q`` +304.6 ps, ``trig_data`` outputs +271.9 ps.

Cells and area
--------------

Counts of place-4, from ``flow/unit_cells.py`` on ``1_synth.odb`` and ``3_place.odb``.
Placement removes most of the synthesis buffers and adds the taps, the port buffers and the electrical repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Cells at placement
   * - ``u_merge``
     - 10,935
     - 10,416
   * - ``g_lane[0]`` to ``g_lane[3]``
     - 28,311
     - 27,423
   * - ``u_fanout``
     - 4,129
     - 4,081
   * - ``u_front``
     - 3,299
     - 3,183
   * - ``u_csr_agent`` and ``u_csr_port``
     - 2,250
     - 2,193
   * - ``u_crossbar``
     - 1,369
     - 1,271
   * - reset synchronizers and top level
     - 542
     - 481
   * - taps and end caps
     - 0
     - 6,545
   * - repair and port buffers
     - 0
     - 2,146
   * - total
     - 50,835
     - 57,739

- Flops: 11,388, of which 11,295 are scan flops on chains of 231 to 738 flops.
- Threshold voltage at placement: LVT 40.7%, RVT 37.5%, SLVT 21.8% of cells (29.9% SLVT at synthesis).
- Outline 323.14 x 146.88 um (2.20:1), core 318.82 x 142.56 um. Placed utilization 45.5%; the scan netlist after 8 to 24% growth would route at 46.3% to 49.2%.
- Global route of the placed cells: 646,627 um of wire, no overflow, M7 at 2.8% of its remaining capacity.

Run times on 8 threads (place-4): synthesis 2 min 32 s, floorplan 2 min 1 s, global placement 5 min 32 s, repair 1 min 53 s, detailed placement 3 min 14 s, 18 min 29 s in all with the reports.
``make check`` passed and ``signoff run --early`` on ``3_place.odb`` gave ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passed.

Restart by content
------------------

After place-4 the checkout moved on with commits that changed RTL files but not the netlist.
``make check`` then reported ``synth inputs changed`` and synthesized again, but the netlist hash was unchanged, so the floorplan and placement were kept (``1_synth.odb`` rewritten, ``2_floorplan.odb`` and ``3_place.odb`` untouched).
Touching files without changing them started nothing.
A later edit to a comment in ``flow/post_floorplan.tcl`` redid the floorplan and placement (place-5, 15 min 33 s), with the same slack, cell counts and utilization as place-4.

Not checked
-----------

- Hold, clock skew and routing were not looked at; they follow after the clock tree.
- The macro roles in ``flow/floorplan.py`` expect ``LANES`` = 4, one sums and one state macro per lane.

Repeat from a clean checkout
----------------------------

``make ci`` was run from a fresh clone with an empty build folder and an empty HOME (run ci-1, 8 threads, about 25 minutes with a sign-off mutant run beside it).
It rebuilt the same placement: 57,739 cells, WNS +31.9 ps, TNS 0, 21.8% SLVT, and ``check_floorplan: PASS``; the early sign-off run passed placement, constrained (19 of 19), exceptions and sdc (21 of 21).
The run ended with ``ci: 6 passed, 0 failed``.
