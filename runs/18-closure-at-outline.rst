=========================================
18: Closure at the specification's outline
=========================================

Runs 10 and 11 signed off on an outline sized from the synthesized areas, and
after scan, trees and repair the slice sat at 65.1% and the top at 56.1%. The
floorplan generator now grows the synthesized areas by the factors that run 10
measured (slice 1.1224, top's own logic 1.2350), and both levels were laid out
again on the new outline with the RTL of the configuration-copy fix (commits
279b883 and 5e2582f). All layouts here ran with 8 threads in the working
build; the figures of the release come from the clean checkout of run 19.

Outline and utilization
=======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 10 and 11
     - Run 18
   * - Die
     - 3,120.96 x 2,400.30 um (7.49 mm2)
     - 3,267.84 x 2,513.70 um (8.21 mm2)
   * - Slice
     - 1,077.12 x 559.44 um
     - 1,149.60 x 589.68 um
   * - Utilization, final database (own script)
     - slice 65.1%, top 56.1%
     - slice 57.8%, top 51.9%
   * - Slice pins on the east edge
     - 2.52 um pitch
     - 3.36 um pitch, symmetric (3.78 um put the half-pitch offsets off the
       track grid, and the floorplan check failed the plan as asymmetric)

Global route of the top
=======================

The overflow that detailed routing used to clear sat in two places: just east
of the slices, where every captured dump runs north and south to the eight
bank selectors (the congestion report names ``u_xbar.capture_*`` on those
edges), and at the mouths of the column-A channels, where the transports and
the drain returns of a bank meet (``u_xbar.g_bank[*]``, ``u_bank*.read_data_*``).
Each variant below was run from placement, or from the clock tree where only
the layer reserves changed, and judged at global route (edges over capacity
after the last repair).

.. list-table::
   :header-rows: 1

   * - Variant
     - Density caps
     - Reserves M2 / M3
     - Edges over, first route / last
   * - new outline, settings of run 11
     - none
     - 0.55 / 0.4
     - 23 / 39
   * - A
     - spine's west 240 um and channel mouths (40 um each side) at 40%
     - 0.55 / 0.4
     - 42 / 30
   * - B
     - as A
     - 0.45 / 0.3
     - 6 / 5
   * - C
     - mouths only, 60 um at 25%
     - 0.45 / 0.3
     - 15 / 24
   * - D
     - west strip, and mouths 60 um at 25%
     - 0.45 / 0.3
     - 10 / 12
   * - F
     - as B, SRAM Metal5 straps at twice the pitch
     - 0.45 / 0.3
     - 8 / 7
   * - G (kept)
     - as B
     - 0.4 / 0.25
     - 1 / 1
   * - H
     - as B
     - 0.35 / 0.25
     - 7 / 1
   * - I
     - as B, reserves of 0.05 on Metal4 and Metal5
     - 0.4 / 0.25
     - 7 / 7

The density caps alone pushed spine cells toward the middle of the spine, where
the overflow reappeared (A). Together with smaller reserves on Metal2 and Metal3
they cut it to a handful of edges, one track over each, and the rest moved
between the channel mouths and the middle of the spine from one run to the
next. Halving the SRAMs' Metal5 straps, which share that layer with the column-B
buses over column A, changed nothing (F). Every remaining edge was filled by
detailed routing without a marker, so the reserves of G stand, and the one edge
that stays is listed in the run table with the release build's figure.

Setup at the bank sum paths
===========================

The first top layout on the new outline missed setup in sign-off:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/slow_1p08V_125C: -0.21259 ns (at least 0),
         u_bank6.read_data_q[0]$_DFF_PN0_/Q to u_bank6.u_sram_q/u_macro/A_DIN[25];
         18 of 18923 endpoints miss, by 1.284 ns in all

The path runs from the bank's read data register through the 32-bit adder into
the SRAM's write data. Repair at global route had met +0.22 ns, and the hold
cells that the SRAM's data inputs need (0.95 ns of hold at the slow corner),
added after it on the same pins, and the routed wires took 0.43 ns from it. The
launching registers sit behind the bank's read clock gate, 0.42 ns later than
the SRAM's clock.

Two changes followed. A setup ECO on the routed database (``flow/eco.tcl``)
resizes cells on the late paths with extracted wires and routes the touched
nets again; alone it took the worst setup from -0.110 to +0.083 ns with nominal
extraction and could go no further, since the hold cells stay. So setup repair
now aims 0.3 ns past zero (``SETUP_SLACK_MARGIN``) in the top's flow:

.. list-table::
   :header-rows: 1

   * - Top, run 18
     - Setup, flow (nominal RC)
     - Setup, sign-off
     - Hold, sign-off
   * - margin 0, no ECO
     - -0.110 ns
     - -0.213 ns
     - \-
   * - margin 0, ECO
     - +0.083 ns
     - not run
     - \-
   * - margin 0.3 ns, ECO
     - +0.175 ns before the ECO, +0.199 ns after (8 nets)
     - +0.116 ns
     - +0.060 ns

The slice met setup at +0.378 ns and hold at +0.054 ns in sign-off on the new
outline, and its ECO stage finds nothing to do (+0.387 ns nominal against the
0.2 ns margin).

What was not run here
=====================

These layouts were judged by global route, the flow's timing and
``signoff run --only timing`` (and ``crossings,structure`` for the new
crossing entries). The whole sign-off of both levels, DRC and LVS included,
is run 19's.
