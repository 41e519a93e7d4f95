=====================================
19: Release build from a clean checkout
=====================================

The release build is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a fresh clone of commit e442c6b, with an empty build folder, followed by
``make handoff`` on the same build. The sign-off runs of ``make signoff`` are
the release runs: with ``--release`` the command holds both levels to the
release bars, under which nothing may stay open. Before it, the layout of the
same commit was built once in the same clone, and ``signoff run --only
bench,size,placement,routing,power,timing,goals --record`` wrote its figures
into ``runs/signoff.csv`` (commit e442c6b). ``make signoff`` then rebuilt the
layout from the RTL and got the same databases: the global-route overflow, the
ECO stage's slacks and every recorded figure agree, and the record check
passes on both levels.

Verdicts
========

``make signoff`` ran 2,843 s (47 minutes) and ended with every step passing:

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   LATENCY PASS
   RESET-X PASS 19 control outputs known in 598 sampled cycles from cycle 2, links ready in cycle 259
   SCAN PASS chains 0:1470 1:1471 2:1470 3:1471 4:1470 5:1471 6:1470 7:1471 8:2209 9:2210 10:2210 11:2210
   check-cid_slice: utilization 57.8% on the final database (target 58% +-1 point) PASS
   check-cid_top: utilization 52.1% on the final database (target 52% +-1 point) PASS
   flat timing: PASS
   make signoff: every step passed

Main figures
============

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cid_slice``
     - ``cid_top``
   * - Setup slack, worst of func and shift, slow, typical and fast
     - +0.326 ns (func, slow)
     - +0.309 ns (func, slow)
   * - Hold slack, worst
     - +0.055 ns (shift, fast)
     - +0.030 ns (func, fast)
   * - Flat timing, both levels, worst
     - \-
     - setup +0.309 ns (func, slow), hold +0.030 ns (func and shift, fast)
   * - Cells: synthesized, placed
     - 18,748, 21,241
     - 36,304 own (34,110 without buffers and ties), 52,333 placed;
       105,378 in all levels
   * - Outline
     - 1,149.60 x 589.68 um
     - 3,267.84 x 2,513.70 um
   * - Utilization (own script, final database)
     - 57.8%
     - 52.1%
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - DRC (the kit's deck, 590 rules), LVS
     - 0, clean
     - 0, clean (the slice and the SRAMs as black boxes)
   * - Static IR drop on the supply plan
     - 0.038% (VDD 0.453 mV)
     - 0.244% (VSS 2.93 mV)
   * - Power, workload, typical corner
     - 26.59 mW
     - 180.59 mW with the four slices
   * - Coverage, lines and branches
     - 99.3%, 96.5%
     - 98.5%, 96.5%
   * - Mutants caught, control
     - 28 of 30, 20 of 20
     - 28 of 30 (one more proved equivalent), 20 of 20
   * - Global route, gcell edges over capacity after the last repair
     - 1
     - 5 (6 after the first route); listed in ``signoff/pending``

The update path is exactly 8 edges in every bank: 208,944 dumps, 26,652 in
each of banks 0 to 3 and 25,584 in each of banks 4 to 7, from the probe's start
at edge 32 (the release of the first core reset). The context switch is 88
cycles in the workload and 123 at most in ``test=switch_worst``. Flat timing
met setup and hold in every mode, corner, slice copy and port group where
timed; the resets' hold in shift mode is not timed, since the constraints
leave reset removal in test mode to the tester.

What the release bars left out
==============================

Both DRC runs note that the kit's extra rules were not run, because this is a
release of a design over 10,000 cells, and that density was not checked. The
top's DRC and LVS take the slice and the SRAMs as black boxes: the slice was
judged in its own run, and the SRAMs are the kit's. The slice's equivalence
is not a full proof: 169 of 8,912 compare points (the derotator's products)
rest on 20,000 random cycles.
