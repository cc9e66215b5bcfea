Release runs (run9 and run8)
============================

Run9: release 1.0
-----------------

Run9 is one ``make signoff`` from a clean clone of commit ``b361cbc`` on 8 threads, with ``signoff run --release`` on both revisions inside the make, launched with an empty ``HOME``:

::

   git clone <repository> rel2 && cd rel2
   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It started at 08:58 and ended at 13:41 (4 h 43 min), unbroken and with no step run again.
The base's GDS was written at 12:02 (3 h 4 min), the reduced revision's at 13:18.
The make's summary:

::

   === sbt_engine bumps: passed
   SIGNOFF PASS sbt_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === sbt_engine layout: passed
   === sbt_engine clock_slew: passed
   === sbt_engine scan_shift: passed
   === sbt_engine xcheck: passed
   === sbt_engine_strip flow: passed
   === sbt_engine_strip checks: passed
   SIGNOFF PASS sbt_engine_strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff level sbt_engine: 7 passed, 0 failed
   signoff level sbt_engine_strip: 3 passed, 0 failed

The reduced revision counts one check fewer than run8's pass by hand, since the lock comparison has nothing to compare against in a clone and is not applicable there.

The commits from ``1921fe3`` to ``b361cbc`` change no input of any stage.
The synthesized, floorplanned, placed and clock-tree databases are byte-identical to run8's (and so to run7's).
The later databases are not byte-identical, but every figure of both sign-off reports (``report.json``: 1,373 values for the base, 1,442 for the reduced revision) equals run8's, except the bench's run time and the folder names in three texts.
So the table of run8 below holds for run9 in every figure.
The project's checks read the same: ``check_layout`` 49.22% and 54.27%, pins identical on the west, east and south edges with 147 north pins 12.960 um lower in the base order, 535 of 56,221 cells moved (0.95%), 21 SRAMs in place.

Views of run9
~~~~~~~~~~~~~

After the make, ``make views NUM_CORES=8`` and ``make view_faults NUM_CORES=8`` ran in the same clone (10 min):

::

   check_views: PASS, sbt_engine
   check_views: PASS, sbt_engine_strip
   make_view_faults: PASS, 7 faults each caught by its own item, and abstract.py stopped on a wire in a band

(the last line once for each revision). Compared with run8's views, file by file, the Liberty models at SS, TT and FF, the netlists, the SDCs of both modes, the pin plans and the bump files are identical, the SPEF files differ only in their date line, and the LEF abstracts only in the header line that names the source folder.

Run8
----

Run8 is one ``make signoff`` from a clean clone of commit ``1921fe3`` on 8 threads, with ``signoff run --release`` on both revisions:

::

   git clone <repository> rel1 && cd rel1
   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It started at 03:44 and the base's GDS was written at 06:48 (3 h 4 min).
``1921fe3`` differs from run7's last commit in three stages only: the band clearance after the threshold swap (``runs/band-margins.rst``), the finishing stage that follows it, and the reduced revision's hold swap (``runs/strip.rst``, strip-4).

Base revision
~~~~~~~~~~~~~

Every stage up to the threshold swap repeated run7 exactly.
The synthesized, floorplanned, placed and clock-tree databases are byte-identical to run7's, and the later ones give the same figures: global route 701,896 um with the same stage timing, detailed route 589,872 um and 678,760 vias, and the routed repair's 80 report lines equal to run7's (176 cells added, 68 resized, 483 nets to route).
The band clearance took out 28 VSS stacks (112 shapes).

Two steps of the run failed, both outside the flow:

- The bump check compared the committed feed points with the layout's line by line. The band clearance writes the cut VSS wires anew, so ``flow/bumps.py`` listed the same 348 points in another order. Sorted, both files are equal. The check now compares them sorted, as the reduced revision's check does (commit ``5539655``), and a planted moved point still fails it.
- ``signoff run`` refused its folder: ``SIGNOFF ERROR: build/signoff holds files that signoff did not write; give another --out``. A first launch of the run in an empty environment had stopped at synthesis for want of ``FLOW_HOME``, and its sign-off step, still running when the clone was made again, wrote ``bench.traceback``, ``coverage.traceback``, ``mutants.traceback`` and ``report.json`` into the new clone's ``build/signoff``. The first 86 lines of the run's log are that launch's.

The base's ``signoff run --release`` was then run by hand on the same database, with a folder of its own (``build/signoff-release``, 4 threads, 30 min):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbt_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record of run7 holds, and every figure that it keeps is equal to run7's (setup 14.622 ps, hold 4.551 ps, wire 581,970 um, 64.68 mW).
Only the IR drop on VSS moved, from 1.51% to 1.58% (11.1 mV, at ``g_lane[3].u_lane/g_bank[0].u_sums/u_sram``), for the 28 stacks taken out. VDD stays at 0.90%.
The project's checks in the same run passed: ``check_layout`` (49.22%, 23.9% SLVT, 1,647 of 4,867 band tracks), clock slew (no SDC sets a clock-path limit), scan shift (16 of 16 chains) and xcheck (5,346 samples, no unknown control output).

Reduced revision
~~~~~~~~~~~~~~~~

The reduced revision was cut from run8's base in the same make (strip-5 in ``runs/strip.rst``), and its flow and own checks passed.
Its ``signoff run --release`` in the make failed only on the record, which held run6's figures:

::

   FAIL  record       19 of 21 items passed, 0 s
           fail moved_share: 0.009516, recorded as 0.01007 (within 0.000201)
           fail wire_length_um: 5.7977e+05, recorded as 5.6121e+05 (within 1.12e+04)
   SIGNOFF FAIL sbt_engine_strip (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run --record`` on the same database (6 threads, ``build/signoff-strip-record``) wrote its figures to ``runs/signoff.csv`` and failed only because the pending row of the stale record no longer had anything under it:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sbt_engine_strip:record: remove the row

With the row removed (``2bdc71f``), ``signoff run --release`` ran once more on the same database, from a checkout of that commit with the release clone's build folder given as ``-D build`` and ``-D base`` (8 threads, ``build/signoff-strip-release``):

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sbt_engine_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

It counts one check more than the runs in the clone, because the lock comparison, which has nothing to compare in a clone, ran and passed there.

.. list-table:: Run8, ``signoff run`` figures
   :header-rows: 1

   * - Figure
     - ``sbt_engine``
     - ``sbt_engine_strip``
   * - Setup func SS, TT, FF (ps)
     - +14.6, +142.2, +198.7
     - +12.3, +145.8, +201.3
   * - Setup shift SS (ps)
     - +4,592
     - +4,596
   * - Hold func and shift SS, TT, FF (ps)
     - +15.3, +11.5, +4.6
     - +15.7, +9.0, +1.75
   * - Worst hold at FF
     - ``csr_addr[9]`` to ``u_csr_port.addr_q[9]``
     - ``csr_wdata[38]`` to ``u_csr_port.wdata_q[38]``
   * - Port skew SS, clock-pin slew TT (ps)
     - 24.9, 43.4
     - 25.0, 43.2
   * - IR drop VSS, VDD
     - 1.58%, 0.90%
     - 1.58%, 0.90%
   * - Power (mW)
     - 64.68
     - 64.68
   * - Utilization, cells placed
     - 49.22%, 56,221
     - 54.27%, 56,400
   * - Die (um)
     - 315.792 x 143.640
     - 315.792 x 130.680
   * - DRC beyond stock rules, router violations
     - 0, 0
     - 0, 0
   * - Wire length (um)
     - 581,970
     - 579,768

Views
~~~~~

Both revisions' views were made from run8's databases with ``make views_revision VIEWS_DESIGN=REVISION VIEWS_SOURCE=build/rel1/REVISION VIEWS_THREADS=2``, where ``build/rel1`` is the release clone's build folder.
``scripts/check_views.py`` passed every item on both (27 bands open, 1,647 of 4,867 band tracks free at 72 nm, 357 ports, 348 and 315 feed points, 189 clocked outputs and clocks in corner order), and ``make view_faults`` caught its seven faults on both.
