==========================================================
31 to 34: power measures, outline and tree, correlation
==========================================================

The deciding development runs of release 1.3 after the baseline (run 30).
Each ran ``make signoff THREADS=8`` in a clone of its commit with an empty
build folder. Power is sign-off's power check on the sustained workload at
the typical corner.

Run 31: layout RC, peak search and slice dump clock gates (636e5f6)
====================================================================

.. code-block:: text

   slice  24.27 mW, setup +0.415 ns          goals (power) and record failed
   top   152.13 mW, setup +0.327, hold +0.026 (top goal met); levels (slice) and record failed
   top groups: clock 11.18, sequential 27.09, combinational 4.83, macro 109.03 mW

Run 32: crossbar clock gates, slice lane shadows (278f24b)
===========================================================

.. code-block:: text

   slice  24.21 mW: sequential -1.17 mW against run 31, clock tree +1.06 mW
          (the tree builder chose sg13g2_buf_8 leaves)
   top    failed in shift mode: setup rst_n to u_slice1/rst_n -1.374 ns, recovery on 8,424 endpoints,
          hold at typical and fast (ring_live to the ring reset synchronizer), port_skew scan_clk 1.94 ns
          against 1.5

Cause of the top's misses: the scan_clk input buffer drove an unbuffered
523 fF net (268 fF in run 31) to the two test clock muxes, one of them
placed 2 mm away beside the clk pin; the core tree's scan_clk arrival took
1.8 ns of wire delay. Fix (734bef1): a widest input buffer and repeaters
every 700 um along each path to the muxes, placed before repair. In run 33
the placer put both muxes beside scan_clk, so no repeater was needed.

Run 33: + inverter clock trees at both levels (ef9072c)
=======================================================

.. code-block:: text

   SIGNOFF FAIL cid_slice (not signed off): 27 passed; failed: goals, record
     fail die_area_um2/max: 7.0026e+05 (at most 6.96e+05)
     fail power_mw: 23.134 (at most 22.7)
   SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: slack, levels, record
     fail setup/shift/slow_1p08V_125C: -0.17093 ns (at least 0), rst_n to u_slice0/rst_n
   check-cid_top: FAIL utilization 53.1% is outside 51% to 53%
   scan shift (12 chains), four-state reset check, latency log (8 cycles in every bank): PASS

.. list-table:: Sign-off power by group, mW (run 29 is release 1.2)
   :header-rows: 1

   * - Level, run
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - Slice, 29
     - 25.27
     - 4.00
     - 13.80
     - 7.46
     - 0
     - 0.005
   * - Slice, 33
     - 23.13
     - 3.61
     - 11.59
     - 7.93
     - 0
     - 0.005
   * - Top with slices, 29
     - 174.33
     - 16.13 (run 30)
     - 40.69 (run 30)
     - 5.50 (run 30)
     - 113.03 (run 30)
     - 0.017
   * - Top with slices, 33
     - 144.09
     - 13.79
     - 21.08
     - 4.75
     - 104.47
     - 0.018

Run 29's top groups were not kept; the run 30 figures are the same RTL laid
out again (175.34 mW in all).

The slice by unit (``flow/power_breakdown.py`` on run 33's sign-off):

.. code-block:: text

   unit                         cells  internal switching registers    total  share   (mW)
   lanes                         7931     7.782     2.497     6.751   10.280  44.4%
   u_dump                        7363     2.560     0.837     2.256    3.398  14.7%   (5.642 in run 30)
   clock tree                    1630     0.577     2.690     0.000    3.268  14.1%   (3.702)
   repair buffers                2215     0.329     1.918     0.000    2.247   9.7%   (1.886)
   u_derotate                    1837     1.296     0.662     1.003    1.958   8.5%
   u_input                        262     0.642     0.083     0.667    0.726   3.1%
   u_code                         595     0.518     0.128     0.581    0.645   2.8%
   u_nco                          400     0.357     0.166     0.325    0.524   2.3%

Other figures of run 33: slice setup +0.550 ns, hold +0.052 ns, clock slew
65 ps, cell area 394,160 um2; top clock slew 64 ps, port skew of scan_clk in
shift mode 1.497 ns against 1.5.

Causes and what changed after run 33:

- The top's shift-mode miss: the inverter tree at the top had a trunk of 33
  inverter levels and 3.5 ns of mean insertion in shift mode; rst_n's 7.41 ns
  bound to the slices (input delay from the mean arrival, the 10-level reset
  tree, the slice's 1.35 ns setup) then failed by 0.171 ns. The top keeps
  the default buffer tree (1d96387).
- The outlines: the area growth from synthesis to routing was 1.1107 in the
  slice and 1.3149 in the top (the plan used 1.1224 and 1.2350 from run 10),
  so the slice's outline came out at 57.4% and over the die-area ceiling and
  the top at 53.1%. The plan now uses run 33's growth and the row-snapped
  height nearer the target: slice 1160.16 x 597.24 um (692,894 um2), top
  3307.20 x 2543.94 um (8,413,318 um2) at 52.1% (d42f246).

Run 34 (1d96387, ac8fa4b)
=========================

The first start of run 34 stopped in the slice's clock tree: ``CTS-0900
Clock core_clk: the tree does not reach its root`` with the inverter tree in
the new outline. Three trials on its placed database (an inverter root; a
sg13g2_buf_16 in the list; sg13g2_inv_8 clusters) all built the tree; the
slice takes the inverter root (ac8fa4b), and run 34 was run again:

.. code-block:: text

   SIGNOFF FAIL cid_slice (not signed off): 27 passed; failed: goals, record
     fail power_mw: 24.031 (at most 22.7)          die area 692,890 um2 passes
   SIGNOFF FAIL cid_top (not signed off): 29 passed; failed: levels, record
     setup +0.820 ns, power 144.35 mW (goal 156.8 met), die area 8,413,300 um2
   check-cid_slice: FAIL utilization 59.0% is outside 57% to 59%
   check-cid_top: PASS
   flat timing: PASS
   largest excess of the views over flat: +4.8 ps (func slow hold u_slice1/dmp1_idx[4])
   views optimistic on 1234 pin checks, tolerance 0.0 ps
   BOUNDARY FAIL

The run had no pending row for the slice's power goal (it was written after
the run started), so ``goals`` fails there; ``record`` fails on every level
because the figures of release 1.3 are not recorded yet. Still open from
this run: the slice's power rose from 23.13 to 24.03 mW with the inverter
root and the smaller outline (not yet broken down); the slice's final
utilization sits on the upper edge (59.0%); and the slice's views are up to
4.8 ps more optimistic than flat timing on hold at the slice's dump outputs.

The layout tool's power on the workload
=======================================

``make power-cid_slice`` (the layout tool's power of the clock-tree database
on the activity of the workload simulated on that database's netlist, typical
corner, placement parasitics) on three slice builds:

.. code-block:: text

   build                                          total  sequential  combinational  clock   (mW)
   e418eb2  layout RC only, release 1.2 RTL       22.096      9.922          7.812  4.362
   278f24b  + dump clock gates, lane shadows      21.818
   run 33   + inverter clock tree                 20.632      8.671          8.001  3.960

   unit         e418eb2   278f24b   run 33
   lanes          8.551     8.595    8.613
   u_dump         4.177     2.897    2.902
   clock tree     4.052     4.827    3.609
   repair         1.913     2.149    2.156

The layout tool reads 2.5 to 3 mW below sign-off: the kit's Liberty gives a
flop's input pins conditional internal power groups and one without a
condition, which sign-off adds to the others and the layout tool does not
(``tools/README.rst``). The trend agrees with sign-off: the dump gates take
1.3 mW off ``u_dump``, the default tree's buffer leaves gave back most of it,
and the inverter tree takes 1.2 mW off the tree. The top was not measured
this way (its simulation with the slices' netlists was not run).

Correlation of the layout's timing with sign-off
================================================

``make timing-correlation`` on run 33: sign-off's worst setup endpoints at the
slow corner, timed on the routed database with the layout's extraction, and on
the placed database with the placement estimate.

.. code-block:: text

   cid_slice func: routed minus sign-off largest +1070.5 ps (u_input.in_last), mean -37.6, mean abs 133.2; within 30 ps: 0 of 200
                   placement minus routed  largest -603.3 ps, mean +80.9, mean abs 164.9
   cid_slice shift: routed minus sign-off largest +1061.7 ps, mean +450.3, mean abs 527.4; within 30 ps: 4 of 200
   cid_top func:   routed minus sign-off largest -99.8 ps (u_despread.cordic_x[13]), mean -42.2, mean abs 47.7; within 30 ps: 59 of 200
                   placement minus routed  largest +2265.5 ps, mean +300.1, mean abs 338.3
   cid_top shift:  routed minus sign-off largest +3593.5 ps (u_slice3/ring_upd), mean +3305.0; within 30 ps: 10 of 192

The target of 30 ps is not met, and the differences are not yet explained.
On the slice's func endpoints most of the dump and derotator paths read 80 to
100 ps worse in the layout than in sign-off, a nearly constant offset that
points at the clock or the constraints the layout session applies rather
than at the wires; the ports (u_input.in_last) and the shift mode differ by
up to 3.6 ns, so the layout session does not time the ports and the shift
mode as sign-off does. This is open.
