==========================
sbt_engine: integration notes
==========================

The block is delivered flat from ``make signoff``: the routed database ``build/sbt_engine/6_final.odb``, its GDS ``6_final.gds`` streamed with the platform's layer map, the final netlist ``6_final.v``, its DEF and the SPEF extracted by the flow.
The figures that these notes quote come from the run named in the README's status table.

Supply
======

The grid ends in M9 straps, VDD and VSS alternating at 11.52 um, each 1.6 um wide.
We assume supply bumps at a pitch of 40 um or less on each rail over the block.
Sign-off feeds each rail at points every 4 um along the M9 straps under each 16 um pad (``signoff/sbt_engine.bumps.toml``, written by ``flow/bumps.py``), the VDD bumps at (20 + 40 i, 20 + 40 j) um and the VSS bumps at (40 + 40 i, 40 + 40 j) um from the die's lower left corner.
A top with a coarser bump pitch must repeat the drop analysis.

Reserved M7
===========

Vertical M7 bands of 3.84 um every 11.52 um are free of the block's wires and supply over the full height, for the top's order-book bus.
They lie between the M9 straps and carry M7 routing obstructions in the database.

Clocks
======

``clk`` enters at the middle of the south edge.
The tree is balanced to the latest branch by delay buffers (``flow/clock_balance.tcl``), and each SRAM is clocked from its own buffer one level ahead of its registers.
Port budgets count from the mean clock arrival at the registers, as the constraints state, so the top sees the ports at the budgets of the interface specification relative to that mean.
