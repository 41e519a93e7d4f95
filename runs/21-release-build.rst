=====================================================
21: Release build with the full-chip checks
=====================================================

The release build of 1.0 on this machine: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a fresh clone of commit 4321310 with
an empty build folder, then ``make handoff THREADS=8`` and ``make
fullchip-checks FULLCHIP_DRC_PARTS=8 THREADS=8`` on the same build. The sign-off
runs of ``make signoff`` are the release runs: with ``--release`` the command
holds both levels to the release bars, under which nothing may stay open.
Since run 19, commit 4321310 changes the hand-off step (no flattened GDS) and
adds the full-chip checks of run 20; no input of a layout or sign-off stage
changed, and the build gave the same layout: the same sign-off figures to the
last digit, and the same pictures byte for byte.

Verdicts
========

``make signoff`` ran 2,593 s (43 minutes) and ended with every step passing:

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
   * - DRC (the kit's deck, 590 rules), LVS, at sign-off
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
   * - Mutants caught
     - 28 of 30
     - 28 of 30
   * - ECO stage, setup before it (nominal extraction)
     - +0.387 ns, nothing to do at the 0.2 ns margin
     - +0.425 ns, nothing to do
   * - Global route, gcell edges over the adjusted capacity after the last
       repair
     - 1 (one track)
     - 6 (6 tracks); listed in ``signoff/pending``

The update path is exactly 8 edges in every bank: 208,944 dumps, 26,652 in
each of banks 0 to 3 and 25,584 in each of banks 4 to 7, from the probe's start
at edge 32. The context switch is 88 cycles in the workload and 123 at most in
``test=switch_worst``.

Global route of the top
=======================

The router's log gives 6 edges over the adjusted capacity by 6 tracks, after
the first route and after the last repair, each with free tracks:

.. code-block:: text

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The congestion report of the last repair lists five places, one of them two
tracks over. Run 19's record gave 5 for the same layout, most likely the count
of those places; the router's log counts 6 edges. Four of the places lie across the west end of bank 2's channel (x 1,836 to 1,843 um, y 1,426 to
1,498 um), where bank 2's transports and read data meet bank 6's read data
on its way west to the spine through the column-A channel of its row; the
fifth is a vertical edge in the spine beside slice 2 (x 1,634 um, y 1,404
um). The router's tightest area is in the spine east of slice 1 (x 1,512 to
1,541 um, y 821 to 850 um: 117% of what detailed routing can fill; 1.2% of
the die above 100%). Detailed routing filled every edge with 0 markers. No
fourth attempt was run; the row stays in ``signoff/pending``.

Hand-off
========

``make handoff`` on the same build took 697 s and passed every step:

.. code-block:: text

   abstract keep-out: PASS, 7 whole-die obstructions opened at x 2777.28 to 3267.84, y 2010.96 to 2513.7
   Probe verdict: LATENCY PASS
   Result: PASS, every bank written exactly 8 edges after each dump
   Result: PASS, every mode, corner, slice copy and port group met setup and hold where timed
   largest difference from sign-off on its own views: 3.4 ps, tolerance 5.0 ps
   48 passed, 0 failed
   largest excess of the views over flat: -12.1 ps (func slow hold u_slice3/smp_last)
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS

The boundary comparison of the hand-off views against flat timing, func mode
at the slow corner. A negative excess means that the views are the more
pessimistic; in the other three tables (func fast, shift slow and fast) no
excess is positive either, and the largest of all four is -12.1 ps:

.. code-block:: text

   func, slow: worst slack in ns, views / flat, and the largest excess of the views over flat on one pin in ps
   group    check                     u_slice0                    u_slice1                    u_slice2                    u_slice3
   sample   setup        +4.900 / +4.962   -37       +4.872 / +4.933   -37       +4.876 / +4.937   -37       +4.728 / +4.797   -37
   sample   hold         +0.567 / +0.610   -14       +0.509 / +0.552   -12       +0.485 / +0.529   -13       +0.535 / +0.578   -12
   control  setup        +4.900 / +4.937   -37       +3.278 / +3.315   -37       +3.140 / +3.177   -37       +3.039 / +3.077   -37
   control  hold         +0.685 / +0.729   -43       +1.040 / +1.083   -43       +1.706 / +1.750   -43       +1.786 / +1.829   -43
   dumps    setup        +4.678 / +4.723   -44       +5.164 / +5.209   -44       +4.047 / +4.092   -45       +3.192 / +3.237   -42
   dumps    hold         +0.625 / +0.661   -35       +0.633 / +0.670   -35       +0.669 / +0.705   -34       +0.653 / +0.689   -35
   ring     setup      +17.541 / +17.623   -36     +17.541 / +17.623   -36     +16.559 / +16.595   -36       +1.751 / +1.798   -36
   ring     hold         +1.643 / +1.686   -44       +1.854 / +1.897   -43       +2.155 / +2.199   -43       +2.233 / +2.276   -35
   scan     setup        +2.366 / +2.464   -45       +1.902 / +2.000   -44       +1.492 / +1.591   -45       +1.117 / +1.599   -45
   scan     hold         +1.177 / +1.214   -36       +1.433 / +1.476   -37       +1.933 / +1.976   -36       +2.475 / +2.519   -36
   resets   setup        +2.357 / +3.555  -571       +2.179 / +3.378  -572       +2.215 / +3.413  -572       +2.223 / +3.422  -572
   resets   hold         +1.981 / +2.025   -43       +2.001 / +2.046   -43       +1.931 / +1.976   -43       +1.987 / +2.031   -43

From ``reports/latency.txt`` (the probe starts at core clock edge 32, the
release of the first core reset):

.. code-block:: text

   Bank  Dumps    Min  Max  Dumps at each latency  Clears after drain  Reset clears
   ----  -------  ---  ---  ---------------------  ------------------  ------------
   0     26,652   8    8    8: 26,652              100                 256
   4     25,584   8    8    8: 25,584              96                  256
   All   208,944                                   784                 2,048
   Probe verdict: LATENCY PASS

(banks 1 to 3 as bank 0, and 5 to 7 as bank 4). From
``reports/flat_timing.txt``:

.. code-block:: text

   Mode   Corner  Setup  Hold   Worst setup path                                         Worst hold path
   func   slow    0.309  0.113  u_peak.g_bank[4].drained_q[31] -> u_peak.g_bank[4].mag[30]  u_bank3.read_dump -> u_bank3.u_sram_i/u_macro
   func   fast    2.555  0.030  res_ready -> u_result.u_head_gate/u_cell                 u_bank3.read_dump -> u_bank3.u_sram_i/u_macro
   shift  slow    0.410  0.113  rst_n -> u_slice1/u_dump.square_q[34]                    u_bank3.read_dump -> u_bank3.u_sram_i/u_macro
   shift  fast    3.566  0.030  scan_in[4] -> u_slice2/u_ring.so_reg                     u_bank3.read_dump -> u_bank3.u_sram_i/u_macro

   Slice boundaries, func mode, slow corner (setup / hold)
   Port group                    Pins  u_slice0 (R0)   u_slice1 (MX)   u_slice2 (R0)   u_slice3 (MX)
   sample inputs                 42    4.962 / 0.610   4.933 / 0.553   4.937 / 0.529   4.797 / 0.578
   pass control                  22    4.937 / 0.729   3.315 / 1.083   3.177 / 1.750   3.077 / 1.829
   dumps                         88    4.723 / 0.661   5.209 / 0.670   4.092 / 0.705   3.237 / 0.689
   ring                          5     17.623 / 1.675  17.623 / 1.886  16.607 / 2.187  1.786 / 2.265
   scan                          6     2.453 / 1.214   1.989 / 1.487   1.579 / 1.987   1.588 / 2.529
   resets                        2     3.555 / 2.025   3.378 / 2.046   3.413 / 1.976   3.422 / 2.031

   Result: PASS, every mode, corner, slice copy and port group met setup and hold where timed

(register names shortened: ``$_DFF_PN0_`` and the like left out). The
resets' hold in shift mode is not timed, since the constraints leave reset
removal in test mode to the tester.

Full-chip DRC and LVS
=====================

The hand-off's ``gds/cid_top.gds`` is byte for byte the file that the top's
sign-off DRC and LVS read (sha256 ab88f66a7d4d222e... in ``report.json``'s
inputs and in ``SHA256SUMS``), and ``gds/cid_slice.gds`` the slice's
(f3fba0328cd78c17...). The sign-off runs judged the top with the slice and
the SRAMs as black boxes:

.. code-block:: text

   PASS  lvs          12 of 12 items passed
         note: black boxes, not checked inside: cid_slice (passed in .../cid_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: cid_slice (passed in .../cid_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked

``make fullchip-checks`` then checked the same file as a whole, the four
slices included, in 3,234 s (54 minutes): the DRC took 3,228 s (angle
2,148 s and off-grid 951 s the longest tables), the LVS 49 minutes, side by
side. ``reports/fullchip_drc.txt``:

.. code-block:: text

   rule tables run: 37 of 37
   marker database: cid_top_cid_top_full.lyrdb, 590 rule categories
   markers in the design's own layout: 0
   markers inside the kit's blocks (their own layout, a black box in sign-off): 1024
     metal1_pin_Offgrid: 1024
     in cell RM_IHPSG13_1P_256x64_c2_bm_bist: 1024
   runner exit status: 1
   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above

The runner exits 1 because of the SRAM's markers, the same 1,024 as in the
kit's GDS of that SRAM alone (run 20). ``reports/fullchip_lvs.txt``:

.. code-block:: text

   black boxes on both sides, compared at their pins: RM_IHPSG13_*
   cells compared: 59
   top cell cid_top: 52354 instances in the layout, 52354 in the netlists; 53303 and 53303 nets; Netlists match with 43 symmetries.
   cell cid_slice: 21241 and 21241 instances; 21318 and 21318 nets; Netlists match uniquely.
   kit blocks matched as black boxes: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
   netgen: Final result: Circuits match uniquely.
   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists

The full-chip DRC leaves out density and the kit's extra rules, as sign-off's
release bars do, and the full-chip LVS takes the SRAMs as black boxes; both
are listed in the README's open items.

Hand-off files
==============

``SHA256SUMS`` of ``build/handoff`` after ``make fullchip-checks``:

.. code-block:: text

   f3fba0328cd78c17eca3583e7d31d85008143eae51f6a580520ba3c54f46ef62  ./gds/cid_slice.gds
   ab88f66a7d4d222e503a9fcff959cca6ed7cfd835f60af42c7752812aa29ac38  ./gds/cid_top.gds
   77b4a028e6bcc2917991ff586d9004f0f9a5a5b2b6c0a6157cc323035ff20564  ./lef/cid_slice.lef
   dacf41b61d4acdeff84ac8d8e618a86b4f9be7a92d1c9f0a77d9eab4513ca3e1  ./lef/cid_top.lef
   745672af158fb28ab9f6af66ea5bfd591f1e8b13c73a9c0b70be53a9749cd900  ./lib/cid_slice_fast.lib
   6a53f1662ec22a3e3332ca94b578a360cf6c957e35e05920827dddb8a4fd0127  ./lib/cid_slice_slow.lib
   a239f235db977c63a4ba98d2aa53c7a10ec29f6b085a614879a38b99e23a1a19  ./lib/cid_slice_typ.lib
   e14b1c927ba9b22d3b518ad04ecc67b30b7b63e5b3abd0b5d17ad9e86222b990  ./lib/cid_top_fast.lib
   2229ee6489bae49dddc3fa6595c3ce94dff5bdb76cb7489428d8971fe5fa57f8  ./lib/cid_top_slow.lib
   0870d757fc43f127fdac0d9b3e1d54a54f7499d4acda62ba38c5af7f96a0982e  ./lib/cid_top_typ.lib
   ea099609397c677b1b64114d65f005926549a28499f6431067f1a57363dfbef0  ./netlist/cid_slice.pg.v
   6bae979a48f18f3308d2cd6d34ea74fd62d7e5102f6dfe15c11d472c23a86225  ./netlist/cid_slice.v
   22442261a7cb69b5c6a1d1c20ee758d2fd6233dbfa87ac0e7d029836404645b4  ./netlist/cid_top.pg.v
   22f496682cf9af3fa6f6ee0193a7795855c88c1a220d0833eca72437801d99f7  ./netlist/cid_top.v
   955450b923a6f0d06d480a97ed052650fcf32f9c5060f68dc2b031857d637628  ./reports/flat_timing.txt
   c2f9e8befac2ce3ba146b1956db4829ccc86577fd25dec7969d24d3511a5fb65  ./reports/fullchip_drc.txt
   0a7f53b245e2513582c4cab41ab89c02984a384c33896aeaaae5dcec09288fc0  ./reports/fullchip_lvs.txt
   77d138f6d8619f5ae70ee6f8b51a12e733c182a86a6fa38ff344e8e3c5350e81  ./reports/latency.txt
   fb47c9cbd62cc8106bccee17be6a9bbd1ae596e36e22c46c17fffb5bc8da5143  ./sdc/cid_slice.func.budget.sdc
   fb47c9cbd62cc8106bccee17be6a9bbd1ae596e36e22c46c17fffb5bc8da5143  ./sdc/cid_slice.func.sdc
   0dc776605a6815f6d0baed4356a007696ffdfdcd2eca1fd9bf531231f5ab4c0a  ./sdc/cid_slice.shift.budget.sdc
   d60d8f8f82a80fa33f69874615fd62204addeb6bb8c22bc085af3ea44fba59b6  ./sdc/cid_slice.shift.sdc
   f162e01de7d1fd2fa0ad88a3abfa8e03ee458a6ea4c813593296d3d1161a63bd  ./sdc/cid_top.func.sdc
   32d1900d931e07c0be882920d3469983f95e1ef204b762b8c1f8dc31cb6ed0e0  ./sdc/cid_top.shift.sdc
   258bf6b5468c521d234793a264a3ce3f2f16c7046a5f1c683a956e29a93e2980  ./spef/cid_slice.fast_1p32V_m40C.spef
   7a593b9f948eda0c28ce19515573d4f092136cdba984bb619f325b98b119806a  ./spef/cid_slice.slow_1p08V_125C.spef
   11fdd959c919a985256e62150d50cb24b42ace377b93b33ee84a565f518b921e  ./spef/cid_slice.typ_1p20V_25C.spef
   248d767e3473b64fe162bd53d9df157fc31976fea8aee166474bb44e7d9143a2  ./spef/cid_top.fast_1p32V_m40C.spef
   87216832a37e051d1739d36ffdfe8be2345894094ea13a9f876d3d7bca168b1c  ./spef/cid_top.slow_1p08V_125C.spef
   64f2106ab51b4cd3c73a82fcbbffdf459c3dd37b441feb3993a077f60fd22d6d  ./spef/cid_top.typ_1p20V_25C.spef

The LEF, Liberty, netlists and SDC files have the same sums as in run 19.
The GDS, SPEF and report files differ, since they carry the date of the run
that wrote them (the reports its paths as well).

What was not run
================

``signoff run`` was not run apart with ``--release`` after ``make signoff``:
the sign-off runs of ``make signoff SIGNOFF_FLAGS=--release`` are those runs.
Continuous integration does not run ``make fullchip-checks`` (it takes about
an hour); it passed on a clean clone at commit 46513b1 in 917 s.
