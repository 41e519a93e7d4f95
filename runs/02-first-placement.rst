==========================================
02: First placement of both levels
==========================================

Synthesis, the floorplan generator and the flow through detailed placement
and the clock tree, on the RTL of commit 1f2a2b2 at 32 lanes, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cid_slice``
     - ``cid_top``
   * - Synthesized cells
     - 18,715
     - 36,042 (17 SRAMs included)
   * - Placed instances (buffers)
     - 20,707 (2,699)
     - 44,569 (6,268)
   * - Outline (um)
     - 1,076.64 x 559.44
     - 3,120.96 x 2,400.30
   * - Utilization, planned and placed
     - 58.0% and 60.8%
     - 51.9% and 53.4%
   * - Global placement overflow
     - 0.0995
     - 0.0996
   * - Placed WNS and TNS, slow corner
     - -0.05 and -0.11 ns
     - -5.46 and -1,174 ns
   * - After the clock tree and repair
     - -0.246 ns
     - -0.51 ns, 1,511 hold buffers

The top's placed figure comes from long unbuffered spine nets with slews of
1.5 to 2.2 ns: the peak's winner registers take the eight banks' best sums
from across the spine (``u_peak.winner_q[18]``, -5.46 ns), and the released
core reset was built as one long buffer chain (recovery -2.62 ns at
``u_peak``). After the tree and repair the worst path is
``u_peak.g_bank[4].mag`` into the enable of the per-bank clock gate
(-0.51 ns), which loses the gated branch's insertion delay. The top's tree
had 3.1 to 4.3 ns of latency, 1.14 ns of skew and 832 ps of slew, because
the SRAMs and slices hang on the register tree's root.

``ring_so`` met by only 0.13 ns at the top: slice 3 sits at the north edge
and the pin is on the south edge.

Both levels passed the floorplan and scan check (bank channels 43 to 54%
full) and the placed-netlist equivalence against the RTL.

Fixes that followed are recorded in the next runs.
