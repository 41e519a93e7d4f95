================================================================
10: Shift-mode skew budget, rebuilt layouts, slice signed off
================================================================

Cause
=====

Flat timing of run 08 missed hold by 0.029 ns in shift mode at the fast
corner, on 52 paths from ``u_ring.shadow`` to ``u_input.work_step`` and
``work_seed`` in slices 1 to 3: the top's core and ring trees bring
``scan_clk`` to a slice's two clock ports 0.18 ns apart, while the slice's
layout flow held those crossings with both ports at one time.

Fix
===

Commit 28a90ae: the slice's layout constraints give the crossings between
``core_clk`` and ``ring_clk`` 0.35 ns of hold uncertainty in each direction
(the 0.05 ns of the clocks plus a 0.3 ns budget between the two clock ports),
and the block specification states the budget (Slice port budgets). The
sign-off constraints are unchanged. The slice was rebuilt from the clock tree
on (2.5 minutes on 8 threads), then its views, then the top from placement
(9 minutes with the merge and the pictures). Slice router markers 0 and
antenna violations 0; top router markers 0 after 5 passes, 389 antenna
violations at global route repaired to 0.

Slice sign-off
==============

``signoff run signoff/cid_slice.toml --record`` (6 cores, 20 minutes) on
this layout passed 27 checks and wrote the slice's row group to
``runs/signoff.csv``; it failed only ``record``, because the pending row
``cid_slice:record`` had nothing left under it. With the row removed (commit
afff26a), the whole run again (6 cores, 23 minutes):

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, equiv, grid,
         lvs, routing, coverage, crossings, electrical, parasitics, corners,
         slack, bench, clocks, constrained, exceptions, sdc, power, ir, rtl,
         gatesim, mutants, drc, record
   N/A   frozen, macros, rebuilt, levels, goals, faults
   figures: synth_cells=18673 core_area_um2=5.902e+05 cell_area_um2=3.841e+05
            power_mw=26.909 setup_slack_ns=0.29582 hold_slack_ns=0.065216
   SIGNOFF PASS cid_slice: 28 passed

Other figures of that run: lines 99.3%, branches 96.4%; mutants 93.3%
(28 of 30, control 100%); DRC 0; IR drop 0.032% (0.38 mV, fed at every
strap); clock latency 1.20 ns at the slow corner, skew 0.24 ns, clock slew
54 ps.

Flat timing
===========

``make flat-timing`` on the two sign-off exports and extractions of this
layout (8 s a session):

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
     - +0.058 (was -0.029)

Every slice boundary hop is positive in all four placements; the smallest
is slice 2's input hold in shift mode at the fast corner, +0.125 ns.

Project checks on the final databases
=====================================

* Scan shift through all 12 chains of the final netlists (``SCAN_STAGE=6_final``):
  ``SCAN PASS``, chains of 1,457 (slice chains through the top) and 2,201
  or 2,202 flops.
* Four-state reset check: ``RESET-X PASS``, 19 control outputs known in 598
  sampled cycles, links ready in cycle 259.
* Latency log: failed first (``port N: dump valid is x at edge 0``, 8
  mismatches). Commit 127c22e holds ``test_mode`` high over the power-up
  edge, so the reset port reached the core around its synchronizer for the
  first 2 ns and the probe read unknown dump valids before any reset. The
  probe now starts at the first core reset (commit ae8f351): all 208,944
  dumps are written 8 edges later in every bank, and
  ``+latency_edges=7`` still fails all 208,944.
* Floorplan check on the final DEFs (``FLOORPLAN_STAGE=6_final``): the first
  try failed on the top, with no routing blockage over the keep-out on any
  layer, because the flow's final step deletes routing blockages before it
  writes the database. The check now looks for signal wiring in the keep-out
  on a routed DEF (commit 3aec0c5): none on the top; a copy with one Metal3
  wire moved into the keep-out fails. Utilization by the plan's definitions:

  .. list-table::
     :header-rows: 1

     * - Level
       - Cell area
       - Over
       - Utilization
       - Core at the target
     * - slice, final
       - 384,105 um2
       - core 590,203 um2
       - 65.1% (target 58%)
       - 662,250 um2
     * - slice, placed
       - 369,992 um2
       - core 590,203 um2
       - 62.7%
       - -
     * - top, final
       - 1,010,858 um2 own, 1,633,447 um2 SRAM
       - free core 4,715,357 um2
       - 56.1% (target 52%)
       - 5,085,202 um2 free core
     * - top, placed
       - 936,925 um2 own, 1,633,447 um2 SRAM
       - free core 4,715,357 um2
       - 54.5%
       - -

  Bank channel density 57% to 60%; slice channels 39.90 um; nothing in the
  keep-out.

Synthesized areas
=================

From the netlists of commit 7bc64e7's RTL (unchanged since), standard cells
only, SRAMs and slices aside, as the floorplan script reads them: slice 18,673
cells and 342,205 um2; top 36,341 cells and 818,523 um2, with 1,633,447 um2
of SRAMs.
