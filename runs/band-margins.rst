Supply stacks beside the M7 bands
=================================

On run7 ``flow/views/abstract.py`` wrote no abstract for either revision:

::

   abstract.py: M7 shape of VSS at (32.808, 59.269) lies in an opening
   abstract.py: M7 shape of VSS at (21.288, 48.469) lies in an opening
   abstract.py: M7 shape of VSS at (228.648, 27.142) lies in an opening
   [ERROR abstract.py] 56 block shapes would be hidden by the abstract's openings

Cause
-----

The abstract opens each band one M7 track pitch (64 nm) wider on both sides, so that the top's wire on a band's outer track keeps the wide-metal spacing of 72 nm from the block.
The macro grid puts an M5 strap every 2.88 um over each macro and a stack from M5 to M8 where it crosses an M8 strap.
pdngen drops a stack that would cut an M7 obstruction, but it does not keep one clear of it.
Since run7 widened the bands a track at a time, the east edges of four bands (the second, third, nineteenth and twentieth) stand 56 nm west of the M7 pads of a macro strap's stacks, at x 21.288, 32.808, 217.128 and 228.648 um (the via boxes below include the wider M6 enclosure):

::

   band {17.328 21.232}
   via via6_7_120_1600_8_1_340_80 21.277 5.258 21.331 5.872 STRIPE
   via via7_8_120_1600_8_1_340_80 21.277 4.765 21.331 6.365 STRIPE

The 28 stacks there (56 M7 shapes, a V6 and a V7 array each, between y 5.3 and 92.3 um) keep exactly 72 nm from a wire on the band's outer track, but they lie on the track just outside the band, which the abstract opens.
A top wire on that track over the macros would stand 8 nm from them, so the abstract may not hide them.
``scripts/check_layout.py`` counts free tracks inside the bands, which these shapes don't touch, so it passed run7.

Fix
---

``flow/band_clear.py`` runs after the threshold swap (``make band_clear``, ``flow/band_clear.mk``).
It takes out every supply stack whose M7 cut lies within a track pitch of a band, with its V5 array and M6 landing, and leaves the M5 strap on its macro's M4 rails.
The router saw the stacks as obstructions, so no signal wire comes nearer to another shape than before.
The stage stops when a supply shape on M7 is left in a margin.
The cause stays in ``flow/pdn.tcl``, which would need its macro straps a track away from each band, and changing it means a new floorplan and a full run.

Run on run7's base
------------------

On a copy of run7's ``6_final.odb`` (``build/run7bc``):

::

   band clear bands 27 margin 0.064 um
   band clear shapes removed VDD 0 VSS 112

``make views_revision VIEWS_DESIGN=sbt_engine VIEWS_SOURCE=build/run7bc VIEWS_THREADS=3`` then wrote every view, and the check passed:

::

   PASS  files            13 views of sbt_engine
   PASS  M7 bands         27 bands open over 143.640 um, 1647 of 1647 band tracks free at 0.072 um from every M7 shape, 33.8% of 4867 core tracks
   PASS  ports            357 ports alike in the database, LEF, three Liberty views, pin plan and netlist
   PASS  supply           VDD and VSS on M8 and M9, 348 feed points of 53 bumps on their straps
   PASS  corners          189 clocked outputs and clocks with FF below TT below SS at 5 fF; SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
   check_views: PASS, sbt_engine

The GDS of that copy is run7's own, with the stacks, since the stage ran outside the flow.
Sign-off of the cleared layout (DRC, LVS and IR drop without the 28 stacks) comes from the release run.

The stage's own check was seen to fail on run7's uncleared database (``make band_clear_fault``, which runs the check alone and requires it to fail):

::

   band_clear: VSS M7 shape at (21.277, 4.765) left in a band margin
   [ERROR band_clear.py] 56 supply shapes on M7 left in the band margins

``make view_faults VIEWS_DESIGN=sbt_engine VIEWS_SOURCE=build/run7bc VIEWS_THREADS=2`` planted its seven faults in copies of these views, and each failed its own item alone:

::

   make_view_faults: PASS, 7 faults each caught by its own item, and abstract.py stopped on a wire in a band
