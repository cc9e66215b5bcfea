=============
Design review
=============

The plan was reviewed before design work by three independent reads that had only the requirements and the plan.
One looked for faults in normal operation, one at limits, errors and mode changes, and one recomputed the budgets.
Every finding came with a failing case, and each was fixed in the plan before the specification was written.
A second review of the register port, the resets and the lane state word later found three more cases.
The plan changed with their fixes, so it was reviewed again by a read that had only the requirements, the specification and the interface document, and that found ten faults.

The last column names the bench run (by its plusargs) or the flow run that must show each fix.
The run records and the README give the results of these runs.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With ``trig_ready`` only into a flop, the block learns of a transfer one cycle late. A record shown while ``trig_ready`` is high is sent twice, or lost if ready was low, and avoiding both halves the output rate.
     - ``trig_ready`` drives the output register's load enable and the merge pop directly, as a stated exception to the flop rule, with about 490 ps inside the block.
     - ``+test=ready`` (every record once, in order). ``signoff run`` timing, port budget and setup on the ``trig_ready`` paths at SS.
   * - R2
     - high
     - Merge ordered by the 22-bit sequence. After an update at 0x3FFFFF with four triggers and an update at 0 with one, a single pop makes 0 look older than the three waiting records. A modular compare also fails once a head waits 2^21 updates under backpressure.
     - Order by a 7-bit record tag that advances on each cycle with a record write, then by entry index. The tags held span at most 48 values. The sequence is never compared.
     - ``+test=clamp_wrap`` (sequence wrap with four triggers an update). ``+test=ready`` (``trig_ready`` held low for long stretches).
   * - R3
     - medium
     - Splitting a group while keeping order only within each lane. With e0 and e1 in lane 0, e2 in lane 1 and e3 in lane 2, e0, e2 and e3 go first, so a record of e2 leaves before one of e1.
     - Issue the longest run of the group, in entry order, whose lanes are distinct.
     - ``+test=collisions``, checked against the model's order.
   * - R4
     - medium
     - Eight FIFO entries against a credit round trip of seven cycles leave one spare. One wire stage each way makes the trip nine cycles, and a lane then carries 8 terms in 9 cycles (3.9 terms/ns) with no triggers at all.
     - FIFO depth = round trip + wire stages + 2, 12 entries a lane, derived in the specification.
     - ``+test=workload`` (``FIGURE terms_per_ns`` at least 4.4) on the final pipeline depth.
   * - R5
     - medium
     - Stored price formed over two cycles. Two back-to-back updates of one leg (900 stored, then 1000, then 1010) give the second a change of 110 instead of 10, because 1000 exists only at the end of its cycle. Every basket of the leg keeps the error.
     - The new stored price is selected (the price, or stored + 2^23 - 1, or stored - 2^23), registered at edge 2 and forwarded at distances 1 and 2.
     - ``+test=forwarding`` (one leg at distances 1, 2 and 3). ``+test=clamp_wrap`` (the same with clamped changes).
   * - R6
     - high
     - Every register operation in the pipeline. With ``trig_ready`` low a bands write waits without bound and a status read waits behind it. A short ``rst_csr_n`` ends while the write is in flight, and the next read is acknowledged with the write's data. A core reset drops ``csr_ack`` before ``csr_req``.
     - Control and status served outside the pipeline. Handshake state held across the other domain's reset, and ``csr_ack`` held until ``csr_req`` falls. After its reset the register port waits for the core to show no operation in flight. Replaced by four-phase levels after the second review (case 1).
     - ``+test=tables`` (status reads and table writes under held ``trig_ready``). ``+test=core_reset`` and ``+test=csr_reset`` (each reset mid-transfer at its minimum length, and an access in the first cycle after it).
   * - R7
     - high
     - West and east pins allowed up to 90% of the base height. The reduced edge is 91% as tall, so its northern tenth starts at 81.9%, and a pin at 85% violates it and cannot move.
     - West and east pins stay below 80% of the base height.
     - Floorplan check in CI (pin sides and heights) on both revisions.
   * - R8
     - medium
     - Core reset a few cycles after an update has written its stored price but before its terms reached the baskets. Later updates start from the new price, and the baskets stay wrong without notice.
     - The core leaves reset disabled (``leg_ready`` low until CONTROL.enable) with a sticky stale-tables flag, and the host reloads before enabling.
     - ``+test=core_reset`` (flag read, reload, traffic checked against the model).
   * - R9
     - high
     - 49% and 54% agree only if cell area stays fixed. Tree, hold and repair buffers come after placement, and the strip is 9% of the die height but more of the core, so a core sized at placement reads above both targets once routed.
     - Utilization measured by our own script on routed databases (cells without fill and decap, taps and macros over the core). The outline is fixed at RTL freeze from the first routed pass, and the reduced revision is reported beside it.
     - Utilization script on both routed databases. The die-area goal added to the limits at RTL freeze.
   * - R10
     - medium
     - The register port's 10 ns budgets applied in ``shift``, where ``clk_csr`` also runs at 10 ns, leave negative slack on ``csr_rdata`` and ``csr_ack``.
     - The locked budgets hold in ``func``. In ``shift`` the functional ports keep the same share of the 10 ns period.
     - ``signoff run`` timing in ``func`` and ``shift``.
   * - R11
     - medium
     - One feed point for each bump. At the block's power density with bumps 50 um apart on each rail, the drop scales beyond the 3% limit.
     - Bumps modelled as points along the straps under each pad, at a pitch of 40 um or less a rail, stated in the integration notes. The drop is checked on both outlines.
     - ``signoff run`` ir on both revisions with those feed points as sources.

The budget read also checked these and found them within budget:

- the fit of all 21 macros below the northern 12% of the core, with the index array's two 42 um rows
- the SRAM read paths into the accumulate and compare registers at SS
- the crossbar's wire length across the block
- the count of about 1,700 SRAM inputs that need hold buffers
- the 11-cycle latency and the 30 ps limit on port registers

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Request and acknowledge as toggles lose or repeat register operations when one domain is reset alone. A core reset clears the echo so that it matches a request that was never performed. A core reset while idle makes the held enable write look new, so the engine runs on stale tables. A register port reset alone flips the request and starts a false operation.
     - Four-phase levels, low when idle. The request is dropped once it is answered. The core holds its acknowledge across its own reset while the request is high, and its request synchronizer has no reset. The register port's synchronizers presume the core busy after the port's reset.
     - ``+test=core_reset``, ``+test=csr_reset`` and ``+test=both_resets`` (each reset at its minimum length in every cycle of a register transfer, with an access in the first cycle after it).
   * - 2
     - high
     - The synchronizer output falls asynchronously and reaches synchronous-reset flops without timing. A reset edge during an index write can clear the address flop but not the write enable, and the wrong word is written and kept, since resets keep SRAM content. ``leg_ready`` is still high at the first edge of the reset.
     - Two ordinary flops after each synchronizer, so assertion is clocked and timed. ``leg_ready`` takes the first of them and is cleared one cycle before the pipeline.
     - ``+test=core_reset`` (table write in flight at assertion, index read back, no update accepted at the reset edge). ``+test=both_resets``. ``signoff run`` timing and crossings.
   * - 3
     - high
     - Bands and position in one word, written whole by the register port. The host reads the word to change the exit band, an update enters the position meanwhile, and the write-back restores the flat position, so the next update repeats the entry trigger.
     - Separate BANDS and POSITION addresses, written with the macro's byte mask (0x7F for the bands, 0x80 for the position).
     - ``+test=tables`` (band writes while updates cross the entry band, one entry record only). ``+test=cases``.

Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - A STATUS clear or CONTROL enable write is captured, then a core reset aborts it. The request level is still high after the reset, so the write is performed then, clears the stale flag or enables the engine, and the reset leaves no trace.
     - The agent keeps a flag that every core reset sets and that clears once the request level is seen low. While it is set, CONTROL and STATUS writes are acknowledged without effect. Reads and table operations go ahead.
     - ``+test=core_reset`` and ``+test=both_resets``.
   * - V2
     - high
     - The register port's request level is cleared by the clocked reset, two ``clk_csr`` edges after ``rst_csr_n`` falls. From a random state with both resets applied, the core leaves reset first and performs whatever operation the port held.
     - The request level flop is cleared asynchronously by the port's synchronizer output, the only flop of that domain with an asynchronous clear besides the synchronizer.
     - ``+test=both_resets`` (random start state).
   * - V3
     - medium
     - Nothing reserves an IN slot for a register operation: under steady traffic none is ever free, and with a full queue an inserted operation overflows it.
     - The ``leg_ready`` flop is the only grant. An operation claims the slot that ``leg_ready`` leaves empty one cycle ahead, and the queue room rule counts it.
     - ``+test=tables`` (table operations under steady traffic and under held ``trig_ready``).
   * - V4
     - medium
     - A register operation on lane state leaves CP without a record and would return a credit it never took, so the FIFO can overflow.
     - Credits return only for terms of updates, not for register operations.
     - ``+test=tables`` (lane writes under held ``trig_ready``).
   * - V5
     - medium
     - The IN valid qualified by ``leg_ready`` after the capturing edge drops an update when ready falls and doubles one when it rises.
     - A second flop copies ``leg_ready`` at every edge and qualifies the captured valid.
     - ``+test=ready``, ``+test=workload``, ``+test=tables``.
   * - V6
     - medium
     - With a 2 um core margin the reduced revision reads 54.0% before any ECO buffer.
     - The base outline is fixed at RTL freeze so that the reduced revision and an ECO allowance stay within 54%.
     - Utilization script on both routed databases.
   * - V7
     - medium
     - A wire stage added to one lane only gives records of two updates the same tag and entry index, and the merge may swap them.
     - Any added wire stage goes into every lane alike, so that every lane has the same issue-to-FIFO latency.
     - ``+test=ready`` and ``+test=workload`` on the final pipeline.
   * - V8
     - low
     - A table operation that waits behind held ``trig_ready`` occupies the register port, so no status read can follow it.
     - Stated in the interface document. The host reads status before it issues a table operation while ``trig_ready`` is held.
     - ``+test=tables``.
   * - V9
     - low
     - The answer after a register port reset was stated as about three ``clk_csr`` cycles, but takes about six.
     - Corrected in the interface document.
     - ``+test=csr_reset``.
   * - V10
     - low
     - A valid, pointer or count flop behind a clock gate would miss the single clearing edge of a reset.
     - Clock gates only gate data registers. Valids, pointers, counts, credits and the tag run on the free clock.
     - ``+test=core_reset`` (traffic after the reset).

Window after a core reset
=========================

The fix of V1 was changed after the RTL freeze.
The core reset sweeps had shown that a CONTROL or STATUS write raised during a minimum-length reset could reach the agent after its flag had cleared, and then take effect.
The flag now stays set until an operation completes or the request level has stayed low for 256 ``clk`` cycles, which leaves the window stated in the interface document (Ordering of register operations).

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - low
     - A CONTROL or STATUS write that is the first operation after a core reset may be acknowledged without effect when its ``csr_req`` rises within 12 ``clk_csr`` cycles (240 ns) of ``rst_n`` rising. Without a run in that window, a flag that stays set too long passes every other test, because the host procedure after a core reset starts with a STATUS read, which completes an operation.
     - No RTL change. The bench applies one core reset for each ``clk_csr`` cycle of ``csr_req`` from 3 cycles before the release to 14 after it, and reads the register back. A reset is at its minimum length unless the request rises before its release. A request raised during the reset must have no effect, and one raised more than 240 ns after the release must take effect. In both runs the write had no effect with ``csr_req`` 9 to 189 ns after ``rst_n`` (offsets 0 to 9) and took effect from 209 ns (offset 10) on, so the RTL agrees with the interface in every cycle.
     - ``+test=reset_window +kind=control`` and ``+test=reset_window +kind=status`` (18 core resets each, offsets -3 to 14).

Clock tree review
=================

The changed clock plan, a tree of copied clock gates, taps, a trunk and macro branches, was reviewed by a read that had only the requirements and the specification.
The Fix column gives what was done, or the reason for none, with the trial runs ct1 and ct2 of the clock tree record.
Delays and slews below are recomputed from the kit's RVT libraries at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), its cell LEF and the platform's layer RC, with a double-width wire taken at half the resistance and 1.2 times the capacitance of a single one.
No flow was run for these figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The root buffer stands at the clock pin and every trunk buffer at the centre of the taps it drives, so the root net runs about 320 to 340 um of M5 and M6 to four BUFx16f that lie 120 to 200 um away. Its 75 to 79 fF give 82 to 86 ps of slew at the root output at SS, and the wire adds 46 to 59 ps of Elmore delay. The far trunk inputs then see about 130 to 150 ps at SS and 117 to 140 ps at TT, against 60 ps, and the root stage alone takes about 110 ps of the 150 ps trunk budget.
     - Done. The root buffer at the pin drives one net to the top trunk buffer, and every trunk net gets a BUFx16f repeater every 60 um of its straight run (``CLOCK_TRUNK_REACH``).
     - The slew measurement on the final layout at every pin of the tree, at SS, TT and FF in ``func`` and ``shift``, which fails ``make signoff`` where one is over. ``signoff run`` slew checks on both revisions.
   * - C2
     - high
     - A gate copy is an ICGx3 that drives its 24 SDFHx1 directly. With 10.8 fF of clock pins and 40 um of net (5.8 fF) its output slew is 84 ps at SS, 98 ps with 60 um, and its delay 68 to 74 ps instead of the 50 ps budgeted. The plan sets the 60 ps limit at TT, where the same gate reads 55 ps on 40 um and 71 ps on 80 um, and only at clock pins, while the requirements ask for a tree built to the limit at the slow corner and measured at every pin of the tree.
     - Gate copies are ICGx5 and each group spans at most 30 um (width plus height). The 60 ps limit stays sign-off's, at TT on register clock pins, because no mode SDC sets a clock-path limit; the stage report shows SS and FF against it (ct2, SS: 903 of 11,070 pins over 60 ps, worst 72 ps at a gate copy apart from two leaf nets of one tap).
     - As C1, with the worst gate output per corner and mode in the run record.
   * - C3
     - medium
     - The tree's budget does not add up at SS. With the repeats of C1 the trunk takes five or six stages of 45 to 50 ps (budget 150 ps), a BUFx12f tap and two levels about 155 ps (BUFx12f about 45 ps, levels of 52 to 69 ps, budget 100 ps) and the gate 60 to 68 ps, so the gated registers arrive near 480 ps, above the 400 ps limit. Where the 5% derate also falls on the clock paths, a path between taps that part near the root then loses about 24 ps on each side, and every port path about 24 ps, which no budget in the plan carries. With the 80 ps register window such a path can lose 80 + 48 + 27 = 155 ps of the 909 ps period.
     - The budget in the specification is kept as a limit, and the measured insertion is reported per stage (ct2 with the clock nets routed alone: mean 355 ps, latest 380 ps at SS). Port budgets are not reduced, because sign-off judges them with its own derate on the built tree, and that run decides.
     - The tree's report of insertion per tap at SS and FF. ``signoff run`` setup at SS with OCV and the port budgets on both revisions.
   * - C4
     - medium
     - The balance cannot be built as budgeted. An ungated tap must wait for the gate delay of the gated taps (60 to 68 ps) plus the trunk's wire differences, so its chain already exceeds the 60 ps allowed. A macro branch leaves the trunk at the input of its tap, so it must wait for the tap, its tree and the gate less the BUFx8 (40 to 45 ps at SS) and the 25 ps advance, about 150 ps or five BUFx2, and 85 ps even with the plan's own 100 and 50 ps. A BUFx2 adds 30 to 44 ps at SS, so chains of whole BUFx2 cannot put every tap within 20 ps of the others. A tap 16 ps early either stays so or ends about 17 ps late.
     - Each macro's BUFx8 is fed one cell above the nearest register that drives its inputs, so it needs no chain. Chains stay whole BUFx2 cells, and taps came within 22 ps (ct1) and 19 ps (ct2) at SS, so the 20 ps window is met within one cell's half step.
     - The tree's report of the spread between taps and of every macro's advance at SS and FF. ``signoff run`` port-register skew.
   * - C5
     - high
     - The Clocks section gates the output data register by its load, so ``trig_ready`` ends on the enables of at least five gate copies (104 flops in groups of 24), not on the enable mux that Port budgets inside the block and Merge and credits describe. A copy is clocked 60 to 68 ps ahead of its registers, which may sit 30 ps ahead of the mean, and an ICGx3 enable needs 54 to 71 ps of setup at SS against 6 to 27 ps for an SDFHx1 D input. The path then has 517 - 98 - 71 = 348 ps instead of about 490 ps, and it ends 68 to 98 ps ahead of the mean, outside the 30 ps rule for port registers.
     - No RTL change. The output register's gate stays, since the routed block meets the budgets that this case threatened: on run6 the port budgets pass at every corner with no negative slack, and the port registers lie within 18.4 ps of the mean arrival at SS (sign-off's port skew, limit 45.45 ps; 19.3 ps on the reduced revision).
     - ``signoff run`` port budgets and port-register skew at SS on ``trig_ready``. ``+test=ready``.
   * - C6
     - medium
     - A gate's enable is captured at the gate's own clock pin, 60 to 68 ps before the registers it clocks, with 54 to 71 ps of setup at SS, so an enable path has about 112 ps less than a D input beside it (909 - 27 - 68 - 71 = 743 ps against 909 - 27 - 27 = 855 ps). The lane input registers are gated by their lane's valid out of the crossbar, so that enable crosses the block with the crossbar's data, the one path that the requirements name as spanning the block, and fans out to about three copies a lane.
     - No RTL change. Sign-off times the clock-gating setup of every copy, and run6 has no negative setup slack in ``func`` at SS (worst +5.4 ps over all paths, gating checks included; +2.4 ps on the reduced revision).
     - ``signoff run`` setup at SS with the clock-gating checks of all copies. ``+test=workload`` and ``+test=collisions``.
   * - C7
     - medium
     - Chains are stitched by location after global placement, before the gate groups and taps exist, and gated and ungated registers sit in separate taps, so a chain changes tap on many links. At the 80 ps that the plan allows between registers, a link from an early to a late tap needs at FF 8 ps of SI hold + 8 ps + 44 ps of skew + about 10 ps of derate, 70 ps, against 44 to 48 ps from clock to QN. At SS it needs 14 + 8 + 80 + 19 = 121 ps against 89 to 98 ps. Each such link takes two HB1xp67 (0.117 um2), so about 310 of them use the 36 um2 left in the base. The write copies (CH to WR, and the sum and position registers to their write registers) have the same case when they fall under different taps.
     - Done. After the tree is built and balanced, post_cts.tcl stitches the chains again in their slices, one branch (gate copy or leaf buffer) at a time, so a chain changes branch only to a nearby one. Keeping a result register and its write copy under one tap is not done.
     - ``signoff run`` hold in ``shift`` and ``func`` at SS and FF, with the hold cells on SI pins counted in the run record. The scan shift simulation through every chain on the routed netlist.
   * - C8
     - high
     - The plan gives no area for the changed tree. The first routed pass left 36 um2 to 49% (48.92% of 45,450 um2) and about 0.1 point for the ECO. The 539 added ICGx3 take 157 um2 (0.2916 um2 each in the kit's LEF), 0.35 points, before the taps, trunk buffers and delay cells. On that outline the base then reads 49.27% and the reduced revision 22,391 / 41,236 um2 = 54.30%, so both targets fail.
     - None in the RTL. The outline was derived again from run5's cell area (FP_CELL_GROWTH 9%), and on run6 the copies are counted in the routed utilization: 48.74% on the base and 53.90% on the reduced revision (``scripts/check_layout.py``, targets 49% and 54%, each within one point).
     - The utilization script on both routed databases. ``+test=workload`` for the activity and power with the remaining gates.
   * - C9
     - medium
     - The macros' 25 ps advance is counted from the latest tap's mean, not from the registers that drive them. Under the 80 ps window a register that drives a macro can be 40 ps ahead of the mean, so at SS the macro is clocked 15 ps after it. At FF the advance and the window shrink with the cells (a BUFx2 runs at 0.57 of its SS delay) while the macro's hold stays 55 ps, because its only view is typical. An index macro input driven from a register 22 ps ahead of the mean then needs 55 + 8 + 8 + about 10 ps of derate, 81 ps, against 44 to 48 ps from clock to QN, so two HB1xp67 on each of the 1,734 inputs, about 200 um2.
     - Done in part. Each macro hangs one cell above the nearest register that drives its inputs, so it shares that register's tree at every corner. It is not balanced at FF against all of its input registers. On run6's routed database (``runs/tap-spread.rst``) 19 of 21 macros are clocked after the mean of their input registers at SS, the price macros by up to 26.2 ps, so the planned lead of one cell is not there after the routed repair. Run7 reads the same: 18 of 21 after, the price macro ``u_front/g_price[1]`` by 31.3 ps. Sign-off's hold at the macro inputs passes with hold buffers.
     - ``signoff run`` hold at SS and FF on the macro inputs, with the hold cells on macro inputs counted in the run record.
   * - C10
     - medium
     - The balance is measured on clock nets routed alone, with the platform's RC per micron and no neighbours. The final route puts data nets beside the tap trees and gate nets at minimum spacing, densely in the lanes and the merge and sparsely in the strip. About 2 fF of coupling on a 40 um gate net adds 4 ps at SS to that gate alone, and three such levels in a dense region make about 10 ps, half the 20 ps window between taps, that the balance never saw. The reduced revision cannot repeat the method at all, because its ECO works on the routed database, where no clock net can be routed alone, and it reroutes the nets of every moved cell.
     - Open. No balance step runs on extracted parasitics. ``scripts/report_tap_spread.tcl`` measured run6 (``runs/tap-spread.rst``): the tap means spread over 41.7 ps at SS and 22.9 ps at FF on the routed base, against 22.6 ps at SS in the tree stage and the specification's 20 ps window, and the registers over 65.2 ps at SS, inside the 80 ps budget. Every tap came earlier than the estimate, the large gate taps by about 41 ps and the small taps by about 28 ps, so the error has the opposite sign to the one this case predicted. The reduced revision keeps the base's tap means within 2 ps. Sign-off's port skew and hold pass on both revisions. Run7 measured 47.3 ps between tap means at SS and 22.5 ps at FF, with the registers over 54.9 ps at SS, and its port skew (24.9 ps) and hold pass too.
     - ``signoff run`` port-register skew at SS and FF on both revisions. The spread between taps from the extracted parasitics in the run record of each revision.
   * - C11
     - medium
     - The netlist holds 617 gates where the RTL holds 78 ``sbt_clock_gate`` instances, and each copy takes its clock from a different tap's tree. An equivalence that pairs gates and registers by name or structure finds 539 gates, with their enable latches, that have no counterpart, and registers clocked by nets that the RTL lacks. An ECO that cut a gate's group again would add a gate, which is neither sizing nor buffering.
     - None needed. Sign-off proves the copies as enables: ``signoff run --only equiv`` on ct2's database with its 720 gates passed 6 of 6 items. The ECO adds no gate.
     - ``signoff run`` equivalence on the netlists of both revisions.

The read also checked these and found them within budget:

- the register port clock, since ``csr_*`` keep 9,973 ps inside the block in ``func`` and 4.97 ns in ``shift``, and the crossings are bounded with the clock latency ignored, so the new ``clk`` tree changes neither
- setup in ``shift``, where every path has more than 9 ns at 10 ns
- the clock network's power, since the copies add about 1 mW at 1.1 GHz (539 clock pins of 2.06 fF at 0.63 V, 0.5 mW, and about 1 fJ a cycle in each disabled gate, 0.6 mW), and the trunk and delay cells much less, within the 30 mW logic estimate of the IR budget
- an insertion near 480 ps against the 909 ps period, because no path uses the falling edge, so the insertion costs only through the derate (C3)
- the reduced revision's clock entry, root and macro branches, since the south pins stay in place and no macro lies in or against the strip

Release 1.1 review
==================

Release 1.1 changes the physical design only: the supply grid beside the M7 bands, spare cells, clock slew repair in the tree stage, a 6 ps hold goal for the top, a tap balance after the last route, a routed repair that keeps unchanged wires and views that stand alone.
One read of the release plan against release 1.0's scripts found S1 to S5, and the plan carried each fix from the start.
The changed specification was then reviewed by a read that had only the requirements, the specification and the record of the stage runs, and that found R1 to R14.
No run of release 1.1 has gone past global route, so every "open" below waits for the first full run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Spare flops are on no scan chain and fail ``scripts/check_floorplan.py`` and ``scripts/scan_trace.py``. A ``dont_touch`` spare flop stops the tree builder (ODB-0370).
     - Both checks exclude the ``spare_`` prefix, which ``scripts/check_spares.py`` covers instead. The flops are protected only at the end of the tree stage.
     - CI's floorplan and spare checks on the placed database; t2's tree stage (FLW-0990, no stop).
   * - S2
     - high
     - 2% of spares would leave about 100 um2 of the reduced revision's room under 55% for hold and balance cells.
     - A joint area budget in the specification (Room for late cells): 63.4 um2 of spares, 7.3 um2 of hold cells and 11.0 um2 of cells of the post-route balance (8.0 um2 before b2 measured it).
     - Open: ``make strip_check`` on the first full run.
   * - S3
     - medium
     - Numeric arrivals in the views' SDCs hold at one corner, and the views' SDC rule ignores the source database.
     - Literal reference pins, resolved on the views' own database with the three corners loaded, and the rule depends on the source stamp.
     - ``check_views.py`` items ``sdc commands`` and ``reference pins``; ``make view_faults`` (13 faults), on the base of the rebuild of release 1.0.
   * - S4
     - high
     - The router moves clock wires whatever their type, so clock wires kept through the routed repair cannot be counted on, and the routed repair also fixed clock-driver slew.
     - Clock slew repair in the tree stage; a tap balance after the last route, measured by ``make tap_spread``.
     - Tree stage of t1 and t2; the balance is open.
   * - S5
     - medium
     - A release run compared with release 1.0's ``runs/signoff.csv`` fails ``record``.
     - A recording run before the release run.
     - Open.
   * - R1
     - high
     - The ``clk_csr`` port's own net ends the tree stage at 79.9 ps at SS on ``clkbuf_0_clk_csr/A`` (t2) and has no cell to resize, while the routed repair no longer repairs clock drivers.
     - A root buffer beside the ``clk_csr`` pin with repeaters, as ``clk`` has.
     - Sign-off timing on t2's routed base: clock-pin slew 43.5 ps at TT (limit 60), ``clk_csr`` port registers 3.4 ps from their mean; no repeater was added. The full run (t3) is open.
   * - R2
     - high
     - A net whose slew the route raises by 1.32 (``clknet_1_0__leaf_clknet_tap_15`` on w10) can leave the tree stage under 55 ps and read about 72 ps at SS routed, with no routed clock-slew step left.
     - ``make check_clock_slew`` in ``make signoff`` measures every clock-tree pin where a mode SDC sets a limit. A resize-only routed pass is to be decided on the first routed figures.
     - Sign-off timing on t2 and on b1 (after the post-route balance): 43.5 ps at TT, 0 of 11,397 clock pins over 60 ps. The full run is open.
   * - R3
     - high
     - A tap balance after the routed hold repair delays capture taps and can take up to 32 ps at SS of the hold that the repair left.
     - The balance repairs setup and hold after itself (5 and 13 ps), as the specification's Clocks section now states.
     - b1 (hold margin 9 ps): sign-off hold +8.49 ps at FF after the balance. The full run at 13 ps is open.
   * - R4
     - high
     - The specification reads the utilization limit as 54% +/- 1 in one place and "within 54%" in another, and takes the macro area as 11,964 um2 in one formula and 11,986 um2 in the outline table. Under a +/- 0.5 window the reduced revision's room would be 90 um2.
     - The limits give 54% +/- 1 (``make strip_check`` uses a tolerance of 1) and ``check_layout.py`` measures the macros from the database. The specification now reads 54% +/- 1 in both places and holds one macro area, 11,964 um2.
     - ``make strip_check`` on the full run.
   * - R5
     - medium
     - A spare flop on a gate copy's leaf, used later as a valid bit, misses the clearing edge of a reset whenever the gate is closed.
     - The specification tells a change to move such a flop's clock to a buffer's leaf. A trial restricted to buffer leaves put the farthest spare 81.1 um from its leaf, against 60.8 um with gate leaves allowed, so it was not taken.
     - ``check_spares.py`` item ``clocks`` names every spare flop under a clock gate (46 of 79 on t2's routed base).
   * - R6
     - medium
     - The reduced revision's ECO moves ``clk_csr`` leaf buffers and port registers after the only clock slew repair.
     - A resize-only clock slew pass on nets with moved pins before the ECO's route.
     - Open.
   * - R7
     - medium
     - The widened margins drop the 56 VSS shapes that 1.0's grid put beside four bands, so those macros' VSS current has fewer stacks.
     - Release 1.0 took the same stacks out after routing and signed off at 1.58% on VSS. A per-macro stack count in ``post_pdn.tcl`` is to be added if the IR drop rises.
     - Sign-off on t4's base: VSS 1.58% (11.1 mV), VDD 0.95% (6.68 mV), against release 1.0's 1.58% on VSS. The reduced outline is open.
   * - R8
     - medium
     - The specification does not describe the views' literal reference pins, and a pin of the base could be renamed in the reduced revision.
     - Each revision's SDC is made from its own database, and ``reference pins`` requires every pin in that revision's netlist.
     - ``check_views.py`` on both revisions' views; the reduced revision's views are open.
   * - R9
     - medium
     - Spares inserted after global placement would escape checks that stop before them.
     - CI runs the flow through detailed placement, with the spares, and ``make check_spares_placed``; ``make spare_faults`` plants six faults.
     - CI; ``make spare_faults``.
   * - R10
     - low
     - Spare gates are only ``dont_touch`` until the tree stage ends, so the tree's legalizations can push a group apart.
     - None yet: ``check_spares.py`` limits every cell to 4 um of its slot.
     - ``make check_spares`` on t4's routed base: every spare within 4 um of its slot, the farthest 2.38 um. The reduced revision is open.
   * - R11
     - low
     - Read alone, the grid rule keeps a row of points inside the ceded strip.
     - ``flow/spares.tcl`` stops the grid 4 um below the reduced revision's core edge.
     - ``check_spares.py`` item ``strip``.
   * - R12
     - low
     - Spare flops break the plan's rules for gate groups (24 within 30 um), taps (96 pins) and the list of flops off the chains.
     - Stated as exceptions in the specification (Spare cells, Insertion and protection).
     - The specification.
   * - R13
     - low
     - Figures disagree: 2,108 hold buffers in the specification's budget against 661 inserted by w10's global-route hold repair, and 87 taps and 388 delay cells against 88 and 500 for spare flops left on ``clk``, which were two different trials.
     - The hold share now counts the cells named ``hold`` in w10's databases: none after the tree stage, 3,315 after global route (whose RSZ-0032 line reads 661), 3,372 at the end. The tap and delay counts of the spare trials are left as recorded.
     - w10's databases, counted by instance name.
   * - R14
     - low
     - The tree stage's tap balance ends 23.9 ps (t1) and 24.7 ps (t2) apart, outside its 20 ps window, because its later rounds add no cell.
     - Left in the tree stage; the window binds on the routed database, where the post-route balance meets it.
     - ``make tap_spread`` on t4's base with sign-off's parasitics: 13.8 ps at SS, 18.5 ps at FF.

Post-route balance review
=========================

The specification's post-route clock balance, the spare flops' exceptions to the tree plan and the utilization windows were reviewed by a read that had only the requirements and the changed specification, and that found P1 to P12.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The balance repairs hold at 9 ps and then routes the changed nets, and release 1.0 read sign-off 5.45 ps under its flow, so an endpoint the balance touched can end near 3.5 ps, under the 6 ps kept for the top.
     - The balance repairs hold at 13 ps, as the routed repair does. On t2 the gap lies in the route after the repair (13.0 to 8.5 ps at FF), and sign-off then read 8.50 ps, equal to the flow.
     - b1 at 9 ps: 9.0 ps after the repair, 5.7 ps after the route. t4 at 13 ps: 13.0 ps after the repair, 6.4 ps after the route, and sign-off read 3.81 ps at seven input ports (Q-review below, port hold stage). Internal endpoints held 8.65 ps at SS and 10.04 ps at TT in sign-off.
   * - P2
     - high
     - A ``BUFx2`` behind a tap drives the tap's whole load, up to 96 clock pins, and its slew at SS can pass the limit.
     - None needed on this tree: each tap drives one or two buffers of its first tree level.
     - b1: 38 delay cells behind taps, one or two loads each, worst output slew 19.2 ps at SS.
   * - P3
     - high
     - Nothing after the balance's route acts on timing, so the route's error on the changed clock nets can take setup or hold under the margin unseen.
     - The stage reports setup, hold and slew at SS and FF on its routed extraction, and ``make tap_spread`` measures the window and the SRAM advance on sign-off's parasitics; sign-off's slack and the hold goal judge the result. No swap after the route yet.
     - b1: setup +4.7 ps at SS after the route. t4: setup +6.70 ps at SS in sign-off, but hold +3.81 ps at FF at input ports; the port hold stage after the balance's route (``flow/port_hold.tcl``) mends those. Its full run is open.
   * - P4
     - medium
     - The floors are design-wide, so a change can take many endpoints from 12 ps down to just over 3 ps, which the repair must then restore, with cells that the area budget does not count.
     - None yet. The stage reports its cells and area: 79 cells (6.87 um2) on b1 and 130 (10.59 um2) on b2 with the hold margin at 13 ps, so the share is now 11.0 um2.
     - t3: 191 cells (13.92 um2), over the share; t4: 119 cells (9.56 um2), inside it; r3: 233 cells (18.65 um2), over it. Open: no cap on the stage's area.
   * - P5
     - medium
     - A scan hop between taps that the balance delays differently loses hold in ``shift`` only.
     - The stage loads the functional SDC with ``scan_en`` and ``test_mode`` free, as the routed repair does, so shift paths are timed and repaired with the functional ones.
     - Sign-off on t4's base: hold in ``shift`` equals ``func`` at every corner (+8.65, +10.04, +3.81 ps), the FF figure at the same input ports.
   * - P6
     - medium
     - The reduced revision's ECO can make one tap later than all others, and the balance then delays every other tap, beyond the 22 cells of its share.
     - The pull-in step takes a tree-stage delay cell out of the latest tap where timing allows.
     - s1: the reduced revision's input spread was 43.8 ps, as the base's, and its balance added 89 cells (7.68 um2). Open: the reduced revision of t3.
   * - P7
     - medium
     - The advance is a mean over the input registers at SS, so one early register tap can sit ahead of its SRAM at FF, where hold at the SRAM inputs is tightest.
     - None in the stage. Sign-off times hold at every SRAM input at FF.
     - t2: worst FF hold +8.50 ps at an SRAM input (``u_sums`` ``din0[3]``). t4 (``make macro_hold`` on sign-off's parasitics): 14.9 ps at FF at worst, at ``u_fanout/g_bank[2].g_half[1]``, an SRAM 15.1 ps behind its input registers at SS.
   * - P8
     - medium
     - The window is aimed at SS; wire delay scales less from SS to FF than a cell does, so a tap inside the window at SS can fall outside it at FF.
     - None in the stage; it measures both corners.
     - b1: 22.4 ps at SS, 19.8 ps at FF. t4 on sign-off's parasitics: 13.8 ps at SS, 18.5 ps at FF.
   * - P9
     - medium
     - New cells in a routed database can push routed neighbours, clock sinks among them.
     - Every cell that the balance did not add or resize is locked during legalization, fillers go before and come back after the route, and the reduced revision's moved-cell share is measured on its final database.
     - ``make strip_check`` (moves) on t3: open.
   * - P10
     - low
     - Faster flavours from the balance and its repair can take the SLVT share over 35% after the threshold swap.
     - ``make check_layout`` measures the share on the final database.
     - t4: 23.7% SLVT on the final database (``make check_layout``). The reduced revision is open.
   * - P11
     - low
     - The balance moves an SRAM clock buffer's feed to another net of the tree, which the reduced revision's ECO (sizing and buffering only) does not allow.
     - The reduced revision runs the balance with ``BALANCE_MACRO_MOVES=0``.
     - s1 ran before the fix and moved 18 feeds; t3's reduced revision: open.
   * - P12
     - low
     - A spare flop used later as a state bit keeps its prefix, so the scan checks skip a functional flop off every chain.
     - A change renames each spare it uses without the prefix (the specification, Insertion and protection), so the scan checks count a used flop as a functional one and fail it off every chain until it is stitched or listed; ``check_spares.py`` finds the group short of it.
     - The specification only: no planted used spare has been run through the scan checks.

Port hold review
================

The port hold stage, which measures hold from the input ports with the fast corner alone after the clock balance's route and mends it with delay cells, was reviewed by a read that had only the requirements and the changed specification, and that found Q1 to Q10.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - high
     - A register input that ``trig_ready`` reaches through logic that internal paths share (``trig_valid``, the FIFO read pointers) gets its cell at the D pin, which delays the internal paths too, and the stage, with only FF loaded, never times setup at SS.
     - None in the stage yet. The route step after it reports setup at both corners, and sign-off's slack judges it.
     - On t4's database the stage put one cell at ``u_merge/trig_valid`` D (9.9 to 21.4 ps at FF). r3 and r5 put no cell on the base, r5 one on the reduced revision at ``u_front/in_data_q[17]`` SI (a scan input, which no internal path shares) and r6 none, so no full run has yet shown the case. Open.
   * - Q2
     - high
     - The flow's two-corner pick of the reference register can differ from sign-off's at SS as well, which moves setup and hold from the ports at SS by the same offset.
     - None yet. A reference chosen once per corner and written literally into the SDC that the flow and sign-off read would remove the mismatch at its cause.
     - t4: setup at SS read +6.7 ps in the flow and +6.70 ps in sign-off, hold at SS +8.65 ps in sign-off. Open.
   * - Q3
     - medium
     - The specification still called the balance's route the revision's last, so a step that read the balance's database would miss the stage's cells.
     - The Clocks section now lists the stages after the threshold swap, and sign-off, the views, ``make tap_spread``, ``make macro_hold`` and the reduced revision's cut all read the final database.
     - The specification (Clocks); ``eco/strip.mk`` cuts from the base's ``6_final.odb``.
   * - Q4
     - medium
     - The stage has no acceptance rule: a port deeper than two cells can lift stays short, and the failure appears only in sign-off.
     - An acceptance rule in ``flow/port_hold.mk``: after the route the stage's last session measures the ports again at FF alone, and the stage fails if the worst reads under the 6 ps goal, before sign-off runs.
     - ``make port_hold_faults`` in CI: a stage log with the routed ports at 4.2 ps fails, one at 6.0 ps passes, one without its cell line fails. On full runs the rule read the routed ports and passed: +10.4 ps at FF on the base (r3, r5), +13.9 ps on the reduced revision (r5, r6).
   * - Q5
     - medium
     - With fillers in place there is no free site beside the west input registers, and a net whose old wire still reaches the D pin would short to the new cell's output.
     - The stage takes the fillers out before legalizing and the route step puts them back; every net whose pins changed, the port's old net among them, loses its wires before the route.
     - t4's database: 39 nets unrouted and 78 routed by the stage (``5_8_port_hold.log``).
   * - Q6
     - medium
     - The views' SDC resolves its literal reference pins in its own session, so it can name another register than sign-off's at FF.
     - ``check_views.py`` item ``reference arrival`` (commit ``ddd37a6``): each literal reference pin's deviation from the mean arrival, read one corner a session on the views' own database and parasitics (``flow/views/arrivals.py``), must stay within 0.5 ps of the best register's at every corner; it prints each pin's offset from sign-off's own pick. View fault ``reference_pin_far`` plants a register far from the mean.
     - r5's base views: the four reference pins lie within 0.11 ps of the register nearest the mean at every corner; r6's reduced revision views: within 0.26 ps. ``make view_faults`` caught ``reference_pin_far`` on both.
   * - Q7
     - medium
     - A chain's first flop on a delayed tap has the same deficit from its ``scan_in`` port in ``shift``.
     - The stage loads the functional SDC with ``scan_en`` free, which constrains the scan inputs with their budget.
     - t4 sign-off: hold in ``shift`` equals ``func`` at every corner; the stage took ``g_lane[3]`` ``ac_bank_fair[9]`` SI from 9.6 to 45.2 ps.
   * - Q8
     - medium
     - Output budgets count from the same reference, and the stage measures inputs only.
     - None in the stage. Sign-off times hold at every output.
     - t4 sign-off: no output among the worst hold paths at any corner. r5's base sign-off (``timing/func/CORNER/sta.tsv``): the worst output hold is +41.5 ps at FF (``trig_data[70]``), +62.6 ps at TT and +94.5 ps at SS over 187 outputs; r6's reduced revision +41.9 ps at FF.
   * - Q9
     - medium
     - The balance's 13 ps margin is no longer derived: t4's balance route took an endpoint from 13.0 to 6.4 ps, leaving 0.4 ps over the goal for internal paths too.
     - None yet. Internal endpoints read 8.65 ps at SS and 10.04 ps at TT in t4's sign-off, and their FF figure was set by input ports.
     - r5's base sign-off: the worst internal hold (register to register) is +10.5 ps at FF (``g_lane[1].u_lane/cp_bank_bands[28]`` SI), +18.1 ps at TT and +28.9 ps at SS; r6's reduced revision +12.9 ps at FF. The margin is still not derived. Open.
   * - Q10
     - low
     - The hold share of 100 ``BUFx2`` (7.3 um2) counted the routed repair and a few port inputs; the base's 39 port cells and the reduced revision's own run come on top.
     - The area budget (specification, Room for late cells) gives the port hold cells a share of their own, 80 ``BUFx2`` (5.8 um2), twice t4's 39 since the first pass now aims at 13 ps.
     - The budget table. On full runs of the two-pass stage the share took no cell on the base (r3, r5), one cell (0.07 um2) on r5's reduced revision and none on r6's.

Review of the port hold's first pass
====================================

To save one detailed route a revision (25 to 45 minutes on 8 threads), the port hold stage now runs a first pass inside the clock balance stage, before that stage's route, and its second pass after the route adds cells and routes only where a port still reads under 10 ps.
A read that had only the requirements, the changed specification and the change itself found M1 to M10.
It ran ``make port_hold_faults`` and the figures check on one planted log (M6); the rest is from reading the code.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The first pass estimated the balance's unrouted nets only after ``eco_load`` had read the SDC, so ``at_mean_arrival`` picked its reference register with the balance's changed clock nets on stale or no parasitics, the kind of pick that separated 6.4 from 3.8 ps on t4.
     - ``eco_load`` takes an option that estimates every net without wires between ``read_spef`` and the SDC, and the first pass uses it.
     - The order in ``flow/eco_repair.tcl``. The pick itself on a full run: open (t6).
   * - M2
     - medium
     - The first pass's 3 ps over the second pass's margin is smaller than the 6.6 ps by which t4's balance route moved FF hold, so the second pass may route anyway and the saving may not come.
     - None in the margins: the saving is stated as expected until a run shows it, and the second pass keeps the result correct either way.
     - r3 (the first full run of the two-pass stage): first pass ``repaired`` +13.7 ps with no cell, second pass ``input`` +10.4 ps at FF with no cell, and no second route ran. Sign-off read hold +10.4 ps at FF over all endpoints.
   * - M3
     - medium
     - Each pass put up to two cells in front of one input, so four could stack, and the first pass's cells come after the balance's setup guard.
     - ``port_hold_cells_before`` counts the ``port_hold`` cells already in front of a pin, and ``PORT_HOLD_CELLS=3`` caps both passes together. Setup at SS after the route is reported by the route step and judged by sign-off, with no floor of its own in the stage.
     - A session on a placed database: the count read 0, 1 and 2 as two cells were put in front of ``u_front/in_data_q[33]``. The setup floor stays open.
   * - M4
     - medium
     - The balance hashed the whole of ``flow/port_hold.mk``, so an edit of the goal or of the CI target reran the balance and its route.
     - The balance hashes ``flow/port_hold.tcl`` and the first pass's settings only.
     - ``flow/clock_post_balance.mk``. The reduced revision's stages follow file times, and it is cut afresh in every run.
   * - M5
     - low
     - When the first pass adds cells, its global route recomputes the guides of every net without wires, the balance's among them.
     - None needed: both calls use the same ``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion`` on the same database, so the balance's nets get guides on the same settings.
     - A guide comparison on r5's reduced revision, whose first pass added one cell (probe script, not committed): of the balance's 48 nets without wires, 47 have the same guides in the first pass's database as in the balance's, and one (``g_lane[3].u_lane/_0906_``, at x 277 um, far from the new cell at x 39 um) has its M3 guide one gcell column over; the first pass's two new nets come on top. The route that followed had 0 violations and sign-off passed.
   * - M6
     - low
     - The figures check passes a log with no cells added while ports read under the margin.
     - None: with the cap of M3 a pin can stay under 10 ps with no cell added, legitimately. The acceptance rule is the routed figure against the 6 ps goal, and each pin's line gives its cells from each pass.
     - ``make port_hold_faults``: a routed figure of 4.2 ps fails.
   * - M7
     - low
     - The balance's route fell back to the balance's own database whenever the first pass's was missing, even after the first pass had logged cells.
     - The route's input follows the first pass's logged cell count, and the stage fails when cells were added and their database is missing.
     - ``flow/clock_post_balance.mk``.
   * - M8
     - low
     - The hold share of the area budget was spent by the routed repair's raise and the port cells together.
     - A port hold share of its own (80 ``BUFx2``, 5.8 um2) in the specification's budget.
     - The budget table; its use as in Q10 (r3, r5, r6).
   * - M9
     - low
     - Wording: the stage's header called the copied result unrouted, the first pass logged "to route 0", ``eco/strip.mk`` still put the cells after the last route, and both passes wrote one congestion report.
     - The wording is corrected and each pass names its congestion report after its output database.
     - ``flow/port_hold.tcl``, ``eco/strip.mk``.
   * - M10
     - low
     - ``CHECK_CORES`` went unchecked to ``signoff -j``, and no log gave the thread counts.
     - ``scripts/signoff.sh`` stops unless both counts are integers from 1 to the machine's CPU count, before the flow starts, and prints them.
     - ``CHECK_CORES=0``, ``NUM_CORES=x`` and ``NUM_CORES=99`` each stopped the script at once.


Review of the register agent repair
===================================

Two faults of the register agent were repaired after release 1.0: a write to an unmapped address whose bits [2:0] were 1 or 2 acted on CONTROL or STATUS, and a CONTROL or STATUS write held through a core reset inside a register port reset took effect once the port reset ended, because the port reset held the request level low while the agent's idle count ran out.
The first repair (commit ``f0bd059``) decoded the whole address and restarted the idle count on the ``csr_req`` pin, seen through a new flop without reset in the register port domain.
A read that had only the requirements, the changed specification and interface and the RTL hunted faults in it and confirmed each case in Verilator with tests of its own, and the bench runs written for the two faults found A1 again and A4.
A1 and A2 led to the flag as it now stands (commit ``cd8ce59``): it clears at the first idle cycle with the request level low and the pin seen low, once an operation has completed since the reset or 256 ``clk`` cycles have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - A CONTROL write of 1 held through a minimum core reset, captured and acknowledged without effect, then a register port reset 28 to 46 ns after ``rst_n`` rose (10 of 51 offsets from 0 to 100 ns). The port reset dropped the request level, the completion cleared the flag, and after its reset the port passed the still held write on again, with effect. A second form, the write already in DONE through the core reset and a port reset 2 to 12 ns after it, broke at 6 of 21 offsets. Both forms break on release 1.0's RTL as well.
     - A completion no longer clears the flag by itself: the pin must also be seen low, so the flag holds until the host has dropped the request.
     - ``+test=late_port_reset`` with ``+kind=control`` and ``+kind=status`` (a port reset in each quarter ``clk_csr`` cycle for 12 cycles after ``rst_n`` rises, the write issued before or after the core reset): 5 of 98 trials failed on ``7f31ef1`` and on ``f0bd059``, none on ``cd8ce59``. The review's own sweeps on ``cd8ce59``: 0 of 51 and 0 of 21.
   * - A2
     - medium
     - With ``f0bd059``, a read acknowledged before a core reset and held 215 ns or more after it kept the idle count at zero, so a CONTROL write raised 261 to 1,061 ns after ``rst_n`` rose had no effect (5 of 7 holds), outside the 240 ns window.
     - The 256 cycles count from the reset, not from the last cycle with the pin high. After them, the first cycle with the pin seen low clears the flag.
     - ``+test=held_acknowledge`` with ``+kind=control`` and ``+kind=status`` (holds of 0 to 50 ``clk_csr`` cycles): fails on ``f0bd059`` at holds of 10 cycles and more, passes on ``7f31ef1`` and ``cd8ce59``.
   * - A3
     - low
     - The interface and the specification said a request after a register port reset is registered from the first cycle after the reset ends and answered about six ``clk_csr`` cycles later. Measured from ``rst_csr_n`` rising, the pin is first registered at the fifth edge and ``csr_ack`` rises at the tenth.
     - Both documents count from ``rst_csr_n`` rising.
     - The review's trace of A1.
   * - A4
     - low
     - The interface and the specification said control and status operations are never repeated. A register port reset before the host sees ``csr_ack`` makes the port pass the held request on again, so the operation is performed twice with the same data.
     - Both documents say that a core reset never repeats them and that a port reset can, with the same data.
     - ``+test=late_port_reset`` traces; no RTL change.
