Reserved M7 bands and the global router
=======================================

A third of the M7 tracks is kept for the top's order-book bus as 28 bands, 3.84 um (60 tracks) wide at the M9 strap pitch of 11.52 um, each an M7 routing obstruction over the full die height.
We wanted to know whether the global router already sees the bands or needs a lower M7 adjustment to match.

The placed database of place-3 was routed globally twice with ``flow/fastroute.tcl`` (adjustment 0.25 on M2 to M7), once as placed and once with the obstructions removed:

.. list-table::
   :header-rows: 1

   * - M7 resources
     - Without bands
     - With bands
     - Ratio
   * - Original
     - 1,289,774
     - 853,038
     - 66.1%
   * - Derated
     - 870,718
     - 577,598
     - 66.3%
   * - Demand
     - 26,572
     - 20,526
     -
   * - Overflow
     - 0
     - 0
     -

The router takes the obstructed tracks out of its M7 capacity exactly, so M7 keeps the same 0.25 derating as the other layers.
A further M7 adjustment of 0.5 would have counted the reservation twice.
``scripts/check_floorplan.py`` checks the bands (pitch, width, reach across the die, no supply shape in them) and that M7 is derated no less than the other layers.
Detailed routing against the bands has not been run yet.
