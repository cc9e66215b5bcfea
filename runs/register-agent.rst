Register agent repair
=====================

Two faults of the register agent (``sbt_csr_agent``) were seen at the ports on the RTL of release 1.0 (commit ``7f31ef1`` carries the same RTL):

- A write to an unmapped address whose bits [2:0] are 1 acted on CONTROL, and one whose bits [2:0] are 2 on STATUS, because ``write_control`` and ``write_status`` compared ``addr_q[2:0]`` alone.
- A CONTROL or STATUS write held through a core reset that lay inside a register port reset took effect when the port reset ended more than about 110 ns after ``rst_n`` rose. The port reset held the request level low, so the agent's idle count of 256 ``clk`` cycles ran out while the host still held ``csr_req``.

The repair went in three commits:

- ``f0bd059`` added ``sel_control`` to both writes, registered ``csr_req`` in a flop without reset in the register port domain (``req_pin_level``), synchronized it into the core (``u_sync_pin``) and restarted the idle count while it was high.
- The review of that change (design review, Review of the register agent repair) found A1, a port reset 28 to 46 ns after a minimum core reset that let the completion of a write acknowledged without effect clear the flag while the host still held it, and A2, a regression of ``f0bd059``: a read held past its acknowledge across a core reset kept the idle count at zero, so a CONTROL write 261 ns and more after ``rst_n`` had no effect.
- ``cd8ce59`` clears the flag at the first idle cycle with the request level low and the pin seen low, once an operation has completed since the reset or 256 ``clk`` cycles have passed.

Bench runs
----------

Verilator 5.046, the bench of commit ``5eb1dec`` built once with each RTL (``+verilator+rand+reset+2`` and the seeds of the sign-off bench list):

.. list-table::
   :header-rows: 1

   * - Run
     - ``7f31ef1``
     - ``f0bd059``
     - ``cd8ce59``
   * - ``unmapped_writes``
     - fail: write of 0 to unmapped 0009 changed CONTROL from 1 to 0
     - pass
     - pass
   * - ``held_write`` control, status
     - fail: port reset released 120 ns after ``rst_n``
     - pass, 0 of 138
     - pass, 0 of 138
   * - ``late_port_reset`` control, status
     - fail: 5 of 98 trials (port reset 30 to 45 ns after ``rst_n``)
     - fail: the same trials
     - pass
   * - ``held_acknowledge`` control, status
     - pass
     - fail at holds of 10 cycles and more (write 261 ns after ``rst_n`` without effect)
     - pass

On ``cd8ce59`` all 30 runs of the bench list in ``design.json`` and the sign-off extra list pass, ``scripts/xcheck.sh`` reads ``XCHECK PASS: 5346 samples, no unknown control output``, and ``+test=reset_window`` reads no effect up to offset 10 (209 ns after ``rst_n``) and effect from offset 11 (229 ns) for both registers, as on release 1.0.
The review's own tests, run on a copy of the bench, read 0 of 51 (A1), 0 of 21 (A1, second form), 0 of 7 (A2) and 0 of 6 (late port resets of 80 to 3,080 ns) on ``cd8ce59``.
The signoff command's bench, coverage and mutant checks on ``cd8ce59`` run in CI.

Synthesis of ``cd8ce59`` (run r2) gives 50,289 cells and 11,400 flops, with one flop more in ``u_csr_port`` (``req_pin_level``, on scan chain 15) and two synchronizer flops more than before, so that 12 stay off the chains.

Register port clock periods
---------------------------

The 21 register port and reset runs of the sign-off bench list (``csr_reset``, ``both_resets``, ``core_reset``, ``random_resets`` three ways, ``core_reset_sweep`` four kinds, ``csr_reset_sweep`` two kinds, ``reset_window`` two kinds and the seven new runs) were run on ``cd8ce59`` with ``+csr_period_ns`` of 25, 40 and 100, and every one passed.
The bench's watchdog limits grow with the square of the period, since the sweeps step one ``clk_csr`` cycle at a time over spans of ``clk_csr`` cycles; the sweeps at 100 ns took about 20 minutes each.
Runs at 200 ns were started and stopped for time, so the specification states 100 ns as the longest period.

::

   period   reset_window, both registers
   20 ns    no effect up to offset 10 (209 ns after rst_n), effect from offset 11 (229 ns)
   25 ns    no effect up to offset 8, effect from offset 9
   40 ns    no effect up to offset 4, effect from offset 5
   100 ns   no effect up to offset 1, effect from offset 2
