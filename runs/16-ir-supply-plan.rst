==========================================
16: Static IR drop on a supply plan
==========================================

The final layouts of runs 10 and 11 (commit 28a90ae), with the sign-off
workload's power. Until now both IR checks fed every top-level pin shape as
an ideal supply: all 63 TopMetal2 straps of the top and all 37 Metal5
straps of the slice, end to end. That is the best case and says nothing
about how the chip reaches the block.

Plan
====

The top is now fed from bumps. Each rail's bumps sit on a 200 um square
lattice centred on the die, with VSS offset by half a pitch in both
directions and every pad 50 um clear of the die edge and the PLL keep-out.
Each bump feeds one point on the nearest TopMetal2 strap of its net. The
slice is fed where the top really feeds it, at the 2 x 2 TopVia1 arrays
between the top's TopMetal1 straps and the slice's Metal5 straps. These are
the same 252 VDD and 266 VSS points in all four placements.

``flow/supply_sources.py`` reads the points off the final DEFs (straps,
vias, slice placements) and the keep-out off the outline's plan, and writes
``signoff/cid_top.supply.toml`` and ``signoff/cid_slice.supply.toml``,
which the sign-off configurations include. ``make supply-sources`` runs it,
and ``make signoff`` runs that target between ``make layout`` and the
sign-off runs.

.. code-block:: text

   cid_top VDD: 186 bumps on TopMetal2, 200 um a rail
   cid_top VSS: 174 bumps on TopMetal2, 200 um a rail
   cid_top: 12 lattice sites dropped at the PLL keep-out
   cid_slice VDD: 252 vias on Metal5, 75.6 um by 30.24 um, in every one of 4 placements
   cid_slice VSS: 266 vias on Metal5, 75.6 um by 30.24 um, in every one of 4 placements

Runs
====

``signoff run signoff/LEVEL.toml --only ir -j 4 --out build/signoff/LEVEL.ir``
on copies of the final databases, with the slice's run 10 report beside the
top's for the slices' power (26.91 mW each).

.. code-block:: text

   cid_slice  PASS ir  VDD at the 252 points of power.sources; VSS at the 266 points
              drop/VDD 0.035833 % (at most 1), 0.43 mV at hold2900 (8.61, 287.112)
              drop/VSS 0.030417 % (at most 1), 0.365 mV at _28803_ (29.39, 237.892)
   cid_top    PASS ir  VDD at the 186 points of power.sources; VSS at the 174 points
              drop/VDD 0.21717 % (at most 2), 2.61 mV at u_slice3 (621.12, 2090.34)
              drop/VSS 0.24017 % (at most 2), 2.88 mV at clkbuf_leaf_31_net332 (59.884, 362.503)

.. list-table::
   :header-rows: 1

   * - Level, net
     - Every strap (runs 10, 11)
     - Supply plan
     - Limit
   * - ``cid_top`` VDD
     - 0.138%, 1.66 mV
     - 0.217%, 2.61 mV
     - 2%
   * - ``cid_top`` VSS
     - 0.141%, 1.69 mV
     - 0.240%, 2.88 mV
     - 2%
   * - ``cid_slice`` VDD
     - 0.032%, 0.383 mV
     - 0.036%, 0.43 mV
     - 1%
   * - ``cid_slice`` VSS
     - 0.028%, 0.339 mV
     - 0.030%, 0.365 mV
     - 1%

The top's drop grows by 57% (VDD) and 71% (VSS) but stays at an eighth of
its share, so no grid change is needed. The worst VSS point is a clock
buffer 60 um from the west edge, where the first column of VSS bumps is
160 um in, and the worst VDD point is a pin of ``u_slice3``. The slice hardly
moves. Its worst points are the same cells as before, so its drop is set by
its own rails and Metal4 straps, and the feed points are only 75.6 um apart
along each Metal5 strap.

The check does not judge current density, so we read it from
``ir/NET.current.csv``. The largest segment current on the top is 1.16 mA,
on the TopMetal2 strap west of a VSS bump, and one TopVia2 cut carries at
most 0.82 mA, against the technology LEF's 10 mA a cut.

A sparser plan shows how much the pitch matters. The generator with
``--pitch 400`` wrote 47 VDD and 44 VSS bumps into a scratch copy of the
top's configuration under ``build/``, and its ``ir`` check gave:

.. code-block:: text

   drop/VDD 0.21167 % (at most 2), 2.54 mV at clkbuf_3_3_0__01027_ (1168.3, 1212.88)
   drop/VSS 0.24958 % (at most 2), 2.99 mV at clkbuf_4_2__f__01027_ (1648.08, 1535.07)

.. list-table::
   :header-rows: 1

   * - Top fed at
     - Average VDD, VSS
     - Worst VDD, VSS
   * - every strap (run 11)
     - 0.45 mV, 0.48 mV
     - 1.66 mV, 1.69 mV
   * - bumps, 200 um a rail
     - 0.94 mV, 0.98 mV
     - 2.61 mV, 2.88 mV
   * - bumps, 400 um a rail
     - 1.42 mV, 1.54 mV
     - 2.54 mV, 2.99 mV

The average drop follows the bump pitch, but the worst drop hardly moves.
It lies at a few clock buffers, and 1.7 mV of it is already there with every
strap ideal, in the grid below TopMetal2 (one TopVia2 cut a crossing, the
TopMetal1 straps and the Metal1 rails between them). The bumps add about
1 mV on top. Only one alignment of the lattice was tried at each pitch, and
another may find a worse spot.

Checks of the generator
=======================

The generator fails (exit 1, ``supply plan: FAIL``) when a net has fewer than
two TopMetal2 straps (run with the slice's DEF as the top's), when the plan
gives no keep-out, and when a feed point misses the slice's Metal5 straps
(the slice's straps moved 5 um north in a copy of its DEF: "252 VDD feed
points miss the slice's Metal5 straps").

To see that it follows a new outline, the power grid script of each level
was run on a scratch floorplan at the coming sizes (top 3,263.04 x
2,510.46 um with its keep-out at 15% by 20% and the four slices placed,
slice 1,146.24 x 589.68 um with its abstract), with no logic. It gave 202 VDD
and 186 VSS bumps, and 285 VDD and 300 VSS feed points on the slice. No IR
check was run on that scratch grid.

Not run
=======

The whole sign-off was not rerun, and ``--record`` was not used, since
``ir_drop_pct`` is not a recorded figure. The chip's own drop (package, bump
and redistribution) is outside these figures.
