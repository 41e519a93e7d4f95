===================================================
05: Bench, latency log and four-state checks on RTL
===================================================

The top-level bench's eleven runs, the latency probe, the four-state reset
check and the scan shift simulation, on the RTL of commit 1206e13.

The bench's first full run (commit 208312b's RTL) failed three runs. Two were
RTL faults: the sequencer's count of final passes was 3 bits wide and wrapped
when the eighth pass of a full search at 32 lanes turned final, so the drain
stopped at group 28 and the despread pass never started
(``test=switch_worst``, ``test=ring_reset``); and the core answered ring
updates during its reset clear (``test=core_reset``). The third was a bench
reading of the first ready cycle after the clear, which the interface
specification now states as cycle 259. After the fixes every run passes.

.. code-block:: text

   signoff run signoff/cid_top.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 43 s
           note: no run toggles the clock scan_clk

Figures printed by the runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``switch_cycles``
     - 88
     - ``test=workload``
   * - ``switch_cycles``
     - 73
     - ``test=switch_worst`` (one-window and 24-beat passes, 256 phases)
   * - ``update_latency_min``, ``update_latency_max``
     - 8, 8 (every bank)
     - every run
   * - ``hypotheses_per_cycle``
     - 111
     - ``test=workload``

The eleven runs also pass in the four-state simulator (``make
bench-four-state``).

Latency log excerpt (``make latency-log``, workload run, probing each slice's
output register and each bank's port A write):

.. code-block:: text

   bank 0 dumps 26652 latency min 8 max 8
   bank 1 dumps 26652 latency min 8 max 8
   bank 2 dumps 26652 latency min 8 max 8
   bank 3 dumps 26652 latency min 8 max 8
   bank 4 dumps 25584 latency min 8 max 8
   bank 5 dumps 25584 latency min 8 max 8
   bank 6 dumps 25584 latency min 8 max 8
   bank 7 dumps 25584 latency min 8 max 8
   expected 8 edges, 72368 despread dumps, 2832 other writes (clears)
   LATENCY PASS

With an extra register in front of bank 5 (a scratch copy of the crossbar)
the same probe gives ``bank 5 dumps 25584 latency min 9 max 9`` and
``LATENCY FAIL``, and the bench's own check fails too.

The four-state reset check found all 19 control outputs known over 598
sampled cycles after the release (``RESET-X PASS``), and failed on a copy of
the result buffer with one reset removed. The scan shift simulation passed
all 12 top-level chains on the placed netlists and failed with one expected
length off by one.
