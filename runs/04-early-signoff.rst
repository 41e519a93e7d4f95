=================================================
04: Constraints against the limits before routing
=================================================

``signoff run --early`` on the placed slice (3_place DEF) and on the
synthesized top, after run 02.

First runs:

.. code-block:: text

   cid_slice  FAIL  sdc   input_delay/shift: ctl_ctx, ... no [[timing.port]] gives input_ns
   cid_top    FAIL  sdc   input_delay/func: scan_clk, scan_in[0], ... [0, 0] ns (max above 0)
   cid_top    FAIL  sdc   input_delay/shift: clk, ring_clk: [0, 0] ns (max above 0)

The slice's configuration gave budgets for the functional mode only, and the
top's drivers and loads were not stated. Both configurations now state the
port budgets of both modes, and the top's scan ports and idle clock inputs get
1 ns in the mode where they time no path, in place of 0.

.. code-block:: text

   cid_slice  PASS lock, exceptions, constrained, sdc (21 of 21)  SIGNOFF PARTIAL
   cid_top    PASS lock, exceptions, constrained, sdc (22 of 22)  SIGNOFF PARTIAL
