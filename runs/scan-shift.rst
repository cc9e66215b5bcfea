Scan shift simulation
=====================

The flow swaps every functional flop for an SDFH scan flop and stitches 16 chains after global placement, 15 on ``clk`` and one on ``clk_csr``.
``scripts/scan_shift.sh NETLIST OUTDIR`` checks those chains on a gate-level netlist in two independent ways.
``scripts/scan_trace.py`` first traces each chain through the netlist, from ``scan_in[i]`` through buffers, inverters and the SI pin and output of each scan flop to ``scan_out[i]``, which gives its flop count, its inversion parity and its clock.
Verilator then simulates the netlist in shift mode (``test_mode`` and ``scan_en`` high, both clocks at 10 ns) with ``tb/scan_shift_tb.sv``, shifting a pseudo-random word into all 16 chains for 64 cycles more than the longest chain.
Each ``scan_out`` stream must equal its input stream, delayed by the traced length and inverted by the traced parity.

The cell models are built at run time by Yosys from the function statements of the kit's SS Liberty (LVT, RVT and SLVT).
Yosys leaves out the clock gates, so each ICG cell in the netlist gets the four-state clock gate model of the Icarus check under its own name.
The macros are off the chains and get empty models with the ports of their Liberty.
Tap, filler and decap cells are removed from the simulation copy of the netlist.

A chain fails when its trace breaks, branches, meets a flop twice, ends on another chain's output or mixes clocks, or when a single shifted bit differs.
The run also fails when a scan flop is on no chain.
In that case the chain of that clock that falls short of an even split of the clock's flops is named as well, because the stitch shares the flops of one clock out equally.

Runs
----

The placed database ``build/ref/3_place.odb`` (SHA-256 ``e54368d09be42a05...``, 57,739 instances) was copied to ``build/scan/`` and written out as a netlist:

.. code-block:: none

   openroad -no_splash -exit write.tcl     # read_db ref_3_place.odb; write_verilog 3_place.v
   scripts/scan_shift.sh build/scan/3_place.v build/scan/ref

It holds 11,295 scan flops (11,294 ``SDFHx1`` and one ``SDFHx3``), 78 clock gates and 15 flops that the scan swap keeps off the chains: the eight flops of the two reset synchronizers, the six stages of the three bit synchronizers and the register port's request flop with its asynchronous clear.
All 11,295 scan flops were found on the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Parity
     - Bits compared
     - Result
   * - 0, 2, 5, 7, 10, 12
     - clk
     - 737
     - inverting
     - 65
     - PASS
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - clk
     - 738
     - non-inverting
     - 64
     - PASS
   * - 15
     - clk_csr
     - 231
     - inverting
     - 571
     - PASS

The last line was ``scan: 16 of 16 chains pass`` with exit status 0, after 802 shift cycles and 95 s on 4 threads.
Nearly all of that time is the Verilator build (55 s of conversion, mostly on one thread, and 23 s of C++ compilation), while the simulation itself takes under a second.

We also ran the script on a netlist written the same way from a clock tree database found in the build area (``4_cts.odb``, SHA-256 ``aa5a3b645b7fd42c...``, 59,968 instances, with clock tree buffers and CKINVDC inverters).
It passed with the same chains in 91 s.
A hand-edited copy of the placed netlist, with an inverter added in the first link of chain 0 and an ``assign`` alias in chain 1, passed with chain 0 traced as non-inverting.

Fault runs
----------

Each fault file in ``tests/cases`` names a flop by chain and position from ``scan_in``, and the script applies it to the simulation copy of the netlist:

.. code-block:: none

   scripts/scan_shift.sh --fault tests/cases/scan_fault_1.txt build/scan/3_place.v build/scan/fault_1

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Result
   * - ``scan_fault_1.txt``
     - SI of flop 350 of chain 7 tied low (broken link)
     - ``chain  7    349 flops  -  FAIL  trace stops after 349 flops at net u_merge/g_lane[0].u_fifo/_0525_; shift matches no delay``, 388 scan flops on no chain, ``scan: 15 of 16 chains pass``, exit 1, 110 s
   * - ``scan_fault_2.txt``
     - flop 201 of chain 3 fed from the SI net of flop 200, whose SI is tied low (flop skipped)
     - ``chain  3    737 flops  inverting  FAIL  clk, shift passes, but an even split of the clk flops gives it 738``, 1 scan flop on no chain, ``scan: 15 of 16 chains pass``, exit 1, 105 s
   * - ``scan_fault_3.txt``
     - SE of flop 100 of chain 15 tied low (structure intact)
     - ``chain 15    231 flops  inverting  FAIL  clk_csr, 295 of 571 bits wrong from cycle 232; the output matches no delay``, ``scan: 15 of 16 chains pass``, exit 1, 84 s

The skipped flop shifts correctly through a chain one flop shorter, so only the trace can see it.
The held scan enable leaves the structure intact, so only the simulation can see it.
A missing netlist, a truncated netlist, a missing tool and an unknown fault kind were each tried once, and each printed its reason and ``scan: 0 of 16 chains pass`` with exit status 1.

Not checked
-----------

- The final netlist ``6_final.v`` did not exist yet, so the script has not been run on it.
  It contains filler and decap cells and hold buffers beyond the clock tree netlist above. The script removes the first two and follows ``BUF`` and ``HB`` cells, but a cell type without a model will stop it.
- The simulation has no delays, so shift timing rests on the shift-mode timing of the sign-off run.
- Only shift is simulated. Capture through the functional D inputs and the clock gates' functional enables is not exercised.
- The trace follows buffers and inverters only, so a chain routed through any other gate is reported as broken.
