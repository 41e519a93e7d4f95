=====================================================
15: Hand-off views, self-standing SDCs, slice budgets
=====================================================

The layout of commit 28a90ae (runs 10 and 11): the final databases and views
of that build, with the slice's sign-off run of run 10 and the top's of run
11 (exports, extractions and ``report.json``), copied into a build folder of
their own. ``make handoff CID_BUILD=... SIGNOFF_OUT=... THREADS=4`` on those
copies took 14 minutes and passed every step.

Slice views against flat timing
===============================

The top is signed off with the slice as a Liberty view. The new boundary
comparison times the worst setup and hold slack through each of the 664 pins
of the four slices twice, on the views and flat, in both modes at the slow
and fast corners (5,312 pin checks, 3 s a session in the layout tool). With the views
that the layout wrote and sign-off read, 2,615 pin checks were more
optimistic than flat timing:

.. code-block:: text

   largest excess of the views over flat: +1051.7 ps (shift slow setup u_slice2/rst_n)
   views optimistic on 2615 pin checks, tolerance 0.0 ps
   BOUNDARY FAIL

There were four causes. The views came from the layout's own extraction,
which has no corners, while the flat timing reads sign-off's slow and fast
extractions (up to 78 ps on the dumps). The top times its bypassed resets in
shift mode and the scan inputs in functional mode with
``-ignore_clock_latency``, but a check of the view has the slice's insertion
delay taken off already (about 1.05 ns slow, 0.45 ns fast). The slice's own
hold false path on its resets left the views without removal checks, so the
top did not time removal at all. And the tables' interpolation erred by up
to 20 ps on ``smp_last``, whose slew (0.89 ns) falls far between two index
points.

The hand-off views now come from the sign-off extraction of each corner,
keep the removal checks of ``rst_n`` and ``ring_rst_n``, carry the insertion
delay in the setup checks of ``rst_n``, ``ring_rst_n`` and ``scan_in``, and
carry 25 ps of guard band on every check and arc. The layout's own views keep
their extraction but gain the removal checks from the next layout on.

Largest excess of the views over flat on any pin of the group and placement,
in ps (a negative excess is pessimism):

.. list-table::
   :header-rows: 1

   * - Group
     - Before, setup / hold
     - After, setup / hold
   * - sample inputs
     - +51.4 / +66.9
     - -20.8 / -5.4
   * - pass control
     - -14.4 / +52.5
     - -20.5 / -27.2
   * - dumps
     - +77.7 / -7.6
     - -28.3 / -17.7
   * - ring
     - +45.8 / +16.3
     - -24.7 / -24.0
   * - scan
     - +1031.7 / +12.9
     - -27.5 / -20.0
   * - resets
     - +1051.7 / no removal check
     - -65.6 / -25.0

Worst slack over the four placements after the fix, views / flat, in ns:

.. list-table::
   :header-rows: 1

   * - Group, check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - sample, setup
     - 5.052 / 5.095
     - 6.429 / 6.470
     - 47.642 / 47.685
     - 49.019 / 49.059
   * - sample, hold
     - 0.330 / 0.359
     - 0.098 / 0.125
     - 0.330 / 0.359
     - 0.098 / 0.125
   * - control, setup
     - 1.713 / 1.734
     - 5.199 / 5.222
     - 44.303 / 44.325
     - 47.789 / 47.812
   * - control, hold
     - 0.530 / 0.560
     - 0.154 / 0.181
     - 0.531 / 0.560
     - 0.154 / 0.181
   * - dumps, setup
     - 3.827 / 3.857
     - 5.989 / 6.018
     - 46.417 / 46.447
     - 48.579 / 48.608
   * - dumps, hold
     - 0.507 / 0.528
     - 0.169 / 0.191
     - 0.507 / 0.528
     - 0.169 / 0.191
   * - ring, setup
     - 2.149 / 2.175
     - 3.097 / 3.123
     - 3.228 / 3.254
     - 4.094 / 4.120
   * - ring, hold
     - 1.517 / 1.542
     - 0.565 / 0.590
     - 1.483 / 1.508
     - 0.532 / 0.557
   * - scan, setup
     - 1.501 / 1.620
     - 4.249 / 4.310
     - 1.047 / 2.193
     - 3.166 / 3.658
   * - scan, hold
     - 0.964 / 0.985
     - 0.315 / 0.338
     - 0.883 / 0.909
     - 0.297 / 0.322
   * - resets, setup
     - 2.446 / 3.636
     - 5.114 / 5.639
     - 0.848 / 0.977
     - 4.638 / 4.712
   * - resets, hold
     - 1.851 / 1.876
     - 0.682 / 0.707
     - none / none
     - none / none

The table by placement (``u_slice0`` to ``u_slice3``) is in
``build/handoff_checks/boundary/comparison.txt``:

.. code-block:: text

   largest excess of the views over flat: -5.4 ps (func slow hold u_slice2/smp_last)
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS

Self-standing constraints
=========================

Each hand-off SDC is written by OpenSTA after it read the committed
constraints on the signed-off netlist and extractions, all three corners in
one session, so each budget counts from the register nearest the mean
arrival at every corner. A plain OpenSTA session with the hand-off files then
gives the sign-off figures within 2.3 ps, the top on the slice views that
sign-off read (their hashes are those of its report):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow / typ / fast
     - Hold, slow / typ / fast
     - Largest difference
   * - slice, func
     - 0.2960 / 1.2487 / 1.4403
     - 0.2359 / 0.1311 / 0.0662
     - 0.2 ps
   * - slice, shift
     - 0.3034 / 1.2654 / 1.7960
     - 0.2329 / 0.1295 / 0.0654
     - 0.3 ps
   * - top, func
     - 0.1937 / 1.9403 / 2.5102
     - 0.1472 / 0.1024 / 0.0706
     - 2.3 ps (typ setup)
   * - top, shift
     - 1.7433 / 3.1105 / 3.6508
     - 0.1472 / 0.0887 / 0.0476
     - 2.1 ps (fast setup)

On the hand-off views the top reads as clean, and its worst setup in shift
mode drops to 0.849 ns at the slow corner (bypassed reset into
``u_slice1``), 2.382 ns typical and 3.163 ns fast (``scan_in[1]`` of
``u_slice3``), against 1.744, 3.108 and 3.649 ns on the views that sign-off
read. Every other figure stays within 2.3 ps of sign-off. The sign-off of
the top in shift mode was thus 0.77 ns optimistic on the resets, which flat
timing covered (run 10).

The check was seen to fail on a copy of the hand-off with the core clock's
setup uncertainty in ``cid_slice.func.sdc`` raised from 220 to 230 ps:

.. code-block:: text

   sign-off  cid_slice  func   typ_1p20V_25C    setup    +1.2487   +1.2387     -9.9  FAIL
   sign-off  cid_slice  func   fast_1p32V_m40C  setup    +1.4405   +1.4303    -10.2  FAIL
   46 passed, 2 failed

The slow corner did not move, because its worst path is a ``set_max_delay``
path without uncertainty.

Slice budgets
=============

In functional mode the slice's sign-off constraints are its budgets (input
4.5 ns, output 5.4 ns, ``ring_si`` 23 ns, ``ring_so`` and the other ring
inputs 16 ns). The shift-mode budget gives each clock port a clock of its
own, with 0.52 ns of setup and 0.35 ns of hold uncertainty between them. The
slice meets it with 0.016 ns of hold at the fast corner and 0.300 ns of
setup at the slow one. The hold figure is the tied ``slice_id[1]``, counted
from the core port's clock, into ``u_ring.shift_reg[27]``. The tightest
crossing between registers holds with 0.250 ns, from the ring domain into
``u_input.work_step[4]``. A first version counted ``scan_in`` from the core port's clock
and missed by 0.6 ps on ``scan_in[0]`` into ``u_ring.shadow[15]``. Both
chains start in the ring domain, so the scan inputs now count from the ring
port's clock.

Not checked
===========

A missing sign-off extraction fails the target (shown with an empty
``SIGNOFF_OUT``). The boundary comparison covers the slow and fast corners,
not the typical one. The top's own views were not compared with the top's
netlist timing. The hash test on the views that sign-off read was not seen
to fail. The run used copies of the databases of runs 10 and 11, not a fresh
``make signoff``.
