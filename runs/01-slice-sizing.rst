=========================================
01: Trial synthesis and the lane count
=========================================

The first synthesis of ``cid_slice`` at the slow corner (1.08 V, 125 C), at
commit 208312b's RTL with ``LANES`` overridden in a scratch build, set the
lane count. The planned 17,000 cells per slice is reached by no allowed value.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - 48
     - 23,805
     - 3,945
     - 388,013
     - +0.01
   * - 40
     - 21,189
     - 3,426
     - 342,762
     - +0.15
   * - 32
     - 18,583
     - 2,900
     - 295,127
     - +0.03

A lane costs about 327 cells. The rest, about 8,150 cells, is the front end,
the code generator with its parallel taps, the serializer and the four 16x16
multipliers of the complex square. ``LANES`` is 32, the nearest to the plan,
and the specification now plans 18,600 cells per slice.

The top's own logic synthesized to about 34,900 cells (peak search 10,900,
decoders 10,500, bank pipelines 6,000, crossbar 4,600). That is above the
28,000 that the top's limits name as a ceiling, and is listed as open.

At 32 lanes a window leaves 16 idle bank cycles, so the worst-case context
switch (one-window passes, 256 phases per bin) drops from about 140 cycles at
48 lanes to about 80, measured by the bench's ``test=switch_worst`` run.
