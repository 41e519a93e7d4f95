=======================================================
28: Release build of 1.2 with the bench's last carriers
=======================================================

Two cases from the reading of the 1.2 change had no run in runs 25 to 27
(design review cases 36 and 37). The ECO bench patch now runs both, and this
run repeats the release build from a clean checkout of the commit that adds
them, 941a43a: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` with an
empty build folder, then ``make handoff THREADS=8`` and ``make
fullchip-checks FULLCHIP_DRC_PARTS=8 THREADS=8`` on the same build at
7c7bb72. The commits between them add the full-chip antenna check (below)
and change documents only, so no input of a layout or sign-off step differs.

The bench's new carriers
========================

``test=core_reset`` ends with a carrier of one acquisition pass of one beat
(``phase_count`` 24) that the links offer from the first cycle after the
last core reset's clear. Its only beat is its first, so the links take it
before the carrier starts, and the count holds the configuration reload.
``test=switch_worst`` gains a sixth carrier with passes of 12 beats at
``window_offset`` 21, where the beat that ends the pass's first window is
held in the skid as well. The plan's Switch budget section predicts 114 for
it. Both carriers go through the same assertion as every other carrier,
which fails the run when the field and the count at the links differ:

.. code-block:: text

   ok: carrier 5 switch_cycles 114 within 160 and above CODE_SETUP
   ok: carrier 5 switch_cycles read back (114 edges at the links)
   ok: carrier 4 switch_cycles 96 above CODE_SETUP
   carrier 4 switch 96 cycles, its only beat taken before the reload after the core reset (not counted)
   ok: carrier 4 switch_cycles read back (96 edges at the links)

The one-beat carrier is left out of the 160-cycle limit and of the
``switch_cycles`` figure, since the plan allows it to pass 160 when a
configuration is pending. Here it counts 96. The bench check runs in 55 s
(it was 52 s), and the workload's figures do not move.

Verdicts
========

``make signoff`` ran 2,230 s and every step passed:

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   largest excess of the views over flat: -1.0 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   eco_patch: 20 changed endpoints, 6 new and 1 removed registers, 114 gates copied
   eco: cells added (fillers aside): 179, removed (fillers aside): 42, moved or resized: 0
   SIGNOFF PASS cid_top_eco: 32 passed; not applicable: rebuilt, faults
   SCAN PASS chains 0:1470 1:1471 2:1470 3:1471 4:1470 5:1471 6:1470 7:1471 8:2211 9:2211 10:2211 11:2211
   RESET-X PASS 19 control outputs known in 598 sampled cycles from cycle 2, links ready in cycle 259
   LATENCY PASS
   utilization: 52.2% at cid_top (at most 53% before the final stage)
   flat timing: PASS
   largest excess of the views over flat: -0.9 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   make signoff: every step passed

The ECO configuration's goals:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
     cells_added 179 (at most 400), cells_removed 42 (at most 100), cells_moved 0 (at most 0),
     nets_rerouted 770 (at most 1200), bench_switch_cycles 88 (at most 160), update_latency_spread 0
   PASS  mutants      2 of 2 items passed, 719 s
     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); control 20 of 20
     survivor 5: cid_sync.sv:12 u_ring.u_request_sync.stable is never reset
     survivor 27: slice_dump.sv:234 u_slice0.u_dump.out_idx is never reset

The two survivors are the ones that runs 07 and 13 argue equivalent at the
ports. Every figure of the three configurations equals run 26's: setup
+0.106 ns and hold +0.102 ns on the ECO'd top (+0.099 ns on the frozen top),
slice +0.324 / +0.059 ns, IR 0.265%, cell area 1,035,901 um2, power
174.3 mW, and the flat timing table of all three corners in both modes.

Hand-off and full-chip checks
=============================

``make handoff`` ran 503 s and passed every check:

.. code-block:: text

   largest difference from sign-off on its own views: 0.0 ps, tolerance 5.0 ps
   48 passed, 0 failed
   BOUNDARY PASS
   Probe verdict: LATENCY PASS

Against run 24's ``SHA256SUMS`` (release 1.1) the slice's LEF, its three
Liberty views and both of its netlists are the same, as in run 26. The GDS
files and extractions differ from run 26's only in their date fields.

The hand-off's ``gds/cid_top.gds`` is byte for byte the GDS that the ECO
configuration's DRC and LVS read (sha256 efbab9b043c24dd0... in
``report.json``'s inputs and in ``SHA256SUMS``). ``make fullchip-checks``
ran 1,820 s, DRC, LVS and the antenna check side by side:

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

   gds build/handoff/gds/cid_top.gds top cid_top
   markers: 0
   ANTENNA (strict) PASS

As in 1.1, density and the kit's extra rules are left out of the DRC, and
the SRAMs are black boxes in LVS.

The full-chip antenna check
===========================

The sign-off command's antenna check reads the top's own nets, with the
slices as abstracts, and the kit's antenna deck excuses every net that
carries a diode wherever the diode joins it. The top's 678 diodes, put
beside the slice inputs and the gates that the slices drive before global
routing, are therefore judged by neither. ``make fullchip-checks`` now also
runs the kit's deck on the whole GDS with a diode counted only from the
metal that joins it (``flow/antenna_strict.py``). On the frozen top of this
build it gave no marker in 20 minutes, and on a copy of that GDS with the
678 diode instances deleted it gave 232 markers, on Metal3 to TopMetal2
(Ant.b), which is the check's failing case:

.. code-block:: text

   markers: 232
     Ant.b_Metal3: 10
     Ant.b_Metal4: 54
     Ant.b_Metal5: 56
     Ant.b_TopMetal1: 56
     Ant.b_TopMetal2: 56
   ANTENNA (strict) FAIL

On the slice alone it gave no marker (4 minutes).

Continuous integration
======================

``.ci/run`` on a clean clone of 7c7bb72, with an empty ``HOME``, only
``PATH`` and ``PDK_ROOT`` in the environment and the sign-off command on 6
cores, passed in 998 s beside the hand-off and the full-chip checks: the reference model's tests, the
ECO configuration's lock, design, bench, coverage and mutants (28 of 30, the
same two survivors, 563 s), the slice's five function checks, the frozen
top's lock, design, bench and coverage, the slice through placement with its
checks and equivalence, and the early sign-off of both levels.

Not run
=======

A capture that the core acknowledges in the last cycles before a core reset
is not run (design review case 38). The typical corner of the boundary
comparison is not run, as in 1.1. The mutant draws with other seeds, which
found survivors in logic that 1.1 released (run 25), were not repeated here.
Run 29 adds both.
