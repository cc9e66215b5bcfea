Layout checks on the placed reference and on bad inputs
=======================================================

Two scripts of our own hold the layout to the targets that the sign-off command does not measure.
``scripts/check_layout.py`` reports utilization, the SLVT share, the M7 bands and the reservation they make, and the pins.
``scripts/check_clock_slew.tcl`` measures the slew at every clock-tree pin at both corners in each mode, where a mode SDC limits it.
Both are meant for the routed database, which does not exist yet, so we ran them on the reference placement (8,729 um2 of cells and taps, as in place-5) and on bad copies of it.

Placed reference
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Report line
   * - utilization
     - FAIL against 49 +/- 1%
     - ``45.53% placed, no signal wires: cells 8538 + taps 191 + macros 11964 over core 45450 um2``
   * - SLVT share
     - PASS
     - ``12561 of 51194 standard cells (24.5%), limit 35%``
   * - M7 bands
     - PASS
     - ``28 bands of 3.840 um at 11.52 um as planned and obstructed over the die height; 1680 of 4982 core M7 tracks (33.7%) reserved``
   * - M7 reservation
     - PASS
     - ``M7 shapes held: 0 signal wire, 0 signal via, 1892 supply, 0 pin, 0 fill, 0 cell``
   * - pins
     - PASS
     - ``66 west, 106 east, 147 north, 38 south as in the interface ... west and east below 117.504 um; clk +0.012 um from the middle``

The utilization item reads the placed figure here, which is expected to fall short of the routed target, because the clock tree, hold and repair buffers are added after placement.
The 1,892 supply shapes on M7 are the M7 sides of the V6 and V7 vias of the grid stacks, all outside the bands.

Bad inputs
----------

``tests/cases/make_layout_faults.py`` copies a database, plants one fault in each copy and runs ``check_layout.py`` on it.
It passes only if the good database passes every item and each copy fails on its own item and no other.
The utilization target is set to the good database's own figure (45.53% here) with a tolerance of one point.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Line
   * - utilization
     - one more ``fakeram_256x64``
     - ``FAIL utilization 47.07% ... target 45.5% +/- 1.0%``
   * - slvt
     - LVT and RVT cells swapped for their SLVT twins
     - ``FAIL SLVT share 20437 of 51194 standard cells (39.9%), limit 35%``
   * - band_moved
     - the middle band's obstruction moved one M7 track east
     - ``FAIL M7 bands no M7 obstruction over the band 167.088 to 170.928 um; M7 obstruction 167.152 to 170.992 um is no band``
   * - m7_wire
     - a 4 um signal wire on M7 inside a band
     - ``FAIL M7 reservation 1 M7 shapes in a band: signal wire _0000_ at 168.992 um``
   * - m7_via
     - an M6 wire ending in a V6 via 8 nm west of a band, whose M7 enclosure reaches in
     - ``FAIL M7 reservation 1 M7 shapes in a band: signal via _0001_ at 167.064 um``
   * - m7_supply
     - a VDD stripe on M7 inside a band over the die height
     - ``FAIL M7 reservation 1 M7 shapes in a band: supply VDD at 167.588 um``
   * - pin_side
     - ``trig_data[0]`` moved to the north edge on M5
     - ``FAIL pins trig_data[0] is on the north edge, not east``
   * - pin_high
     - ``leg_valid`` moved up the west edge to 95% of the height
     - ``FAIL pins leg_valid at 139.536 um is outside 2.160 to 117.504 um; ... planned at 0.000 108.300 um``

A missing database and a missing setting each gave a FAIL line and a non-zero exit.

Clock slew
----------

Neither ``constraints/func.sdc`` nor ``constraints/shift.sdc`` sets a limit on clock paths, so on the reference placement the script reports:

.. code-block:: none

   NONE  clock slew func: func.sdc sets no clock-path transition limit
   NONE  clock slew shift: shift.sdc sets no clock-path transition limit
   N/A  clock slew: no mode SDC (func.sdc, shift.sdc) sets a clock-path transition limit (set_max_transition on a clock), so the clock tree has no slew limit to meet

To see both outcomes we built a scratch clock tree on a copy of the reference placement with ``clock_tree_synthesis`` and the flow's buffer list (not the flow's clock tree stage), and read it with two case SDCs, each the functional SDC with a limit added.
The slews rest on placement estimates and say nothing about the design's own tree.

.. list-table::
   :header-rows: 1

   * - Case SDC
     - Limit
     - Result
   * - ``tests/cases/clock_slew_1ps.sdc``
     - 1 ps
     - FAIL at slow and fast, 15917 of 15917 clock pins over, exit 2
   * - ``tests/cases/clock_slew_300ps.sdc``
     - 300 ps
     - PASS, worst 187.632 ps (rise) at ``g_lane[2].u_lane/g_bank[0].u_sums/u_sram/clk1`` at slow, 174.704 ps at fast

.. code-block:: none

   FAIL  clock slew clock_slew_1ps slow: 15917 of 15917 clock pins, worst 187.632 ps (rise) at g_lane[2].u_lane/g_bank[0].u_sums/u_sram/clk1 against 1 ps; placement estimates, the database has no signal wires; over: clk, clk_csr, clkbuf_0_clk/A, clkbuf_0_clk/Y, clkbuf_0_clk_csr/A
   FAIL  clock slew clock_slew_1ps fast: 15917 of 15917 clock pins, worst 174.704 ps (rise) at clkbuf_leaf_121_clk_regs/A against 1 ps; placement estimates, the database has no signal wires; over: clk, clk_csr, clkbuf_0_clk/A, clkbuf_0_clk/Y, clkbuf_0_clk_csr/A
   check_clock_slew: FAIL

Commands
--------

Every run went through the flow's ``run`` target with ``flow/config.mk``, so the libraries and settings were those of the flow, with ``RESULTS_DIR`` holding a copy of the reference placement and its floorplan plan:

.. code-block:: none

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk RESULTS_DIR=$RUN ... run \
        RUN_SCRIPT=$PWD/scripts/check_layout.py CHECK_ODB=$RUN/3_place.odb UTIL_TARGET=49 UTIL_TOLERANCE=1
   ... run RUN_SCRIPT=$PWD/tests/cases/make_layout_faults.py CHECK_ODB=$RUN/3_place.odb
   ... run RUN_SCRIPT=$PWD/scripts/check_clock_slew.tcl CHECK_ODB=$RUN/3_place.odb
   ... run RUN_SCRIPT=$PWD/scripts/check_clock_slew.tcl CHECK_ODB=$RUN/4_cts.odb \
           CLOCK_SLEW_SDCS=$PWD/tests/cases/clock_slew_1ps.sdc

``FLOORPLAN_PLAN`` defaults to the plan folder of ``RESULTS_DIR``, and ``CLOCK_SLEW_SDCS`` defaults to the two mode SDCs.

Not checked yet
---------------

- No routed database has been read. The signal wire and via parts of the M7 reservation ran only on the planted wires, and the routed utilization is still to be measured.
- The slew check's SPEF and extraction branches, which it takes on a routed database, have not run.
- No library cell has M7 geometry, so the part that holds cell shapes against the bands found nothing to check.
