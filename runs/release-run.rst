Release run (run8)
==================

Run8 is one ``make signoff`` from a clean clone of commit ``1921fe3`` on 8 threads, with ``signoff run --release`` on both revisions:

::

   git clone <repository> rel1 && cd rel1
   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It started at 03:44 and the base's GDS was written at 06:48 (3 h 4 min).
``1921fe3`` differs from run7's last commit in three stages only: the band clearance after the threshold swap (``runs/band-margins.rst``), the finishing stage that follows it, and the reduced revision's hold swap (``runs/strip.rst``, strip-4).

Base revision
-------------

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
