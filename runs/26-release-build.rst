=====================================================
26: Release build of 1.2, the ECO'd top
=====================================================

The release build of 1.2: ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a fresh clone of commit 28c42ce with an empty build folder, then ``make
handoff THREADS=8`` and ``make fullchip-checks FULLCHIP_DRC_PARTS=8
THREADS=8`` on the same build. ``make signoff`` rebuilt both frozen levels of
1.1 from ``rtl/``, signed them off, applied the ECO of run 25 to the frozen
top (``make eco-layout``) and signed off the ECO'd top with
``signoff/cid_top_eco.toml``, then ran the project's checks on it.

Verdicts
========

``make signoff`` ran 4,926 s (82 minutes). Every step passed but one: the
ECO configuration's ``record`` check, on one figure that the recording run of
run 25 had not measured.

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   largest excess of the views over flat: -1.0 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): update_latency_spread
   SIGNOFF FAIL cid_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
   SCAN PASS chains 0:1470 1:1471 2:1470 3:1471 4:1470 5:1471 6:1470 7:1471 8:2211 9:2211 10:2211 11:2211
   RESET-X PASS 19 control outputs known in 598 sampled cycles from cycle 2, links ready in cycle 259
   LATENCY PASS
   utilization: 52.2% at cid_top (at most 53% before the final stage)
   flat timing: PASS
   largest excess of the views over flat: -0.9 ps (func slow setup u_slice3/scan_out[0])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS
   make signoff: failed: cid_top_eco

The goal ``update_latency_spread`` (the spread of the update-path latency
over the banks) is computed by the goals check from the bench's figures, and
the recording run of run 25 ran bench without goals. Commit 9e556f1 records
it (0) from a run of bench and goals, and changes nothing else. On the same
build, ``signoff run signoff/cid_top_eco.toml --release`` from a checkout of
9e556f1 then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2306 s
   PASS  lvs          12 of 12 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cid_top_eco: 32 passed; not applicable: rebuilt, faults

Run 27 repeated ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and
``make handoff THREADS=8`` from a clean checkout of 9e556f1 with an empty
build folder. ``make signoff`` ran 5,319 s, beside continuous integration,
and every step passed:

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   BOUNDARY PASS
   eco: cells added (fillers aside): 179, removed (fillers aside): 42, moved or resized: 0
   SIGNOFF PASS cid_top_eco: 32 passed; not applicable: rebuilt, faults
   largest excess of the views over flat: -0.9 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   make signoff: every step passed

Its ``make handoff`` (484 s) passed every check as well (48 of 48 SDC cases,
largest difference 0.0 ps). Run 27's hand-off equals run 26's: the GDS files
record by record apart from their date fields, the extractions line by line
apart from their ``*DATE`` lines, and every LEF, Liberty, netlist and SDC
file byte for byte. So the full-chip checks of run 26 hold for it, and
``make fullchip-checks`` was not run again.

The ECO
=======

The ECO stage on the rebuilt 1.1 top repeated run 25's E10 exactly:

.. code-block:: text

   eco_patch: 20 changed endpoints, 6 new and 1 removed registers, 114 gates copied
   eco: cells swept: 41, registers removed: 1
   eco: nets to route: 288
   eco: after routing: setup 0.106 ns, hold 0.084 ns
   eco: cells added (fillers aside): 179, removed (fillers aside): 42, moved or resized: 0

The ECO configuration's goals and its [frozen] table held: 179 cells added
(at most 400), 42 removed (at most 100), none moved, 770 nets rerouted (at
most 1,200), and ports, pins, pin order, outline and placement unchanged
apart from the 42 listed cells. ``equiv`` proved the ECO'd netlist equal to
the resynthesized patched RTL, and DRC, LVS, antenna and routing passed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.1)
     - Run 26 (release 1.2, ECO'd top)
   * - Cells added, removed, moved; nets rerouted
     - -
     - 179, 42, 0; 770
   * - Top: setup slack, sign-off, worst of both modes and three corners
     - +0.106 ns (func, slow)
     - +0.106 ns (func, slow)
   * - Top: shift mode, slow, setup (sign-off / flat)
     - +0.911 / +0.918 ns
     - +0.341 / +0.336 ns (``rst_n`` into the new ``all_held_before``)
   * - Top: hold slack, sign-off (func fast, shift fast)
     - +0.099 ns
     - +0.102 ns
   * - Top: flat timing, setup / hold, func slow, typ, fast
     - +0.106 / +0.099 ns (slow and fast only)
     - +0.106 / +0.248, +1.994 / +0.171, +2.537 / +0.102 ns
   * - Top: flat timing, setup / hold, shift slow, typ, fast
     - slow and fast only
     - +0.336 / +0.248, +2.407 / +0.206, +3.039 / +0.102 ns
   * - Top: cell area, utilization
     - 1,034,045 um2, 52.2%
     - 1,035,901 um2, 52.2%
   * - Top: static IR drop
     - 0.264%
     - 0.265%
   * - Top: power on the workload
     - 174.1 mW
     - 174.3 mW
   * - Update path, every bank
     - 8 cycles, 208,944 dumps
     - 8 cycles, 208,944 dumps
   * - Scan chains of the top
     - 2,209, 2,210, 2,210, 2,210
     - 2,211 in each
   * - ``switch_cycles`` against the count at the links, workload's carriers
     - 73 / 73, 61 / 88, 73 / 73
     - 73 / 73, 88 / 88, 73 / 73
   * - Worst context switch (``test=switch_worst``)
     - 123 (field 73)
     - 124 (field 124)
   * - Mutants, coverage of the top's configuration
     - 28 of 30, 20 of 20; 98.5% lines, 96.5% branches
     - 28 of 30, 20 of 20; 98.5% lines, 96.3% branches
   * - Hand-off SDC against sign-off, largest difference
     - 6.0 ps (2 of 48 cases over 5 ps)
     - 0.0 ps (48 of 48 pass)

Hand-off and full-chip checks
=============================

``make handoff`` ran 913 s and passed every one of its checks:

.. code-block:: text

   largest difference from sign-off on its own views: 0.0 ps, tolerance 5.0 ps
   48 passed, 0 failed
   largest excess of the views over flat: -0.9 ps (func slow setup u_slice3/scan_out[0])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS

The hand-off's ``gds/cid_top.gds`` is byte for byte the ECO'd GDS that the
ECO configuration's DRC and LVS read (sha256 aec9696c636d4707... in
``report.json``'s inputs and in ``SHA256SUMS``). ``make fullchip-checks``
checked it as a whole, the four slices included, in 3,836 s, DRC and LVS
side by side:

.. code-block:: text

   rule tables run: 37 of 37
   markers in the design's own layout: 0
   markers inside the kit's blocks (their own layout, a black box in sign-off): 1024
     metal1_pin_Offgrid: 1024
     in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024
   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above

   top cell cid_top: 53655 instances in the layout, 53655 in the netlists; 54606 and 54606 nets; Netlists match with 8 symmetries.
   cell cid_slice: 21192 and 21192 instances; 21271 and 21271 nets; Netlists match uniquely.
   netgen: Final result: Circuits match uniquely.
   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists

The top has 137 instances more than in run 24 (53,518): the ECO's 179 added
cells less its 42 removed ones. As in 1.1, density and the kit's extra rules
are left out, and the SRAMs are black boxes in LVS.

Against run 24's ``SHA256SUMS``, the slice's LEF, Liberty views and netlists
are the same; its GDS differs only in the date fields of its records and its
extractions only in their ``*DATE`` lines. Every file of the top differs,
its LEF only in the antenna figures of ``scan_in[2]``, and the SDC files are
now one a corner.

Continuous integration
======================

``.ci/run`` on a clean clone of 9e556f1, with an empty ``HOME`` and the
sign-off command on 6 cores, passed in 1,422 s while run 27 ran beside it:
the ECO configuration's lock, design, bench, coverage and mutants (28 of 30,
782 s), the slice's five function checks, the frozen top's lock, design,
bench and coverage, the slice through placement with its checks and
equivalence, and the early sign-off of both levels.

Not run
=======

The three cases of the design review's reading named in run 25 have no run
here (run 28 runs two of them).
The typical corner of the boundary comparison is not run, as in 1.1.
