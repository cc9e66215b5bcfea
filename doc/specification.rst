=======================================
sbt_engine: spread and basket triggers
=======================================

The engine turns leg price updates into trigger records for spread and basket trades.
An update enters on the west edge, forms a clamped price change against the leg's stored price and fans out to every basket that holds the leg.
Four multiply-accumulate lanes update each basket's spread and fair value, compare the deviation with the basket's bands and write a record when the position changes.
Records leave on the east edge in the order of their updates.
Tables and status are reached over an asynchronous register port on the north edge.

We build the block flat in ASAP7 and deliver two revisions from one routed database.
The base revision is ``sbt_engine``.
The reduced revision ``sbt_engine_strip`` cedes the northern 9% of the outline's height by an ECO on the closed base database.
What the host sees at the ports and registers is specified in *sbt_engine: ports, formats and register map*, and this document does not repeat it.

Targets
=======

=========================  ==========================================================
Item                       Target
=========================  ==========================================================
``clk``                    909 ps (1.1 GHz) at SS, 0.63 V, 100 C, 5% OCV
``clk_csr``                20 ns to 100 ns, timed at 20 ns, asynchronous to ``clk``
Modes                      ``func``, and ``shift`` with both clocks at 10 ns
Uncertainty                27 ps setup, 8 ps hold, hold met at SS and FF
Leg port budget            410 ps outside the block, each direction
Trigger port budget        365 ps outside the block, each direction
Register port budget       10 ns outside the block, each direction
Throughput                 4.4 terms/ns (``FIGURE terms_per_ns``, workload run)
Latency                    at most 14 cycles (``FIGURE latency_cycles``)
SLVT share                 at most 35% of cells
Utilization                49% routed at RTL freeze, 54% after the strip and its ECO
Static IR drop             at most 3% on VDD and on VSS
Routing                    signals on M1 to M7, a third of M7 reserved, power on M8 and M9
Hold for the top           at least 6 ps at SS, TT and FF, ``func`` and ``shift``, both revisions
=========================  ==========================================================

Timing margins
--------------

Hold inside a top, timed flat with the block's netlist and parasitics, reads about 4 to 6 ps worse than the block alone on this kit, since the top's own clock and wires reach the block's pins.
The block therefore keeps 6 ps of hold slack at every corner and in both modes as the top's allowance, a goal on ``hold_slack_ns`` (at least 0.006) in each revision's sign-off configuration beside the locked limits.
The flow repairs hold above that allowance, since each later route moves hold by a few picoseconds: the routed repair and the clock balance at 13 ps, the port hold stage with the fast corner alone at 13 ps before the balance's route and at 10 ps after it (it fails if its routed ports read under 6 ps), and the reduced revision's hold swap at 5 ps before its own balance and port hold stage.

Setup keeps no negative slack at any corner. The threshold swap takes cells one flavour faster until setup at SS reaches 10 ps where it can (t4: +10.1 ps at SS after the swap), and the clock balance then keeps setup at SS at no less than the lesser of its starting value and 5 ps. So the margin that the swap leaves is spent partly by the balance: sign-off read +6.70 ps at SS on t4 and +7.1 ps at SS on t5, at TT and FF over 150 ps.

Data path
=========

Cycle *c* is the work done between edge *c* and edge *c* + 1, and an update is accepted at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - The input register at the west pins takes ``leg_valid`` and ``leg_data`` at every edge, without an enable.
       A second flop copies ``leg_ready`` at every edge and qualifies the captured valid, so no logic stands between the pins and the flops.
       The price and pointer read addresses are formed here, after the insertion mux, and the macros are read at edge 1.
       The leg compares for forwarding and the shifted price tops for the clamp are prepared here too.
   * - 1
     - PR, CH
     - The price word and the pointer word arrive from the macros.
       A registered one-hot select picks the stored price from the eight macro half-words, the CH register or the WR register.
       The new stored price is selected from the update's price and two constant sums (stored + 2^23 - 1, stored - 2^23), never added after the clamp, and registered at edge 2 (CH register).
   * - 2
     - FO
     - The clamped change is formed from the CH register, and the CH register writes the price macro at edge 3 with byte mask 0x0F or 0xF0.
       The update enters a five-entry update queue, which falls through when empty.
       The fan-out reader presents four consecutive index entries of the queue head, one to each bank.
   * - 3
     - IX
     - Index entries arrive and each gets its lane (basket mod ``LANES``).
       We issue the longest run of the group, in entry order, whose lanes are distinct and have credits, and register the issued terms at edge 4.
       The rest waits in the residual register.
   * - 4
     - XB
     - A 4 x ``LANES`` crossbar steers one term to each lane input register (edge 5).
   * - 5
     - L1
     - Booth recoding of ratio and weight. A register operation recodes zero, so its products are zero.
       The sums macro is read at edge 6 at the address in the lane input register.
   * - 6
     - L2
     - Two radix-4 Booth multipliers a lane (change x ratio, change x weight), reduced to carry-save form in the low 32 bits and registered at edge 7 as half-adder terms.
       The sums word, or the sum at distance 2 or 3, goes into the sums bank register at edge 7.
       The basket compares for forwarding are made here, and the state macro is read at edge 7 at the address in the L2 register.
   * - 7
     - AC
     - The base is the sum register (distance 1) or the sums bank register.
       Spread and fair value are the base plus the products (one 3:2 level, 32-bit adder), registered at edge 8 in the sum register.
       The bands and the position, read or forwarded, go into the state bank register at edge 8.
   * - 8
     - CP
     - Deviation, the four band compares, next position and trigger decision, registered at edge 9.
       The sum register writes the sums macro at edge 9.
   * - 9
     - MG
     - The record goes into the lane's merge FIFO at edge 10, and an update's term without a record returns its credit.
       The position register writes the state macro at edge 10.
   * - 10, 11
     - OUT
     - The oldest FIFO head (7-bit record tag, then entry index) goes to the output register at the east pins, and ``trig_valid`` is high from edge 11.

Latency from acceptance to ``trig_valid`` is 11 cycles without contention.
The limit is 14, and we keep the three spare cycles for wire pipeline stages where placement asks for them (the crossbar and the merge column).
A stage added to one lane goes into every lane alike, because the merge orders records by tag and entry index and needs the same latency from issue to FIFO in every lane.

With one update accepted every cycle and four terms each, four lanes carry 4 terms / 0.909 ns = 4.40 terms/ns.
That is the throughput target itself, so there is no margin.
The workload run must measure over a window without a lost issue cycle, and its time precision must represent 909 ps exactly, because at 910 ps the same run reads 4.396.

An update with *n* index entries needs ceil(*n*/4) fetch cycles when no group holds two entries of one lane, and one more cycle for each split.
The 5-bit count allows up to 31 entries, so at most eight fetch cycles without splits.
A leg without entries only updates its stored price.

The residual register is loaded with the whole group in every fresh cycle and holds it through a split, while a pending mask marks the entries still to issue.
Its load enable and the choice between macro data and residual are both flops, so the index read data passes only the rotation to entry order and one mux before the issue decision.
Each lane's credit counter also keeps a registered has-credit flag, and the counter plus the returns is formed early, so the late issue decision only selects between two values.

Loops and forwarding
--------------------

Three loops must close in one cycle and cannot be pipelined.

- Stored price (CH register, one-hot select, compares and constant adders, price select, CH register).
- Accumulate (sum register, base select, 3:2 level, 32-bit adder, sum register).
- Compare (position register, position select, next-state logic, position register).

Each result is written to its macro at the edge after it is registered.
A read at the same edge as that write returns the old word, so a term whose read comes no later than that write takes the result from a register.
The write register is a copy of the result register taken at the write edge (WR in the front end, a hold register for the sums and one for the position in each lane).
The only forward inside each loop is distance 1, from the result register itself.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 18 18 14 12

   * - Loop
     - Registered
     - Written
     - Distance 1
     - Distance 2
     - Distance 3
     - Macro
   * - Stored price
     - edge 2 (CH)
     - edge 3
     - CH register
     - WR register
     - price macro
     - 3 and more
   * - Sums
     - edge 8
     - edge 9
     - sum register
     - sum register
     - write register
     - 4 and more
   * - Position
     - edge 9
     - edge 10
     - position register
     - position register
     - write register
     - 4 and more

The price macro is read in the stored-price cycle itself, and its word passes one AND-OR of the registered select before the compares.
The lanes read both macros a stage ahead of their loop and register the word in a bank register. The sums word is read at edge 6 and registered at edge 7, and the state word is read at edge 7 and registered at edge 8.
The term three ahead writes the macro at the edge of the read, so the macro serves distance 4 and more.
Distances 2 and 3 are selected into the bank register's input, from the sum register and the write register in L2 and from the position register and the write register in AC, so they add nothing to the loops.
The macro clock-to-output (218 ps, 240 ps derated) lies outside both lane loops.

Bands change only by register writes, and only one lane register operation is in flight at a time.
The register-operation data register holds a BANDS write's data until the cycle after its macro write, so bands at distances 1 to 3 come from that register.
The bands and the position are forwarded independently, so a BANDS write and a position change never mask each other.
Leg compares are made in IN and basket compares in L2, and reach the loops only as registered selects.

The clamp is found by compares rather than by a 33-bit difference.
With shifted = price + 2^23, the change fits in 24 bits exactly when shifted - stored lies in [0, 2^24), which is when the top bits of shifted equal those of stored, plus one on a borrow from the low 24 bits.
Both candidate tops are formed in IN and registered, so the loop holds only the compares, the two constant adders and the price select.
A change that does not fit is at least 2^23 away, so its sign follows from bits [31:23].
The low 24 bits of the difference, the fit and the sign are registered with the CH register, and the clamped change is formed after it, outside the loop.

Sums are 32-bit two's complement and wrap.
Products keep their low 32 bits, so the wrap cancels in the deviation as long as the true deviation fits in 31 bits.
A clamped change moves the stored price by the clamped amount, so the sums stay exact functions of the stored prices.

The deviation and the four band compares start together from the sum register.
Each compare is one 3:2 row and one carry chain over spread, fair and band (spread - fair + band for deviation < -band, band - spread + fair for deviation > band), so none waits for the deviation.
A band is never negative and lies below 2^28, so deviation + band cannot overflow when the deviation is negative, nor band - deviation when it is not.
The top bit of the wrapped sum is then the sign, the deviation's own sign decides the other case, and no wrap correction is needed.

Memories
========

All 21 macros are instantiated at mission size behind two wrappers (``sbt_sram_256x64``, ``sbt_sram_128x64``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 7 51

   * - Table
     - Macro
     - Count
     - Organization
   * - Stored prices
     - ``sram_128x64_1r1w``
     - 4
     - Two 32-bit legs a word. leg[9:8] selects the macro, leg[7:1] the row, leg[0] the half (mask 0x0F or 0xF0).
   * - Leg pointers
     - ``fakeram_256x64``
     - 1
     - Four 16-bit pointers a word (base [10:0], count [15:11]). Word leg[9:2], slot leg[1:0].
   * - Index
     - ``fakeram_256x64``
     - 8
     - Four banks of two. Bank = entry mod 4, bank address = entry div 4 (bit 8 the macro, bits 7:0 the row). Entry: basket [8:0], ratio [24:9], weight [40:25].
   * - Basket sums
     - ``sram_128x64_1r1w``
     - 4
     - One a lane, row basket[8:2]. Spread [31:0], fair value [63:32].
   * - Bands and position
     - ``sram_128x64_1r1w``
     - 4
     - One a lane, row basket[8:2]. See the state word below.

With ``LANES`` = 2 each lane holds 256 baskets in two macros of each kind (local index basket / 2, macro local[7], row local[6:0]), so the count stays 21.
Three lanes would need a modulo-3 basket map and 12 state macros, so that setting is not offered.

The lane state word keeps the bands and the position in separate bytes, so each is written with the byte mask alone.

=============  ==========  ==========================  ============
Bits           Field       Written by                  Byte mask
=============  ==========  ==========================  ============
[27:0]         entry band  BANDS register write        0x7F
[55:28]        exit band   BANDS register write        0x7F
[57:56]        position    a term, POSITION write      0x80
=============  ==========  ==========================  ============

Neither write can overwrite the other field, so a band change during traffic leaves the position as the lane last set it.

Rules at the macro pins:

- ``fakeram_256x64`` is single-port. A register write to a pointer or index word takes the place of that cycle's read, so it is ordered with the updates at IN.
- Its model drives X on ``rd_out`` after an edge with ``ce_in`` low. Read data is used only in the cycle after an enabled read, and never reaches a valid, ready, acknowledge or state flop without a valid qualifier.
- ``sram_128x64_1r1w`` returns the old word when it reads and writes one address at the same edge, and its read data holds between reads.

``sram_128x64_1r1w`` is our own abstract, written with its typical Liberty and behavioural model by a generator in the repository.
It follows the kit's 128x64 single-port macro (pins on one long edge on M4, obstructions on M1 to M4, M4 supply straps) with about 1.3 times its 16.72 um x 21.6 um for the two-port cell.
Its LEF gives 19.872 um x 23.76 um (472 um2), which fits the height of a lane strip.
Both macros have only a typical view, with 218 ps clock to output and 50 ps setup and hold.
Sign-off derates them by 10%, so every figure here that rests on their timing, power or area is an estimate.

Merge and credits
=================

The lanes have a fixed latency and never stall, so backpressure is handled by credits.
A term of an update takes a credit of its lane at IX.
The credit comes back when the term leaves CP without a record (cycle 9), or when its record leaves the FIFO.
Credit counters sit in the fan-out reader and start at the FIFO depth.
Register operations on lane state take no credit, write no record and return no credit, because credits return only for terms of updates.

The FIFO must cover the credit round trip and a small spare:

::

   D  >=  RT + w + 2
   RT  =  7      credit taken in cycle 3, returned in cycle 9, usable from edge 10
   w   <= 3      wire stages on the way out and on the return
   D   =  7 + 3 + 2 = 12 entries a lane

A lane with *D* credits sustains min(1, *D* / (RT + *w*)) terms a cycle.
Eight entries with one wire stage each way would give 8/9, or 3.9 terms/ns for four lanes, which is why the depth carries *w* and two spare entries for records that wait briefly while ``trig_ready`` is high.

Records leave in leg-sequence order by a 7-bit record tag and the entry index.
The tag advances on every cycle in which any lane writes a record, and all records written in one cycle share it.
Lanes run in lockstep and a group never leaves entry order, so tag and entry index give the order.
The merge always pops the oldest head, so every record newer than the oldest held one is still held, and the tags held span at most ``LANES`` x *D* = 48 values.
That is below 2^6 = 64, so a modular compare of 7-bit tags is exact.
The 22-bit sequence is never compared, because it wraps every 2^22 x 0.909 ns = 3.81 ms at full rate.

``trig_ready`` drives the output register's load enable (load when ``trig_valid`` is low or ``trig_ready`` is high) and the pop of the selected head directly.
This is the one port that does not meet a flop first, because a registered ready would send a record twice or lose one.
Its fanout is 104 data flops, ``trig_valid`` and the four pops, about 110 loads.

The update queue between CH and FO absorbs fan-out stalls.
The ``leg_ready`` flop is the only grant of an IN slot, and it is set one cycle ahead of the slot.
A waiting table operation claims the slot instead and holds ``leg_ready`` low for it, so an operation needs no free cycle in the traffic.
A slot goes to an update or an operation only if the queue could still take everything in flight with nothing leaving:

::

   queue entries + CH + P1 + IN + slot already granted + slot now granted  <=  5

P1 is the register at edge 1 that holds the update during PR.
With an empty queue the sum is 5 in every cycle of full-rate traffic, so five entries is the least depth that keeps ``leg_ready`` high.

Register port
=============

The port uses four-phase levels in both directions, and every level is low when the port is idle.
The register port domain (``sbt_csr_port``) registers the pins, holds the operation in registers without reset and raises a request level.
It also passes the registered ``csr_req`` pin to the core in a flop without reset (``req_pin_level``), which only the agent's reset flag reads.
The core domain (``sbt_csr_agent``) performs the operation, holds the read data and raises an acknowledge level.
The request is dropped once it is answered, and each side returns to low before the next operation.

Port side, on ``clk_csr``:

=========  ==============  ==================================================================
State      Request level   Leaves when
=========  ==============  ==================================================================
IDLE       0               ``csr_req`` registered high, ``csr_ack`` low and the core seen
                           idle (acknowledge and busy both synchronized low). The operation
                           is loaded and the state goes to REQ.
REQ        1               The acknowledge is seen high. Read data is captured into
                           ``csr_rdata``, ``csr_ack`` rises and the state goes to WAIT.
WAIT       0               Acknowledge and busy are both seen low. The state goes to IDLE.
=========  ==============  ==================================================================

``csr_ack`` is formed from the ``csr_req`` pin rather than its register, so it falls at the first ``clk_csr`` edge that sees ``csr_req`` low, whatever the core domain does, and never rises after the host has dropped an access.

Core side, on ``clk``:

=========  ============  ============================================================================
State      Ack, busy     Leaves when
=========  ============  ============================================================================
IDLE       0, 0          The request is seen high. The operation fields are captured and the state
                         goes to BUSY.
BUSY       0, 1          Control and status operations take effect at the edge that enters DONE.
                         Table operations are handed to the front end and finish on the done
                         signal of the unit that performs them.
DONE       1, 1          The request is seen low. The state goes to IDLE.
=========  ============  ============================================================================

A CONTROL or STATUS write is performed without effect while the agent's reset flag is set, and reads and table operations go ahead.
Only addresses 0x0001 and 0x0002 reach those two registers.
``rst`` sets the flag, and it clears at the first cycle after the reset with the agent idle, its request level low and the ``csr_req`` pin seen low, once either of two events has come:

- An operation has completed since the reset (DONE to IDLE).
- 256 ``clk`` cycles (233 ns) have passed since the reset.

The pin is seen through ``req_pin_level`` and a two-flop synchronizer, at most one ``clk_csr`` cycle and three ``clk`` cycles after it changes, and a register port reset does not clear that flop.
A pin seen low after either event is therefore a request that has ended, and the 256 cycles cover that lag for ``clk_csr`` periods up to about 200 ns.
The register port is specified up to 100 ns, which keeps that margin, and its register port and reset tests passed at 25, 40 and 100 ns as well as 20 ns (run record *Register agent repair*).
A write whose ``csr_req`` is high during a core reset keeps the flag set for as long as the host holds it, however late the port passes it on after a port reset of its own.
A completion alone does not clear the flag, because a port reset can end an operation in the agent (its request level falls) while the host still holds ``csr_req``, and the port then passes the same operation on again.
The host raises a request only after its previous one has fallen, so a request that rises after the pin is seen low is never one raised during the reset.

Control and status registers are served by the agent directly, so they answer in bounded time while ``trig_ready`` holds the pipeline.
The port carries one operation at a time, however, so a table operation that waits behind held ``trig_ready`` also holds back any status read.
The host therefore reads status before it issues a table operation while ``trig_ready`` is held.

Table operations enter the pipeline in the IN slot that ``leg_ready`` leaves empty and reach their table in the stage that an update would.
PRICE and POINTER act in the front end, INDEX at FO, SUMS at AC and POSITION at CP, and a BANDS write reaches the state macro with the position writes at edge 10.
Lane state operations travel as terms with the ``csr`` flag set and report completion in cycle 9.

Crossings
---------

The request, request pin, acknowledge and busy levels cross through two-flop synchronizers (``sbt_sync_bit``).
The operation fields and the read data are held stable while their level is high and are captured only after the level has passed both stages.
We bound every crossing path with ``set_max_delay -ignore_clock_latency`` of one core period (909 ps) and remove its hold check.

The fields are captured two receiving edges after the first edge that can see their level, so the margin beyond the bound is 2 x *T* - 909 ps for the receiving period *T*.

- Into the core the margin is 2 x 909 - 909 = 909 ps.
- Into the register port domain it is 2 x 20 - 0.909 = 39.1 ns in ``func``, and 19.1 ns in ``shift``.

Reset of one domain alone
-------------------------

The core's request synchronizer has no reset, so a core reset neither loses nor invents a request level.
The port's acknowledge and busy synchronizers reset to 1, so after its own reset the port presumes the core busy until the core's real levels have passed both stages.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Register port domain
     - Core domain
   * - Core reset, port idle
     - Sees acknowledge and busy low, stays idle.
     - Agent goes to IDLE. Nothing is performed, since the request level is low.
   * - Core reset, operation in BUSY
     - Keeps the request high and waits.
     - The operation is aborted. After the reset the agent sees the request, performs a read or table operation again with the same data, and acknowledges a CONTROL or STATUS write without effect.
   * - Core reset after the acknowledge (DONE)
     - ``csr_ack`` stays high until ``csr_req`` falls.
     - DONE is held while the request is high, then IDLE.
   * - Port reset, core idle
     - ``csr_ack`` low, request level cleared at once, waits until acknowledge and busy read low.
     - Sees no request.
   * - Port reset, operation under way
     - ``csr_ack`` low. The late acknowledge is never passed on.
     - Finishes the operation, sees the request low and returns to IDLE.

A core reset never repeats a control or status operation, because its effect and DONE come at the same edge.
A register port reset before the host sees ``csr_ack`` can, since the port passes the held request on again after its reset, and the second performance has the same data.
A table write can take effect twice after a core reset, always with the same data.
After a port reset a request is registered from the fifth ``clk_csr`` edge after ``rst_csr_n`` rises (two synchronizer stages and two distribution flops), and it is answered once the core's acknowledge and busy levels have passed the port's synchronizers: ``csr_ack`` for a request held through the reset rises at the tenth edge when the core is idle.

Resets
======

Each domain has one synchronizer (``sbt_reset_sync``) followed by two ordinary flops.

- The synchronizer's two flops assert at once and release through both stages.
- The first ordinary flop gives ``rst_early``, which only the ``leg_ready`` flop uses.
- The second gives ``rst``, the synchronous reset of every other control flop of the domain. Datapath flops have no reset.

Assertion as well as release is therefore clocked, and timed by STA like any other path.
No partly reset state can reach an SRAM write, and no ASAP7 scan flop needs an asynchronous reset.

The one exception is the register port's request level flop, which the port's synchronizer output clears asynchronously as soon as ``rst_csr_n`` falls.
With both resets applied from a random state the core can leave reset first, and a request level that waited two ``clk_csr`` edges for ``rst`` would make it perform whatever operation the port held.
Besides the two synchronizer flops of each domain it is the only flop with an asynchronous clear, and it is kept off the scan chains.

=====  ====================================================================================
Edge   After ``rst_n`` falls (edge 1 is the first ``clk`` edge after it)
=====  ====================================================================================
1      ``rst_early`` high
2      ``rst`` high, ``leg_ready`` low
3      Pipeline, FIFOs, credits, counters and CONTROL.enable take their reset values,
       STATUS.stale and the agent's reset flag are set, the agent resets as above and
       ``trig_valid`` is low
=====  ====================================================================================

``leg_ready`` is low for edge 3, the first edge at which the pipeline is in reset, so no update is accepted into logic under reset.
An update accepted at edge 2 is cleared with the rest in flight.
After release the core stays disabled, with ``leg_ready`` low, until the host sets CONTROL.enable.

No port accepts a transfer while the logic behind it is in reset:

- ``leg_ready`` is low from edge 2 of a core reset until the host enables the engine.
- During a core reset the agent holds a new request without an acknowledge.
- ``csr_ack`` is low while the register port domain is in reset, and the core sees no request from it.

Minimum lengths
---------------

A reset must stay asserted until it has cleared every flop of its domain through the clocked path, so the clear never rests on the synchronizer stretching a short pulse.

::

   t_min = (1 + 2 + 1) x T
           1   assertion can fall just after an edge
           2   the two ordinary flops (rst_early, rst) before the clearing edge
           1   release kept clear of the clearing edge at the synchronizer's first stage

   rst_n      4 x 0.909 ns = 3.64 ns
   rst_csr_n  4 x 20 ns    = 80 ns

A single edge clears the pipeline and the handshake, because every valid and state flop has a synchronous reset.
The cross-domain levels need no time inside the reset, since the other domain waits for them after release.
Both resets may be applied together, in any order and overlap.

Clocks
======

``clk`` enters at the middle of the south edge and drives one tree for the registers, the clock gates and the 21 macro clock pins.
The tree is built in four parts, each written as a script of the flow.

- Clock gates are copied next to their registers. A gate's registers are cut into groups of at most 24 within 30 um (width plus height) on one side of every macro column, and each group gets its own ICGx5 at its centre, which drives the group directly. The 78 gates of the RTL become about 720 cells, and no gated net crosses a macro column.
- Taps. The ungated registers and the gate copies are cut into groups of at most 96 clock pins, again on one side of every macro column, with registers and gates in separate groups because a gate adds its own delay. A BUFx12f tap at each group's centre drives it, and the tree builder builds a tree under each tap only.
- Trunk. From a root buffer at the clock pin, BUFx16f trunk buffers fan out to up to four parts of their taps, each standing at the centre of the taps it drives, with a repeater every 60 um. Trunk nets have a rule of double spacing, because they cross the macro columns on M5 and M6, where the lanes' data nets are dense. Their width stays single: M2 to M5 are rectangle-only layers in the kit, where a double-width wire and its vias break that rule, and on M6 and M7 the kit forbids a width that is an even multiple of the minimum.
- Macros. Each macro gets a BUFx8 of its own beside its clock pins, fed from the net one cell above the nearest register that drives its inputs (the gate copy's clock input, or a leaf buffer's input). The macro then shares that register's tree at every corner and runs one cell ahead of it.

The tree is balanced on the clock nets routed alone by the global router, whose parasitics are those of routes that no data net has pushed aside.
Taps that arrive early get a chain of BUFx2 cells in front of them, until every tap's registers arrive within 20 ps of the latest tap's mean.
The macros' lead of one cell gives their inputs hold margin against the 55 ps of hold (with the derate), and their read paths the same time in setup.
The registers on port paths (the IN and OUT columns) must stay within 30 ps of the mean arrival, the tighter of 30 ps and 5% of the period (45 ps).

The router moves clock wires like any others, so the tree is balanced once more after the last route of each revision, on that revision's own extraction (``flow/clock_post_balance.tcl``).
It runs after the threshold swap, whose flavour changes need no route. Each revision's stages after the threshold swap are the balance with the port hold stage's first pass and their one route, the port hold stage's second pass (with a route of its own only where it adds cells), fill and the final database, and the reduced revision is cut from the base's final database; sign-off, the views, ``make tap_spread`` and ``make macro_hold`` all read the final database.

- Taps more than 16 ps (the window less a 4 ps guard) before the latest tap's mean get ``BUFx2`` delay cells behind their output, aiming at the middle of the window, and the tap, its delay cells and its tree buffers above the leaves are then swapped one flavour at a time towards that aim. An SRAM whose clock buffer hangs on such a tap's tree is fed from the tap's own output, ahead of the delay cells, so that it is not delayed with its input registers (not in the reduced revision).
- Where the window is still open, the tree stage's delay cell in front of the latest tap is taken out, if timing allows.
- Each macro whose advance over its input registers is under 12 ps first gets a faster flavour of its clock buffer; where that is not enough, a ``BUFx8`` of its own moves its feed up the tap's tree one net at a time, never onto the trunk, and delay cells in front of the clock buffer take back what a move gave too much.
- A change stands only while setup at SS keeps the lesser of its value at the start and 5 ps, and hold at SS and FF the lesser of its value at the start and 3 ps. Setup and hold are then repaired at 5 ps and 13 ps margins with every clock net held: on t2 the route after a repair at 13 ps left 8.5 ps at FF, and on t4 the balance's own route took 13.0 ps to 6.4 ps.
- Only the nets whose pins changed are routed again, around all other wires, and the stage measures the tap spread and the macros' advance at SS and FF on its own extraction. ``make tap_spread`` measures them again on sign-off's parasitics.

Hold at the input ports is measured as sign-off measures it, and mended in two passes (``flow/port_hold.tcl``): the first on the balance's database before its route, the second after that route.
The port budgets count from the register nearest the mean clock arrival; with both corners loaded, as in the flow's repairs, the SDC picks the register that is nearest at the worse corner, while sign-off loads one corner a session and picks the nearest at that corner.
On t4 the two read 6.4 ps and 3.8 ps at FF at ``leg_data[33]``, with 7 input ports under 6 ps in sign-off, all captured by registers on ``clkbuf_tap_48``, which the balance had delayed.
The stage therefore loads the fast corner alone and puts a ``BUFx2_ASAP7_75t_R`` in front of each register input whose hold from an input port is under its margin (at most three an input over both passes); on t4's balanced database, after the balance's route and at a margin of 10 ps, that took 39 cells (2.84 um2) and the worst port from 3.8 ps to 10.3 ps before their route.
Its first pass reads the balance's database before the balance's route, with the balance's input extraction and placement estimates for the nets that the balance changed, at a margin of 13 ps, and the balance's route then carries the cells' nets with its own.
Its second pass reads the routed result with its own extraction at a margin of 10 ps, 3 ps lower, since the route moves hold by a few picoseconds (on t5 the port hold route took the worst port from 10.3 to 11.7 ps); only where a port still reads under 10 ps does it add cells, and only then is there a second route.
A route of an ECO took 25 to 45 minutes on 8 threads on the machine of t2 to t5 and over an hour on 12 threads on the machine of t6, so where the first pass suffices the stage saves one route a revision; no full run has yet shown how often it suffices.
Either way the stage fails if the routed ports read under 6 ps at FF.
These cells come out of the hold share of the area budget below.

The tree's budget at SS:

::

   trunk        root and up to three BUFx16f levels over about 250 um   about 150 ps
   tap          BUFx12f and a tree of two or three levels              about 100 ps
   clock gate   ICGx5 to at most 24 registers                           about 60 ps
   balance      delay cells up to the latest tap                        up to 60 ps
   insertion    at most                                                 400 ps
   skew         taps within 20 ps of each other, registers within 80 ps
   slew         at most 60 ps at every clock pin at TT (sign-off's limit)

``clk_csr`` drives the register port domain alone.

In the RTL, clock gates are ICG cells behind ``sbt_clock_gate``, and they gate data registers only.
Each lane's stage registers are gated by the valid of the stage before, the crossbar's lane terms by their valid, each slot of the update queue and of the merge FIFOs by its write, and the output data register by its load.
Valids, pointers, counts, credits and the record tag run on the free clock, so the single clearing edge of a reset reaches every one of them.
``test_mode`` drives every gate's test enable, so all gated clocks run in ``shift``.

Scan
====

Sixteen chains, fifteen on ``clk`` and one on ``clk_csr``, so no chain mixes clocks and no lockup latch is needed.
Our own script swaps the flops for SDFHx1 at the floorplan, because the flow's scan replacement does not work on ASAP7.
SDFHx1 has only QN, so the chains invert.
The chains are stitched by location after global placement.
Reset and bit synchronizers and the register port's request level flop stay out of the chains, and no chain ends on a synchronizer's first stage.
A ``clk`` chain holds ceil(*N* / 15) flops, with *N* the domain's flop count from the first synthesis.

Floorplan
=========

The data flows west to east, and the outline is about 2.2:1 with the long edges north and south.

::

   north pins: register port
   +----------------------------------------------------------------------------------+
   | strip (northern 9% of the height): register port logic, low cell density        |
   +-----+---------------+-------------------------+----+--------------------+--------+
   | IN  | price and     | index banks 0 to 3      | XB | lane 0             | merge  |
   | col | pointer       | two rows of four,       |    | lane 1             | and    |
   |     | macros, CH    | fan-out reader between  |    | lane 2             | OUT    |
   |     |               | the rows                |    | lane 3             | col    |
   +-----+---------------+-------------------------+----+--------------------+--------+
   south pins: clk, clk_csr, resets, test (clock entry at the middle)

Outline
-------

Utilization is measured by our own script on the routed database as standard cells (no fill or decap), taps and macros over the core area.
Routed utilization is the target, so the cell area grown by the tree, hold and repair buffers counts, not the area at placement.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Formula
     - Area
   * - ``fakeram_256x64``
     - 9 x 16.72 um x 42.0 um
     - 6,320 um2
   * - ``sram_128x64_1r1w`` (estimate)
     - 12 x 19.872 um x 23.76 um
     - 5,666 um2
   * - Standard cells at placement (estimate)
     - 50,000 x 0.14 um2
     - 7,000 um2
   * - Standard cells routed (estimate)
     - 7,000 um2 x 1.08 to 1.24
     - 7,560 to 8,680 um2
   * - Taps
     - about 510 rows x 14 x 0.029 um2
     - about 200 um2
   * - Core at 49%
     - sum / 0.49, midpoint growth 1.16
     - 41,400 um2 (40,300 to 42,600)

The average cell area comes from the ASAP7 R cell LEF for a mix typical of this design.

============================  =====  ==============================  ============
Class                         Share  Cells                           Area (um2)
============================  =====  ==============================  ============
Scan flops                    20%    SDFHx1                          0.365
Simple gates                  25%    INVx1, NAND2xp5, AOI21xp5       0.06
Complex gates                 20%    AOI22xp5, OAI22xp5, AO21x1      0.09
XOR, adders, majority         12%    XOR2xp5, HAxp5, MAJIxp5, FAx1   0.14
Buffers and hold cells        23%    BUFx2 to BUFx4, HB1xp67         0.08
Weighted mean                                                        0.14
============================  =====  ==============================  ============

The flop share follows from about 10,000 flops (10,892 at the first placement), of which 5,300 hold the merge FIFOs (4 x 12 x 111 bits with the tag).
The outline takes the whole planned count of 50,000 at placement and adds the growth after placement on top.
Part of the buffer row in the size table only appears after placement, so this errs toward a larger core, and the first routed pass settles it.
ASAP7 blocks of this size have grown 8 to 24% in cell area from the scan netlist to routing, more the further timing was missed.

At 2.2:1 the planning core is sqrt(2.2 x 41,400) = 302 um wide and 137 um tall.
With a core margin *m* of about 2 um on each side the die is about 306 um x 141 um.
These are planning figures.
The first placement came out larger than this plan (see Size), and the floorplan script sized its core from the synthesized cell area at 318.8 um x 142.6 um.

The reduced revision loses 0.09 x *H*\ :sub:`die` of core height with its cell and macro area unchanged, and the ECO adds its buffers on top:

::

   U_strip = U_base x H_core / (H_core - 0.09 x H_die) + a
   a       = ECO cell area / reduced core area

   at U_base = 49%:   0.49 x 137 / (137 - 0.09 x 141) = 0.49 x 137 / 124.3 = 54.0%, before the ECO

A base at 49% therefore leaves no room for the ECO.
The base outline is fixed at RTL freeze from the first routed pass so that the reduced revision plus an ECO allowance stays at 54%, that is U_base <= (0.54 - a) x 124.3 / 137; the limits then hold the reduced revision to 54% +/- 1 (at most 55%) and the base to 49% +/- 1, with the macro area measured from the database.
An allowance of half a point, for example, puts the base at 48.5%.
The die area then joins the limits, and both utilizations are reported.

Macro places
------------

No macro lies in the northern 12% of the core, so that no SRAM is in or against the strip.

- The macro zone is 0.88 x 137 = 120.6 um of core height.
- The reduced core ends at 137 - 12.7 = 124.3 um, so the highest macro stays 3.7 um below it, more than the 2 um row halo.
- The index array's two rows of 42 um take 84 um of the 120.6 um, which leaves 36.6 um for the fan-out reader's channel between the rows and the halos.
- The lanes are four strips of 120.6 / 4 = 30.2 um, each with its two state macros (23.76 um tall) side by side at the west end, pins facing east.
- The front end has two columns facing the change logic between them, one with two price macros and one with the other two and the pointer macro (2 x 23.76 + 42 = 89.5 um).
- The macro widths along the data path are 2 x 19.872 (front end) + 4 x 16.72 (index) + 2 x 19.872 (lanes) = 146 um of 302 um, which leaves 156 um for the logic columns and channels.

Both macros have every signal pin on their west edge on M4, so a macro whose logic lies to the east is mirrored.
The tap script gives no taps to row segments under 14 um beside a macro, so every channel is either wider than that or blocked for placement.
A partial placement blockage keeps cell density low in the strip, so that ceding it moves few cells.
Macro placement, pins, blockages, the grid and the M7 bands are computed by scripts that find macros and pins by query from the LEF sizes and the core size.

Pins
----

=======  =====  ====================================================  =====================
Edge     Pins   Ports                                                 Pitch available
=======  =====  ====================================================  =====================
West     66     ``leg_valid``, ``leg_ready``, ``leg_data``            113 um / 66 = 1.7 um
East     106    ``trig_valid``, ``trig_ready``, ``trig_data``         113 um / 106 = 1.07 um
North    147    ``csr_*``                                             306 um / 147 = 2.1 um
South    38     clocks, resets, ``test_mode``, ``scan_*``             306 um / 38 = 8 um
=======  =====  ====================================================  =====================

West and east pins stay below 80% of the base height (0.8 x 141 = 113 um).
The reduced edge is 91% of the base one, so its northern tenth starts at 0.91 x 0.9 = 81.9% of the base height, 2.7 um above the highest pin.
West, east and south pins keep their places in both revisions, and the north pins move down in the same order and x positions.
Pins are on M4 and M5, so no pin shape lies on M7 in a band.

Reserved M7
-----------

The top's order-book bus crosses the block north to south on M7, which is vertical with a 64 nm pitch.

::

   M7 tracks     = W_core / 0.064 um = 302 / 0.064 = 4,720
   reserved      >= 4,720 / 3        = 1,573 tracks
   band pitch    = p9, the M9 strap pitch of the grid
   band width    = p9 / 3, rounded up to whole tracks, that is ceil(p9 / 0.192 um) tracks

Each band is covered by an M7 routing obstruction over the full height and lies between the M9 straps.
The supply stacks from M5 to M8 stay outside the bands, and the global router's M7 capacity is reduced to two thirds to match.
A band that would run past the east or west edge of the die is trimmed to it. The outlines so far have no such band, and the bands take a third of the die width.
The abstract leaves the bands open on M7 for the top.

Spare cells
-----------

Changes asked for after the netlist freeze are made in metal only, from groups of spare cells left in the logic.
A group holds what one typical change needs, and groups stand close to every unit:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Cells of one group
   * - A state bit with its next-state logic
     - the flop, the AO22 as its load mux, the NAND2 or NOR2 for its condition
   * - A multiplexer into a data bit
     - the AO22, with an inverter for the inverted select
   * - A condition inverted, gated or widened
     - an inverter, the NAND2 (gated) or the NOR2 (widened), with an inverter where the polarity needs one
   * - A hold or setup fix
     - the two inverters in series as a buffer, before the capture pin (hold) or halfway along a long net (setup)
   * - A new constant
     - the tie high, or the group's tie low

.. list-table:: One group, all LVT
   :header-rows: 1
   :widths: 30 14 20 20

   * - Cell
     - Count
     - Width (um)
     - Area (um2)
   * - ``TIELOx1``
     - 1
     - 0.162
     - 0.044
   * - ``DFFHQNx1``
     - 1
     - 1.080
     - 0.292
   * - ``AO22x1``
     - 1
     - 0.486
     - 0.131
   * - ``NAND2x1``
     - 1
     - 0.324
     - 0.087
   * - ``NOR2x1``
     - 1
     - 0.324
     - 0.087
   * - ``INVx2``
     - 2
     - 0.432
     - 0.117
   * - ``TIEHIx1``
     - 1
     - 0.162
     - 0.044
   * - Group
     - 8
     - 2.970
     - 0.802

Every cell is in the kit's LVT Liberty and outside the flow's ``DONT_USE`` list.
The mix holds no buffer, because the tree stage's second scan stitch removes every ``BUF`` cell without a load and stops on a ``dont_touch`` one. The kit's delay cells (``HB*xp67``) are barred.

Grid
~~~~

The groups stand on a grid of points 21 um apart in x and 12 um apart in y, starting half a pitch inside the core's south-west corner, with every other row shifted by 10.5 um.
A point is dropped when its group would lie on a macro or its 2 um halo, or within 4 um of 128.52 um.
That height is the reduced revision's core edge, the last row boundary below the ceded strip less the core margin.
Rows go on above it in the base, so the 4 um keep the legalizer from pushing a group across.
Of the 165 points, 79 are left:

::

   groups        79 x 8 cells     = 632 cells, 79 flops
   area          79 x 0.802 um2   = 63.4 um2, 0.69% of release 1.0's 9,206 um2 of cells
   utilization   63.4 / 43,394    = +0.15 point on the base, 63.4 / 39,358 = +0.16 point reduced

Every cell of every unit must lie within 30 um (width plus height) of a group's centre, a unit being the top-level module instance that a cell's name begins with.
On the first spared placement half the cells have a group within 8.9 um, the farthest (in ``g_lane[0]``) lies 24.6 um from one, and a typical cell has three to five groups within the 30 um, so a change of a few bits in one unit still finds its cells nearby.

Insertion and protection
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` inserts the groups after global placement, once the scan chains are stitched, so that no spare joins a chain.
A group's cells stand side by side in the row of its point, centred on it with the tie first, and the detailed placer legalizes them.
Every cell must end within 4 um (width plus height) of its slot.
Instances are named ``spare_<column>_<row>_<cell>_<n>``, and the group's tie-low net ``spare_<column>_<row>_low``.

- Every input is on the group's tie low, except the flop's clock, which is on ``clk`` at placement. A register with a tied clock is unclocked, and the constraint check after placement stops on it (FLW-0943). A trial with tied clocks read 79 unclocked register pins.
- Every output is open, except the tie low's.
- Gates and ties are ``dont_touch`` from their insertion. Their supplies are connected first, because ``global_connect`` skips ``dont_touch`` cells (ODB-0383).
- The flops stay free until the tree is built, because the tree builder stops on a ``dont_touch`` flop among its sinks (ODB-0370).
- Through the tree builder the flops wait on their tie net, and the tree stage then puts each flop's clock on the leaf net of the nearest register under a clock tap, a gate copy's leaf included (``sbt_clock_spares``). A change that needs a free-running clock moves the flop's clock pin to a buffer's leaf. Left on ``clk``, the scattered flops formed small taps of their own: a trial tree had 87 taps against release 1.0's 71, 388 delay cells against 314 and 26.7 um2 more of tree cells.
- The tree stage ends with ``sbt_protect_spares``, which sets the flops ``dont_touch`` and every spare FIRM.

Spare flops are exceptions to two rules of the plan, by design:

- A spare flop joins an existing leaf after the tree is built, so a gate copy's group can hold more than 24 registers or span more than 30 um, and a tap more than 96 clock pins, by the spare flops on it. The tree stage's slew repair and the post-route balance time those leaves with the spare flops on them.
- Spare flops are on no scan chain. ``scripts/check_floorplan.py`` and ``scripts/scan_trace.py`` leave out the ``spare_`` prefix, and ``scripts/check_spares.py`` covers those flops instead.

From then on no stage removes, resizes or moves a spare.
The legalizer treats FIRM cells as fixed and ODB refuses to move one (ODB-0359), the resizer leaves ``dont_touch`` cells alone, the routed repair and the reduced revision's ECO lock only PLACED cells around their legalization and clear only the ``dont_touch`` that they set, the ECO moves only cells above its new core edge, and fill goes around placed cells.
A step that moves clock sinks from one net to another must leave a ``dont_touch`` sink where it is, or ODB stops it.

A change takes the nearest group with the cells it needs, sets them PLACED and clears their ``dont_touch``, moves their inputs from the tie net to the logic and routes the changed nets.
It renames each cell that it uses without the ``spare_`` prefix (``dbInst::rename``), so that a used flop is a functional flop to ``scripts/check_floorplan.py`` and ``scripts/scan_trace.py``: it then fails them as a flop off every chain until the change stitches it into a chain or lists it with the flops left off the chains. ``scripts/check_spares.py`` then finds its group short of that cell (item ``mix``) until the plan lists the use.

``scripts/check_spares.py`` holds a database to this plan, with one line an item and a last line of PASS or FAIL:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Rule
   * - groups
     - a group at every grid point left, and none elsewhere
   * - mix
     - each group of exactly the cells above, none barred, no other cell under the prefix
   * - position
     - every cell within 4 um of its slot
   * - macros
     - no spare on a macro or its halo
   * - strip
     - no spare above 128.52 um
   * - reach
     - every cell of every unit within 30 um of a group's centre, one line a unit
   * - ties
     - every input but the flop's clock on the group's tie low, which only the group's tie drives and only the group loads
   * - clocks
     - every spare flop's clock traced back through buffers and clock gates to ``clk``
   * - outputs
     - every output open, but the tie low's
   * - dont_touch
     - gates and ties ``dont_touch``, and after the tree the flops too and every spare FIRM
   * - unchanged
     - given the base, every spare of the reduced revision with the base's master, place, orientation, status and nets

Room for late cells
~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the spares share the room under the utilization limits with the other cells that release 1.1 adds after placement.
The reduced revision sets the room, since every cell added to the base is in it too and its core is smaller:

::

   base      (9,206 + 188 + 11,964) / 43,394 = 49.22%, 50% at 21,697 um2: room 339 um2
   reduced   (9,219 + 177 + 11,964) / 39,358 = 54.27%, 55% at 21,647 um2: room 287 um2
   ratio     43,394 / 39,358 = 1.10, so a point on the base is 1.1 points on the reduced revision

.. list-table:: Area budget of the reduced revision
   :header-rows: 1
   :widths: 44 26 15 15

   * - Share
     - Cells
     - Area (um2)
     - Points
   * - Spares
     - 79 groups of 8
     - 63.4
     - 0.16
   * - Hold cells for 6 ps of hold at every corner
     - 100 ``BUFx2``
     - 7.3
     - 0.02
   * - Cells of the clock balance after the last route, with its repair
     - 150, mostly ``BUFx2``
     - 11.0
     - 0.03
   * - Port hold cells in front of register inputs
     - 80 ``BUFx2``
     - 5.8
     - 0.01
   * - Left
     -
     - 199.5
     - 0.51
   * - Total
     -
     - 287.0
     - 0.73

The spare flops add a clock pin each to existing leaves, whose drivers the tree stage's slew repair resizes where needed, so the budget holds no tree share of its own.

The hold share comes from release 1.0's routed database before its routed repair, at FF on the flow's extraction.
A rebuild of release 1.0 (w10) holds 3,315 cells named ``hold`` after the global-route repair (15 ps margin; its log's RSZ-0032 line counts 661 buffers, which is not the number of cells that the stage added) and 57 from the routed repair, which took the 43 endpoints under its 10 ps margin, and sign-off of release 1.0 read 4.55 ps.
Raising that margin by 2 ps, to reach 6 ps at sign-off with half a picosecond to spare, takes the 40 endpoints between 10 and 12 ps as well, about 53 buffers at the same rate.
On the routed database after that repair, 4 endpoints lie under 6 ps at FF and 8 under 7 ps, so the estimate errs high.
We allow 100, which also covers the few register port inputs of the reduced revision that its threshold swap cannot lift to 6 ps.

The delay share follows from run7's routed tap spread (*Tap spread on the routed databases*, Run7): 44 of the 71 taps lie more than 20 ps before the latest at SS and the spread is 47.3 ps, so with one ``BUFx2`` a 16 ps step a tap needs at most two, 88 cells on the base.
The reduced revision's taps stay within 2 ps of the base's, and we allow 22 cells for its own balance.
The balance on t2's routed base, with its hold repair at 13 ps, added 130 cells of 10.59 um2 (b2, *Release 1.1: the routed stages*), so the share is 150 cells and 11.0 um2.

The port hold share comes from t4's balanced database, where the stage at 10 ps put 39 ``BUFx2`` (2.84 um2) in front of the input registers of seven ports on one delayed tap.
Its first pass now aims at 13 ps before the balance's route, which takes the inputs between 10 and 13 ps as well, so we allow about twice that, 80 cells.
The reduced revision runs the stage on its own balanced database, and the base's cells are already in its cell area.

With every share spent, the base reads 49.22% + 87.5 / 43,394 = 49.42% and the reduced revision 54.27% + 87.5 / 39,358 = 54.49%, inside 49% +/- 1 and 54% +/- 1.

Port budgets inside the block
=============================

Budgets count from the mean clock arrival at the registers.
Inside the block each port gets the period less the outside budget and the setup uncertainty.
The port register's offset from the mean (at most 30 ps) and the flop's setup come out of that figure, and the path itself carries the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Formula
     - Inside the block
   * - ``leg_valid``, ``leg_data`` to IN
     - 909 - 410 - 27
     - 472 ps
   * - ``leg_ready`` flop to pin
     - 909 - 410 - 27
     - 472 ps
   * - Output register to ``trig_valid``, ``trig_data``
     - 909 - 365 - 27
     - 517 ps
   * - ``trig_ready`` to load enable and pop
     - 909 - 365 - 27
     - 517 ps, about 490 ps after the register offset, for about 110 loads
   * - ``csr_*`` to and from the pin registers
     - 20,000 - 10,000 - 27
     - 9,973 ps

The ``trig_ready`` path is the only one with logic, a buffer tree for about 110 loads and the enable mux, and we expect it to be the tightest port path.
With a minimum outside delay of 0, an input path must be longer than the sum of the flop's hold time, 8 ps and the register's late offset from the mean.

In ``shift`` the functional ports keep the same share of the 10 ns period.

=================  ==============================  ==================
Port group         Outside                         Inside
=================  ==============================  ==================
``leg_*``          410 / 909 x 10 ns = 4.51 ns     5.46 ns
``trig_*``         365 / 909 x 10 ns = 4.02 ns     5.96 ns
``csr_*``          10 / 20 x 10 ns = 5.00 ns       4.97 ns
=================  ==============================  ==================


Power grid
==========

Followpin rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal) and a mesh on M8 and M9, joined from M5 to M8 by stacks outside the M7 bands.
Each macro gets M5 straps over its M4 supply pins, joined by stacks straight to the M8 mesh, and macro straps under a band get no stack.
The core M6 straps end at the macro halos, so M6 over the macros carries only the stack landings and signals.
A stack has eight rows of cuts at 0.08 um, so that its M6 landing (0.614 um) stays under the kit's 640 nm limit across M6, which a landing under the full 1.6 um of an M8 strap would break.
The landings over the macros leave 85% to 86% of the M6 tracks there free across each macro, for the clock and signal wires that pass over them.

IR budget
---------

::

   limit per rail   = 0.03 x 0.63 V                 = 18.9 mV
   macro power      = 9 x 3.1 mW + 12 x 2 mW        = 52 mW    (estimate)
   logic power      about 30 mW                                (estimate)
   current per rail = (52 + 30) mW / 0.63 V         = 130 mA
   density          = 82 mW / 0.0475 mm2            = 1.7 W/mm2
   bumps per rail   = 45,718 um2 / (40 um)^2        = 29, so 4.5 mA a bump
                      at a 50 um pitch: 19, so 6.9 mA a bump

Macro power comes from two places.
The kit's ``fakeram_256x64`` view draws about 3.1 mW an instance at 1.1 GHz (1.345 pJ a clock edge and 129 uW of leakage), so sign-off adds nothing to it.
Our ``sram_128x64_1r1w`` view carries no internal or leakage power, and sign-off adds the planned 2 mW to each instance.
The workload of the first routed pass draws 67.3 mW, 51.8 mW of it in the macros, so the logic takes about 15 mW rather than the 30 mW assumed above.

The drop is measured from the feed points to the cells.
Sign-off takes it at the typical corner (0.7 V, so 21 mV for 3%), and we hold the grid to the 18.9 mV above.
The block is implemented flat, so no lower level shares its 3%, and the drop in the package and bumps above the feed points is the chip's to budget.
We assume a bump pitch of 40 um or less on each rail and state it in the integration notes.
Each bump is modelled as several feed points along the M9 straps under its pad footprint, because a single point per bump concentrates the current in one strap and overstates the drop on the thin M9.
The drop is checked on both outlines, since the reduced one loses the bumps over the strip.
The macros draw 52 / 0.63 = 83 mA of the 130 mA, and their own stacks take that current to the M8 mesh without crossing the core straps.

Size
====

The planned figures are set against the first synthesis and placement of ``LANES`` = 4.
The placed figures are from that first placement and are not final, because the clock tree and the hold buffers are still to come.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - Unit
     - Planned
     - Placed cells
     - Flops
     - Area (um2)
   * - Merge and output (lane FIFOs, oldest head, output register)
     - 1,500
     - 10,459
     - 5,605
     - 2,643
   * - Four lanes
     - 24,000
     - 28,842
     - 2,880
     - 3,889
   * - Fan-out reader
     - 5,000 with the front end
     - 4,132
     - 651
     - 559
   * - Front end (input, change, update queue)
     -
     - 3,179
     - 755
     - 516
   * - Register agent
     - 2,500 with the port
     - 1,951
     - 325
     - 280
   * - Register port
     -
     - 237
     - 236
     - 86
   * - Crossbar
     - 1,500
     - 1,272
     - 432
     - 236
   * - Reset synchronizers and top-level logic
     -
     - 481
     - 8
     - 42
   * - Taps
     -
     - 6,959
     -
     - 203
   * - Repair and port buffers
     - 15,000 with tree and hold
     - 1,552
     -
     - 134
   * - Total
     - 49,500
     - 59,064
     - 10,892
     - 8,587

The same netlist gave 52,331 cells at synthesis.
Each lane holds about 7,200 cells and 720 flops in the netlist placed, which predates the registered macro reads.
With those reads a lane has about 840 flops.

The plan counted the FIFO bits in the lanes and gave the merge 1,500 cells for the head select and the output register.
As built, the FIFOs sit in the merge and hold 4 x 12 x 111 = 5,328 bits in flops behind a 12-way head select in each lane, so that estimate was far too low.
The plan's 50,000 cells as placed became about 59,000 at the first placement, with the clock tree and hold buffers still to come.

``LANES`` = 2 would remove two lanes and half of the merge, about 25,000 cells, and could not reach 4.4 terms/ns.
``LANES`` = 4 is nearer to the planned 50,000 cells, so it is kept.

The SRAM inputs are 9 x 74 on ``fakeram_256x64`` and 12 x 89 on ``sram_128x64_1r1w``, 1,734 in all.
Each ``fakeram`` input needs about 50 ps of hold at every corner, which can take several buffers an input.

Figures from runs
=================

Each figure is set by the run named and recorded with it.

- The first synthesis and placement gave the cell count per unit and the flop count (see Size), and set ``LANES`` to 4.
- The first routed pass (run4) gave 48.92% utilization at global route, with no cell added after it but fillers, in the outline of the trial placement: die 323.136 x 146.880 um (47,462 um2, 2.20:1), core 318.816 x 142.560 um (45,450 um2). The outline is fixed there. The reduced revision then reads 0.4892 x 137 / 124.3 = 53.9% before its ECO, which leaves about 0.1 point, some 50 um2 of cells, for the ECO's buffers.
- The second routed pass (run5), with the tree of gate copies, taps and trunk, reads 46.84% at global route (cells 9,135 um2, where run4 had 10,080 um2 with its 3,555 delay buffers). That is outside 48.5% to 49.5%, so the outline was derived once more from that cell area, with ``FP_CELL_GROWTH`` at 9% (run5 grew 8.8% from the scan netlist's 8,397 um2) and the aspect, die-area goal and the strip's ECO allowance kept. The macro grid's 2.16 um steps in core height moved utilization by 1.4 points (48.3% or 49.8%), so the core height is now a whole number of row pairs. The outline is die 317.09 x 144.18 um (45,718 um2, 2.20:1) and core 312.77 x 139.86 um (43,744 um2), estimated at 48.7% from the scan netlist. At run5's cell area it reads 48.65%, and the reduced revision then reads about 0.4865 x 139.86 / (139.86 - 12.98) = 53.6% before its ECO.
- The closing run (run6) reads 48.74% routed utilization in this outline (cells 9,167 um2), and ``signoff run`` on it gives setup and hold slack per mode and corner, port skew and IR drop (``runs/routed-pass-3.rst``).
- The M7 bands, 28 of 3.84 um at an 11.52 um pitch, hold 1,620 of the narrower core's 4,887 M7 tracks in run6, 9 short of a third, because the pitch left over at the east edge holds no whole band. The floorplan now widens the bands a track at a time until they hold a third of the core's tracks: 27 bands of 3.904 um (61 tracks) from run7 on.
- The register agent's fix (RTL freeze, below) takes 39 um2 off the synthesized cells (7,535 um2 against 7,574 um2), and ``flow/floorplan.py`` derives the outline from that figure at every run, so run7's outline is die 315.79 x 143.64 um (45,360 um2, 2.20:1) and core 311.47 x 139.32 um, estimated at 49.0%. The supply bumps of both revisions were written again from run7's floorplan (``flow/bumps.py``), and the reduced revision's die is 130.68 um high.
- The bench runs ``+test=workload`` and ``+test=latency`` give ``terms_per_ns`` and ``latency_cycles``.
- The ECO run gives the moved-cell share and the utilization of the reduced revision.

RTL freeze
==========

The RTL is frozen at commit ``0dc962a``, the RTL of every run since place-4, and the freeze is declared with the first routed pass.
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, given in its commit message.
Three changes were made since.
The lane input and merge FIFO assertions start at the first reset, because from a random start state they fired at time 0 (commit ``92e8094``). Synthesis is unchanged by it.
The register agent holds its core reset flag until a request raised during the reset can have arrived, because the core reset sweeps of CONTROL and STATUS writes failed at 40 of 185 offsets each (commit ``3b37872``, Register port above).
The register agent decodes CONTROL and STATUS writes on the whole address, and its reset flag clears only with the ``csr_req`` pin seen low, because unmapped writes acted on both registers and a write held through a core reset took effect after a register port reset (Register port above).

References
==========

Background on multiply-accumulate lanes and Booth multipliers:

- *Equipping the SIMD MAC Operations into Embedded RISC Processors*.
- *Reconfigurable SIMD Units for Image Processing* (published in Spanish).
