=================================================
12: make signoff from a clean checkout
=================================================

``make signoff`` on a fresh clone of commit 9319e71, with an empty ``build/``
and an empty ``HOME``: synthesis, outlines, both levels to GDS, the slice's
views, the merged GDS and the pictures (about 8 minutes on 8 threads), then
``signoff run`` on the slice and on the top (12 cores), then the project's
checks on the final databases. 5,778 s in all; the target ended with
``make signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS cid_slice: 28 passed (record: 19 of 19 within 2% of runs 10)
   figures: cell_area_um2=3.8505e+05 power_mw=26.955 setup_slack_ns=0.29432
            hold_slack_ns=0.066727
   SIGNOFF PASS cid_top: 31 passed (record: 20 of 20 within 2% of run 11;
            DRC 73 minutes)
   figures: synth_cells=36357 cell_area_um2=1.013e+06 power_mw=183.13
            setup_slack_ns=0.12444 hold_slack_ns=0.059697
   flat timing: PASS (func slow setup +0.124, func fast hold +0.060,
            shift fast hold +0.060)
   SCAN PASS, all 12 chains; RESET-X PASS; LATENCY PASS
   floorplan check: slice 65.2%, top 56.1%; bank channels 58% to 61%;
            no wire in the keep-out

The synthesized netlists equal those of runs 10 and 11, but the layouts do
not: the slice of runs 10 and 11 kept its placement from an earlier build in
the same build folder (its clock tree and everything after it were redone),
and the clean build placed it afresh. The final DEFs differ in placement,
fill and antenna cells, and the top's setup slack reads +0.124 ns here
against +0.194 ns there (0.9% of the period); every recorded figure stays
within the record check's 2%. The figures in the README are those of runs 10
and 11; this run shows that the committed files rebuild to a layout that
signs off.
