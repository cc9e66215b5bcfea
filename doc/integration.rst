=============================
sbt_engine: integration notes
=============================

``sbt_engine`` goes to chip integration as a flat hard block in two revisions.
The base revision ``sbt_engine`` keeps the outline fixed at RTL freeze, and the reduced revision ``sbt_engine_strip`` cedes the northern 9% of the outline's height to the order book by an ECO on the routed base.
Both have the same ports, clocks, resets, scan chains and reserved M7 bands, and they differ in height, in the place of the north pins and in the supply bumps.

Every figure in these notes names its run.
The figures come from run6, the closing run (run record *Closing run (run6)*), and from the whole ``signoff run`` that ``make signoff`` made on each revision, ``build/signoff`` for the base and ``build/signoff-strip`` for the reduced revision.

Views
=====

``make views`` builds the views of both revisions from their routed databases into ``build/views/REVISION/``, and ``make views_sbt_engine`` or ``make views_sbt_engine_strip`` builds one.
``VIEWS_SOURCE_REVISION`` names the folder that holds the revision's ``6_final.odb`` and ``6_final.gds`` (by default ``build/sbt_engine`` and ``build/sbt_engine_strip``).
The views of run6 were made with ``make views_sbt_engine VIEWS_THREADS=2`` and ``make views_sbt_engine_strip VIEWS_THREADS=2`` on its two databases, and set beside their sign-off runs with ``make views_compare VIEWS_SIGNOFF=build/signoff`` and ``make views_compare VIEWS_DESIGN=sbt_engine_strip VIEWS_SIGNOFF=build/signoff-strip``.
The views are build outputs and are not committed. Their generators are in ``flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Contents
   * - Layout
     - ``REVISION.gds``
     - Copy of the routed GDS. It holds no layout of either SRAM, since the kit ships ``fakeram_256x64`` as an abstract only and ``sram_128x64_1r1w`` is our own abstract.
   * - Abstract
     - ``REVISION.lef``
     - Size, signal pins, VDD and VSS on M8 and M9, and obstructions on M1 to M9 with openings at the pins, the supply straps and the reserved M7 bands.
   * - Timing models
     - ``REVISION_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in the functional mode, one OpenROAD session for each corner with only that corner's libraries and parasitics loaded.
   * - Netlist
     - ``REVISION.v``
     - The routed database's netlist without fill, decap and taps. For both revisions of run6 it equals the flow's ``6_final.v``.
   * - Parasitics
     - ``REVISION_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted by us, one session for each corner, with the kit's extraction rules and the platform's via resistances.
   * - Constraints
     - ``REVISION_func.sdc``, ``REVISION_shift.sdc``
     - The mode files of ``constraints/`` with the shared constraints written in, so that each stands alone.
   * - Pin plan
     - ``REVISION_pins.csv``
     - Name, direction, side, layer, centre and size of every signal pin.
   * - Supply bumps
     - ``REVISION_bumps.csv``
     - The feed points of ``signoff/REVISION.bumps.toml``, numbered by bump.

The kit has one set of extraction rules, so the three SPEF files are equal and the corners differ only in their cell libraries.
For both revisions of run6 our SPEF equals sign-off's apart from the hierarchy divider and the date.
The timing models are written from the functional SDC with every ``set_driving_cell`` left out by ``flow/views/flatten_sdc.py``, because ``write_timing_model`` counts a port's driving cell into every arc (on run4, a TT model written from the full SDC had every clock insertion and clock-to-output 14 to 15 ps later).
The mode SDCs measure the mean clock arrival with the procedures of ``/opt/signoff/sdc.tcl``, installed with sign-off, so a top that reads them needs that file or the arrival figures below.

Check of the views
------------------

Each revision's views end with ``scripts/check_views.py``, which reads them against the routed database and fails the make on any item.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Passes when
   * - files
     - Every view exists and is not empty.
   * - M7 bands
     - No M7 obstruction or pin of the abstract lies in a band that the database reserves, the abstract has the die's size, every M7 track in a band keeps the 72 nm spacing of wide metal from every M7 shape beside it, and the free band tracks are at least a third of the core's M7 tracks.
   * - ports
     - Every signal port of the database is in the abstract, each timing model, the pin plan and the netlist with the same direction, and the pin plan gives its side, layer and place as the database does.
   * - supply
     - The abstract gives VDD and VSS on M8 and M9, and every feed point lies on an M9 pin of its own net.
   * - corners
     - Each timing model carries its corner's voltage and temperature as the kit's Liberty gives them, and at every clocked output and clock the FF figure is below the TT figure and that below the SS figure.

On the views of run6 the check fails on the M7 bands and passes every other item. The base reads:

::

   PASS  files            13 views of sbt_engine
   FAIL  M7 bands         1624 free band tracks, under a third of 4887
   PASS  ports            357 ports alike in the database, LEF, three Liberty views, pin plan and netlist
   PASS  supply           VDD and VSS on M8 and M9, 348 feed points of 53 bumps on their straps
   PASS  corners          189 clocked outputs and clocks with FF below TT below SS at 5 fF; SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
   check_views: FAIL (M7 bands)

The reduced revision reads the same, but for 315 feed points of 45 bumps under supply.
The failure lies in the floorplan, not in the views. Every band is open in the abstract and every band track keeps its spacing, but on the derived outline the bands hold too few tracks (see Reserved M7 tracks).
The check stops ``make views``, and ``views_compare`` depends on it, so the comparisons below were made with the check's log taken as made (``make -o build/views/REVISION/work/check_views.log views_compare ...``).

``make view_faults`` plants one fault in each of seven copies of the views and requires each to fail its own item alone: the band covered as ``write_abstract_lef -bloat_occupied_layers`` covers it, the obstruction brought to the band edges, a pin left out of the abstract, of the TT model and of the pin plan, a feed point moved off its strap, and the SS model under the FF name and conditions.
It was not run on run6, whose good copies already fail the M7 bands. It last passed on run4, where an FF model written in one session with SS and FF loaded also read 726 ps of ``leg_ready`` clock to output against 388 ps from an FF session alone and failed on corners.
``abstract.py`` itself stops when an opening of the abstract would hide a shape of the block on that layer.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Revision
     - Die
     - Core
     - Source
   * - ``sbt_engine``
     - 317.088 um x 144.180 um (45,718 um2)
     - 312.768 um x 139.860 um from (2.160, 2.160)
     - run6
   * - ``sbt_engine_strip``
     - 317.088 um x 130.950 um (41,523 um2)
     - 312.768 um x 126.630 um from (2.160, 2.160)
     - run6

Coordinates count from the die's lower left corner.
The reduced die may reach at most 131.204 um, the base height less 9% of it (``eco/strip_cut.py``). Its core top is taken down to a whole row (0.270 um) at 128.790 um, and the die keeps the 2.160 um margin above that, so the north edge comes down by 13.230 um.
The abstract declares no symmetry, and the block is placed in R0 only, because a mirrored block would swap its pin edges and move the bands off the pitch that the top plans its bus on.
The reduced revision keeps the width, the west, east and south pins exactly in place, and moves the north pins down with the edge in the same order and at the same x.
The northern tenth of its west and east edges starts at 117.855 um, above the highest west or east pin (106.572 um).

Pin plan
========

.. list-table::
   :header-rows: 1
   :widths: 9 7 7 24 12 41

   * - Edge
     - Pins
     - Layer
     - Span (pin centres)
     - Closest
     - Ports, in order
   * - West
     - 66
     - M4
     - y 9.900 to 106.332 um
     - 1.440 um
     - ``leg_data[0]`` to ``leg_data[63]`` northward, then ``leg_ready``, ``leg_valid``
   * - East
     - 106
     - M4
     - y 9.612 to 106.572 um
     - 0.912 um
     - ``trig_data[0]`` to ``trig_data[103]`` northward, then ``trig_ready``, ``trig_valid``
   * - North
     - 147
     - M5
     - x 34.284 to 282.780 um
     - 1.680 um
     - ``csr_ack``, ``csr_addr``, ``csr_rdata``, ``csr_req``, ``csr_wdata``, ``csr_write`` eastward
   * - South
     - 38
     - M5
     - x 11.148 to 305.004 um
     - 0.960 um
     - ``scan_in[i]`` and ``scan_out[i]`` under chain *i*'s slice, and ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``clk_csr``, ``rst_csr_n`` at x 152.556 to 162.540 um among the pins of chains 7 and 15

West and east pins are 0.240 um by 0.024 um on M4 and north and south pins 0.024 um by 0.240 um on M5, each flush with its die edge.
The pin plan gives the centre of each pin shape from run6's database.
In the reduced revision of run6 every north pin lies 13.230 um lower at the same x, on the same layer and with the same size, and every other pin is exactly where the base has it.
The abstract leaves each pin open one track pitch around it and beyond its inner end, so the top's router reaches it from outside the outline.
West and east pins stay below 80% of the base height (115.344 um).

Reserved M7 tracks
==================

The top's order-book bus crosses the block north to south on M7.
The block keeps 28 vertical bands every 11.520 um free of its own wires, vias, supply and pins over the full height, the first from 5.808 um to 9.648 um.
Twenty-seven of them are 3.840 um wide (60 tracks). The last would run past the east edge and is trimmed to 316.848 um to 317.088 um (4 tracks), outside the core.
They lie between the M9 straps and carry M7 routing obstructions in the database.
Band edges fall halfway between M7 tracks, and the tracks lie at x = 0.016 + 0.064 *k* um from the block's origin.

Over the core the bands hold 1,620 of its 4,887 M7 tracks (33.15%), which is 9 tracks short of a third.
The band width is derived from the pitch alone, and on the derived outline's narrower core the part of a pitch left over at the east edge holds no full band.
This is an open item (``check_layout_m7_bands`` in ``signoff/pending``), and it is why the views' check fails. A top that needs a full third must route those 9 tracks elsewhere or take the reduced share.

The abstract obstructs M7 everywhere except the bands, each widened by one track (64 nm) on both sides.
A wire on a band's outer track then keeps 80 nm from the obstruction beside it, more than the 72 nm that wide metal needs.
The top uses the bands as follows:

- The block is placed in R0 at an x that is a whole number of 64 nm steps, so that the top's M7 tracks (offset 16 nm) fall on the band tracks.
- Each bus wire enters at the north edge and leaves at the south edge on one band track, straight, with no via or jog inside the outline.
- The abstract obstructs M6 and M8 over the whole block apart from the supply pins, so the bus has no way down or up inside the outline.
- Each band runs between the block's M6 straps and signals below and its M8 supply straps above. The coupling of the block's M6 signals onto the bus has not been analysed, and the top's extraction must see the block's M6 and M8 shapes, which the GDS and SPEF of the block give and the abstract does not.

No top has been routed through the bands yet, so their openness rests on the geometric check of the views.
The reduced revision keeps every band in place over its lower height, and its views' check reads the same band figures.

Clocks
======

``clk`` enters at the middle of the south edge (x 158.556 um) and ``clk_csr`` beside it (x 160.524 um).
In run6 one tree drives the registers, the clock gates and the 21 macro clock pins of ``clk``: clock gates copied next to their registers, 75 taps, a trunk of 49 nets from the root, and delay cells that balance the taps to the latest. Each SRAM is clocked from a buffer of its own one cell ahead of its registers.
``clk_csr`` drives the register port domain alone, and the two clocks are asynchronous.

The timing models give the insertion delay from the clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``.
Sign-off counts every port budget from the mean arrival at the registers, which the table gives beside the views' figures.
The views' range covers every clock sink that the timer finds, the macro clock pins included, and ``make views_compare`` takes it over the rising and the falling edge. Sign-off's covers the registers at the rising edge only.

.. list-table:: Clock insertion delay in ps, run6
   :header-rows: 1
   :widths: 12 14 24 26 24

   * - Corner
     - Clock
     - View, earliest to latest
     - Sign-off, registers
     - Sign-off, mean arrival
   * - SS
     - ``clk``
     - 306 to 417
     - 327 to 393
     - 356
   * - SS
     - ``clk_csr``
     - 113 to 133
     - 141 to 145
     - 143
   * - TT
     - ``clk``
     - 231 to 310
     - 245 to 294
     - 268
   * - TT
     - ``clk_csr``
     - 88 to 102
     - 104 to 108
     - 106
   * - FF
     - ``clk``
     - 189 to 254
     - 199 to 239
     - 219
   * - FF
     - ``clk_csr``
     - 73 to 85
     - 83 to 88
     - 86

The latest figures of the views come from the falling edge. At the rising edge the views' latest ``clk`` sink reads 393 ps at SS, 295 ps at TT and 244 ps at FF, within 5 ps of sign-off's latest register.
The views' earliest ``clk`` sink lies about 20 ps ahead of sign-off's earliest register at every corner. We take it to be a macro clock pin, which runs one cell ahead of its registers, but did not trace it.
The reduced revision of run6 reads within 2 ps of these figures at every corner, in its views and in its sign-off.
A top that balances its own clock to the block takes the mean arrival, which is the point that every port budget counts from.

Port budgets
============

Each port interface has a budget outside the block, counted from the mean clock arrival at the block's registers.
The outside budget belongs to the top and the neighbour. It holds their logic, their wire, and the difference between the top's clock at the neighbour and the block's mean arrival.
The inside share belongs to the block. It holds the block's path, the port register's offset from the mean (at most 30 ps by the specification) and the 27 ps setup uncertainty.
For hold the outside minimum is 0 in both directions, so the block meets hold at its input registers against an input that changes at its mean arrival, and it changes no output before its mean arrival plus the 8 ps hold uncertainty. A receiver that needs more hold than that owns the difference.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 16 20

   * - Interface
     - Ports
     - Outside (top)
     - Inside (block)
     - Load, driver in the SDC
   * - Leg update
     - ``leg_valid``, ``leg_data``, ``leg_ready``
     - 410 ps each way
     - 472 ps
     - 10 fF, BUFx4
   * - Trigger
     - ``trig_valid``, ``trig_data``, ``trig_ready``
     - 365 ps each way
     - 517 ps
     - 3 fF, BUFx2
   * - Register port
     - ``csr_*``
     - 10 ns each way
     - 9,973 ps
     - 5 fF, BUFx2
   * - Scan
     - ``scan_in``, ``scan_out``
     - half the period of the chain's clock
     - 4,973 ps in ``shift``
     - 5 fF, BUFx4

``trig_ready`` is the one input without a flop at the pin. It drives the output register's load enable, through that register's clock gates, and the merge pop directly.
Every other leg and trigger port meets a flop inside the block with at most buffering in between.
The budgets hold in ``func``. In ``shift`` the functional ports keep the same share of the 10 ns period.
In run6 the 269 port registers of ``clk`` lie within 18.4 ps of the mean arrival at SS (16.3 ps at TT, 14.5 ps at FF) in the base, and within 19.3 ps (17.2 ps, 15.3 ps) in the reduced revision, inside the 30 ps target.

Timing views against sign-off
-----------------------------

The table sets each timing model's figures at the ports beside sign-off's at the same corner, so that a model that mixed corners would show.
Each entry is the worst port of its interface, in ps from the clock edge at the block's clock pin, as view / sign-off.
Clock to output is taken from the model at the SDC's load.
Sign-off's figures come from the endpoint slacks and the constraints as read in ``timing/func/CORNER/`` of each sign-off run (``sta.tsv``, ``effective.sdc``):

- clock to output = *T* + *L* - *u* - *B* - setup slack of the output
- setup = *T* - *u* - setup slack - *L* - *B*, and hold = *L* - *u* - hold slack, of the input
- earliest output = hold slack of the output + *L* + *u*

*T* is the period, *B* the budget (its minimum is 0), *u* the uncertainty of the check, and *L* the latency of sign-off's reference register (the one nearest the mean) times the late (1.05) or early (0.95) derate.
Where sign-off's path report shows the arrival that it used (``csr_rdata[15]`` at TT), this *L* lies within 3 ps of it.

.. list-table:: Port timing in ps, base revision of run6, view / sign-off
   :header-rows: 1
   :widths: 10 20 18 16 18 18

   * - Corner
     - Interface
     - Clock to output
     - Earliest output (sign-off)
     - Setup
     - Hold
   * - SS
     - leg
     - 575 / 644
     - 561
     - -137 / -101
     - 235 / 275
   * - SS
     - trigger
     - 583 / 614
     - 439
     - -15 / -27
     - 223 / 264
   * - SS
     - register port
     - 342 / 384
     - 245
     - 24 / 26
     - 85 / 104
   * - TT
     - leg
     - 421 / 472
     - 419
     - -128 / -101
     - 190 / 219
   * - TT
     - trigger
     - 421 / 442
     - 324
     - -28 / 3
     - 179 / 209
   * - TT
     - register port
     - 256 / 282
     - 176
     - 5 / 9
     - 64 / 76
   * - FF
     - leg
     - 335 / 378
     - 336
     - -117 / -99
     - 167 / 188
   * - FF
     - trigger
     - 328 / 346
     - 256
     - -34 / -11
     - 154 / 176
   * - FF
     - register port
     - 207 / 226
     - 137
     - -6 / 5
     - 54 / 63

.. list-table:: Port timing in ps, reduced revision of run6, view / sign-off
   :header-rows: 1
   :widths: 10 20 18 16 18 18

   * - Corner
     - Interface
     - Clock to output
     - Earliest output (sign-off)
     - Setup
     - Hold
   * - SS
     - leg
     - 575 / 642
     - 563
     - -136 / -99
     - 233 / 276
   * - SS
     - trigger
     - 584 / 613
     - 441
     - -17 / -29
     - 226 / 269
   * - SS
     - register port
     - 320 / 364
     - 241
     - 71 / 72
     - 99 / 104
   * - TT
     - leg
     - 422 / 474
     - 417
     - -128 / -103
     - 190 / 217
   * - TT
     - trigger
     - 421 / 444
     - 322
     - -30 / -1
     - 180 / 208
   * - TT
     - register port
     - 238 / 262
     - 174
     - 34 / 38
     - 77 / 81
   * - FF
     - leg
     - 335 / 379
     - 335
     - -118 / -99
     - 167 / 187
   * - FF
     - trigger
     - 328 / 346
     - 256
     - -35 / -13
     - 155 / 177
   * - FF
     - register port
     - 191 / 208
     - 135
     - 13 / 18
     - 65 / 68

The views follow sign-off from corner to corner in both revisions. Their clock to output lies 5 to 12% below sign-off's at every corner, and their setup and hold lie within 43 ps of sign-off's.
The gap is expected, because ``write_timing_model`` leaves out the 5% derates, the 10% on the macros, the uncertainty and the port loads and drivers, while sign-off's figures carry the derates and the clock pin's driving cell.
The trigger setup differs most at TT and FF, where the view reads 22 to 31 ps more than sign-off.
Sign-off's worst endpoints of ``trig_ready`` are the enables of the output register's clock gates at SS and the merge FIFOs' read-slot registers at TT and FF, and its figure counts every endpoint from the mean register latency, which a clock gate, clocked ahead of its registers, does not have. We have not traced which endpoint sets the view's figure.
The register port is the one interface whose figures changed with the ECO, which moved its pins and routed its nets again. At SS its setup reads 71 ps against 24 ps in the base, and its clock to output 320 ps against 342 ps.
A hold figure is the time after the clock edge at the pin until which an input must stay. It is large because the input registers are clocked about 356 ps after the pin at SS.
A model written with several corners loaded shows the SS figures in its FF row, as the FF model of run4 written with SS and FF loaded did (see Check of the views).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Domain
     - Minimum length
     - What the top provides
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (3.64 ns in ``func``)
     - An active-low level, asserted at any time with ``clk`` running. The block synchronizes the release, and its SDC bounds the wire from the pin to the synchronizer to one core period.
   * - ``rst_csr_n``
     - ``clk_csr``
     - 4 ``clk_csr`` cycles (80 ns in ``func``)
     - The same on ``clk_csr``, bounded to one register port period.

The block clears each domain through a clocked path after its synchronizer, so its clock must run during the reset.
The resets may be applied together, in any order and overlap.
What each reset clears, and what the host does afterwards, is given in *sbt_engine: ports, formats and register map*, section Resets.
In run6's sign-off the recovery check from ``rst_n`` to its synchronizer has 906 ps of slack at SS.
In ``shift`` both resets stay released, as in the scan shift run of ``make scan_shift``.

Scan in shift mode
==================

``shift`` is entered with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns (100 MHz).
``test_mode`` holds every clock gate open, and ``scan_en`` selects the scan input of every scan flop.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0 to 14
     - ``clk``
     - 737 or 738 each
     - inverted on the chains of 737 flops (0, 2, 5, 7, 10, 12), true on the others
   * - 15
     - ``clk_csr``
     - 231
     - inverted

Each scan flop has only an inverted output, so a chain with an odd number of flops inverts.
The counts and the inversions come from ``scripts/scan_shift.sh`` (``make scan_shift``) on the ``6_final.v`` of each revision of run6, which shifted a pattern through all 16 chains in both.
The 11,295 chained flops leave 15 of the 11,310 registers off the chains: the two reset synchronizers, the three bit synchronizers and the register port's request flop.
The scan ports are budgeted at half the period of their chain's clock each way (``REVISION_shift.sdc``).
No capture mode is constrained and no test patterns are delivered.
In ``func`` the timing models hold ``test_mode`` and ``scan_en`` at 0, so the top times shift from the shift SDC and the block's netlist, not from the models.

Supply
======

The grid ends in M9 straps of 1.6 um, VDD and VSS each every 11.52 um, over M8 straps of 1.6 um that alternate VDD and VSS every 5.4 um.
The abstract gives both as the VDD and VSS pins.
We assume supply bumps at a pitch of 40 um or less on each rail over the block.
Sign-off feeds each rail at points every 4 um along the M9 straps under each 16 um pad (``signoff/REVISION.bumps.toml``, written by ``flow/bumps.py``), the VDD bumps at (20 + 40 *i*, 20 + 40 *j*) um and the VSS bumps at (40 + 40 *i*, 40 + 40 *j*) um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - VDD bumps
     - VSS bumps
     - Feed points
   * - ``sbt_engine``
     - 32
     - 21
     - 198 VDD, 150 VSS
   * - ``sbt_engine_strip``
     - 24
     - 21
     - 165 VDD, 150 VSS

The reduced revision loses the top row of VDD bumps, whose pads would lie above its north edge. It keeps every VSS bump.
A top with a coarser bump pitch must repeat the drop analysis.

Static drops add along the supply path, so the 3% of the supply on each rail is shared between the block and the chip.
The block's part is its drop from the M9 feed points to its cells, which its own sign-off holds to 3% at the feed points above.
The chip's part is the drop in the package, the bumps and any top metal above the block's M9 straps.
Sign-off takes the drop at TT (0.7 V) with the workload's power.

.. list-table:: Static IR drop, run6, at 64.8 mW in both revisions (51.8 mW in the macros)
   :header-rows: 1
   :widths: 18 10 20 12 40

   * - Revision
     - Rail
     - Drop
     - Of 0.63 V
     - Worst point
   * - ``sbt_engine``
     - VSS
     - 1.53% (10.7 mV)
     - 1.70%
     - ``g_lane[3].u_lane/g_bank[0].u_state/u_sram`` at (260.064, 12.960) um
   * - ``sbt_engine``
     - VDD
     - 1.05% (7.36 mV)
     - 1.17%
     - ``clkbuf_tap_54`` at (116.424, 46.170) um
   * - ``sbt_engine_strip``
     - VSS
     - 1.53% (10.7 mV)
     - 1.70%
     - the same SRAM
   * - ``sbt_engine_strip``
     - VDD
     - 1.05% (7.36 mV)
     - 1.17%
     - the same tap buffer

Both worst points lie in the south half, far from the strip, and the reduced revision's worst drop equals the base's.
A chip that holds the whole path to 3% of 0.63 V (18.9 mV) therefore has 8.2 mV on VSS and 11.5 mV on VDD for its own part above the block, in either revision, at this power and these bumps. Both parts rest on the macros' typical power and are estimates.
At 64.8 mW and 0.7 V each rail carries about 93 mA, about 2.9 mA a VDD bump (3.9 mA in the reduced revision) and 4.4 mA a VSS bump.

What the views rest on
======================

- Run6's routed repair routed every signal net again from its guides and ended with no router violation, and so did the reduced revision's route.
- In run6's ``make signoff`` (with ``--record``) both ``signoff run`` calls end in ``SIGNOFF PASS``, 27 checks for ``sbt_engine`` and 28 for ``sbt_engine_strip``. Their DRC deck ran on sampled windows, 96 of the base die's 480 and 90 of the reduced die's 448.
- In the same ``make signoff`` the project's ``check_layout.py`` fails on the M7 band share in both revisions, and with it ``make strip_check``. The scan shift, clock slew and four-state checks of the base pass.
- Over the core the M7 bands hold 9 tracks less than a third, and the views' check fails on that.
- Both SRAMs have only a typical view, and the same view serves every corner. Every figure of the models that involves an SRAM path is an estimate, at SS and FF most of all, and the models carry no 10% macro derate.
- ``write_timing_model`` leaves out derates, uncertainty and port loads, so the top applies its own 5% OCV and uncertainty to the models.
- The models give the late clock-to-output only. The top's hold checks at receivers of the block's outputs must use the earliest output above, not the model.
- The models are written in ``func``, with ``test_mode`` and ``scan_en`` held at 0, so those two ports carry no arc.
- ``rst_n`` and ``rst_csr_n`` carry a setup arc to their clocks and no hold arc, from the bound on their wires to the synchronizers. The top treats them as the asynchronous inputs they are.
- VDD and VSS appear in the models as plain input pins, as ``write_timing_model`` writes every port, and the model's area is the sum of the cell areas (21,006 um2 for the base of run6, 21,046 um2 for the reduced revision), not the outline.
- The kit's one set of extraction rules serves every corner.
- The abstract carries no antenna figures, as the kit's technology file has no antenna rules.
- The GDS holds no SRAM layout, so it is not complete for tape-out.
