Clock tree trials
=================

The first clock tree built by the stock flow missed hold by up to 196 ps, and its repair could not converge.
We ran trial trees from the placed database of place-5 (trials A to I) and of run2, which has the chains stitched by clock branch (trials J to L).
Each trial builds the tree, applies the post-tree steps under test and reports latencies and slack with placement parasitics, without repair.
Hold endpoints counts those with fast-corner hold slack under the 20 ps repair margin, as SI pins, macro pins and other D pins.

Causes
------

- A macro clock pin on a leaf net of the register tree loaded that leaf with 122 fF and reached 267 ps of slew, which clocked the SRAM 118 ps late (trial A: hold -174 ps at ``din0``).
  Each macro now gets a buffer of its own beside its pins.
- The tree builder drives the 78 clock gates from a tree of their own and balances it against the register tree only at the root.
  Gated branches reached their registers 316 to 428 ps after the clock at SS.
- Within the register tree, leaves behind a long-wire buffer came 60 ps after the rest.
  These include the merge registers that ``trig_ready`` reaches, which count as port registers.
- Scan chains ordered by location alone changed clock branch at 7,145 of 11,279 links, and each such link needed hold buffers in shift.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register latency at SS, min / p10 / p50 / p90 / max (ps)
     - Hold endpoints (SI, macro, D)
     - Hold FF, setup SS (ps)
   * - A
     - stock tree, macro pins on leaf nets
     - 306 / 350 / 386 / 410 / 457
     - not counted
     - -173.7, -32.1
   * - C
     - own macro clock buffers
     - 306 / 350 / 386 / 410 / 446
     - not counted
     - -90.3, -28.6
   * - D
     - C with ``-no_insertion_delay``
     - 220 / 289 / 406 / 492 / 517
     - not counted
     - -135.3, -144.8
   * - G
     - C with every gated branch delayed to the latest branch
     - branch means 421 to 439
     - 2,883, 702, 271
     - -79.5, -42.3
   * - H
     - G with macros one tree level ahead
     - 385 / 420 / 426 / 437 / 487
     - 2,866, 275, 285
     - -75.8, -42.8
   * - I
     - H with clusters of 16 sinks within 20 um
     - not kept
     - 2,916, 391, 374
     - -118.3, -56.0
   * - K
     - H on the branch-stitched chains, leaves balanced to the 98th percentile less 10 ps
     - 432 / 437 / 444 / 452 / 549
     - 139, 461, 285
     - -48.2, -44.8
   * - L
     - K without nets that also feed buffers, macro taps skip delay buffers
     - 398 / 436 / 443 / 452 / 495
     - 157, 304, 270
     - -48.2, -52.0

Trial K delayed a level-4 net that drives one register as if it were a leaf, which moved nine leaves below it to 549 ps; L skips such nets.
Trial L takes 224 branch and 244 leaf delay buffers (BUFx2) and is what run3 ran.
The setup misses of L are in the lane compare loop and at the index macros' inputs, which the earlier macro clock costs; the post-tree repair takes them.

Full runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - After the tree's repair
   * - flow-1
     - G, chains by location
     - hold repair stopped with RSZ-0064 after 29 net buffers; hold -68.7 ps FF (TNS -7.0 ns), setup -1.8 ps; port registers up to 64.7 ps from the mean at SS
   * - run2
     - H, chains by clock branch
     - hold -11.5 ps FF (TNS -32 ps), +30.9 ps SS, setup +0.5 ps; port registers up to 47.8 ps from the mean at SS

   * - run3
     - L, chains by clock branch
     - hold -11.5 ps FF (TNS -36 ps), setup -1.3 ps; port registers up to 50.6 ps from the mean at SS; global-route repair started at -213 ps of setup
   * - run4
     - one tree for gates and registers (``-no_insertion_delay``), branches and leaves balanced, registers split off mixed nets
     - 3,555 delay buffers; hold -55.4 ps FF at SRAM inputs (TNS -4.9 ns), setup -1.0 ps; latency 478 to 568 ps at SS; global route then read -434 ps of setup and -262 ps of hold (``runs/routed-pass.rst``)

flow-1 was stopped in global route, where its hold repair read -357 ps on the crossbar's lane registers.
Two attempts at run4 stopped in the tree's repair.
The first found no buffer above all the ungated registers once gates and registers share one tree, and stopped with FLW-0954.
The second let the branch target rise each round (467 to 541 ps) and left registers on nets that also feed buffers 180 ps early, which read -306 ps of hold.
The target is now fixed in the first round and such registers get a chain of their own.

Every trial and run balanced the tree with placement parasitics.
Under global-route parasitics the tree of run4 arrives 100 ps later on average and up to 315 ps later, so the balance, which is right to a few ps at placement, does not hold after routing.
