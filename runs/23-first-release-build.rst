=====================================================
23: First release build of 1.1, and the ECO's wires
=====================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
commit a1aea6c with an empty build folder, which holds the views, the slice's
input buffers and the bank channels of run 22. It ran 2,693 s and failed:

.. code-block:: text

   SIGNOFF FAIL cid_slice (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: slack, levels, record; not applicable: frozen, rebuilt, faults
   largest excess of the views over flat: -1.0 ps (func slow setup u_slice3/scan_out[0])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS
   make signoff: failed: cid_slice cid_top flat-timing

The scan shift through all 12 chains, the four-state reset check, the
latency log and both floorplan checks passed. ``record`` failed because the
figures in ``runs/signoff.csv`` are release 1.0's: the slice's power fell from
26.595 to 25.271 mW with its input buffers at the pins, beyond the 2% that the
check allows. ``levels`` failed on the slice's verdict. The one real miss was
the top's setup, in sign-off and in flat timing alike:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.074367 ns (at least 0), u_peak.winner_h[5]$_DFF_PN0_/Q to u_xbar.desp_q[12]$_DFF_PN0_/D; 1 of 18923 endpoints miss, by 0.07437 ns in all

The flow's setup ECO had measured that layout at +0.155 ns before and
+0.271 ns after its repair. The path runs through two small drivers on long
wires (an ``sg13g2_inv_4`` into 1,927 um of wire, 0.917 ns to the next pin in
sign-off against 0.271 ns in the ECO's timing). The layout tool's extraction
gives that net 1,228 ohm, by default and with every option it has, while
OpenROAD's extraction of the same routing, like sign-off's, gives 4,775 ohm
(``tools/log_excerpts.rst``). The capacitance is within 4% in the two. So the
ECO now writes a DEF of the routed database, extracts it in OpenROAD with the
kit's rules, and reads one copy of the parasitics a corner with the
capacitance scaled as sign-off scales it (1.12 slow, 0.88 fast). On this
build's top it then read what sign-off read and repaired the path:

.. code-block:: text

   eco before: setup -0.074 ns, hold 0.084 ns, setup TNS -0.074 ns
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   eco after: setup 0.130 ns, hold 0.084 ns, setup TNS 0.000 ns

With the wires as sign-off sees them, its margin went from 0.2 to 0.1 ns.
The figures of ``runs/signoff.csv`` were then recorded by ``signoff run
--record`` on this build's slice and on its top after the new ECO, the layout
that the next build gives (run 24).

The top's global route ended without an edge over the adjusted capacity; its
first route had 7 edges of one track, where the dev layouts of run 22 with
the same floorplan had 1 or 2, as the views' 3 ps guard band moved the
repairs. The slice ended with its one edge.
