=========================================================
06: Timing closure, clock trees and routing of both levels
=========================================================

From run 02 (top placed at -5.46 ns, -0.51 ns after the tree) to routed and
extracted databases of both levels, on the RTL and scripts of commit
7bc64e7, 8 threads. Sign-off figures come from ``signoff run`` with
``--only slack,electrical`` and ``--only placement,macros,grid,routing,
antenna,clocks,ir`` on the final DEFs.

Causes and fixes, in the order they were found:

* Legalization moved the top's repair buffers up to 524 um (placed -3.30 ns
  after the first buffer trees). Setup repair now runs after detailed
  placement, and the gap between the bank columns is blocked for cells.
* The SRAM clock pins arrived 0.4 to 0.9 ns before the registers. Hanging
  them on copies of nearby leaf buffers gave 0.6 ns of skew and 2,149 hold
  cells and was dropped. Building the tree with a skew bound of 0.15 ns
  balanced registers, SRAMs and the slices' clock pins within about 0.17 ns.
* The per-bank best registers of the peak search sat behind a clock gate
  whose clock ran 1.07 ns ahead of the registers, so the compare that drives
  its enable lost that time (-0.32 ns). The registers now load on a plain
  enable; the cycle behaviour is unchanged and the placed top netlist is
  equivalent to the new RTL.
* Global routing of the top overflowed by 15,625: the SRAMs block Metal1 to
  Metal4 and Metal5 runs east and west, so vertical tracks across the bank
  rows are few. Lower layer adjustments, timing-driven placement, a density
  of 0.75 and a wider channel gave 9,876 to 29,062. Placement-only regions
  that hold the bank pipelines in their channels and the spine logic in the
  spine took it to 1,579, and a 40 um column gap with layer adjustments of
  0.55, 0.4, 0.1 and 0.1 to 24 (50 after repair's reroutes), one track over on
  each affected edge. Detailed routing then finished clean.
* The scan enable and the released resets had been built as chains up to 48
  buffers deep. They now get balanced trees of at most 8 loads, kept out of
  repair.
* Consolidation found three scan port buffers removed by repair, a stitched
  scan-out buffer at 324 fF, an inverter pair on the ring reset, and a
  shift-mode hold miss of -0.35 ns where the tree builder had cloned the test
  clock mux; each was fixed in the hooks or the tree options.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup WNS
     - Slice hold
     - Top setup WNS
     - Top hold
   * - Placed, after repair
     - +0.44
     - +0.05
     - +0.53
     - -0.66 (SRAM inputs, ideal clocks)
   * - Clock tree and repair
     - +0.22
     - +0.05
     - +0.02
     - +0.10
   * - Global route and repair
     - +0.14
     - +0.06
     - +0.42
     - +0.10
   * - Routed and extracted
     - +0.28
     - +0.08
     - +0.17
     - +0.04
   * - Sign-off, every mode and corner
     - +0.258
     - +0.066
     - +0.074
     - +0.038

.. code-block:: text

   cid_top    PASS electrical 19 of 19, slack 45 of 45
              setup_slack_ns=0.074313 hold_slack_ns=0.038485
   cid_top    PASS placement, macros, grid, antenna, ir, clocks, routing
              router_violations=0 ir_drop_pct=0.148 clock_latency_ns=3.22
              clock_skew_ns=0.62 port_skew_ns=0.35 placed_cells=50707
   cid_slice  PASS electrical 19 of 19, slack 36 of 36
              setup_slack_ns=0.25786 hold_slack_ns=0.066099
   cid_slice  PASS placement, grid, antenna, clocks, routing, ir
              router_violations=0 ir_drop_pct=0.035 placed_cells=21455

The floorplan check passes on the placed databases: slice utilization 62.7%
against the 58% target, top 54.5% against 52% (the outline is sized at the
target from the synthesized area, and placement adds buffers), slice
channels 39.90 um, nothing in the keep-out, ``clk`` 10.08 um from it, bank
channels 51% to 52% full, two chains per slice and four at the top.

The 672 antenna diodes beside the slices' pins and the gates they drive came
out clean in the stricter antenna deck of the kit on the top's GDS.

Not run here: the kit's DRC and LVS decks, power, flat timing across the
levels, and the function, logic and project checks on the layout. The IR
figures feed every top strap, which the sign-off notes say shows little; no
bump or pad positions are given yet.
