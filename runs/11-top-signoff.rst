==========================================
11: Whole sign-off runs of the top
==========================================

The layout of commit 28a90ae (run 10), the RTL of commit 7bc64e7, the bench
of commit 127c22e, with the slice signed off in run 10.

First run
=========

``signoff run signoff/cid_top.toml`` (8 cores), started while the slice's
own run was still open. Before it, ``--only structure,crossings`` had failed
for want of configuration (four lockup latches, and 213 crossings with no
entry); commit b9b0755 lists the latches, the two reset synchronizers, the
six handshake synchronizers, the shadow and the snapshot as qualified data
and the scan inputs into the slices' ring chains, and both checks then pass.

The whole run passed every check it reached but one, in 25 minutes:

.. code-block:: text

   ERROR lvs          12 of 13 items passed
         error inside/cid_slice: nothing shows that this macro is clean:
         give its SPICE as netlist, or give its gds and sign that off first

The slice's run said FAIL at that moment (its stale record row, run 10). The
run was stopped 70 minutes into the kit's DRC deck, once the slice had
passed, to start the recorded run below; no DRC result came from it.

Recorded run
============

``signoff run signoff/cid_top.toml --record`` (10 cores, 72 minutes, 68 of
them in DRC):

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, antenna, grid,
         crossings, parasitics, electrical, slack, corners, equiv, coverage,
         macros, clocks, exceptions, constrained, sdc, gatesim, power,
         routing, ir, mutants, rtl, lvs, drc, levels, goals
   N/A   frozen, rebuilt, faults; record (18 figures written, not compared)
   figures: synth_cells=36357 core_area_um2=7.3377e+06 cell_area_um2=1.0109e+06
            power_mw=181.39 setup_slack_ns=0.19375 hold_slack_ns=0.049526
            update_latency_spread=0
   SIGNOFF PASS cid_top: 30 passed

Figures of that run:

* Slack: setup +0.194 ns (func, slow: ``u_bank6.read_operand_q[0]`` to the Q
  macro's data input), hold +0.050 ns (shift, fast); func hold +0.071 ns at
  the fast corner.
* Size: 36,357 cells synthesized, 34,104 without buffers and ties (the
  command's bar is 42,000, 1.5 times the limits file's 28,000, which it reads
  as the planned count); 8,806 registers; all levels 104,488 cells.
* DRC: 0 of 862 rules of the kit's deck; LVS 12 of 12 with the slice's run as
  its proof of the slice.
* Clocks: latency 2.97 ns (shift, slow), core 2.50 ns (func, slow), skew
  0.35 ns, clock slew 56 ps at typical, port registers within 0.19 ns of the
  mean.
* IR drop 0.141% (1.69 mV, VSS) against 2%, fed at every TopMetal2 strap.
* Power 181.4 mW on the workload at typical, 119.6 mW of it in the SRAMs.
* Coverage 98.1% lines, 95.4% branches; mutants 26 of 30 (86.7%), control
  20 of 20; the four survivors are those of run 07.
* Goals: 88 switch cycles, update latency 8, spread 0.

The check ``levels`` passed on the slice's run of run 10
(``build/signoff/cid_slice/report.json says PASS``).
