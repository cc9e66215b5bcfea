First routed pass (run4)
========================

Run4 takes the placement of run2 (chains stitched by clock branch, RTL of commit ``0dc962a``) through the clock tree, global and detailed routing, filler cells, the final report and the GDS, on 8 threads.
The clock tree is one tree for gates and registers (``-no_insertion_delay``), balanced by ``flow/clock_balance.tcl`` and repaired for setup and hold at both corners with placement parasitics.
Global-route repair is skipped and no routed repair was run, so the figures below are those of the unrepaired routed database.

Clock tree
----------

``flow/clock_balance.tcl`` delayed 76 gated branches (296 buffers) to the latest branch at 467 ps (SS) and then 584 leaves to 487 ps (3,259 more buffers in four rounds).
After the tree's repair, with placement parasitics:

::

   stage 4_cts.odb slow setup wns -1.0 ps tns -1.7 ps
   stage 4_cts.odb slow hold wns -52.7 ps tns -1434.4 ps
   stage 4_cts.odb fast hold wns -55.4 ps tns -4946.9 ps
   stage 4_cts.odb clock clk slow registers 11070 mean 499.3 ps min 478.0 max 568.0; port registers 241, worst 64.6 ps from the mean

The remaining hold misses are at SRAM data inputs (55 ps of hold with the derate), where the repair stopped with RSZ-0064.

Global route
------------

Global routing on M2 to M7 ends with no overflow after 23 extra iterations, at 20.8% usage:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              922316        233267           25.29%             0 /  0 /  0
   M3             1226545        366924           29.92%             0 /  0 /  0
   M4              942728        184792           19.60%             0 /  0 /  0
   M5             1028279        180073           17.51%             0 /  0 /  0
   M6              757422        130705           17.26%             0 /  0 /  0
   M7              577598         38834            6.72%             0 /  0 /  0

With global-route parasitics the clock tree no longer holds together:

::

   stage 5_1_grt.odb slow setup wns -434.2 ps tns -49566.7 ps
   stage 5_1_grt.odb slow hold wns -261.7 ps tns -48331.7 ps
   stage 5_1_grt.odb fast hold wns -247.2 ps tns -118605.9 ps
   stage 5_1_grt.odb clock clk slow registers 11070 mean 600.3 ps min 500.4 max 883.1; port registers 241, worst 89.3 ps from the mean

The worst setup path (``g_lane[3].u_lane/csr_data[45]`` to ``u_csr_agent/read_data[45]``) shows the cause.
The level-4 net of ``clkbuf_4_9_0_clk`` loads 77.5 fF, and the leaf buffer behind it takes 275 ps at SS, where the balance had assumed about 35 ps from placement parasitics.
Its ten pins span 84 x 49 um, while its route guides run about 500 um over M4 to M7, 139 um of it on M7, around the lane macros.
The capture side carries a chain of 15 delay buffers, built to match leaves that are now late, and the data path carries three hold buffers from the tree's repair.
In run2, with the stock tree, the clock gates' own tree had leaf nets over 200 um long and the same mismatch (90th percentile of latency 770 ps at global route against 445 ps at placement).
The balance and the tree's repair therefore work on clock parasitics that the routed tree does not have.
The next pass measures and balances the tree with global-route parasitics, after a global route of the clock nets alone, and repairs against extracted parasitics on the routed database.

Utilization and cells
---------------------

``scripts/check_layout.py`` on the globally routed database (no cell is added after it but fillers):

::

   PASS  utilization   48.92%: cells 10080 + taps 191 + macros 11964 over core 45450 um2; target 49.0% +/- 1.0%
   PASS  SLVT share    12836 of 69611 standard cells (18.4%), limit 35%

The database holds 76,156 instances besides the 21 macros, 11,388 of them flops.

Detailed route and GDS
----------------------

Detailed routing converged in eight iterations (26,897 violations after the first, 4,462, 3,363, then down to 1 and 0), in about 100 minutes on 8 threads with a peak of 31 GB.
``check_antennas`` found no violation.
Filler cells, the final report with RCX extraction and the GDS took 7 minutes.
On the routed database ``scripts/check_layout.py`` passes every item (48.92% routed, SLVT 18.4%, no M7 shape in a band, pins as planned), ``scripts/scan_shift.sh`` passes 16 of 16 chains on ``6_final.v``, and ``scripts/check_clock_slew.tcl`` reports N/A because no mode SDC sets a clock-path limit.

Sign-off
--------

The whole ``signoff run`` on run4, one corner at a time in both modes:

::

   FAIL  slack        setup/func/SS: -0.48938 ns, g_lane[3].u_lane/csr_data[45] to u_csr_agent/read_data[45]; 539 of 24319 endpoints miss
   FAIL  slack        hold/func/SS: -0.2628 ns, g_lane[0].u_lane/sum_spread[11] to u_crossbar/lane_term[271]/SI; 727 of 24318 endpoints miss
   FAIL  slack        hold/func/FF: -0.24382 ns, same path; 1823 of 24318 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.12505 ns (at most 0.04545); slew/func/TT: 318.54 ps (at most 60)
   FAIL  electrical   slew/func/SS: 710 pins over; capacitance/func/FF: 1 pin over
   FAIL  ir           drop/VSS: 8.5286 %, drop/VDD: 7.1656 % (at most 3) at u_front/g_price[1].u_sram/u_sram
   FAIL  drc          rule/M6.W.2: 263 of 'Max. vertical width of M6 : 640nm', first at (240.91, 91.97)
   PASS  routing, lvs, placement, macros, grid, parasitics, corners, equiv, rtl, structure, gatesim, power, bench, coverage, mutants, sdc, constrained, exceptions, goals

Setup in shift reads +4.46 ns at SS, and setup at FF in func +31.6 ps.
Power is 167.4 mW, of which the macros take 151.9 mW and the clock network 9.0 mW; the plan assumed about 81 mW, so the grid and the drop both need another look.
The first run also failed ``crossings``, because the configuration named the core's acknowledge and busy flops by their RTL variables (``ack_q``, ``busy_q``) and not by the flops that synthesis keeps (``ack_level``, ``busy_level``); the names were corrected and the second run, recorded in ``runs/signoff.csv``, judges them.
Every miss stands in ``signoff/pending`` with its figure and cause, and ``signoff run --only slack,clocks,electrical,ir,drc`` with that list in place reports all five open.
