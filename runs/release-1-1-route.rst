Release 1.1: the routed stages
==============================

This record covers the routed stages of release 1.1 before its recording run: t2's detailed route and routed repair, a sign-off timing run on t2's routed base, and stage runs on copies of t2's databases that tried the post-route clock balance (b1), the routed repair's slew groups (e1) and the reduced revision's route with kept wires (s1).
Each stage run read t2's databases and the working tree of the time, with every detailed route behind one lock (``ROUTE_LOCK``), so that no two ran at once.
t3 is the first full run of release 1.1 from placement on, started from the working tree once the routed repair's changes were written.

t2: detailed route and routed repair
------------------------------------

t2 (``runs/release-1-1-flow.rst``) went on from its global route to GDS with the routed repair that keeps unchanged wires (``flow/eco_repair.tcl``, commit ``bcd9ff3`` less its slew groups, at a hold margin of 10 ps).
Its global route had ended at -121.3 ps at SS; the detailed route and the routed repair took it back (``logs/5_4_eco_repair.log``, ``logs/5_4_eco_route.log``, ``logs/5_5_eco_vt.log``):

::

   stage                      setup SS   hold SS   hold FF   slew misses
   routed repair input        -137.1     +15.3     -11.1     362
   after the repair           +10.3      +15.3     +13.0     131
   after its detailed route    +2.4      +16.0      +8.5     133
   after the threshold swap   +11.1      +11.4      +8.5      49

The repair added 229 cells and resized 43, with the 1,469 clock nets held; 331 nets lost their wires and 560 went to the router.
Its detailed route read 3,637 violations after the first pass, 120 after the second and none after the sixth, in 26 minutes on 8 threads, at 28.6 GB:

::

   eco routed nets to route 560, kept 56647, rules held off 172
   eco routed nets kept 56591 rerouted 616
   eco routed nets rerouted asked 560 unasked 56

Release 1.0's routed repair had stalled at 579 markers with the old wires kept.
The cause is the kept nets with a non-default rule (the trunk's double spacing, the tree's root nets): the router reads a kept wire back without the taper that it gave the wire at its pins, so the wire reads as too close to the rails and pins, and the router cannot clear those markers.
The stage now takes the rule off every kept net for the route and gives it back after; a net without wires keeps its rule and is routed with it.
No DRT-1231 stop occurred on t2, so the restart on pins without access did not run.

Sign-off timing on t2
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sbt_engine.toml --only timing`` on t2's routed base (folder ``so_timing``) passed slack, clocks, corners, parasitics, sdc, constrained and exceptions, and failed electrical:

::

   setup/func/SS   +11.06 ps  u_merge/g_lane[0].u_fifo/read_slot[7] to u_merge/trig_data[5]
   hold/func/SS    +10.73 ps  scan_in[5] to g_lane[3].u_lane/ac_bank_fair[9]/SI
   hold/func/TT    +10.53 ps  scan_in[5] to g_lane[3].u_lane/ac_bank_fair[9]/SI
   hold/func/FF     +8.50 ps  g_lane[2].u_lane/sum_spread[3] to g_lane[2].u_lane/g_bank[0].u_sums/u_sram/din0[3]
   slew/func/TT    43.5 ps at most (limit 60), 0 of 11,397 clock pins over
   port_skew/func/SS/clk_csr  3.4 ps (149 port registers)
   port_skew/func/SS/clk     26.1 ps (limit 45.5)
   fail slew/func/SS: 49 pins over; worst u_csr_agent/_2142_/B 0.3347 ns (at most 0.32)

So t2 holds at least 8.5 ps of hold at every corner in both modes, against the 6 ps goal, with the routed repair leaving the clock nets to the tree: the ``clk_csr`` port registers sit within 3.4 ps of their mean, against 1.0's two leaves about 14 ps apart.
The ``clk_csr`` port's own net, which the tree stage left at 79.9 ps at SS (design review R1), gives no clock pin over sign-off's 60 ps at TT.

The 49 slew misses are loads of one net in ``u_csr_agent``: placement's ``BUFx24`` drove 130 loads, and the routed repair's slew step put one ``BUFx4`` halfway to all 130, then a second one behind it.
That step now cuts a net of more than ``ECO_SLEW_GROUP`` (24) loads into groups along the longer side of their box, each with a buffer at its centre.
e1 ran the routed repair's repair session alone on t2's ``5_3_fillcell.odb`` and its extraction: the net got six buffers of 21 to 22 loads, and the repair ended with no slew violation (131 before), setup +10.3 ps at SS and hold +13.0 ps at FF (margin 13 ps).
e1's detailed route was stopped unstarted, to keep the lock for t3.

b1: the clock balance after the last route
------------------------------------------

b1 ran the new stage (``make clock_balance``, commit ``1c270ab`` before its pull-in and at a hold margin of 9 ps) on t2's threshold-swapped database, with the stage's own extraction.
Its taps and macros at SS, from the stage's log and its measurement on the routed result (``logs/5_7_clock_balance*.log``):

::

   step                     tap means (ps)     spread   taps > 20 ps early   SRAMs behind
   input                    332.4 to 375.9     43.5     38                   18 of 21
   taps tuned               350.8 to 373.5     22.7      2                   20 of 21
   macros tuned             345.0 to 373.5     28.6      3                    8 of 21
   second pass              351.1 to 373.5     22.4      1                    9 of 21
   routed, SS               351.1 to 373.5     22.4      1                   macro advance -28.4 to 20.0
   routed, FF               213.4 to 233.2     19.8      0                   macro advance -16.9 to 11.2

The stage added 79 cells (6.87 um2), swapped 91 and moved 19 macro feeds; 78 nets lost their wires and 157 went to the router, which read 366, 124, 142, 5 and then no violations:

::

   balance routed nets kept 57049 rerouted 237
   balance routed nets rerouted asked 157 unasked 80
   balance routed slow setup wns 4.7 ps tns 0.0 ps
   balance routed slow hold wns 11.3 ps tns 0.0 ps
   balance routed fast hold wns 5.7 ps tns 0.0 ps

The repair had left FF hold at 9.0 ps, and the route of the changed nets took 3.3 ps of it, so 5.7 ps stood under the 6 ps goal in the flow's extraction.
The stage's hold margin is now 13 ps, as the routed repair's (design review P1).
``signoff run --only timing`` on b1's finished database (folder ``so_timing``) read better than the flow:

::

   setup/func/SS   +4.66 ps   u_front/u_queue/pop_q to u_fanout/g_bank[0].g_half[0].u_sram/u_ram/ce_in
   hold/func/SS   +13.10 ps
   hold/func/TT   +13.66 ps
   hold/func/FF    +8.49 ps   u_front/in_data_q[60] to u_front/u_pointer/u_ram/addr_in[4]
   port_skew/func/SS/clk      17.5 ps (t2: 26.1)
   slew/func/TT    43.5 ps at most, 0 of 11,397 clock pins over 60

Electrical failed on the same 49 pins as t2, since b1's routed repair predates the slew groups.
The 38 delay cells behind taps each drive one or two inputs of the tap's first tree level, and their worst output slew on the stage's extraction is 19.2 ps at SS, so a ``BUFx2`` there does not load the tap's registers (P2).

The window stays 2.4 ps open at SS because of two ends that timing holds in place.
``clkbuf_tap_48`` and ``clkbuf_tap_46`` (351.1 and 352.2 ps) take no delay cell, because each also clocks a price SRAM, whose own buffer hangs on the tap's tree, so a cell behind the tap delays the SRAM with its registers.
A diagnostic session on b2's input put one ``BUFx2`` behind each in turn:

::

   before                      setup SS +11.1   hold SS +11.4   hold FF +8.5
   BUFx2 behind clkbuf_tap_48  setup SS  +1.8   hold FF +1.7
     setup: u_front/g_price[0].u_sram/u_sram/dout1[36] to u_front/ch_price_q[10]/D
     hold:  u_front/in_data_q[56]/QN to u_front/g_price[0].u_sram/u_sram/addr1[1]
   and behind clkbuf_tap_46    setup SS  -7.9
     setup: u_front/g_price[1].u_sram/u_sram/dout1[11] to u_front/ch_price_q[10]/D

The later SRAM clock takes setup from its read path into the change register and hold from its address inputs, so both floors refuse the cell.
At the other end, ``clkbuf_tap_67`` (373.5 ps) carries three of the tree stage's delay cells.
b2 ran the stage session again with a pull-in step that takes such a cell out of the latest tap: without it ``clkbuf_tap_67`` read 355.5 ps, but the floors refused that change too.
So three attempts (the tree stage's balance, which left 43.5 ps on the route; the post-route balance, 22.4 ps; its pull-in of the latest tap, refused) ended at 22.4 ps at SS and 19.8 ps at FF, because a delay behind a tap moves the SRAMs under it too.

A fourth attempt feeds each SRAM's clock buffer from the tap's own output, ahead of the tap's new delay cell, and puts it back with the cell if timing does not hold (first pass only, not in the reduced revision).
b2 ran the stage session with it on the same input, at the hold margin of 13 ps:

::

   step                     tap means (ps)     spread   taps > 20 ps early   SRAMs behind
   input                    332.4 to 375.9     43.5     38                   18 of 21
   taps tuned, 16 feeds     354.5 to 373.5     19.0      0                   14 of 21
   macros tuned             347.3 to 373.5     26.2      1                    4 of 21
   second pass              358.0 to 373.5     15.5      0                    4 of 21
   repaired                 setup SS +6.2 ps, hold SS +17.6 ps, hold FF +13.0 ps

It added 130 cells (10.59 um2) and left 262 nets to route; its route was not run, since the lock served t3, so the window and the advance on routed wires come with t3.
The four SRAMs still behind are fan-out halves (``u_fanout`` banks 2 and 3), 8 to 19 ps behind their input registers at SS.
The SRAMs left behind are the price SRAMs and the pointer SRAM (fed from the same taps) and four fan-out halves on ``clkbuf_tap_35`` and ``clkbuf_tap_38``, whose feeds cannot move above the tap's own net.

s1: the reduced revision with kept wires
----------------------------------------

s1 cut the reduced revision from t2's routed base with the working tree of commit ``39b3964`` on 4 threads.
Its route kept the base's wires on every net whose pins did not change:

::

   strip routed nets to route 2301, kept 55063, rules held off 171
   strip routed nets kept 54973 rerouted 2391
   strip routed nets rerouted asked 2301 unasked 90

The router read 3,724 violations after its first pass, 328 after the second and none after the eighth, in 46 minutes.
The threshold swap then read setup +10.4 ps at SS and hold +10.1 ps at SS and +8.5 ps at FF.
The reduced revision's balance started from the same spread as the base (43.8 ps) and reached 22.7 ps, with 89 cells (7.68 um2), and s1 was stopped in the balance's route to free the lock for t3.
That balance still moved 18 macro feeds, which the reduced revision's ECO may not do (P11); the stage now leaves them in place there.

t3
--

t3 is the first full run of release 1.1, ``make signoff NUM_CORES=8`` in a copy of the working tree, every detailed route behind the lock.
Its stages up to global route ran from the tree of commit ``bcd9ff3`` and the rest from ``1c270ab`` on; neither changes an input of those stages.

t3's stages up to global route repeat t2's exactly (the routed repair read the same input: setup -137.1 ps at SS, hold -11.1 ps at FF, 362 slew misses), so t2's record of those stages stands for t3.
Its routed repair with the slew groups, then its threshold swap:

::

   eco repaired slow setup wns 10.3 ps, fast hold wns 13.0 ps, slew violations 0
   eco routed nets kept 56587 rerouted 624
   eco routed nets rerouted asked 564 unasked 60
   eco routed slow setup wns 1.6 ps, slow hold 15.9 ps, fast hold 8.8 ps, slew violations 1
   eco vt swapped slow setup wns 11.1 ps, slow hold 10.1 ps, fast hold 8.8 ps, slew violations 0
   eco vt cells swapped 5

t3's clock balance (commit ``bd1619a``'s stage, hold margin 13 ps):

::

   step                     tap means (ps)     spread   taps > 20 ps early   SRAMs behind
   input                    332.4 to 376.0     43.6     38                   18 of 21
   taps tuned, 16 feeds     354.6 to 373.6     19.1      0                   14 of 21
   macros tuned             347.3 to 373.6     26.3      2                   10 of 21
   second pass              354.4 to 373.6     19.3      0                   14 of 21
   repaired                 setup SS +7.1 ps, hold SS +14.7 ps, hold FF +13.0 ps, no slew miss

It added 191 cells (13.92 um2), more than the 11.0 um2 share that b2 gave, and left 384 nets to route.
The lanes' state and sums SRAMs and six fan-out halves ended 6.7 to 28.5 ps behind their input registers, while the price and pointer SRAMs ended 21 to 34 ps ahead.
The row "macros tuned" is not a gain that the second pass lost: the stage measured it before reading the extraction again, with the nets of trials that it had taken back still on placement estimates, and each macro's own line in the log gives the same start and end in both passes, with no feed moved ("macro inputs moved 0").
The stage of commit ``21cfc20`` reads the extraction again before that row and logs the slacks that refuse each feed move.
Its route stopped once on a pin without an access point on a kept net (DRT-1231 at ``u_merge/g_lane[1].u_fifo/g_slot[3].stored[6]/D``), and the stage unrouted that net, listed the pin in ``5_7_clock_balance_access.txt`` and started the route again.
The second attempt stopped the same way on another register pin nearby (``u_merge/g_lane[0].u_fifo/g_slot[5].stored[6]/SI``), and a third attempt was running when the session that held t3 ended, which stopped it.
Each attempt cost about 30 minutes on 8 threads: 6 minutes of pin access and two passes of 12 minutes each, since both stops came as the third pass began.
Nothing of t3 after its clock balance exists.

Pins met at a gcell edge
~~~~~~~~~~~~~~~~~~~~~~~~

The router stops with DRT-1231 where a worker finds a net's wire ending inside one of its pins but none of that pin's access points inside the worker's box.
Read from t3's balance input (``5_7_clock_balance_grt.odb``) after a pin access analysis of it, both stopped pins have a kept M2 wire that ends on the pin's M2 stub exactly on a gcell edge (x = 280,440 and 272,460 nm, both multiples of the 570 nm gcell), while the preferred access point lies 117 and 75 nm away in the next gcell:

::

   u_merge/g_lane[1].u_fifo/g_slot[3].stored[6]/D    wire end M2 (280440, 71937)   access point M1 (280557, 71937)
   u_merge/g_lane[0].u_fifo/g_slot[5].stored[6]/SI   wire end M2 (272460, 108657)  access point M2 (272385, 108657)

The access points of these pins are the same in t3's routed repair output (``5_4_eco.odb``), so these ends were not left by a changed analysis; they lie on a gcell edge, where a worker's box can end.
A worker of the third pass, whose box ends on that edge, then holds the wire's end and no access point.
Over the whole input, 205,789 pins have a kept wire end inside them; 63 of them, on 63 nets, have an end on a gcell edge that the pin's preferred access point is not on, both stopped pins among them.
A search that took any wire end off the preferred access point flagged 125,087 pins, and one against every access point of the pin could not be written, since the database interface gives a pin's access points by analysis class only through containers that neither Tcl nor Python can read.

``eco_edge_contacts`` in ``flow/eco_repair.tcl`` (commit ``21cfc20``) runs the pin access analysis on the database that goes into the route and takes the wires off every kept net with such a pin, before every detailed route of the routed repair, the clock balance and the reduced revision.
On t3's balance input it found the same 63 pins and nets in 22 s after the 6 minute analysis, and it unrouted both stopped nets (a session of its own on that database, outside the flow).
The restart on DRT-1231 stays behind it.

t4
--

t4 is ``make signoff NUM_CORES=8`` on commit ``21cfc20`` (pins met at a gcell edge, the balance's macro row measured after a retime), run in t3's folder, so that every stage before the routed repair came from t3's results by content.
The folder lies outside the project's place beside the lock, so sign-off's ``lock`` check read N/A there.
Its routed repair and threshold swap (``logs/5_4_eco_route.log``, ``logs/5_5_eco_vt.log``):

::

   eco routed nets unrouted for pins met at a gcell edge 63, pins 63
   eco routed nets to route 627, kept 56584, rules held off 171
   eco routed nets kept 56178 rerouted 1033
   eco routed nets rerouted asked 627 unasked 406
   eco routed slow setup wns 1.4 ps, fast hold wns 9.3 ps, slew violations 1
   eco vt swapped slow setup wns 10.1 ps, slow hold 14.1 ps, fast hold 9.3 ps, slew violations 0

No detailed route of t4 stopped on DRT-1231.
The 63 unrouted nets cost 406 nets that the router moved unasked, against 60 on t3.

Its clock balance (``logs/5_7_clock_balance.log``, ``logs/5_7_clock_balance_route.log``):

::

   step                     tap means (ps)     spread   taps > 20 ps early   SRAMs behind
   input                    332.5 to 372.2     39.7     33                   18 of 21
   taps tuned, 16 feeds     349.2 to 369.8     20.6      1                   14 of 21
   macros tuned             349.0 to 370.0     21.0      1                    7 of 21
   second pass              356.2 to 370.0     13.9      0                    7 of 21
   repaired                 setup SS +7.0 ps, hold SS +17.4 ps, hold FF +13.0 ps, no slew miss
   routed (263 asked)       setup SS +6.7 ps, hold SS +12.1 ps, hold FF +6.4 ps, no slew miss

It added 119 cells (9.56 um2, inside the 11.0 um2 share), swapped 90 and moved 13 macro feeds; its route unrouted 23 nets for pins at a gcell edge, kept 56,781 nets and rerouted 548 (263 asked, 285 not).
The fan-out SRAMs' feed moves were refused by the timing floors, now logged: an own buffer on ``clknet_0_clknet_tap_27``, ``clknet_tap_35``, ``clknet_tap_37`` or ``clknet_tap_38`` took setup at SS to 1.4 to 7.0 ps against the 5 ps floor, or hold at FF to -0.2 ps against 3 ps.
Lane 1's ``u_state`` and ``u_sums`` SRAMs reached their taps' own nets (``clknet_tap_10``, ``clknet_tap_8``), above which the stage does not go.

Sign-off (``signoff run signoff/sbt_engine.toml -j 4``, all checks) on t4's base: SIGNOFF FAIL, 27 passed, failed ``goals`` alone.

::

   hold_slack_ns  0.003805 (at least 0.006)          goals: fail
   hold  func/shift  SS +8.65 ps  TT +10.04 ps  FF +3.81 ps
   setup func        SS +6.70 ps  TT +158.7 ps  FF +214.4 ps
   drop/VSS  1.5823 % (at most 3), 11.1 mV at g_lane[3].u_lane/g_bank[0].u_sums/u_sram
   drop/VDD  0.95457 % (at most 3), 6.68 mV at clkbuf_macro_4
   clock_slew_ps 43.585, port_skew_ns 0.0208, utilisation_pct 49.28, power_mw 64.89, drc_violations 0

The FF hold misses are seven input ports, ``leg_data[33]`` at 3.81 ps the worst, all captured by ``u_front/in_data_q`` on ``clkbuf_tap_48``, which the balance had given a delay cell behind its output (``clkdelay_post_clkbuf_tap_48_13360``) while lifting the price SRAM ahead of it:

::

   clock clk rise, reference u_merge/g_lane[1].u_fifo/g_slot[1].stored[84]/CLK   0.2035 (early, FF)
   leg_data[33] -> hold12958 -> hold10470 -> input228 -> hold10471 -> in_data_q[33]/D   0.2564
   in_data_q[33]/CLK: ... clkbuf_tap_48 -> clkdelay_post_clkbuf_tap_48_13360 -> clkbuf_0_clknet_tap_48 -> clkbuf_3_2__f_clknet_tap_48   0.2397 (late)
   library hold 0.0049, uncertainty 0.0080, slack +0.0038

The flow read the same ports at +6.4 ps after the balance's route.
Its sessions load both corners, and the SDC's ``at_mean_arrival`` then picks the register nearest the mean at the worse of the two, while sign-off loads one corner a session and picks the nearest at that corner (at FF ``u_merge/g_lane[1].u_fifo/g_slot[1].stored[84]``), so the two count the port budgets from different registers.
A session of its own on t4's final database with sign-off's FF parasitics and the fast corner alone read the same 3.81 ps and found 39 register inputs under 10 ps from input ports, 36 of them ``u_front/in_data_q``.
The port hold stage (commit ``424c0df``) does this after the clock balance on both revisions.
On t4's balanced database it added 39 ``BUFx2_ASAP7_75t_R`` (2.84 um2) and read the worst port at 10.3 ps before their route.

The project's checks on t4's base (``make signoff``'s steps after sign-off): bumps, tap spread, layout, spares, clock slew, scan shift and the four-state check passed.
On sign-off's parasitics (``make tap_spread``):

::

   SPREAD slow: 71 taps; tap means 355.8 (clkbuf_tap_3) to 369.6 ps (clkbuf_tap_67), spread 13.8 ps; macro advance -16.2 to 35.6 ps over 21 macros
   SPREAD fast: 71 taps; tap means 211.6 (clkbuf_tap_37) to 230.1 ps (clkbuf_tap_36), spread 18.5 ps; macro advance -11.5 to 21.0 ps over 21 macros

The window of 20 ps holds at both corners.
Seven SRAMs are still clocked after their input registers at SS, all of them fan-out halves (``u_fanout`` g_half[1] of banks 0 to 3 at -13.3 to -16.2 ps, g_half[0] of banks 1 to 3 at -2.9 to -8.8 ps), and 14 are 10.4 to 35.6 ps ahead.
``scripts/report_macro_hold.tcl`` (commit ``8d7bfdb``) on the same database and parasitics gives the hold that their inputs keep: at FF 14.9 ps at worst (``u_fanout/g_bank[2].g_half[1]``, ``wd_in[23]``), the fan-out halves 14.9 to 28.1 ps and the other SRAMs 25.4 to 46.3 ps; at SS 53.9 ps at worst.
check_layout read 49.28% utilization and 23.7% SLVT; check_spares passed with 79 groups of 8 cells.

t4's reduced revision was stopped in its route, since t4's base does not meet the hold goal and a revision cut from it would be cut again, and t4 was stopped before the reduced revision's checks.
The layout picture of t4's base is ``runs/t4-layout.png``.

t5
--

t5 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone of the project, in its place beside the lock, on a copy of t4's base databases, so that every stage up to the clock balance came from t4 by content and the port hold stage ran first.
Its first attempt, on commit ``424c0df``, ran the port hold stage to its end (``logs/5_8_port_hold*.log``):

::

   port hold input fast hold from inputs wns 3.8 ps at u_front/in_data_q[33]/D, under 10 ps 39
   port hold repaired fast hold from inputs wns 10.3 ps at u_merge/g_lane[3].u_fifo/g_slot[3].stored[57]/SI, under 10 ps 0
   port hold cells added 39 area 2.84 um2
   port hold routed nets unrouted for pins met at a gcell edge 20, pins 20
   port hold routed nets kept 57027 rerouted 341 (98 asked, 243 not)
   port hold routed slow setup wns 7.1 ps, slow hold 25.5 ps, fast hold 12.2 ps, slew violations 0
   port hold routed fast hold from inputs wns 11.7 ps at u_merge/g_lane[3].u_fifo/g_slot[3].stored[57]/SI, under 10 ps 0

The route of the 98 nets took 25 minutes on 8 threads, most of it clearing markers around the kept wires.
The stage then failed on its own figures: the check's pattern matched the endpoint's name with ``\S+``, which mawk reads as a literal S.
The failed stage left t4's final database in the copied folder, and ``make signoff`` went on to sign that off with ``--record``; it was stopped before it wrote anything.
Commit ``5d6b56f`` mends the pattern and ``ae581cd`` stops ``make signoff`` when the base's flow fails.
The first attempt's sign-off script was not stopped with its tools: it went on to ``make check_layout``, which ran the port hold stage's first session again in the same folder (its global-route database and log rewritten from the same inputs) and then waited for the route lock, where it was stopped.
The second attempt, on ``5d6b56f``, runs the stage again from its start; its route had read its input before that rewrite, and it was running when this record was written.

The second attempt repeated the stage's figures exactly (39 cells, 2.84 um2; routed setup +7.1 ps at SS, hold +12.2 ps at FF; ports +11.7 ps at FF alone) and finished the base's flow.
Its sign-off run (``signoff run signoff/sbt_engine.toml -j 4 --record``, in the project's place, so that ``lock`` passed) ended ``SIGNOFF PASS sbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, the hold goal among the passed checks.
Its figures (``report.json``): IR drop 1.5823% on VSS (11.1 mV) and 0.95457% on VDD, power 64.90 mW, utilization 49.28%, cell area 9,235.1 um2, 56,615 placed cells, clock slew 43.7 ps, no DRC violation.
The run rewrote the base's rows of ``runs/signoff.csv`` in its checkout; that file is not committed until the reduced revision's sign-off has written its rows too.
Its timing reports read, per mode and corner:

::

   hold   func/shift  SS +24.6 ps  TT +18.5 ps  FF +11.7 ps     (t4: +8.65, +10.04, +3.81)
   setup  func        SS +7.1 ps   TT +159.5 ps FF +213.3 ps    (t4: +6.70, +158.7, +214.4)

So the port hold stage lifted the hold goal's figure from 3.8 to 11.7 ps without a loss of setup at SS.
The reduced revision was in its ECO route, beside the base's checks, when this record was written.
The machine that held t5 was replaced before the reduced revision finished, and its build folder went with it, so neither t5's reduced revision nor its base's rows of ``runs/signoff.csv`` were kept.

rec1
----

rec1 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone of ``5f207f7`` on the replacement machine (15 cores, 47 GB), with nothing built.
Its stage times are the first full-run figures on this machine:

::

   stage                       elapsed    finished after
   synthesis                   6 min      6 min
   floorplan                   3 min      9 min
   placement                   21 min     30 min
   clock tree                  10 min     40 min
   global route and repair     55 min     1 h 39 min   (hold repair about 30 min: 2,660 iterations, 362 buffers; pin access 9 min)
   detailed route, pass 1      38 min     2 h 17 min   (22,695 violations, 26 GB)

Its global route ended at setup -121.26 ps at SS and hold -10.40 ps at FF, t2's figures exactly, so the stages up to there repeat on this machine.
The session ended during the detailed route's later passes, which stopped the run.
From these times and t4's later stages, a whole ``make signoff`` on 8 threads comes to about 9 hours here: about 6 hours to the base's final database and sign-off, and 3 more for the reduced revision, since each of its three detailed routes of an ECO takes 25 to 45 minutes.
That is longer than a session, so neither a recording run nor a release run of this flow can finish in one.


t6
--

t6 is ``make signoff NUM_CORES=12 CHECK_CORES=3 SIGNOFF_FLAGS=--record`` from a clean clone, started on ``ddd37a6`` and restarted in its own folder on ``a58ff35`` during its tree stage, so that every stage from the tree on ran from ``a58ff35`` (the port hold's first pass inside the clock balance, the ``CHECK_CORES`` split).
No input of synthesis, floorplan or placement differs between the two commits, and make took those three stages from the first start by content.
It is the first run of the flow on 12 threads, and it was meant to time each stage on this machine and to run the port hold's first pass for the first time.
Its stage times:

::

   stage                              elapsed      notes
   synthesis                          5 min
   floorplan                          3.5 min
   placement                          19 min       global placement 10 min
   clock tree                         10.5 min
   global route and repair            43 min       same figures as t2: setup -121.3 ps SS, hold -10.4 ps FF
   stage timing report                7 min        after each of placement, tree and global route
   detailed route                     1 h 48 min   pin access 6.4 min; 22,695 / 3,526 / 2,660 / 84 / 11 / 11 / 0 violations
                                                   after passes of 23.9, 33.0, 22.3, 12.8, 2.1, 0.3 and 6.2 min; 32 GB peak
   routed repair session              4 min        same figures as t3 and t4: setup +10.3 ps SS, hold +13.0 ps FF, 233 cells
   routed repair's route              over 1 h     pin access twice (6.7 and 6.9 min); 627 nets to route, 56,584 kept;
                                                   4,327 and 600 violations after passes of 25.6 and 24.2 min; stopped in pass 3

The detailed route repeats rec1's first pass exactly (22,695 violations) on 12 threads, in 24 min against 38 min on 8.
The routed repair's route is the finding of this run.
Its first two passes take as long as the full route's, 25.6 and 24.2 min for 627 nets, because the router's workers cover the whole die in those passes whatever the number of nets to route, and each marker near a kept wire is worked like any other.
It also analyses pin access twice: once in the stage's own check for wires that meet a pin at a gcell edge (``pin_access``), and once inside ``detailed_route``, which does not reuse the first.
t6 was stopped at 02:29, in the third pass of that route, to free the route lock for g1 (below), since neither the port hold's first pass nor any later stage could be reached before the session's end.

The run sets how long a whole ``make signoff`` takes on this machine with the current flow.
With the main route at 1 h 48 min and each route of an ECO at about an hour (two pin access runs and at least four passes), the four or five routes after the main one (routed repair, balance, reduced revision, its balance, and any second port hold pass) take 4 to 5 hours, and the whole run about 9 hours.
A session ends at 8 hours and the project lands within 6, so neither a recording run nor a release run of this flow can finish in one session, and the release of 1.1 is held by the run's length.
Three changes follow from these figures, in order of their gain:

- Fewer routes of an ECO. The routed repair's route and the clock balance's route could be one on the base, and the reduced revision's route and its balance's route one on the reduced revision, with the balance on the previous route's extraction and placement estimates for the nets that the repair changed, as the port hold's first pass now does. That saves two routes (about 2 hours) but changes what the balance reads, so it needs a review of its own before a run.
- One pin access a route. ``detailed_route -no_pin_access`` after the stage's own ``pin_access`` would save about 7 minutes a route, but the stage unroutes nets between the two calls, and whether the router then reads the database again was not tried.
- Fewer markers in the first passes (g1, below).

g1: global-route layer adjustments for M2 and M3
------------------------------------------------

The markers of t6's first pass lie mostly on M2 and M3 (M2: 5,556 end-of-line keep-out, 3,967 recheck, 2,122 shorts, 1,015 end-of-line, 515 spacing; M3: 2,736 recheck, 1,196 spacing), where the cells' pins are reached, while the global router's demand on M4 to M7 stayed under 19%.
g1 is t6's tree-stage database taken through the global route and the detailed route with a ``PRE_GLOBAL_ROUTE_TCL`` hook that derates M2 by 0.5 and M3 by 0.35 for the global router alone (the stock 0.25 stays for the placer and for M4 to M6), in a folder of its own with the working tree of ``5b5c6d1`` and that hook uncommitted.
Global route on 3 threads beside t6's detailed route (1 h 10 min):

::

   layer   demand t6   demand g1   usage t6   usage g1
   M2      212,875     164,940     24.6%      28.7%
   M3      332,964     298,949     28.8%      31.0%
   M4      161,126     192,111     18.1%      21.6%
   M5      139,061     165,979     14.2%      17.0%
   M6      127,554     145,771     16.5%      18.9%
   M7       24,822      31,966      4.5%       5.8%
   total   998,402     999,716     overflow 0 on both; wire length 692,463 and 693,298 um

   stage timing after the repair   setup SS -121.3 ps (tns -950.5)   hold FF -10.4 ps    (t6)
                                   setup SS -126.4 ps (tns -725.3)   hold FF  -5.3 ps    (g1)

Its detailed route on 12 threads, against t6's:

::

   pass                 t6 violations   t6 time    g1 violations   g1 time
   pin access                           6.4 min                    6.5 min
   0 (initial)          22,695          23.9 min   18,810          24.0 min
   M2 markers           13,176                     10,557
   M3 markers            5,632                      4,640
   1                     3,526          33.0 min    2,366          28.0 min

The derates took a fifth of the first pass's markers off M2 and M3 at no cost in that pass's time, and the second pass then ended with a third fewer markers, 5 minutes sooner.
g1 was stopped at 03:31, after its second pass, for the session's end, so its whole route time, the later passes and its timing after the route were not measured, and the hook is not committed.
Its global route read setup 5.1 ps worse at SS and hold 5.1 ps better at FF than t6's, with 23% less total negative slack, a change that the routed repair would take up.

r1 and r2: the repaired register agent
--------------------------------------

r1 was ``make signoff NUM_CORES=12 CHECK_CORES=3 SIGNOFF_FLAGS=--record`` from a clean clone of ``3ba3de6`` (the first register agent repair, ``f0bd059``, and the M2 and M3 derates of g1 committed in ``flow/pre_grt.tcl``).
It was stopped in its global route at 18:00, after 63 minutes, because the review of that repair had found A1 and A2 (``runs/register-agent.rst``) and its RTL was replaced.
Its placement read setup +5.8 ps and hold -9.5 ps, and its tree stage setup +43.4 ps at SS.

r2 is the same command from a clean clone of ``cd8ce59``, the repaired RTL, started at 18:00.
The machine was shared during it with the bench runs of the repair, a CI run on 3 threads and a routing study on at most 3, so its times are upper bounds:

::

   stage                          elapsed      notes
   synthesis                      6 min        50,289 cells, 11,400 flops
   floorplan                      3 min
   placement                      27 min       57,664 cells; setup -51.2 ps (tns -803.6), hold -7.3 ps
   clock tree                     11 min
   global route and repair        66 min       overflow 0; setup -43.1 ps SS (tns -44.3), hold -13.1 ps FF
   detailed route, pin access     10 min
   detailed route, pass 0         38 min       18,851 violations (g1: 18,810), 27 GB peak
   detailed route, pass 1         38 min       2,443 violations (g1: 2,366 in 28.0 min), 30 GB peak
   detailed route, passes 2 to 6  32 min       1,831 / 37 / 6 / 6 / 0 violations after 17.3, 9.4, 1.1, 0.1 and 3.9 min
   detailed route, whole          1 h 58 min   routing 1 h 48 min, 570,422 um and 651,372 vias, 0 violations
   routed repair session          5 min        setup -44.5 to +11.0 ps SS, hold -18.7 to +13.0 ps FF,
                                               62 slew misses to 0; 223 cells added, 7 resized, 229 nets unrouted

The routed database of the repaired RTL reached the routed repair with setup at SS 93 ps better than t2's and t6's (-44.5 against -137.1 ps), and its repair ended as theirs did (+11.0 ps at SS, +13.0 ps at FF).
The derates of g1 held on a whole route: the first two passes read 18,851 and 2,443 markers against g1's 18,810 and 2,366, and the route came to 0 violations in 1 h 48 min of routing, the time of t6's route, with the machine shared during its first two passes.
The session that started r2 ended during the routed repair's route, but r2 was not stopped with it and went on to the clock balance (``logs/5_4_eco_route.log``, ``logs/5_5_eco_vt.log``, ``logs/5_7_clock_balance*.log``):

::

   stage                          elapsed      notes
   routed repair's route          1 h 20 min   routing, after pin access of 8.8 and 9.0 min; 813 nets rerouted (509 asked, 304 not), 56,672 kept;
                                               2,548 / 551 / 510 / 3 / 1 / 1 / 0 violations after passes of 31.1, 28.8, 10.2,
                                               8.3, 0.1, 0 and 1.2 min; 567,109 um and 652,426 vias; 30.8 GB peak
   routed                                      setup +11.1 ps SS, hold +16.6 ps SS, hold -1.7 ps FF (1 endpoint), no slew miss
   threshold swap                              0 cells swapped; setup +11.1 ps SS, hold +2.1 ps FF
   clock balance session                       then the port hold's first pass, which stopped with signal 11 23 min
                                               after the swap had ended

The routed repair's route left one endpoint at -1.7 ps at FF, and the threshold swap read it at +2.1 ps, both under the 6 ps goal, which the balance's repair at a margin of 13 ps takes up.
The port hold's first pass stopped in ``est::EstimateParasitics::computeAverageCutResistance``: it estimated the nets without wires net by net, and the estimator knows the block only once a whole estimate has run, which ``read_spef`` does not do.
Commit ``7fac938`` sets the estimator's block in the stage before those estimates, with no change of parasitics, and the stage then ran on r2's balanced database: 456 nets estimated without wires, the worst port +13.7 ps at FF, no cell added.
r2 was started again on ``7fac938`` in its own folder, and make redid the stages whose inputs had changed, from the clock balance on:

::

   balance, SS                    tap spread 44.4 to 12.8 ps; macro advance -20.0 to 21.4 ps, 1 of 21 SRAMs behind
   balance repaired               setup +5.4 ps SS, hold +13.0 ps FF
   balance cells                  233 added (18.65 um2), 98 swapped, 7 resized, 18 macro inputs moved
   port hold, first pass          0 cells; worst port +13.7 ps at FF (u_csr_port.addr_q[7])

The balance took 18.65 um2, over the 11.0 um2 share of the area budget (design review P4).
The machine that held r2 was replaced during the balance's route, and r2's build folder went with it, so r2 gives no sign-off of the repaired RTL.

r3: the repaired register agent on a new machine
------------------------------------------------

r3 is ``make signoff NUM_CORES=12 CHECK_CORES=3 SIGNOFF_FLAGS=--record ROUTE_LOCK=...`` from a clean clone of ``7fac938`` on the replacement machine (15 cores, 47 GB), with nothing built, started at 03:32 UTC.
A CI run on 3 threads shared the machine during its first stages.
Synthesis took 3 minutes here, against 6 on the previous machine.
Its stages (``build/sbt_engine/logs``):

::

   stage                          finished   notes
   synthesis                      03:35      50,289 cells
   placement                      03:50
   clock tree                     04:00
   global route and repair        04:46      45 min; setup -43.13 ps SS, hold -13.05 ps FF (r2's figures)
   detailed route                 05:46      45.8 min; pin access 3.9 min, pass 0 12.7 min with 18,851 violations,
                                             then 1,420 / 31 / 6 / 6 / 0; 570,422 um, 651,367 vias, 30.9 GB peak (r2's route)
   routed repair session                     setup +11.0 ps SS, hold +13.0 ps FF, 223 cells, 0 slew misses (r2's figures)
   routed repair's route                     2,263 / 511 / 503 / 3 / 1 / 1 / 0 violations
   clock balance                             233 cells (18.65 um2), 98 swapped, 7 resized, 18 macro inputs moved
   port hold, first pass                     0 cells; worst port +13.7 ps at FF
   balance's route                           482 nets asked, 294 not, 56,942 kept; setup +5.2 ps SS, hold +18.6 ps SS
   port hold, second pass                    0 cells; worst port +10.4 ps at FF (u_csr_port.addr_q[10]), no route
   final database                 07:21
   base sign-off                  08:09      on 3 threads, beside the reduced revision's ECO
   reduced revision's balance     08:20      stopped with signal 11

Every stage up to the clock balance repeats r2's figures exactly on this machine.
The whole sign-off of the base (``signoff run signoff/sbt_engine.toml -j 3 --record``) ended ``SIGNOFF PASS sbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and every project check of the base in ``make signoff`` passed (``signoff level sbt_engine: 10 passed, 0 failed``).
Its figures (``build/signoff/report.json``):

::

   setup  func   SS +5.20 ps   TT +185.9 ps   FF +231.7 ps     shift SS +4,643.5 ps
   hold   func   SS +16.0 ps   TT +18.1 ps    FF +10.4 ps      shift equal to func
   IR drop 1.54% (10.76 mV); power 65.03 mW; utilization 48.98%; cell area 9,272.4 um2; 56,951 placed cells;
   wire 567,389 um, 653,978 vias, 0 router violations; die 317.088 x 144.180 um
   tap spread on sign-off's parasitics: 14.9 ps SS, 16.3 ps FF; macro advance -18.9 to 25.2 ps SS
   macro hold at the SRAM inputs: 14.4 ps FF, 54.4 ps SS at worst (u_fanout g_bank[3].g_half[1] wd_in[19])

The reduced revision's ECO ran beside those checks on 12 threads and stopped in its clock balance with signal 11, in ``est::EstimateParasitics::computeAverageCutResistance`` called from ``estimateWireParasiticSteiner``, after the balance had tuned the taps (spread 14.1 ps at SS) and as it began on the first macro's feed.
It is the fault that ``7fac938`` mended in the port hold: the balance estimates single nets before any whole estimate has set the estimator's block.
On the base the balance's feed lift runs first, which does not happen in the reduced revision (``balance macro feeds lifted 0``), and that is the difference suspected, not yet traced.
So r3 gives no reduced revision, and its four later steps failed for want of one (``signoff level sbt_engine_strip: 0 passed, 5 failed``).
The same mend in ``flow/clock_post_balance.tcl`` and a run of the reduced revision are open.


r4 and r5: the estimator's state in the clock balance
-----------------------------------------------------

r4 is ``make signoff NUM_CORES=12 CHECK_CORES=3 SIGNOFF_FLAGS=--record ROUTE_LOCK=...`` in a clone of ``60874b0`` whose build folder held r3's results, started at 16:05 UTC.
``38961e6`` had put the port hold's mend of ``7fac938`` into ``flow/clock_post_balance.tcl`` (an estimate with the detailed-routing source, which sets the estimator's block), so make redid the base from its clock balance on.
The balance read its input exactly as r3 did (setup +11.1 ps SS, hold +2.1 ps FF, tap spread 44.4 ps) and then stopped at its first tap delay cell with ``[ERROR EST-0104] inconsistent parasitics state``, so r4 gave no database.

Cause, read in the estimator's source for OpenROAD 26Q2 and shown on the reduced revision's r3 database by a probe script (not committed): a whole estimate sets the estimator's block and also registers its database callbacks, and only the end of a resizer command drops them again.
With the callbacks on, every edit outside the resizer marks its nets (the fillers removed, a feed moved), and the next resizer command (``insert_buffer``, ``repair_timing``) refuses to start while nets are marked.
Before ``38961e6`` the base's first tap delay cell (``insert_buffer``) set the block and dropped the callbacks at its end, so no estimate came before a block was set; the reduced revision adds no tap delay cell and lifts no macro feed, so its first macro's net estimate came first and crashed (r3).
In the probe, after the fillers were removed and one pin reconnected, ``insert_buffer`` stopped with EST-0104; with ``remove_buffers`` on a macro (a resizer command with nothing to do, which warns RSZ-0097 and removes nothing) run right after the estimate, the same insertion went through.
``cd3bb6c`` runs that command after the estimate in the clock balance and in the port hold, whose delay cells also go in after the fillers are removed (its first pass on r2 and r3 added no cell, so it had not met this).
The balance session alone on r3's reduced-revision input (the balance's sign-off settings, 2 threads) then ran to its end: taps at 14.1 ps spread, the 21 macros tuned in both passes, setup +11.2 ps SS and hold +10.0 ps FF after balancing.

r5 is the same make on ``cd3bb6c`` in the same clone, started at 16:38 UTC.
The base repeats r3 stage by stage and figure by figure:

::

   stage                          finished   notes
   clock balance session          16:49      233 cells (18.65 um2), 98 swapped, 7 resized, 18 macro inputs moved;
                                             repaired setup +5.4 ps SS, hold +13.0 ps FF
   port hold, first pass                     0 cells; 456 nets estimated; worst port +13.7 ps at FF
   balance's route                17:27      482 nets asked, 294 not, 56,942 kept; 28.3 min of detailed route;
                                             setup +5.2 ps SS, hold +18.6 ps SS, +6.8 ps FF
   tap spread                                14.9 ps SS, 16.3 ps FF
   port hold, second pass         17:31      0 cells; worst port +10.4 ps at FF (u_csr_port.addr_q[10]), no route
   final database and GDS         17:37
   base sign-off                  18:31      on 3 threads, beside the reduced revision's ECO

The whole sign-off of the base ended ``SIGNOFF PASS sbt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and every project check of the base in ``make signoff`` passed.
Its figures (``build/signoff/report.json``) equal r3's: setup +5.20 ps SS, +185.9 ps TT, +231.7 ps FF; hold +16.0 ps SS, +18.1 ps TT, +10.4 ps FF (shift mode the same); IR drop 1.54% (10.76 mV); 65.03 mW; utilization 48.98%; cell area 9,272.4 um2; 56,951 placed cells; 567,389 um of wire, 653,978 vias, 0 router violations.

The reduced revision followed the base's final database on 12 threads, beside the base's checks on 3 (``build/sbt_engine_strip/logs``):

::

   stage                          finished   notes
   outline, placement, repair     17:40
   detailed route                 18:26      36.1 min; 0 violations
   threshold swap, hold swap      18:29      2 cells swapped; setup +11.2 ps SS, hold +10.9 ps FF
   clock balance session          18:36      22 cells (1.60 um2), 17 swapped, 2 resized, no macro input moved;
                                             taps 14.1 ps at SS; one SRAM behind (u_fanout g_bank[3].g_half[1])
   port hold, first pass          18:37      1 cell (0.07 um2) at u_front/in_data_q[17] SI, 12.8 to 46.1 ps
   balance's route                19:15      78 nets asked, 206 not, 57,949 kept;
                                             setup +9.8 ps SS, hold +26.8 ps SS, +9.7 ps FF; tap spread 15.7 ps SS, 16.5 ps FF
   port hold, second pass         19:15      0 cells; worst port +13.9 ps at FF (u_csr_port.addr_q[10])
   final database and GDS         19:16
   checks and sign-off            19:52

The port hold's first pass is the first in any run to insert a cell after the mend of ``cd3bb6c``, so the mend has now served both a delay cell of the balance (base) and one of the port hold (reduced revision).
``make strip_check`` passed, and the reduced revision's sign-off ended ``SIGNOFF PASS sbt_engine_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (``signoff level sbt_engine_strip: 5 passed, 0 failed``).
Its figures (``build/signoff-strip/report.json``): setup +9.75 ps SS, +139.2 ps TT, +187.7 ps FF; hold +16.4 ps SS, +18.3 ps TT, +12.9 ps FF (shift mode the same); IR drop 1.54% on VSS (10.77 mV) and 0.88% on VDD; 65.06 mW; die 317.088 x 130.950 um; cell area 9,310.1 um2; 57,466 placed cells; 563,093 um of wire, 660,616 vias, 0 router violations; tap spread 15.7 ps SS and 16.5 ps FF; macro hold 14.3 ps at FF at worst (u_fanout g_bank[3].g_half[1] wd_in[19]).
Both rows of ``runs/signoff.csv`` are r5's.

Views of r5
-----------

``make views_sbt_engine VIEWS_THREADS=2`` made the base's views from r5's databases, and ``scripts/check_views.py`` passed every item, among them ``reference arrival`` on a routed database for the first time: the four reference pins lie within 0.11 ps of the register nearest the mean clock arrival at every corner.
``make view_faults`` on them failed at first on its own reading, not on the check: it took an item's name from a fixed 16 columns, which cut ``reference arrival`` to ``reference arriva``, and it expected the three SDC faults that read a file or call a procedure to fail ``sdc commands`` alone, though the session that times the reference pins stops on such an SDC and so fails ``reference arrival`` too, as a check that cannot run must.
``tests/cases/make_view_faults.py`` now tells an item by the checker's own names and expects both items for those three faults.

The reduced revision's views stop in ``flow/views/abstract.py``: an M5 wire of ``net7738`` (a crossbar net driven by ``place7739``) runs on the track next to the north pin ``csr_wdata[41]`` (M5, 243.648 to 243.672 um, 130.71 to 130.95 um) and ends inside the pin's opening, a track pitch around the pin, where the abstract would hide it from the top's router.
The reduced revision's route (``eco/strip_route.tcl``) keeps no such margin around the pins that the outline moved to the new north edge; the base's views pass, and no stage of the flow holds a wire out of a pin's opening.
No view of the reduced revision was made from r5.
