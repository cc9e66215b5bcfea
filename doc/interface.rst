===========================================
sbt_engine: ports, formats and register map
===========================================

The engine accepts leg price updates on its west edge and sends trigger records on its east edge.
Tables and status are reached through a four-phase register port on the north edge.
This document gives everything that can be seen at the ports, so that the block can be verified from it alone.

Ports
=====

All leg and trigger ports are synchronous to ``clk``.
All register port signals are synchronous to ``clk_csr``, which is asynchronous to ``clk``.
The handshake, the resets and the ordering rules of the register port hold for any ``clk_csr`` period from 20 ns to 100 ns, and its port budgets are given at 20 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 8 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``leg_valid``
     - in
     - 1
     - clk
     - west
     - An update is offered on ``leg_data``
   * - ``leg_ready``
     - out
     - 1
     - clk
     - west
     - The engine takes the update offered in this cycle (driven by a flop)
   * - ``leg_data``
     - in
     - 64
     - clk
     - west
     - Leg update, see `Leg update`_
   * - ``trig_valid``
     - out
     - 1
     - clk
     - east
     - A record is offered on ``trig_data`` (driven by a flop)
   * - ``trig_ready``
     - in
     - 1
     - clk
     - east
     - The receiver takes the record offered in this cycle
   * - ``trig_data``
     - out
     - 104
     - clk
     - east
     - Trigger record, see `Trigger record`_ (driven by flops)
   * - ``csr_req``
     - in
     - 1
     - clk_csr
     - north
     - Request level of the four-phase handshake
   * - ``csr_write``
     - in
     - 1
     - clk_csr
     - north
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - clk_csr
     - north
     - Word address, see `Register map`_
   * - ``csr_wdata``
     - in
     - 64
     - clk_csr
     - north
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - clk_csr
     - north
     - Acknowledge level (driven by a flop)
   * - ``csr_rdata``
     - out
     - 64
     - clk_csr
     - north
     - Read data, valid while ``csr_ack`` is high (driven by flops)
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 909 ps
   * - ``clk_csr``
     - in
     - 1
     -
     - south
     - Register port clock, period from 20 ns to 100 ns
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - Core domain reset, active low, asynchronous assertion
   * - ``rst_csr_n``
     - in
     - 1
     -
     - south
     - Register port domain reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 0 in functional mode, 1 in scan shift; forces every clock gate open
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Scan chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``clk_csr``
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Scan chain outputs; chains invert, because the scan flops have only an inverted output

Transfers follow the usual valid and ready rule.
A transfer takes place at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high.
``leg_valid`` may fall without a transfer, and a withdrawn update is not taken.
``leg_ready`` does not depend on ``leg_valid`` in the same cycle, and ``trig_valid`` does not depend on ``trig_ready``.
Once ``trig_valid`` is high it stays high, with ``trig_data`` unchanged, until the record is taken.

Leg update
==========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:54]
     - leg
     - Leg number, 0 to 1023
   * - [53:22]
     - price
     - New price, unsigned 32 bits
   * - [21:0]
     - sequence
     - Sequence number, carried into every record of the update; never compared

Each accepted update does the following, in acceptance order:

1. The change is ``price - stored``, where ``stored`` is the leg's stored price, computed as a signed 33-bit difference.
2. When the change lies in [-2^23, 2^23 - 1] the stored price becomes ``price``.
   Otherwise the change is clamped to the nearer limit, the stored price becomes ``stored + change`` modulo 2^32 with the clamped change, and the clamp counter advances.
   The baskets' sums therefore always follow the stored prices exactly.
3. The leg's pointer gives ``base`` and ``count``.
   The update has ``count`` terms, one for each index entry ``(base + i) mod 2048`` with ``i`` from 0 to ``count - 1``.
   The term number ``i`` is the entry index of the term.
4. Each term applies the change to its basket and checks the basket's bands, as in `Basket arithmetic`_.

A leg with ``count`` = 0 only updates its stored price.
The leg's own fields are not checked against anything; an update for any leg is accepted.

Basket arithmetic
=================

Each term carries the clamped change ``c`` (signed 24 bits) and the index entry's ``basket``, ``ratio`` and ``weight`` (both signed 16 bits).
All sums are 32-bit two's complement and wrap.

.. code-block:: none

   spread     = spread + low32(c * ratio)
   fair       = fair   + low32(c * weight)
   deviation  = spread - fair                      (32 bits, read as signed)

The deviation is compared with the basket's entry band ``E`` and exit band ``X``, both unsigned 28 bits, as signed values.

.. list-table::
   :header-rows: 1

   * - Position before
     - Condition
     - Position after
     - Action in the record
   * - flat (0) or reserved (3)
     - deviation > E
     - short (2)
     - 2 (enter short)
   * - flat (0) or reserved (3)
     - deviation < -E
     - long (1)
     - 1 (enter long)
   * - long (1)
     - deviation >= -X
     - flat (0)
     - 3 (exit)
   * - short (2)
     - deviation <= X
     - flat (0)
     - 3 (exit)

In every other case the position is unchanged and the term sends no record.
Code 3 is never produced by the engine; a host that writes it gets the flat behaviour until the next entry.
Terms of one basket are applied strictly in acceptance order and, inside one update, in entry order, whatever their distance.

Trigger record
==============

Every term that changes a position sends one record of 104 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [103:82]
     - sequence
     - Sequence number of the update
   * - [81:72]
     - leg
     - Leg of the update
   * - [71:63]
     - basket
     - Basket, 0 to 511
   * - [62:31]
     - deviation
     - Deviation after the term, 32 bits
   * - [30:7]
     - change
     - Clamped change, signed 24 bits
   * - [6:5]
     - action
     - 1 enter long, 2 enter short, 3 exit
   * - [4:0]
     - entry
     - Entry index of the term inside its update, 0 to 30

Records leave in acceptance order of their updates and, inside one update, in entry order.
Every record is sent exactly once, whatever the pattern of ``trig_ready``.

Throughput and latency
======================

With ``trig_ready`` high the engine accepts one update in every cycle while each update has at most four terms whose baskets lie in distinct lanes.
This holds while the terms send at most one record a cycle on average.
Lane of a basket is ``basket mod LANES``, with ``LANES`` = 4 in this revision.
An update with ``n`` terms takes ``ceil(n / 4)`` issue cycles when no two terms of a group of four share a lane, and one more cycle for each split that a shared lane causes.

Without contention a record appears on ``trig_data`` with ``trig_valid`` high 11 cycles after the edge that accepted its update.
The specification's limit is 14 cycles.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``clk_csr``:

1. The host drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, all at one edge, and holds them until ``csr_ack`` is high.
2. The block performs the operation and raises ``csr_ack``. For a read, ``csr_rdata`` is valid from the same edge while ``csr_ack`` stays high.
3. The host lowers ``csr_req``.
4. The block lowers ``csr_ack``. The host may raise ``csr_req`` again from the edge after it sees ``csr_ack`` low.

``csr_ack`` stays high until ``csr_req`` falls, whatever the core domain does meanwhile.
A request that ``csr_req`` raises while ``csr_ack`` is still high is taken only after ``csr_ack`` has fallen.
When the pipeline is free, the block raises ``csr_ack`` at the fifth ``clk_csr`` edge after the edge at which ``csr_req`` rises, so the host sees it high at the sixth.
Control and status registers answer in a bounded time even while the pipeline is held by ``trig_ready``.
A table operation waits with the pipeline, so it completes only after ``trig_ready`` lets the updates ahead of it move.
The port carries one operation at a time, so a table operation that waits this way also delays any status read behind it.

Register map
------------

Addresses are 64-bit word addresses.
Every address that the table below does not list is unmapped, including the rest of each table's page (for example 0x1400 to 0x1FFF).
A read of an unmapped address returns 0, and a write to one is acknowledged and has no effect.
Writes to read-only registers are acknowledged and have no effect.
Bits that the table does not name read as 0, and writes to them are dropped.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x0000_5B7E_0001_0000 plus ``LANES`` in bits [7:0]
   * - 0x0001
     - CONTROL
     - RW
     - [0] enable, set and cleared whatever STATUS.stale holds; 0 after a core reset
   * - 0x0002
     - STATUS
     - RO, W1C
     - [0] stale tables: set by every core reset, cleared by writing 1 to this bit
   * - 0x0003
     - UPDATES
     - RO
     - [31:0] accepted updates, wrapping
   * - 0x0004
     - TERMS
     - RO
     - [31:0] terms issued to the lanes, wrapping
   * - 0x0005
     - TRIGGERS
     - RO
     - [31:0] records written by the lanes, wrapping
   * - 0x0006
     - CLAMPS
     - RO
     - [31:0] updates whose change was clamped, wrapping
   * - 0x0007
     - STALLS
     - RO
     - [31:0] cycles with ``leg_valid`` high and ``leg_ready`` low while enabled, wrapping
   * - 0x1000 + leg
     - PRICE
     - RW
     - [31:0] stored price of the leg; reads return 0 in [63:32]
   * - 0x2000 + leg / 4
     - POINTER
     - RW
     - Four 16-bit pointers; the pointer of leg ``L`` is in bits [16 (L mod 4) + 15 : 16 (L mod 4)], with ``base`` in its bits [10:0] and ``count`` in its bits [15:11]
   * - 0x4000 + entry
     - INDEX
     - RW
     - [8:0] basket, [24:9] ratio, [40:25] weight; bits [63:41] are stored and returned but unused
   * - 0x6000 + basket
     - SUMS
     - RW
     - [31:0] spread, [63:32] fair value
   * - 0x8000 + basket
     - BANDS
     - RW
     - [27:0] entry band, [55:28] exit band; reads return 0 in [63:56]
   * - 0xA000 + basket
     - POSITION
     - RW
     - [1:0] position; reads return 0 in [63:2]

Clearing CONTROL.enable only stops new updates. Updates already accepted complete and send their records.
Counters are cleared by a core reset.
UPDATES counts leg updates only, TERMS counts the terms of updates only (register operations on lane state are not terms), and TRIGGERS counts records.
A STATUS write with bit 0 clear has no effect, and no register write sets the stale flag.
A position of 3 stays 3 until a term enters a position, and reads back as 3.
The POINTER, INDEX and SUMS registers are written as whole words.
BANDS and POSITION share one memory word per basket but are written separately, so a write of one never changes the other.

Ordering of register operations
-------------------------------

Every table operation (PRICE, POINTER, INDEX, SUMS, BANDS, POSITION) takes the place of one update in the pipeline.
It therefore falls exactly between two accepted updates, and it sees, and is seen by, each of them as if all operations were done one at a time in that order.
Which two updates it falls between depends on the timing of the clock-domain crossing, so that order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A PRICE write and an update of the same leg
     - The later one in pipeline order sees the earlier. An update after the write forms its change against the written price.
   * - A POINTER or INDEX write and an update that uses that word
     - Updates before the write use the old word, updates after it the new one.
   * - A SUMS, BANDS or POSITION write and a term of the same basket
     - Terms before the write are applied first, and the write replaces their result. Terms after it start from the written value.
   * - A BANDS write and a position change by a term
     - Both take effect. The band write leaves the position as the lanes last set it.
   * - Two terms of one basket at any distance
     - Applied in order, the later one from the earlier one's sums and position.
   * - A register access while ``trig_ready`` is low
     - Control and status registers answer. A table operation waits until the updates ahead of it move on.
   * - A register access during a core reset
     - Held without an acknowledge until the core reset ends, then performed. An acknowledge already given stays until ``csr_req`` falls. A CONTROL or STATUS write whose request is high at any time during a core reset is acknowledged without effect, so the engine stays disabled and STATUS.stale stays set, also when a register port reset overlaps the core reset or ends long after it. The block cannot tell such a write from one raised just after the reset, so a CONTROL or STATUS write that is the first operation after a core reset and whose ``csr_req`` rises within 240 ns of ``rst_n`` rising may also be acknowledged without effect. An operation raised after the reset ends this window when it completes. One raised before the reset may not end it, even when its ``csr_ack`` rises after the reset.
   * - A register access during a register port reset
     - Not seen. ``csr_ack`` stays low. A request is registered from the fifth ``clk_csr`` edge after ``rst_csr_n`` rises and is answered once the core's acknowledge and busy levels have passed the port's synchronizers. With the core idle and the pipeline free, ``csr_ack`` for a request held through the reset rises at the tenth edge after ``rst_csr_n`` rises.

A table operation that was in the pipeline when a core reset began is performed again after the reset ends, so a table write can take effect twice, with the same data.
Control and status operations take effect at the same edge that raises the acknowledge inside the block, so a core reset never repeats them.
A register port reset that comes before the host sees ``csr_ack`` makes the port pass the held request on again after its reset, so any operation, a CONTROL or STATUS write included, can then be performed twice with the same data.
A CONTROL or STATUS write that meets a core reset has no effect (see above), and the host writes it again after reading STATUS.

Resets
======

Each domain has its own active-low reset.
Assertion is asynchronous, and release is synchronized inside the block.
No reset changes the content of any table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles (3.64 ns)
     - Clears the pipeline, the merge buffers, the counters, CONTROL.enable and the core side of the handshake, and sets STATUS.stale. Updates and records in flight are lost. ``leg_ready`` is low within two ``clk`` edges of assertion and ``trig_valid`` within three, and both stay low until the core leaves reset, and ``leg_ready`` stays low after that until the host sets CONTROL.enable.
   * - ``rst_csr_n``
     - 4 ``clk_csr`` cycles (80 ns at 20 ns)
     - Clears the register port side of the handshake. ``csr_ack`` is low within three ``clk_csr`` edges and stays low until the reset has ended and a new request is answered. An operation that the core had already started is completed inside the block, and its acknowledge is not passed on.

Both resets may be applied together, in any order and overlap.

At power-up every flop and every table word holds an arbitrary value, so the host applies both resets before it uses either port.
Each port follows this document from the edges given above after its own domain's reset is asserted, and its outputs mean nothing before that.
A register port domain that has not been reset yet can pass one operation of arbitrary content to the core, and a core domain that has not been reset can write any table, so the host loads every table word that its updates use once both resets have been applied.

After a core reset the host should read STATUS, reload stored prices, sums and positions, clear STATUS.stale and then set CONTROL.enable.
A core reset can discard an update after its stored price was written but before its terms reached the baskets, which is why the engine leaves reset disabled.

The minimum lengths follow from the reset synchronizers. A reset is seen by the domain's logic through a two-flop synchronizer and two more flops, so that assertion as well as release is clocked. ``leg_ready`` is cleared one cycle before the pipeline.
