=====================================================
17: Floorplan tolerance, hand-off abstracts, reports
=====================================================

The figures below come from the layout of commit 28a90ae (runs 10 and 11):
its final and placed DEFs, its plan, its sign-off exports and extractions and
its hand-off LEFs. The latency log comes from the RTL bench of this checkout,
whose RTL last changed in commit 7bc64e7, the RTL of that layout. Everything
ran on 4 threads.

Floorplan tolerance
===================

The floorplan check let the placed utilization stand 8 points above its
target, so the layout of run 10 passed at 65.1% against 58%. The check now
holds the targets of the block specification (Utilization) within one point.
On the final database the measured figure must be within one point. On an
earlier stage the synthesized area grown by the plan's factor must give the
target within one point, and the measured figure must not be more than one
point above it. The DEF's die must also be the plan's outline.

The plan of that layout states no growth factor, so each placed check fails
on that as well. The grown figures below come from a copy of the plan with
the factors of ``flow/floorplan.py`` (1.1224 and 1.2350) added.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Measured
     - Grown outline
     - Old check
     - New check
   * - slice, final
     - 65.1%
     - -
     - PASS
     - FAIL
   * - slice, placed
     - 62.7%
     - 65.1%
     - PASS
     - FAIL
   * - top, final
     - 56.1%
     - -
     - PASS
     - FAIL
   * - top, placed
     - 54.5%
     - 56.1%
     - PASS
     - FAIL
   * - slice, placed at the new outline
     - 55.4%
     - 58.0%
     - -
     - PASS
   * - top, placed at the new outline
     - 50.5%
     - 51.9%
     - -
     - PASS

.. code-block:: text

   cid_slice: .../cid_slice/base/6_final.def (stage 6_final)
     cell area: 384,105 um2 over a core of 590,203 um2
     utilization: 65.1% on the final database (target 58% +-1 point)
   FAIL utilization 65.1% is outside 57% to 59%

The new outline is the plan of ``flow/floorplan.py`` from that layout's
synthesized netlists: slice 1,145.76 x 589.68 um, die 3,263.04 x 2,509.92 um.
The slice was placed on it in this checkout's build (57 s), then its views at
the placed stage and the top (2 minutes 20 s). A fresh synthesis of both
levels gave the same 342,205 um2 for the slice, and ``make slice-placed``
with ``make check-cid_slice``, as CI runs them, passes:

.. code-block:: text

   cid_slice: .../cid_slice/base/3_place.def (stage 3_place)
     outline: 1145.76 x 589.68 um
     cell area: 367,282 um2 over a core of 662,499 um2
     synthesized area grown: by 1.1224, 58.0% (target 58% +-1 point)
     utilization: 55.4% at 3_place (at most 59% before the final stage)
   PASS

The new plan against the old placed DEF fails on the outline (die
1,077.12 x 559.44 um against 1,145.76 x 589.68 um). Until the re-layout at the
new outline, ``make signoff`` on the layout of commit 28a90ae fails its
floorplan steps.

Hand-off abstracts
==================

``make check-handoff-lef`` holds the hand-off LEFs to the floorplan. Both LEFs
of that layout pass:

.. code-block:: text

   cid_top: .../handoff/lef/cid_top.lef
     abstract: cid_top, 3120.96 x 2400.30 um, 281 pins
     pins on the wrong edge: 0
     keep-out: x 2652.48 to 3120.96, y 1920.24 to 2400.30 um
     shapes in the keep-out: 0
     layers obstructed outside the keep-out: 7 of 7
     clk from the keep-out: 9.98 um
   PASS
   cid_slice: .../handoff/lef/cid_slice.lef
     ring_si and ring_so: +1.26 and -1.26 um from the centre line, east pin pitch 2.52 um
   PASS

It fails on edited copies: one Metal3 obstruction reaching 9.76 um into the
keep-out, ``clk`` moved 30 um west (39.98 um from the keep-out) and
``smp0_valid`` moved to the south edge give three misses on the top, and
``ring_so`` moved 178 um down gives three on the slice (east pins not
symmetric, ring pins neither side by side nor at mid-height). The top's LEF
before its keep-out is opened fails with whole-die obstructions in the
keep-out on all 7 layers, and a copy without the TopMetal1 obstruction fails
with that layer 0.0% obstructed.

Latency report
==============

``make latency-report`` writes ``build/handoff/reports/latency.txt`` from the
bench's latency log (44 s):

.. code-block:: text

   Bank  Dumps    Min  Max  Dumps at each latency  Clears after drain  Reset clears
   0     26,652   8    8    8: 26,652              100                 256
   4     25,584   8    8    8: 25,584              96                  256
   All   208,944                                   784                 2,048

   Despread dumps: 72,368, none written.
   Result: PASS, every bank written exactly 8 edges after each dump

Banks 1 to 3 match bank 0, and banks 5 to 7 match bank 4. The probe starts
at core clock edge 32 (237.12 ns), the release of the first core reset. It
now also requires every write that no dump claims to be zero. With
``LATENCY_PLUSARGS="+latency_launch_shift=1 +latency_edges=7"`` the probe
passes, since it was told to expect 7, and the report fails on every bank
(``bank 0: 26,652 dumps written 7 edges after their launch, not 8``). A
doctored log fails on a bank without dumps and on a line it cannot read. RTL
whose banks write back the drained sum instead of zero fails the probe with
784 mismatches, one for each clear after a drain.

Flat timing report
==================

``make flat-timing`` on the sign-off exports and extractions of that layout
(9 to 11 s a session) now writes ``build/handoff/reports/flat_timing.txt``.
The whole design matches run 10:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func slow
     - +0.193
     - +0.148
   * - func fast
     - +2.507
     - +0.071
   * - shift slow
     - +0.952
     - +0.148
   * - shift fast
     - +3.651
     - +0.058

Slice boundaries at func slow, setup / hold in ns:

.. code-block:: text

   Port group                    Pins  u_slice0 (R0)   u_slice1 (MX)   u_slice2 (R0)   u_slice3 (MX)
   sample inputs                 42    5.095 / 0.439   5.298 / 0.426   5.453 / 0.359   5.332 / 0.386
   pass control                  21    5.353 / 0.560   3.979 / 0.984   2.784 / 1.602   1.734 / 1.836
   dumps                         88    5.576 / 0.528   5.077 / 0.677   4.595 / 0.712   3.857 / 0.595
   ring                          5     17.309 / 1.508  17.274 / 1.535  15.596 / 3.094  2.176 / 3.149
   scan                          6     2.323 / 1.073   2.008 / 1.526   1.653 / 1.718   1.593 / 1.519
   resets                        2     3.768 / 1.880   3.636 / 1.876   3.693 / 1.939   3.674 / 1.933

The smallest setup figure of a group is the resets in shift mode at the slow
corner, 0.952 ns into slice 1, where ``rst_n`` passes its synchronizer and is
bounded by one core period. In functional mode it is scan into slice 3
(1.593 ns), then pass control into slice 3 (1.734 ns), the farthest slice
from the sequencer. The smallest hold is sample inputs into slice 2 at the
fast corner, 0.125 ns in both modes. In shift mode the
resets have no hold path, because the constraints leave removal to the
tester, and the report gives them as untimed. Every other group has a path
in every mode and corner. A copy of the logs with one slack line cut short
and another removed fails the report on both.

Not checked
===========

``make handoff`` was run once with ``-o views-cid_top`` against the layout of
commit 28a90ae, so the top's views were not rebuilt. ``make signoff`` and the
whole of ``make ci`` were not run. The final utilization at the new outline
is not known until the re-layout.
