Bench and mutants
=================

``signoff run signoff/sbt_engine.toml --only lock,design,bench`` builds the testbench with Verilator and runs its eleven runs on the RTL.
``--only ...,mutants`` then draws 30 mutants over all modules and 20 in control logic and reruns the bench on each.

Bench
-----

The first run on the full RTL (commit ``b38b3fb``) passed 10 of 11 runs.
``+test=core_reset`` failed with ``ERROR at 30703.593 ns: leg_ready high two edges into a core reset``.
The bench had lowered ``rst_n`` at the same instant as a ``clk`` edge, so whether that edge counted as the first edge of the reset depended on the simulator's order.
The bench now keeps its reset edges 1 ps away from clock edges, and the interface document's "within two edges of assertion" is unchanged.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
     - ``bench_terms_per_ns``
     - ``bench_latency_cycles``
     - RTL simulation
   * - ``b38b3fb``
     - 10 of 11
     - 4.4004
     - 11
     - 35 s
   * - ``0dc962a``
     - 11 of 11
     - 4.4004
     - 11
     - 32 to 39 s

Mutants
-------

On commit ``2079b2e`` the benches caught 25 of 30 mutants over all modules (one more was proved equivalent and replaced), against the 26 that the check needs, and passed the control-logic draw.
The first attempt failed before drawing anything: ``design.json`` named the RTL by a pattern that left out ``rtl/sbt_prefix_adder.sv``, which Verilator found on its include path but Yosys did not.

Survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a test needs
   * - 14
     - clock of one merge FIFO slot gate inverted
     - The slot is written half a cycle early with data that is already stable, which no port shows in a zero-delay simulation.
   * - 20
     - ``ac_valid`` stuck at 1 where the lane decides to keep its sum register
     - Terms of one basket separated by bubbles.
   * - 23
     - bit 9 of the leg stuck at 0 in one price bank's write enable
     - Legs that differ only in bits 8 and 9, updated in turn and read back.
   * - 25
     - the register-operation flag inverted where the lane keeps its sum register
     - Lane register operations interleaved with terms of the same lane.
   * - 26
     - a constant of the fan-out's table select for terms
     - Possibly not observable at the ports.
   * - 100 (control)
     - the reset value of a lane's last valid inverted
     - Tables read back after a core reset and before the reload.

Better tests followed in the bench's ``tables``, ``forwarding`` and ``core_reset`` runs: legs that share a price row in all four banks, terms of one basket 1 to 6 cycles apart with bubbles or other lanes' terms between, lane register operations on baskets under traffic, every table read back after each core reset before the reload, and a sweep of resets 0 to 15 cycles after a pair of updates.
With them the benches catch 28 of 30 mutants over all modules and 19 of 20 in control logic (3 min 49 s at ``-j 4``); 20, 23 and 25 are caught on every seed tried.
The bench's runs take 9.2 s together, against 5.5 s before.

Survivors that remain, with the reason no port shows them:

- 14: the slot takes the same stable data half a cycle early, before anything reads it, which a zero-delay simulation cannot show.
- 26: the table select is never used for terms, only for register operations.
- 100: a stale last-stage valid after a core reset either rewrites a position value that is already stored or gives one that the specification already allows after a reset that cuts off an update; the fill under held ``trig_ready`` stalls at the same depth with and without it, so no credit is created.
