Tap spread on the routed databases
==================================

The clock tree is balanced once, in the tree stage, on the clock nets globally routed alone: early taps get chains of BUFx2 until every tap's registers arrive within 20 ps of the latest tap's mean (see the specification, Clocks).
The design review (Clock tree review, C10) left open how far apart the taps are on the final route with extracted parasitics, since data nets, the routed repair and, in the reduced revision, the ECO's reroute of every signal net all come after that balance and none balances again.
We measured it on run6's two routed databases with ``scripts/report_tap_spread.tcl`` at SS and at FF.

Method
------

The script loads a routed database with the flow's Liberty of one corner, the ``func`` SDC and one SPEF, one corner a session.
A tap is an instance named ``clkbuf_tap_N``, and its registers are the sinks of the tree below it, found as the balance finds them (``sbt_tree_nets``).
A register's arrival is the mean of its early and late clock arrival, taken by the same procedure that the balance and sign-off's mean arrival use, so the register counts per tap equal the balance's own ``FLW-0955`` lines.
A macro's advance is the mean arrival of the ``clk`` registers that drive its inputs through logic, less the arrival at its latest clock pin, so a positive advance means the macro is clocked first.
The script stops with a ``FAIL`` line and a non-zero exit on a missing or unreadable input, a corner that the flow does not define, a tap pattern that matches nothing, a register under no tap or under two, a value it cannot read, or a loaded net without full parasitics.

The register mean and spread agree with the figures in each sign-off run's ``report.json`` (base: ``clock_arrival_clk_func_SS_ns`` 0.3563, ``clock_skew_ns`` 0.0652, FF arrival 0.2185; reduced: 0.3561, 0.0639, 0.2183), so both read the same tree.
Each corner took about 35 s on 4 threads with 1.2 GB at its peak.

The inputs were copies of run6's ``6_final.odb`` of each revision in ``build/tapspread/base`` and ``build/tapspread/strip``, and sign-off's own extraction of run6 (``parasitics/SS.spef`` and ``FF.spef`` of ``build/signoff`` and ``build/signoff-strip`` in the closing run's clone, called ``$RUN6`` here):

::

   make tap_spread BUILD=build/tapspread/base NUM_CORES=4 \
       TAP_SPREAD_SPEF_SS=$RUN6/build/signoff/parasitics/SS.spef \
       TAP_SPREAD_SPEF_FF=$RUN6/build/signoff/parasitics/FF.spef
   make tap_spread BUILD=build/tapspread/strip NUM_CORES=4 \
       TAP_SPREAD_SPEF_SS=$RUN6/build/signoff-strip/parasitics/SS.spef \
       TAP_SPREAD_SPEF_FF=$RUN6/build/signoff-strip/parasitics/FF.spef

Each run writes ``logs/tap_spread_slow.log`` and ``logs/tap_spread_fast.log`` in its folder.
From the base at SS:

::

   TAP    clkbuf_tap_13          657    342.0    333.7    350.0
   TAP    clkbuf_tap_15          725    342.7    327.4    353.3
   TAP    clkbuf_tap_74            3    379.9    379.6    380.1
   TAP    clkbuf_tap_22          308    383.7    368.1    392.6
   MACRO  u_front/g_price\[1\].u_sram/u_sram                  384.2        70    358.0    -26.2
   MACRO  g_lane\[2\].u_lane/g_bank\[0\].u_state/u_sram       362.5        83    372.8     10.3
   SPREAD slow: 75 taps over 11070 registers; tap means 342.0 (clkbuf_tap_13) to 383.7 ps (clkbuf_tap_22),
     spread 41.7 ps, 46 taps more than 20 ps before the latest; registers mean 356.3, 327.4 to 392.6 ps,
     spread 65.2 ps; macro advance -26.2 to 10.3 ps over 21 macros

Results
-------

The tree stage's figures come from the base's ``logs/4_1_cts.log`` (``FLW-0955``, one line a tap, SS only) and ``reports/4_cts_timing.rpt``.
The balance logs no tap means at FF and no macro advance, so those cells are empty.
Macro advances rest on the SRAMs' typical-only views (their clock pin load) and are estimates.

.. list-table:: ``sbt_engine`` (run6)
   :header-rows: 1

   * - Corner and parasitics
     - Taps
     - Tap means (ps)
     - Spread of tap means
     - Earliest and latest tap
     - Taps more than 20 ps before the latest
     - Registers (ps)
     - Macro advance (ps)
   * - SS, tree stage, clock nets routed alone
     - 75
     - 382.7 to 405.3
     - 22.6 ps
     - ``clkbuf_tap_56``, ``clkbuf_tap_16``
     - 14
     - 371.8 to 419.0 (47.2), mean 393.1
     -
   * - SS, routed, sign-off SPEF
     - 75
     - 342.0 to 383.7
     - 41.7 ps
     - ``clkbuf_tap_13``, ``clkbuf_tap_22``
     - 46
     - 327.4 to 392.6 (65.2), mean 356.3
     - -26.2 to +10.3, 2 of 21 ahead
   * - FF, tree stage, clock nets routed alone
     -
     -
     -
     -
     -
     - 226.8 to 260.2 (33.4), mean 241.0
     -
   * - FF, routed, sign-off SPEF
     - 75
     - 210.5 to 233.4
     - 22.9 ps
     - ``clkbuf_tap_15``, ``clkbuf_tap_22``
     - 5
     - 199.5 to 238.9 (39.4), mean 218.5
     - -21.0 to +3.3, 2 of 21 ahead

.. list-table:: ``sbt_engine_strip`` (ECO on run6)
   :header-rows: 1

   * - Corner and parasitics
     - Taps
     - Tap means (ps)
     - Spread of tap means
     - Earliest and latest tap
     - Taps more than 20 ps before the latest
     - Registers (ps)
     - Macro advance (ps)
   * - SS, routed, sign-off SPEF
     - 75
     - 342.3 to 382.9
     - 40.6 ps
     - ``clkbuf_tap_13``, ``clkbuf_tap_22``
     - 43
     - 328.2 to 392.0 (63.9), mean 356.1
     - -26.1 to +9.7, 2 of 21 ahead
   * - FF, routed, sign-off SPEF
     - 75
     - 210.5 to 232.9
     - 22.4 ps
     - ``clkbuf_tap_15``, ``clkbuf_tap_54``
     - 5
     - 200.3 to 238.2 (37.9), mean 218.3
     - -21.3 to +2.9, 2 of 21 ahead

At SS the taps spread over 41.7 ps on the routed base, twice the tree stage's 22.6 ps and twice the 20 ps window, and 46 of the 75 taps lie more than 20 ps before the latest.
At FF the spread is 22.9 ps with 5 taps outside the window.
Every tap arrives earlier than in the tree stage, by 15.0 ps (``clkbuf_tap_72``) to 44.6 ps (``clkbuf_tap_38``) at SS, 29.7 ps on average, so the estimate on clock nets routed alone was pessimistic, and unevenly so.
The eight taps of 500 registers or more, all taps of clock gate copies since a tap of ungated registers drives at most 96, moved 40.8 ps on average and now come first, while the 33 taps of fewer than 50 registers moved 27.5 ps.
These shifts were computed by pairing each tap's ``FLW-0955`` line with its ``TAP`` line.

The routed repair also sped up part of the tree.
Its log (``logs/5_4_eco_repair.log``, ``eco clock net`` lines) shows 30 clock drivers upsized for slew: 25 buffers from BUFx8 to BUFx12, BUFx12f or BUFx16f and 5 gate copies from ICGx5 to ICGx5p33DC, ICGx6p67DC or ICGx8DC.
Twenty-nine of them lie under 11 taps of ``clk``. Of the four earliest taps at SS, ``clkbuf_tap_13`` and ``clkbuf_tap_15`` hold 3 and 9 of them, while ``clkbuf_tap_14`` and ``clkbuf_tap_4`` hold none, so the repair explains only part of the order.

The reduced revision keeps the base's balance almost exactly: each tap mean differs from the base's by -1.9 to +0.7 ps at SS and -1.4 to +0.4 ps at FF, so its ECO neither worsened nor repaired the spread.

The macros are mostly clocked after the registers that drive them, where the specification has them one cell ahead.
At SS 19 of 21 macros lag, the four price macros by 24.1 to 26.2 ps, and only the lane 1 and lane 2 state macros lead (+4.9 and +10.3 ps).
On the hold path into ``u_front/g_price[1]`` the macro's own buffer (``clkbuf_macro_17``, BUFx12 after the routed repair) takes 58.0 ps on the late capture side, and the launching register's leaf buffer 31.5 ps on the early side, about 55 ps against 33 ps without the 5% derates.
Sign-off's hold at the macro inputs passes on both revisions, with hold buffers on those inputs.

Planted failures
----------------

Each case ran ``make tap_spread`` against a folder of its own under ``build/tapspread/faults``, with the base's database linked in where the case needs one, and stopped at the SS session:

.. list-table::
   :header-rows: 1

   * - Case
     - Output
     - Exit of make
   * - SPEF path that does not exist
     - ``FAIL  tap spread: .../faults/nospef/6_final.spef does not exist``
     - 2
   * - ``TAP_SPREAD_SPEF_SS`` not given
     - ``FAIL  tap spread: CHECK_SPEF is not set``
     - 2
   * - Folder without ``6_final.odb``
     - ``FAIL  tap spread: .../faults/nodb/6_final.odb does not exist``
     - 2
   * - Database cut to its first 100,000 bytes
     - ``FAIL  tap spread: read_db .../faults/badodb/6_final.odb: ORD-0054``
     - 2
   * - ``CHECK_TAP_PATTERN='^clock_tap_'``
     - ``FAIL  tap spread: no instance matches the tap pattern ^clock_tap_``
     - 2
   * - ``CHECK_TAP_PATTERN='^clkbuf_tap_[0-9]\M'`` (taps 0 to 9 only)
     - ``FAIL  tap spread: register g_lane\[0\].u_lane/ac_valid$_SDFF_PP0_ is under no tap``
     - 2
   * - The routed repair's input SPEF (``5_4_eco_input.spef``) on the final database
     - ``FAIL  tap spread: 241 drivers of loaded nets without full parasitics in .../5_4_eco_input.spef: eco_slew13279/Y, ...``
     - 2

OpenSTA reads the SPEF of an earlier stage with warnings only (694 STA-1651 lines here), and a first version of the script, which checked only the clock tree's nets, reported figures from it.
The script now requires full parasitics on every net that has a load. The 204 drivers that it accepts without parasitics on run6 drive no load (unused SRAM read bits and the tree's dummy loads).

What was not measured
---------------------

- TT and the ``shift`` mode were not run.
- The tree stage logs tap means at SS only and no macro advance, so FF and the macros have no before figure.
- The causes of the shift were not separated. An ``estimate_parasitics -global_routing`` session on the final database, or a run on the database before the routed repair, would split the estimate's part from the repair's upsizing and from coupling, and neither was run.
- Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file in each run, since the kit has one set of extraction rules, so SS and FF differ here only by Liberty. The flow's ``6_final.spef``, extracted without sign-off's via resistances, was not used.
- The script reports the spread against the 20 ps window and does not judge it. It exits 0 whatever the spread, because no limit binds the routed tree's taps, and sign-off's port-register skew (18.4 ps on the base, 19.3 ps on the reduced revision, limit 45.45 ps) is the routed check.
- A macro with two clock pins is taken at the later one. Its input registers are those reached through any depth of logic on ``clk``, and registers of ``clk_csr`` are left out.

Run7
----

The same measurement on run7's two routed databases (copies in ``build/tapspread/run7`` and ``build/tapspread/run7strip``, 2 threads), with the SPEFs of run7's ``signoff run --record`` on the base and of the reduced revision's ``signoff run``:

::

   SPREAD slow: 71 taps over 11078 registers; tap means 342.6 (clkbuf_tap_35) to 389.8 ps (clkbuf_tap_67),
     spread 47.3 ps, 44 taps more than 20 ps before the latest; registers mean 363.7, 337.8 to 392.7 ps,
     spread 54.9 ps; macro advance -31.3 to 12.5 ps over 21 macros
   SPREAD fast: 71 taps over 11078 registers; tap means 214.6 (clkbuf_tap_24) to 237.0 ps (clkbuf_tap_13),
     spread 22.5 ps, 2 taps more than 20 ps before the latest; registers mean 225.9, 210.8 to 242.6 ps,
     spread 31.8 ps; macro advance -18.9 to 5.0 ps over 21 macros

.. list-table:: Run7, routed, sign-off SPEF
   :header-rows: 1

   * - Revision and corner
     - Spread of tap means
     - Registers (ps)
     - Macro advance (ps)
   * - ``sbt_engine`` SS
     - 47.3 ps
     - 337.8 to 392.7 (54.9), mean 363.7
     - -31.3 to +12.5, 3 of 21 ahead
   * - ``sbt_engine`` FF
     - 22.5 ps
     - 210.8 to 242.6 (31.8), mean 225.9
     - -18.9 to +5.0, 1 of 21 ahead
   * - ``sbt_engine_strip`` SS
     - 47.2 ps
     - 338.2 to 393.1 (54.9), mean 364.2
     - -31.1 to +12.2, 3 of 21 ahead
   * - ``sbt_engine_strip`` FF
     - 23.2 ps
     - 211.2 to 243.2 (32.0), mean 226.4
     - -18.9 to +4.8, 1 of 21 ahead

The latest tap at SS, ``clkbuf_tap_67``, drives one register, so the spread of the tap means says less than the register spread, which fell from 65.2 to 54.9 ps against run6 and stays inside the 80 ps budget.
The tap means still spread over twice the 20 ps window at SS, and the price macro ``u_front/g_price[1]`` is clocked 31.3 ps after its input registers.
Sign-off's port skew (24.9 ps) and hold at the macro inputs pass on run7, so these figures break a plan budget and no sign-off limit.
