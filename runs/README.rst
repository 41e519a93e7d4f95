====
Runs
====

One row for each run that decided something, failed ones too. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, setup WNS and TNS in ns, worst
hold slack in ns, global-route overflow in GCells, router DRC markers, and
standard-cell area in um2. A dash means the stage was not reached or the
figure was not measured. Each record (``NN-*.rst``) gives the causes and the
fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - slice
     - synthesis (48, 40, 32 lanes)
     - +0.01 (estimate)
     - -
     - -
     - -
     - -
     - 388,013 / 342,762 / 295,127
   * - 02
     - slice
     - clock tree and repair
     - -0.246
     - -
     - -
     - -
     - -
     - 299,785 (synthesis)
   * - 02
     - top
     - placement
     - -5.46
     - -1,174
     - -0.71
     - -
     - -
     - 2,323,261 with SRAMs (synthesis)
   * - 02
     - top
     - clock tree and repair
     - -0.51
     - -
     - -
     - -
     - -
     - -
   * - 03
     - slice
     - placed check (fails: 8 unsupplied scan cells)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 04
     - both
     - early sign-off (fails, then passes)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 05
     - top
     - RTL bench, latency log, four-state checks
     - -
     - -
     - -
     - -
     - -
     - -
