=============================
sbt_engine: integration notes
=============================

``sbt_engine`` goes to chip integration as a flat hard block in two revisions.
The base revision ``sbt_engine`` keeps the outline fixed at RTL freeze, and the reduced revision ``sbt_engine_strip`` cedes the northern 9% of the outline's height to the order book by an ECO on the routed base.
Both have the same ports, clocks, resets, scan chains and reserved M7 bands, and they differ in height, in the place of the north pins and in the supply bumps.

Every figure in these notes names its run.

Release 1.0 carries two faults of the register agent that the RTL of main repairs (README, Status).
A write to an unmapped address whose bits [2:0] are 1 or 2 acts on CONTROL or STATUS, so a top's software must write only the addresses of the register map.
A CONTROL or STATUS write held through a core reset can take effect after a register port reset that overlaps the core reset or follows it closely, so a top should keep ``csr_req`` low from before ``rst_csr_n`` falls until it has risen, or read STATUS and rewrite CONTROL after such a pair of resets.
The repaired RTL is signed off in both revisions and the views of both pass their check, but no release carries it yet (README, Status).
The figures come from run8, the release run (run record *Release run (run8)*), and from the ``signoff run --release`` on each revision's database, ``build/signoff-release`` for the base and ``build/signoff-strip`` for the reduced revision.
Run8's databases are those after each revision's swap stages and, in the base, the band clearance, the ones that its sign-off read.
Run8 repeats run7 in every stage up to the threshold swap and in every figure that sign-off records for the base, so where these notes quote run7 for the base, run8 reads the same.
Release 1.0 is run9, one unbroken ``make signoff`` from a clean clone of ``b361cbc`` (run record *Release runs*, section *Run9: release 1.0*). Every figure of its two sign-off reports equals run8's, and its views, made with ``make views`` in the same clone, equal run8's in every Liberty model, SPEF (but the date line), netlist, SDC, pin plan and bump file, and in the LEF but for its header line, which names the source folder. So where these notes quote run8, run9 reads the same.

Views
=====

``make views`` builds the views of both revisions from their routed databases into ``build/views/REVISION/``, and ``make views_sbt_engine`` or ``make views_sbt_engine_strip`` builds one.
``VIEWS_SOURCE_REVISION`` names the folder that holds the revision's ``6_final.odb`` and ``6_final.gds`` (by default ``build/sbt_engine`` and ``build/sbt_engine_strip``).
The views of run8 were made from its databases in the release clone, with ``make views_revision VIEWS_DESIGN=REVISION VIEWS_SOURCE=FOLDER VIEWS_THREADS=2``, and both passed their check.
The views of run9 were made with ``make views NUM_CORES=8`` in its clone, and ``make view_faults NUM_CORES=8`` followed; both revisions passed their check and every planted fault was caught.
The repaired RTL's views were made with ``make views_sbt_engine VIEWS_THREADS=2`` from r5's base and ``make views_sbt_engine_strip VIEWS_THREADS=4`` from r6's reduced revision, and both passed their check.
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
     - The routed database's netlist without fill, decap and taps. For both revisions of run7 it equals the flow's ``6_final.v``, as it did in run6.
   * - Parasitics
     - ``REVISION_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted by us, one session for each corner, with the kit's extraction rules and the platform's via resistances.
   * - Constraints
     - ``REVISION_func.sdc``, ``REVISION_shift.sdc``
     - The mode files of ``constraints/`` with the shared constraints written in and each clock's reference pin named, so that each stands alone.
   * - Pin plan
     - ``REVISION_pins.csv``
     - Name, direction, side, layer, centre and size of every signal pin.
   * - Supply bumps
     - ``REVISION_bumps.csv``
     - The feed points of ``signoff/REVISION.bumps.toml``, numbered by bump.

The kit has one set of extraction rules, so the three SPEF files are equal and the corners differ only in their cell libraries.
For both revisions of run7 our SPEF equals sign-off's apart from the hierarchy divider and the date, as it did in run6.
The timing models are written from the functional SDC with every ``set_driving_cell`` left out by ``flow/views/flatten_sdc.py``, because ``write_timing_model`` counts a port's driving cell into every arc (on run4, a TT model written from the full SDC had every clock insertion and clock-to-output 14 to 15 ps later).

Constraints of the views
------------------------

Our own constraints count every port budget from the mean clock arrival at the registers.
They take it from ``at_mean_arrival`` of the sign-off installation, which returns the clock pin of the register nearest that mean as a ``-reference_pin``.
The views' SDCs name that pin literally, so a top reads them with the block's netlist and the kit's Liberty alone, without the sign-off installation.
A delay figure in place of the pin would hold at one corner only. With the SS mean of ``clk_csr`` (156 ps in run8) the FF input delays of ``csr_*`` would sit 62 ps late (FF mean 94 ps), which hides the thin FF hold at those inputs.

``make views`` reads each mode SDC once on the routed database, with the views' SPEF and the SS, TT and FF libraries loaded together (``flow/views/reference_pins.tcl``).
The procedure then picks the register nearest the mean at all three corners at once, and ``flow/views/flatten_sdc.py`` writes its pin into every ``set_input_delay`` and ``set_output_delay`` of that clock, for example ``-reference_pin [get_pins {u_csr_port.op_addr[7]$_DFFE_PP_/CLK}]``.
The second line of each SDC names the database and its sha256.
The SDC rule depends on the views' source stamp, which holds the database's sha256, and on the SPEF files, so views made from another database are resolved again.
The views' SDCs also propagate every clock without condition, because they come from the routed database.

On the rebuild of release 1.0 (``make final`` from a clean clone of ``e2fc422``), the base's SDCs name these pins:

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Mode
     - Clock
     - Reference pin
     - Mean arrival at SS, TT, FF (ps)
   * - ``func``
     - ``clk``
     - ``u_merge/g_lane[1].u_fifo/g_slot[3].stored[95]$_DFF_P_/CLK``
     - 363.7, 275.4, 225.9
   * - ``func``
     - ``clk_csr``
     - ``u_csr_port.op_addr[7]$_DFFE_PP_/CLK``
     - 156.2, 116.3, 93.9
   * - ``shift``
     - ``clk``
     - ``u_front/ch_price_q[24]$_DFF_P_/CLK``
     - 360.2, 272.3, 222.5
   * - ``shift``
     - ``clk_csr``
     - ``u_csr_port.op_addr[7]$_DFFE_PP_/CLK``
     - 156.2, 116.3, 93.9

We read the functional view SDC in a bare ``sta`` session with the views' netlist and SPEF, the kit's Liberty of one corner and both SRAM views, with the sign-off installation hidden from the session.
It read without a warning or error.
Its figures for the register port input ``csr_addr[9]`` into ``u_csr_port.addr_q[9]`` lie within 0.33 ps of an OpenROAD session that reads ``constraints/func.sdc`` on the same database and SPEF, one corner a session in both:

.. list-table:: Slack in ps of ``csr_addr[9]``, rebuild of release 1.0
   :header-rows: 1
   :widths: 14 14 36 36

   * - Corner
     - Check
     - View SDC, bare ``sta``
     - ``constraints/func.sdc``, OpenROAD
   * - SS
     - setup
     - 9,861.487
     - 9,861.160
   * - SS
     - hold
     - 22.791
     - 22.559
   * - FF
     - setup
     - 9,914.419
     - 9,914.486
   * - FF
     - hold
     - 4.831
     - 4.551

The small difference comes from the pin. With one corner loaded, the procedure picks the register nearest that corner's mean (``u_csr_port.wdata_q[6]`` at SS, ``u_csr_port.wdata_q[7]`` at FF), as sign-off does, while the views carry one pin for all three corners.
``csr_wdata[38]`` reads the same way (hold 17.800 against 17.569 ps at SS, 5.979 against 5.699 ps at FF).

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
   * - sdc commands
     - Every command of both mode SDCs, in brackets and loop bodies too, is an SDC command or one of the Tcl commands ``set``, ``expr``, ``list``, ``lappend``, ``lindex``, ``llength``, ``concat``, ``format``, ``for``, ``foreach``, ``if`` and ``incr``. ``source``, ``read_sdc``, ``include``, ``package`` and any other command fail.
   * - reference pins
     - Each mode SDC names the database that its pins come from with the sha256 of the views' source database, names at least one reference pin, and gives every reference pin as a literal ``get_pins``. Each pin is a register clock pin of the views' netlist as a bare ``sta`` session with the kit's TT Liberty finds it.

On run8 the check passes every item on both revisions:

::

   PASS  M7 bands         27 bands open over 143.640 um, 1647 of 1647 band tracks free at 0.072 um from every M7 shape, 33.8% of 4867 core tracks
   PASS  ports            357 ports alike in the database, LEF, three Liberty views, pin plan and netlist
   PASS  supply           VDD and VSS on M8 and M9, 348 feed points of 53 bumps on their straps
   PASS  corners          189 clocked outputs and clocks with FF below TT below SS at 5 fF; SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
   check_views: PASS, sbt_engine

The reduced revision reads the same over its 130.680 um, with 315 feed points of 45 bumps.
On run7 ``abstract.py`` wrote no abstract, since 28 VSS stacks of the macro grid stood on the M7 track just outside four bands, which the abstract opens (run record *Supply stacks beside the M7 bands*).
The band clearance after the threshold swap now takes them out of the routed database.

On the base of the rebuild of release 1.0 the first five items read as on run8, and the two items of the SDCs pass:

::

   PASS  sdc commands     262 commands of the func and shift SDCs, all SDC and plain Tcl, reading no file
   PASS  reference pins   3 register clock pins of the netlist (u_csr_port.op_addr[7]$_DFFE_PP_/CLK u_front/ch_price_q[24]$_DFF_P_/CLK u_merge/g_lane[1].u_fifo/g_slot[3].stored[95]$_DFF_P_/CLK), resolved from 6_final.odb (sha256 dcf36fe71265)
   check_views: PASS, sbt_engine

The SDCs that release 1.0 wrote fail both items on the same views: they source the sign-off procedures, call ``info`` and ``at_mean_arrival``, and name neither a reference pin nor a database.

``make view_faults`` plants one fault in each of fourteen copies of the views and requires each to fail its own items: the band covered as ``write_abstract_lef -bloat_occupied_layers`` covers it, the obstruction brought to the band edges, a pin left out of the abstract, of the TT model and of the pin plan, a feed point moved off its strap, the SS model under the FF name and conditions, a ``source`` of the sign-off procedures, a ``read_sdc`` of a path, a ``package require`` and a call of ``mean_clock_arrival`` in a mode SDC, a reference pin renamed to a register that the netlist does not hold, a reference pin on a register far from the mean clock arrival, and another database's sha256 in a mode SDC.
On run8 (``make view_faults VIEWS_DESIGN=REVISION VIEWS_SOURCE=FOLDER VIEWS_THREADS=2``, for each revision) each of the first seven faults failed its own item alone, and ``abstract.py`` stopped on a wire planted in a band.
On the base of the rebuild of release 1.0 all thirteen did, and ``abstract.py`` stopped again.
``abstract.py`` itself stops when an opening of the abstract would hide a shape of the block on that layer.
On r5's base views (``make view_faults VIEWS_DESIGN=sbt_engine VIEWS_THREADS=2``) and on r6's reduced revision views (``make view_faults VIEWS_DESIGN=sbt_engine_strip VIEWS_THREADS=4``) all fourteen did, and ``abstract.py`` stopped on the wire in a band.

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
     - 315.792 um x 143.640 um (45,360 um2)
     - 311.472 um x 139.320 um from (2.160, 2.160)
     - run8
   * - ``sbt_engine_strip``
     - 315.792 um x 130.680 um (41,268 um2)
     - 311.472 um x 126.360 um from (2.160, 2.160)
     - run8

Coordinates count from the die's lower left corner.
The reduced die may reach at most 130.712 um, the base height less 9% of it (``eco/strip_cut.py``). Its core top is taken down to a whole row (0.270 um) at 128.520 um, and the die keeps the 2.160 um margin above that, so the north edge comes down by 12.960 um.
Run6's outline was 317.088 um x 144.180 um, and its reduced die 130.950 um high.
The abstract declares no symmetry, and the block is placed in R0 only, because a mirrored block would swap its pin edges and move the bands off the pitch that the top plans its bus on.
The reduced revision keeps the width, the west, east and south pins exactly in place, and moves the north pins down with the edge in the same order and at the same x.
Its database holds an M5 obstruction on each track beside a north pin, a wire's width wide, from a track pitch below the pin to the die top, which keeps the block's own wires out of the opening that the abstract leaves around the pin (since r6); the abstract shows the opening alone.
The northern tenth of its west and east edges starts at 117.612 um, above the highest west or east pin (106.188 um).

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
     - y 9.852 to 105.900 um
     - 1.440 um
     - ``leg_data[0]`` to ``leg_data[63]`` northward, then ``leg_ready``, ``leg_valid``
   * - East
     - 106
     - M4
     - y 9.564 to 106.188 um
     - 0.912 um
     - ``trig_data[0]`` to ``trig_data[103]`` northward, then ``trig_ready``, ``trig_valid``
   * - North
     - 147
     - M5
     - x 34.140 to 281.628 um
     - 1.680 um
     - ``csr_ack``, ``csr_addr``, ``csr_rdata``, ``csr_req``, ``csr_wdata``, ``csr_write`` eastward
   * - South
     - 38
     - M5
     - x 11.100 to 303.756 um
     - 0.960 um
     - ``scan_in[i]`` and ``scan_out[i]`` under chain *i*'s slice, and ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``clk_csr``, ``rst_csr_n`` at x 151.884 to 161.916 um among the pins of chains 7 and 15

West and east pins are 0.240 um by 0.024 um on M4 and north and south pins 0.024 um by 0.240 um on M5, each flush with its die edge.
The table gives the centre of each pin shape from the pin plan of run8's base (``sbt_engine_pins.csv``), where the pins keep run6's order, layers, sizes and closest spacing.
In the reduced revision's pin plan of run8 every north pin lies 12.960 um lower at the same x, on the same layer and with the same size, and every other pin is exactly where the base has it (run6: 13.230 um lower).
The abstract leaves each pin open one track pitch around it and beyond its inner end, so the top's router reaches it from outside the outline.
West and east pins stay below 80% of the base height (114.912 um).

Reserved M7 tracks
==================

The top's order-book bus crosses the block north to south on M7.
The block keeps 27 vertical bands every 11.520 um free of its own wires, vias, supply and pins over the full height, the first from 5.808 um to 9.712 um.
Each is 3.904 um wide (61 tracks), and the last ends at 309.232 um. The next would start at 316.848 um, past the east edge, so no band is trimmed.
They lie between the M9 straps and carry M7 routing obstructions in the database.
Band edges fall halfway between M7 tracks, and the tracks lie at x = 0.016 + 0.064 *k* um from the block's origin.

Over the core the bands hold 1,647 of its 4,867 M7 tracks (33.8%), 24 more than a third needs, as ``make check_layout`` reads them in run8's ``make signoff``.
The part of a pitch left over at the east edge holds no band, so ``flow/floorplan.py`` starts from a third of the pitch in whole tracks (60) and widens the bands a track at a time until they hold a third of the core's tracks.
Run6's 28 bands of 60 tracks held 1,620 of its core's 4,887, 9 short of a third.

The abstract obstructs M7 everywhere except the bands, each widened by one track (64 nm) on both sides.
A wire on a band's outer track then keeps 80 nm from the obstruction beside it, more than the 72 nm that wide metal needs.
No supply metal of the block lies on those widening tracks, since the band clearance takes out every supply stack whose M7 cut would (28 VSS stacks in run8).
The top uses the bands as follows:

- The block is placed in R0 at an x that is a whole number of 64 nm steps, so that the top's M7 tracks (offset 16 nm) fall on the band tracks.
- Each bus wire enters at the north edge and leaves at the south edge on one band track, straight, with no via or jog inside the outline.
- The abstract obstructs M6 and M8 over the whole block apart from the supply pins, so the bus has no way down or up inside the outline.
- Each band runs between the block's M6 straps and signals below and its M8 supply straps above. The coupling of the block's M6 signals onto the bus has not been analysed, and the top's extraction must see the block's M6 and M8 shapes, which the GDS and SPEF of the block give and the abstract does not.

No top has been routed through the bands yet, so their openness rests on the geometric check of the views, which on run8 found every band open and every band track at its spacing in both revisions.
The reduced revision keeps every band in place over its lower height, and its ``check_layout.py`` in run8's ``make strip_check`` reads the same 27 bands and 1,647 of 4,867 core tracks.

Clocks
======

``clk`` enters at the middle of the south edge (x 157.884 um) and ``clk_csr`` beside it (x 159.900 um).
One tree drives the registers, the clock gates and the 21 macro clock pins of ``clk``: clock gates copied next to their registers, taps, a trunk from the root, and delay cells that balance the taps to the latest. Run7's tree has 71 taps and a trunk of 40 nets (run6: 75 and 49). Each SRAM is clocked from a buffer of its own one cell ahead of its registers.
``clk_csr`` drives the register port domain alone, and the two clocks are asynchronous.

The timing models give the insertion delay from the clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``.
Sign-off counts every port budget from the mean arrival at the registers, which the table gives beside the views' figures.
The views' range covers every clock sink that the timer finds, the macro clock pins included, and ``make views_compare`` takes it over the rising and the falling edge. Sign-off's covers the registers at the rising edge only.

.. list-table:: Clock insertion delay in ps, base revision of run8
   :header-rows: 1
   :widths: 12 14 24 26 24

   * - Corner
     - Clock
     - View, earliest to latest
     - Sign-off, registers
     - Sign-off, mean arrival
   * - SS
     - ``clk``
     - 317 to 423
     - 338 to 393
     - 364
   * - SS
     - ``clk_csr``
     - 122 to 166
     - 149 to 179
     - 156
   * - TT
     - ``clk``
     - 242 to 313
     - 257 to 296
     - 275
   * - TT
     - ``clk_csr``
     - 96 to 129
     - 111 to 134
     - 116
   * - FF
     - ``clk``
     - 200 to 255
     - 211 to 243
     - 226
   * - FF
     - ``clk_csr``
     - 79 to 108
     - 89 to 109
     - 94

The latest figures of the views come from the falling edge. At the rising edge the views' latest ``clk`` sink reads 396 ps at SS, 300 ps at TT and 246 ps at FF, within 4 ps of sign-off's latest register.
The views' earliest ``clk`` sink lies 11 to 21 ps ahead of sign-off's earliest register. We take it to be a macro clock pin, which runs one cell ahead of its registers, but did not trace it.
The registers of ``clk_csr`` now spread over 30 ps at SS, where run6's spread over 4 ps (141 to 145 ps). Run7's routed repair split two leaf nets of ``clk_csr`` that were over its slew limit (run record *Closing run (run7)*), and we have not traced whether the spread comes from those splits. The port skew of ``clk_csr`` stays far inside its 1 ns limit (8.7 ps at SS).
The reduced revision of run8 reads within 3 ps of these figures at every corner, in its views and in its sign-off, as run7's and run6's did.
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
In run8, as in run7, the 268 port registers of ``clk`` lie within 24.9 ps of the mean arrival at SS (17.4 ps at TT, 13.9 ps at FF) in the base, and within 25.0 ps (17.4 ps, 13.0 ps) in the reduced revision, inside the 30 ps target. In run6 the 269 port registers lay within 18.4 ps and 19.3 ps at SS.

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

.. list-table:: Port timing in ps, base revision of run8, view / sign-off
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
     - 563 / 627
     - 549
     - -161 / -126
     - 268 / 299
   * - SS
     - trigger
     - 600 / 631
     - 448
     - -17 / -13
     - 234 / 278
   * - SS
     - register port
     - 339 / 380
     - 256
     - 39 / 47
     - 112 / 123
   * - TT
     - leg
     - 413 / 461
     - 410
     - -143 / -117
     - 207 / 230
   * - TT
     - trigger
     - 437 / 458
     - 332
     - -33 / -2
     - 190 / 221
   * - TT
     - register port
     - 253 / 279
     - 186
     - 16 / 24
     - 87 / 91
   * - FF
     - leg
     - 328 / 368
     - 330
     - -127 / -108
     - 178 / 198
   * - FF
     - trigger
     - 342 / 358
     - 266
     - -40 / -14
     - 163 / 188
   * - FF
     - register port
     - 204 / 223
     - 146
     - 4 / 12
     - 73 / 77

.. list-table:: Port timing in ps, reduced revision of run8, view / sign-off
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
     - 564 / 629
     - 551
     - -161 / -126
     - 268 / 299
   * - SS
     - trigger
     - 604 / 634
     - 449
     - -17 / -13
     - 234 / 278
   * - SS
     - register port
     - 339 / 380
     - 254
     - 31 / 36
     - 109 / 124
   * - TT
     - leg
     - 415 / 463
     - 411
     - -143 / -117
     - 207 / 231
   * - TT
     - trigger
     - 440 / 461
     - 333
     - -33 / -2
     - 190 / 221
   * - TT
     - register port
     - 252 / 278
     - 185
     - 11 / 17
     - 85 / 94
   * - FF
     - leg
     - 330 / 370
     - 331
     - -127 / -108
     - 178 / 197
   * - FF
     - trigger
     - 345 / 361
     - 266
     - -39 / -15
     - 163 / 188
   * - FF
     - register port
     - 203 / 221
     - 143
     - 1 / 7
     - 74 / 80

The views follow sign-off from corner to corner in both revisions. In run8 their clock to output lies 4 to 11% below sign-off's at every corner, and their setup and hold lie within 44 ps of sign-off's (run6: 5 to 12% and 43 ps).
The gap is expected, because ``write_timing_model`` leaves out the 5% derates, the 10% on the macros, the uncertainty and the port loads and drivers, while sign-off's figures carry the derates and the clock pin's driving cell.
The trigger setup differs most at TT and FF, where the view's setup is 24 to 31 ps below sign-off's.
In run6, sign-off's worst endpoints of ``trig_ready`` were the enables of the output register's clock gates at SS and the merge FIFOs' read-slot registers at TT and FF, and its figure counts every endpoint from the mean register latency, which a clock gate, clocked ahead of its registers, does not have. We have traced neither run8's endpoints nor the one that sets the view's figure.
The register port is the interface whose figures move most with the ECO, which moves its pins and routes its nets again. In run8 its setup at SS reads 31 ps against 39 ps in the base and its clock to output 339 ps in both, while its sign-off hold at SS stays near 124 ps. At FF its input ``csr_wdata[38]`` keeps only 1.75 ps of hold slack in the reduced revision's sign-off (see What the views rest on). In run6 the ECO had taken its setup at SS from 24 ps to 71 ps.
A hold figure is the time after the clock edge at the pin until which an input must stay. It is large because the input registers are clocked about 364 ps after the pin at SS.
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
In run8's sign-off the recovery check from ``rst_n`` to its synchronizer has 875 ps of slack at SS in both revisions (run6: 906 ps).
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
     - 738 or 739 each
     - inverted on the chains of 739 flops (7 and 14), true on the others
   * - 15
     - ``clk_csr``
     - 231
     - inverted

Each scan flop has only an inverted output, so a chain with an odd number of flops inverts.
The counts and the inversions come from ``scripts/scan_shift.sh`` (``make scan_shift``) on the base's ``6_final.v`` in run8's ``make signoff``, which shifted a pattern through all 16 chains.
The reduced revision's chains were last traced on run6, where both revisions had chains of 737 or 738 flops (inverted on 0, 2, 5, 7, 10 and 12) and passed. The reduced revisions of run7 and run8 have not been shifted.
The 11,303 chained flops leave 15 of the 11,318 registers off the chains, as many as in run6, where they were the two reset synchronizers, the three bit synchronizers and the register port's request flop.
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

The counts are run8's, as the views' ``flow/views/bumps.py`` reads them from the committed bump files of both revisions, and they equal run6's.
The reduced revision loses the top row of VDD bumps, whose pads would lie above its north edge. It keeps every VSS bump.
A top with a coarser bump pitch must repeat the drop analysis.

Static drops add along the supply path, so the 3% of the supply on each rail is shared between the block and the chip.
The block's part is its drop from the M9 feed points to its cells, which its own sign-off holds to 3% at the feed points above.
The chip's part is the drop in the package, the bumps and any top metal above the block's M9 straps.
Sign-off takes the drop at TT (0.7 V) with the workload's power.

.. list-table:: Static IR drop, run8, at 64.7 mW in both revisions (51.9 mW in the macros)
   :header-rows: 1
   :widths: 18 10 20 12 40

   * - Revision
     - Rail
     - Drop
     - Of 0.63 V
     - Worst point
   * - ``sbt_engine``
     - VSS
     - 1.58% (11.1 mV)
     - 1.76%
     - ``g_lane[3].u_lane/g_bank[0].u_sums/u_sram`` at (220.752, 12.960) um
   * - ``sbt_engine``
     - VDD
     - 0.90% (6.27 mV)
     - 0.99%
     - ``clkbuf_macro_16`` at (44.118, 55.350) um
   * - ``sbt_engine_strip``
     - VSS
     - 1.58% (11.1 mV)
     - 1.76%
     - the same SRAM
   * - ``sbt_engine_strip``
     - VDD
     - 0.90% (6.27 mV)
     - 0.99%
     - the same buffer

The figures come from ``ir`` in the reports of run8's two ``signoff run --release`` calls (``build/signoff-release/report.json`` and ``build/signoff-strip/report.json``). Run7 read 1.51% on VSS at ``u_front/g_price[1]``, before the band clearance took out 28 VSS stacks over four macro columns, and 0.90% on VDD. Run6 read 1.53% and 1.05%.
Both worst points lie in the south half, far from the strip, and the reduced revision's worst drop equals the base's.
A chip that holds the whole path to 3% of 0.63 V (18.9 mV) therefore has 7.8 mV on VSS and 12.6 mV on VDD for its own part above the block, in either revision, at this power and these bumps (run6: 8.2 mV and 11.5 mV). Both parts rest on the macros' typical power and are estimates.
At 64.7 mW and 0.7 V each rail carries about 92 mA, about 2.9 mA a VDD bump (3.9 mA in the reduced revision) and 4.4 mA a VSS bump.

What the views rest on
======================

- The routed repair of run8, as of run7, routed every signal net again from its guides, as did the reduced revision's ECO, and the swap stages after each changed cells but no wire. Sign-off's routing check reads 0 router violations, 0 opens and 0 shorts in both revisions.
- The base's ``signoff run --release`` on run8's database ends ``SIGNOFF PASS sbt_engine: 28 passed``, with the record of run7 held in every figure. Its DRC deck ran on a sample of the die's windows, as on every run.
- The reduced revision's ``signoff run --release`` in run8's make passed every check but the record of run6's figures. After ``signoff run --record`` on the same database it ends ``SIGNOFF PASS sbt_engine_strip: 30 passed``. Its worst hold is +1.75 ps at FF on ``csr_wdata[38]`` into ``u_csr_port.wdata_q[38]``, in ``func`` and ``shift``, the path that missed by 1.5 ps in run7.
- In run8's ``make signoff`` the project's ``check_layout.py`` passes on the base, the M7 band share included, and so do its scan shift, clock slew and four-state checks. ``make strip_check`` passes on the reduced revision (pins, moved cells, layout and bumps).
- The views of run8 pass their check on both revisions, and ``make view_faults`` caught its seven faults of then on both (see Check of the views). Their SDCs still source the sign-off installation's procedures; the views made on main name the reference pins literally, and so far only the base's were made that way, from the rebuild of release 1.0.
- Both SRAMs have only a typical view, and the same view serves every corner. Every figure of the models that involves an SRAM path is an estimate, at SS and FF most of all, and the models carry no 10% macro derate.
- ``write_timing_model`` leaves out derates, uncertainty and port loads, so the top applies its own 5% OCV and uncertainty to the models.
- The block's least hold slack at FF is at register-port inputs: 4.6 ps on ``csr_addr[9]`` in the base and 1.75 ps on ``csr_wdata[38]`` in the reduced revision, against an input that changes at the block's mean clock arrival. No flat timing of the block inside a top has been run here. The top's own wire to these pins and its clock at the block's pin can take a few picoseconds from these figures, so the top checks hold on these ports flat, with the block's netlist and FF SPEF, and adds delay on its side where a port reads below zero.
- The models give the late clock-to-output only. The top's hold checks at receivers of the block's outputs must use the earliest output above, not the model.
- The models are written in ``func``, with ``test_mode`` and ``scan_en`` held at 0, so those two ports carry no arc.
- ``rst_n`` and ``rst_csr_n`` carry a setup arc to their clocks and no hold arc, from the bound on their wires to the synchronizers. The top treats them as the asynchronous inputs they are.
- VDD and VSS appear in the models as plain input pins, as ``write_timing_model`` writes every port, and the model's area is the sum of the cell areas (21,044 um2 for the base of run7 and 21,058 um2 for its reduced revision, against 21,006 um2 and 21,046 um2 in run6), not the outline.
- The kit's one set of extraction rules serves every corner.
- The abstract carries no antenna figures, as the kit's technology file has no antenna rules.
- The GDS holds no SRAM layout, so it is not complete for tape-out.
