Four-state check after reset
============================

``scripts/xcheck.sh`` simulates the RTL in Icarus with four-state values: the project's model of ``sram_128x64_1r1w``, a run-time copy of the kit's ``fakeram_256x64`` model and a small model of the kit's clock gate.
Both resets are applied at power-up and released in either order, the tables of four legs are loaded through the register port, 64 updates are sent, and each reset is then applied alone.
``leg_ready``, ``trig_valid`` and ``csr_ack`` are sampled at every falling ``clk`` edge from eight cycles after the release.

Results on the RTL of this commit:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - RTL as committed
     - ``XCHECK PASS: 5346 samples, no unknown control output``
   * - Copy of the RTL with the reset of CONTROL.enable removed
     - ``XCHECK FAIL``, ``leg_ready=x`` from the first sample, exit status 1

The first runs failed on ``leg_ready``: the kit's model ORs each write into the old word, so an unknown pointer word stayed unknown after it was written.
The script now corrects the write in its run-time copy, as the sign-off tool does for its own simulations, and stops if the kit model no longer matches that edit.
