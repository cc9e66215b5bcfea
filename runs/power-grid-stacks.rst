Power grid: M5 to M8 via stacks
===============================

The grid joins the M5 straps to the M8 mesh by via stacks through M6 and M7, placed only where the M5 straps lie between the reserved M7 bands.
In the first version of ``flow/pdn.tcl`` the floorplan stage stopped at the supply check:

.. code-block:: none

   [WARNING PDN-0195] Removing 3 via(s) between M5 and M8 at (91.2840 um, 60.5640 um) for VDD
   [WARNING PSM-0038] Unconnected shape on net VDD at (2.160um, 2.421um) - (17.820um, 2.439um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen drops a stack whose M6 landing touches an M6 strap of the other net.
The M8 straps (1.6 um, spacing 1.6 um, pitch 10.8 um) lay across the M6 pairs, so every VDD stack and some VSS stacks were dropped, and the VDD rails were left joined to M6 alone.
The fix puts each M8 strap midway between two M6 pairs, one pair pitch (5.4 um) from its partner of the other net.

Measured on ``2_3_floorplan_tapcell.odb`` of place-4 with both versions of the script, in an ORFS ``make run`` session that runs pdngen and ``check_power_grid -floorplanning``:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - VDD stacks
     - VSS stacks
     - check_power_grid
   * - offset 2.0 um, spacing 1.6 um
     - 0
     - 522
     - VDD fails (PSM-0069), VSS passes
   * - midway between M6 pairs, spacing 3.8 um
     - 475
     - 471
     - both pass

The M5 pairs sit 0.8 um or more from the band edges, and ``scripts/check_floorplan.py`` finds none of the 1,892 grid vias that touch M7 inside a band (place-4).
The via cut pitches (0.34 x 0.08 um for the stack, 0.114 um for M8 to M9) have not been through a DRC deck yet, and the static IR drop of this grid has not been computed.
