Release 1.1: flow changes before the full run
=============================================

Release 1.1 changes the physical design only, with the RTL frozen.
This record covers the stage runs that decided the changes to the floorplan, the tree stage and the placement, on the same machine and in the same session.
None of them went past global route, and no sign-off ran on them, so the routed figures, the IR drop and every sign-off check of release 1.1 are still open.

The runs:

- w10 is a clean clone of ``e2fc422`` (release 1.0) rebuilt with ``make final NUM_CORES=8``, as the reference and as the routed database for the repair and balance work. Its stages up to the routed repair repeat run9.
- t1 is the working tree with the new supply grid and the tree stage's slew repair, without spares, to global route on 4 threads.
- t2 is the working tree with spares as well, through the clock tree and global route on 8 threads.

Supply stacks kept off the band margins
---------------------------------------

In 1.0, ``flow/pdn.tcl`` placed macro stacks from M5 to M8 a few tens of nanometres beside four M7 bands, and a stage after routing took 112 VSS shapes out again (*Band margins*).
pdngen drops a via only where it meets an obstruction, so the grid now builds with each band obstruction widened by one M7 track pitch (64 nm) on both sides, as the abstract opens it.
``flow/post_pdn.tcl`` puts the bands back at their true width, then checks every VDD and VSS shape on M7, and every via with an M7 layer, against the widened margins, and stops the floorplan on any of them (FLW-0957).
The band-clearance stage is gone, and the finishing stage reads the threshold swap's result.

On w10's tapcell database, the 1.0 grid script and the new one gave:

::

   1.0 pdn.tcl   [ERROR FLW-0957] 56 supply shapes on M7 lie within a track pitch of a band
                 (all VSS, for example 32.808 to 32.840 um and 21.288 to 21.320 um)
   new pdn.tcl   [INFO FLW-0958] 27 M7 bands restored; 2720 supply shapes on M7, none within 0.064 um of a band
                 [INFO FLW-0952] supply: every supply pin connected, VDD and VSS grids connected

``make band_margin_fault`` plants a VSS strap on M7 half a track pitch beside the first band of the floorplan database and requires the check to stop with FLW-0957; it did (``1 supply shapes on M7 lie within a track pitch of a band``).
The IR drop of the new grid has not been measured: it comes with the first sign-off of release 1.1.

Clock slew in the tree stage
----------------------------

The routed repair of 1.0 resized or split clock drivers on extracted parasitics, after the hold repair, and so split the ``clk_csr`` leaves under the port registers.
That work now runs in the tree stage (``flow/clock_slew.tcl``, called by ``flow/clock_balance.tcl`` before the tap balance), on the clock nets globally routed alone.
A net over ``CLOCK_SLEW_LIMIT`` at SS gets the next larger driver of its kind until it is under, and a buffer's net that the largest driver cannot bring under is split in two along its longer spread.
Resizing runs outside the global router's incremental mode, since a clock gate's swap inside it crashed the router (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and a gate's net is not split, because the copy would join the gate's enable net.

The limit of 55 ps at SS comes from w10: we timed every clock net of its tree-stage database with the clock nets routed alone, and the same nets on its detailed route with the flow's extraction (``5_4_eco_input.spef``).

::

   1,511 clock nets, routed / tree-stage slew at SS: median 0.96, 0.62 to 1.32
   nets at most 50 ps in the tree stage: at most 56.0 ps routed
   nets at most 55 ps in the tree stage: at most 56.6 ps routed
   nets at most 60 ps in the tree stage: up to 75.5 ps routed (clknet_1_0__leaf_clknet_tap_15, 57.4 ps)

So a net under 55 ps in the tree stage stayed under the 65 ps at SS with which the routed repair of 1.0 held every clock pin under sign-off's 60 ps at TT.

A first version placed a split copy at a position given in microns where the tree scripts take database units, which put the copy at the die's corner and left the root of ``clk_csr`` at 242 ps; the next attempt split on placement estimates ahead of the route, which missed ``clknet_1_1__leaf_clknet_tap_27`` (57 ps estimated, 90 ps routed).

.. list-table:: Tree stage and global route, w10 (1.0) against t1
   :header-rows: 1

   * - Figure
     - w10
     - t1
   * - Clock nets over 55 ps at SS before the repair
     - no repair
     - 65
   * - Drivers resized, nets split
     - none
     - 62, 2
   * - Nets over 55 ps after the repair
     - 
     - 3, worst 72.9 ps at ``clkbuf_0_clk_csr/A`` (driven by the port)
   * - Tap balance delay cells, tap means at SS
     - 314, 382.1 to 399.8 ps
     - 254, 364.7 to 388.6 ps
   * - Global route, setup WNS and TNS at SS
     - -73.0 ps, -487.5 ps
     - -34.9 ps, -129.2 ps
   * - Global route, hold WNS at SS and FF
     - +26.4 ps, -10.2 ps
     - +18.7 ps, +13.5 ps
   * - Global route, ``clk`` register arrival at SS, mean and range
     - 401.1 ps, 378.7 to 426.2
     - 385.5 ps, 356.5 to 413.0
   * - Global route, ``clk_csr`` port registers from the mean
     - 10.5 ps at SS, 12.1 ps at FF
     - 4.9 ps, 5.1 ps
   * - Global route, clock-pin slew at SS
     - 62.2 ps, 28 pins over 60
     - 60.8 ps, 4 pins over 60
   * - Hold repair at global route
     - from -53.6 ps, 661 buffers, +1.1% area
     - from -47.3 ps, 1,846 buffers, +1.0% area

The t1 figures come from ``reports/4_cts_timing.rpt``, ``reports/5_1_grt_timing.rpt`` and the logs of its last tree and route stages.
Its log file was shared with stage sessions of two stopped attempts, which kept running after their make was stopped, so only the last stage logs of each session were read.

Spare flops and the tree
------------------------

The first spared placement clocked each spare flop from ``clk``, so the tap builder, which groups every ungated clock pin, made 88 taps against 71, the new ones holding a few spare flops each.
The tap balance then needed 500 delay cells against 254, and the latest tap's mean rose from 388.6 to 425.5 ps.
Putting the spare flops on the nearest register tap instead left one of them at 150 ps of slew before the repair and 86 ps after it, on a long leaf of its own.
The spare flops now wait on their group's tie net through the tree builder (``flow/pre_cts.tcl``), and the tree stage puts each on the leaf of the nearest ``clk`` register that a clock buffer drives (``sbt_clock_spares`` in ``flow/spares.tcl``), ahead of the slew repair and the balance.

On t2 (``logs/4_1_cts.log``):

::

   [INFO FLW-0989] 79 spare flops parked on their tie nets for the tree builder
   [INFO FLW-0962] 71 taps, 40 trunk nets
   [INFO FLW-0988] 79 spare flops on the leaf of the nearest register, the farthest 60.8 um away
   [INFO FLW-0967] clock slew routed: worst 88.3 ps at clkbuf_leaf_17_clk_csr/A, 70 nets over 55 ps
   [INFO FLW-0970] clock slew pass 1: 67 drivers resized, 2 nets split
   [INFO FLW-0970] clock slew pass 2: 3 drivers resized, 0 nets split
   [INFO FLW-0967] clock slew repaired: worst 79.9 ps at clkbuf_0_clk_csr/A, 2 nets over 55 ps
   [INFO FLW-0953] tap balance round 4: 71 taps, means 370.5 to 395.2 ps, 274 delay cells so far
   [INFO FLW-0990] 632 spare cells held FIRM, 79 spare flops set dont_touch

The two nets left over the limit are the ``clk_csr`` port's own net, which has no cell to resize, and the root of ``clk_csr`` at 57.3 ps.
The balance stops 24.7 ps apart, as on t1 (23.9 ps), since its rounds after the second add no cell. Its 20 ps window is met on neither.
A spare flop 60.8 um from its leaf adds its wire to that leaf, and the slew repair that follows takes it in.

.. list-table:: Placement and tree stage, w10 (1.0) against t2 (``reports/3_place_timing.rpt``, ``place_units.txt``, ``4_cts_timing.rpt``)
   :header-rows: 1

   * - Figure
     - w10
     - t2
   * - Cells placed, cell area
     - 57,070, 8,672.0 um2
     - 57,712, 8,736.1 um2 (632 spares)
   * - Placement setup WNS with ideal clocks
     - -0.3 ps
     - -6.0 ps
   * - Tree stage setup WNS at SS, hold WNS at FF
     - +21.9 ps, -66.4 ps
     - +32.1 ps, -66.7 ps
   * - ``clk`` register arrival at SS, mean and range
     - 395.6 ps, 374.6 to 414.8
     - 383.1 ps, 361.6 to 402.9
   * - ``clk_csr`` port registers from the mean at SS
     - 10.1 ps
     - 6.0 ps
   * - Clock-pin slew at SS, pins over 60 ps
     - 64.7 ps, 32
     - 60.9 ps, 5
   * - Worst clock-pin slew at FF
     - 44.7 ps
     - 53.0 ps at ``spare_3_8_DFFHQNx1_0/CLK``

t2's global route (``reports/5_1_grt_timing.rpt``):

::

   stage 5_1_grt.odb slow setup wns -121.3 ps tns -950.5 ps
   stage 5_1_grt.odb slow hold wns 29.9 ps tns 0.0 ps
   stage 5_1_grt.odb fast setup wns 204.6 ps tns 0.0 ps
   stage 5_1_grt.odb fast hold wns -10.4 ps tns -10.4 ps
   stage 5_1_grt.odb clock clk_csr slow registers 240 mean 160.1 ps min 156.3 max 165.3; port registers 149, worst 5.0 ps from the mean
   stage 5_1_grt.odb clock clk slow slew at 11157 clock pins: worst 63.4 ps at spare_2_7_DFFHQNx1_0/CLK, 6 over 60 ps

The setup repair of the stage ended at +0.5 ps and the hold repair at +15.0 ps with 362 buffers, and setup fell to -121.3 ps only after the legalization and incremental route that follow the hold repair.
t1 ended the stage at -34.9 ps and w10 at -73.0 ps.
One cause to test is the spare cells, which are FIRM from the tree stage on and stand in the legalizer's way; we have not read the paths yet.
The remaining FF hold miss is one macro input.
The spare flop ``spare_2_7_DFFHQNx1_0`` has the worst clock-pin slew, 63.4 ps at SS, on a leaf that the spare lengthened.
This global route decided nothing yet beyond these open points; its detailed route was started and is not part of this record.
The placed setup miss with ideal clocks is 5.7 ps worse than w10's, and the tree stage reads +32.1 ps at SS against +21.9 ps.
