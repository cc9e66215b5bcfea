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
