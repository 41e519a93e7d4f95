=====================================================
24: Release build of 1.1 with the full-chip checks
=====================================================

The release build of 1.1: ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a fresh clone of commit c6571f8 with an empty build folder, then ``make
handoff THREADS=8`` and ``make fullchip-checks FULLCHIP_DRC_PARTS=8
THREADS=8`` on the same build. Since run 21 the commits change the way the
slice's views are written and checked, the slice's input buffers, the bank
channels, the top's hold margin and the setup ECO's extraction (runs 22 and
23), and the recorded figures. The RTL and the constraints are those of 1.0.

Verdicts
========

``make signoff`` ran 3,107 s (52 minutes) and ended with every step
passing:

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   LATENCY PASS
   RESET-X PASS 19 control outputs known in 598 sampled cycles from cycle 2, links ready in cycle 259
   SCAN PASS chains 0:1470 1:1471 2:1470 3:1471 4:1470 5:1471 6:1470 7:1471 8:2209 9:2210 10:2210 11:2210
   check-cid_slice: utilization 57.1% on the final database (target 58% +-1 point) PASS
   check-cid_top: utilization 52.2% on the final database (target 52% +-1 point) PASS
   flat timing: PASS
   largest excess of the views over flat: -1.0 ps (func slow setup u_slice3/scan_out[0])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS
   make signoff: every step passed

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.0)
     - Run 24 (release 1.1)
   * - Top: setup slack, worst of both modes and three corners
     - +0.309 ns (func, slow)
     - +0.106 ns (func, slow; flat the same, ``u_bank4.read_data_q[0]`` into its SRAM)
   * - Top: hold slack, worst
     - +0.030 ns (fast)
     - +0.099 ns (fast)
   * - Slice: setup / hold
     - +0.326 / +0.055 ns
     - +0.324 / +0.059 ns
   * - Top's boundary, shift, slow, setup: sign-off on the views / flat (``rst_n`` into a slice)
     - +1.440 / +0.410 ns
     - +0.909 / +0.918 ns
   * - Top's boundary, func, slow, setup and hold: views / flat
     - +1.866 / +1.579 ns, +0.583 / +0.529 ns
     - +1.043 / +1.046 ns, +0.494 / +0.498 ns
   * - Top's boundary, func, fast, setup and hold: views / flat
     - +2.959 / +2.964 ns, +0.151 / +0.167 ns
     - +2.890 / +2.869 ns, +0.123 / +0.126 ns
   * - Top's boundary, shift, fast, setup and hold: views / flat
     - +3.560 / +3.566 ns, +0.151 / +0.167 ns
     - +3.042 / +3.039 ns, +0.123 / +0.127 ns
   * - Views against flat timing, any pin check
     - up to 1,017 ps optimistic (2,612 checks)
     - at least 1.0 ps and at most 16 ps pessimistic
   * - Slice views' guard band
     - 40 ps (hand-off views only)
     - 3 ps (every view)
   * - Global-route edges over the adjusted capacity, first route / last: top
     - 6 / 6
     - 7 / 0
   * - Global-route edges: slice
     - 1 / 1
     - 2 / 1
   * - Bank channels, south strip
     - 75 um, 549 um
     - 92.35 um, 460 um
   * - Utilization, top / slice (own script)
     - 52.1% / 57.8%
     - 52.2% / 57.1%
   * - Die area
     - 3,267.84 x 2,513.70 um
     - the same
   * - Static IR drop, top / slice
     - 0.244% / 0.038%
     - 0.264% / 0.034%
   * - Power, workload, typical: top with slices / slice
     - 180.59 / 26.59 mW
     - 174.13 / 25.27 mW
   * - Placed cells, top / slice
     - 52,333 / 21,241
     - 53,497 / 21,192

The boundary rows give the worst slack through any slice pin over the four
placements, timed on the slice views that the top's sign-off read and flat
with both levels' extractions: in run 21 the layout's views, in run 24 the
sign-off views that ``make handoff`` hands over. They come from the
comparison read against the built trees (commit ceda19e, since reverted,
run 22), whose slacks are those of sign-off and flat timing. The comparison
of ``make signoff`` counts the port budgets from time zero in both sessions,
so its port paths' slacks differ; its verdict is the one above, and on run
21's build with 1.0's views it fails on 2,612 pin checks (run 22). Read
against the built trees, the two sessions time a port's path into a slice
from different references, so on those paths (``ring_so`` at the fast
corner, for one) the views and flat differ by up to 92 ps either way.

Hand-off
========

``make handoff`` on the same build took 945 s and failed one step,
``handoff-check``:

.. code-block:: text

   abstract keep-out: PASS, 7 whole-die obstructions opened at x 2777.28 to 3267.84, y 2010.96 to 2513.7
   Probe verdict: LATENCY PASS
   Result: PASS, every mode, corner, slice copy and port group met setup and hold where timed
   sign-off        cid_top    shift  typ_1p20V_25C    setup    +2.4074   +2.4134     +6.0  FAIL
   hand-off views  cid_top    shift  typ_1p20V_25C    setup    +2.4074   +2.4134     +6.0  FAIL: more optimistic
   largest difference from sign-off on its own views: 6.0 ps, tolerance 5.0 ps
   46 passed, 2 failed
   largest excess of the views over flat: -1.0 ps (shift slow setup u_slice3/scan_out[0])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS

The top's self-standing shift-mode SDC times the typical corner 6.0 ps more
optimistically than sign-off, against the check's 5 ps. The SDC is written
with the three corners in one session, so each clock's budgets count from
one register, the one whose arrival lies nearest the mean at every corner
together, while sign-off takes the mean of each corner. With the new
``scan_clk`` tree no register lies within 5 ps of the mean at all three
corners. Every other case, slow and fast included, is within 5 ps. The miss
stays listed: an SDC a corner would remove it, and was not made for 1.1.

Full-chip DRC and LVS
=====================

The hand-off's ``gds/cid_top.gds`` is byte for byte the file that the top's
sign-off DRC and LVS read (sha256 8d9d6b2fe1954490... in ``report.json``'s inputs and
in ``SHA256SUMS``). ``make fullchip-checks`` checked it as a whole, the four
slices included, in 3,442 s (57 minutes), DRC and LVS side by side.
``reports/fullchip_drc.txt``:

.. code-block:: text

   rule tables run: 37 of 37
   kit blocks (black boxes in sign-off): RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist; 265 cells lie only under them
   marker database: cid_top_cid_top_full.lyrdb, 590 rule categories
   markers in the design's own layout: 0
   markers inside the kit's blocks (their own layout, a black box in sign-off): 1024
     metal1_pin_Offgrid: 1024
     in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024
   runner exit status: 1
   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above

``reports/fullchip_lvs.txt``:

.. code-block:: text

   black boxes on both sides, compared at their pins: RM_IHPSG13_*
   cells compared: 59
     cid_top: Netlists match with 8 symmetries. (resolved by netgen; see the final result)
   top cell cid_top: 53518 instances in the layout, 53518 in the netlists; 54469 and 54469 nets; Netlists match with 8 symmetries.
   cell cid_slice: 21192 and 21192 instances; 21271 and 21271 nets; Netlists match uniquely.
   kit blocks matched as black boxes: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
   netgen: Final result: Circuits match uniquely.
   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists

Hand-off files
==============

``SHA256SUMS`` of ``build/handoff`` after ``make fullchip-checks``:

.. code-block:: text

   4d489c8accd84a79661bd31cc015af597f31871b7851999518ef0cfe71f8d81c  ./gds/cid_slice.gds
   8d9d6b2fe19544900228a09f3125cfdcccdb48eecfb9defc06afe260891e7fb1  ./gds/cid_top.gds
   fe6790bea0cf68f323bfa23e73964f1aae9f9d1d0c45cb84fb6eec7df2ea5be0  ./lef/cid_slice.lef
   3cf69193a7db98418064b8f352d0c3e9461596b09b65e5ea38fa314970ef3b12  ./lef/cid_top.lef
   5a5b9e4ee101e842b2a29330af57c07206671179b10da793875eb9560f21d26e  ./lib/cid_slice_fast.lib
   f3bd4b038d7a9269a3c93cd2e47876e4664648393731e2030a083b25bb080615  ./lib/cid_slice_slow.lib
   cdfd452d08a21def5e90aeed261449e9ee9fb004c730b63a6aeea6800a51f56f  ./lib/cid_slice_typ.lib
   b0f687133846202a6f43246789c9d50eb2a98057eafa7c2db89ff839c234788b  ./lib/cid_top_fast.lib
   913731641d4109d9fc8d68b7cfead71d8c2ce36d002fed273a9eb791ce9441fe  ./lib/cid_top_slow.lib
   5c190f5368b67e63c7f00ac6f1d4034782a1e4732dec8675a32402e378784e4b  ./lib/cid_top_typ.lib
   7f5d12e012201b452e7cbdab514e592d2e7efac3eed33b3b72a1ea31541d3bc7  ./netlist/cid_slice.pg.v
   648cc58406b8a82e83e38d471ab3afbd6cc487f07a815525726b8e2035d3b13f  ./netlist/cid_slice.v
   ff0ad46c531faf8e7b47ed1ff2dea10cf732829d57a971df01876390ef08cfbb  ./netlist/cid_top.pg.v
   280fc69491d16e68c61df67d049dd6eee1013c41356d69cc7d4be7eb43405169  ./netlist/cid_top.v
   f35c55bd4ab3154a7c8d2e35d50ee64f02cc674d488d39e56a122073269f0bf5  ./reports/flat_timing.txt
   c2f9e8befac2ce3ba146b1956db4829ccc86577fd25dec7969d24d3511a5fb65  ./reports/fullchip_drc.txt
   bdeecf5a47aa9920c41be9fd2ad7a4667b172e145c5b06614562f3ab8580a48d  ./reports/fullchip_lvs.txt
   1932e63ecdf29fcaabf70fcc07ba706d7a5318f4cd2086985974597fd38074d8  ./reports/latency.txt
   a9de00d045f3537caeae1fb6d0ae2c81de426e4b735187603fe53f3bdac06c99  ./sdc/cid_slice.func.budget.sdc
   a9de00d045f3537caeae1fb6d0ae2c81de426e4b735187603fe53f3bdac06c99  ./sdc/cid_slice.func.sdc
   5e29a3d9f4577589c560cd98b00319f46e4cbe6fed0af929f2857f4f7b9a3ccd  ./sdc/cid_slice.shift.budget.sdc
   65e72d9bb51f1c521bf32e4bac8af0659a49be8904701173a8b0ed6998a5be2b  ./sdc/cid_slice.shift.sdc
   6aba466875179d4bf0ea4f9f372523d44e41bd222d688680e23d11df8be404c2  ./sdc/cid_top.func.sdc
   75ae6a06fd2a1945a780eecfffebc10de0ecb6f251ace017f281e240fa49dff5  ./sdc/cid_top.shift.sdc
   7a93caac484a13d3fce8e70e9d994dfa512b8902ab2599422ef2e26b5b66d142  ./spef/cid_slice.fast_1p32V_m40C.spef
   7698eedcc68563d9715227607917e9536aeadd6264ab7dce2fed6173f2c4c272  ./spef/cid_slice.slow_1p08V_125C.spef
   c2b03b9a0049bfb3f70312a8b122f5a2d9422db179c0812b95165c7d1f3d8f9f  ./spef/cid_slice.typ_1p20V_25C.spef
   a79cf92a4801e572e63e658453d2b9669519516ba6cf07633a45e26be138f110  ./spef/cid_top.fast_1p32V_m40C.spef
   90d7c87d9f52453cba6f11cf07543d0e36f7c05c6252b89c407cbef7b492c2de  ./spef/cid_top.slow_1p08V_125C.spef
   74331c29828715ece1e8bd691726671b65c4fd51765f325f845384d5e12cd20d  ./spef/cid_top.typ_1p20V_25C.spef

What was not run
================

``signoff run`` was not run apart with ``--release`` after ``make signoff``:
the sign-off runs of ``make signoff SIGNOFF_FLAGS=--release`` are those runs.
The boundary comparison covers the slow and fast corners, not the typical
one. Continuous integration does not run ``make fullchip-checks``.
