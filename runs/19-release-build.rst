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

Hand-off
========

``make handoff`` ran on the same build at commit d9acc72, whose changes after
e442c6b touch only the hand-off step and the records. Its first two tries
failed and were fixed before the third:

* The abstract check took the hand-off LEF's obstructions, which end exactly
  on the keep-out's west edge, as reaching into it (a rounding step of the
  plan's coordinate). Overlaps now count from 1 nm; an obstruction pushed
  5 um into the keep-out still fails.
* The slice's shift budget counted every scan input from the ring port's
  clock, but stitching by location had started chain 1 in the core domain,
  and the budget then missed hold by 0.29 ns at the fast corner on a path
  between two core-domain ends. Each scan input now counts from the clock of
  its chain's first register. The views' guard band also went from 25 to
  40 ps, since the views were 2.9 ps optimistic at ``smp_last`` hold (func,
  slow), a table error of 28 ps at its 0.89 ns slew.

The third took 995 s and passed every step:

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

The flat GDS handed over is the flow's merge of the top with the four slices
(``gds/cid_top_flat.gds``). The top's sign-off DRC and LVS judged the top with
the slice and the SRAMs as black boxes, and the slice's judged the slice, so
no sign-off run read the merged file as a whole:

.. code-block:: text

   PASS  lvs          12 of 12 items passed
         note: black boxes, not checked inside: cid_slice (passed in .../cid_slice/report.json)
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: cid_slice (passed in .../cid_slice/report.json)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked

The hand-off's ``gds/cid_top.gds`` and ``gds/cid_slice.gds`` are byte for
byte the files that the sign-off runs read (sha256 f984ecf73a6ad179... and
120231728bcc2652... in both runs' ``report.json`` inputs). The flat file is
``flow/flatten_gds.py``'s merge of those two, so its parts were judged, but
neither sign-off's decks nor a flat run of them has judged the merged file as
a whole; this stays open. A run of the kit's main DRC deck on the merged file
(deep mode, 6 threads) got through its FEOL, metal and pin rules
but ran into its 100-minute time-out in the off-grid checks, so it gave no
result.

``SHA256SUMS`` of ``build/handoff``:

.. code-block:: text

   120231728bcc2652b69ca1d89d381dadf3fbd93d00fc63eaa7ed2cf330094f49  ./gds/cid_slice.gds
   f984ecf73a6ad17949444417b0c11968c33e8655dfbd4d9fddc974a977506e3b  ./gds/cid_top.gds
   4e7326bda3dccc5a1a19b8b246b192788dbd7d9ac5eb2c11eb928362dcc5c3c9  ./gds/cid_top_flat.gds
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
   bdf0c9805a5f74db8c4828e3da329b4c6289fb715ad679b860dcc1cbdc50ce76  ./reports/flat_timing.txt
   897758f17912e9d6a862b14a6944c08f9cedb97748a430c98079fc3c812686ea  ./reports/latency.txt
   fb47c9cbd62cc8106bccee17be6a9bbd1ae596e36e22c46c17fffb5bc8da5143  ./sdc/cid_slice.func.budget.sdc
   fb47c9cbd62cc8106bccee17be6a9bbd1ae596e36e22c46c17fffb5bc8da5143  ./sdc/cid_slice.func.sdc
   0dc776605a6815f6d0baed4356a007696ffdfdcd2eca1fd9bf531231f5ab4c0a  ./sdc/cid_slice.shift.budget.sdc
   d60d8f8f82a80fa33f69874615fd62204addeb6bb8c22bc085af3ea44fba59b6  ./sdc/cid_slice.shift.sdc
   f162e01de7d1fd2fa0ad88a3abfa8e03ee458a6ea4c813593296d3d1161a63bd  ./sdc/cid_top.func.sdc
   32d1900d931e07c0be882920d3469983f95e1ef204b762b8c1f8dc31cb6ed0e0  ./sdc/cid_top.shift.sdc
   6be1f89ef7576082fae56685d78d3e6f2c692f90638998a18c40fc09fddae5a0  ./spef/cid_slice.fast_1p32V_m40C.spef
   e0dec7e88770f7aaf5c3b1634b8e251bc92aaa4fc91a7790b748aa65e9972802  ./spef/cid_slice.slow_1p08V_125C.spef
   2202a5c7c831edf9a940a7f8faa71725fac13c865a32230e374cd895213b51eb  ./spef/cid_slice.typ_1p20V_25C.spef
   7ae1d9f3fcf6aade74c2ad6ecb54b8827673091be6a154946c9b707f0770f5c2  ./spef/cid_top.fast_1p32V_m40C.spef
   5fe61c27957f4c14fd37f881f1dc431e4baf5ba6080974f3cd6126f8ad5f2f08  ./spef/cid_top.slow_1p08V_125C.spef
   8a89d9f8af3ff6eecab5ed7cf9bbe7371b3ffa0912fec7084d0247fa071cbf19  ./spef/cid_top.typ_1p20V_25C.spef

Continuous integration (``.ci/run`` on a clean clone with an empty home
folder) passed at commit 9d14056 in 1,060 s; the commits after it change only
this record and the README.
