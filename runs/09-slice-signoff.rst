==============================================
09: First whole sign-off run of the slice
==============================================

``signoff run signoff/cid_slice.toml`` on the routed slice of commit 7bc64e7
and the bench of commit 0e32dbd, 4 cores, about 29 minutes.

.. code-block:: text

   PASS  lock, design, size, placement, antenna, grid, equiv, lvs, routing,
         parasitics, electrical, corners, slack, power, bench, coverage, ir,
         constrained, clocks, exceptions, sdc, rtl, drc, mutants
   FAIL  structure    fail latch: scan_lockup_0_0, scan_lockup_1_0 not listed
                      fail unread_input: test_mode not listed
   FAIL  crossings    2942 crossings with no [[crossing]] entry: ring_rst_n,
                      rst_n, slice_id, u_ring.shadow to u_input.work_*
   FAIL  gatesim      2 of 24 items passed: fails from seed1, seed2:
                      upd_busy 0 20 ring cycles after an update to the idle
                      core, carrier_count 14281
   ERROR record       runs/signoff.csv has no row for cid_slice
   figures: synth_cells=18673 cell_area_um2=3.8431e+05 power_mw=26.92
            setup_slack_ns=0.25786 hold_slack_ns=0.066099
   SIGNOFF FAIL cid_slice: 24 passed; failed: gatesim, structure, crossings, record

DRC (the kit's deck) and LVS pass on the slice's GDS.

``structure`` and ``crossings`` failed for want of configuration: the
lockup latches that scan stitching adds, the slice's ``test_mode`` port (the
clock muxes and reset bypasses sit at the top), and the crossings into the
slice, whose schemes live at the top (the reset synchronizers, the update
handshake) and are listed at the slice with their reasons. With those
entries both pass:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
         note: listed with a reason, and not verified: other/rst_n,
         other/ring_rst_n, static/slice_id, other/u_ring.shadow

``gatesim`` failed from random starts only. A reset synchronizer's flop that
starts low never falls, so registers behind clock gates see no reset edge in
an event-driven simulation and keep their random start values (the top's
``carrier_count`` read 14281). The bench now holds ``test_mode`` high for the
first 2 ns, so the synchronizers pass the port's reset edge straight
through. The rerun on the bench of commit 127c22e passes:

.. code-block:: text

   signoff run signoff/cid_slice.toml --only gatesim
   PASS  gatesim      24 of 24 items passed, 140 s

``record`` needs a whole run with ``--record`` on the final state; it is
listed as open.
