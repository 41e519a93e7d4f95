===============================================================
13: Bench findings: mutants, switch cycles and ring resets
===============================================================

The bench gained tests for three surviving mutants, carriers that reach the
worst context switch, and a sweep of ring resets across an update. The sweep
was written against the RTL of commit 75421e7, which copies the configuration
in one step, and run again after the staged copy (commit 279b883) was merged
into the bench's branch.

Mutants
=======

The top had four survivors and the slice two. Three of the top's now fail a
run: the request synchronizer's lost reset in ``test_clock``, and the
despreader's normalization compare and the peak tree's Q selection in
``inverted``, which gained two carriers from the reference model. Copies of
the RTL with each of the three changes by hand failed the new runs before the
sign-off runs confirmed them. The reference model's new checks on these
carriers were each seen to fail once on a changed input: an interferer with
the winner's sign of Q, and the burst carrier with less noise, which still
decodes 40 degrees off. The other three survivors are equivalent at the
ports. The mutant record (Mutants of both levels, Survivors after run 13)
gives the tests and the arguments.

.. code-block:: text

   cid_top    PASS  mutants  2 of 2 items passed, 977 s       (RTL of 75421e7)
       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
       note: survivor 27 (all): rtl/slice_dump.sv:234: u_slice0.u_dump.out_idx is never reset
   cid_top    PASS  mutants  2 of 2 items passed, 910 s       (merge of 279b883)
       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
       note: survivor 27 (all): rtl/slice_dump.sv:234: u_slice0.u_dump.out_idx is never reset
   cid_slice  PASS  mutants  2 of 2 items passed, 583 s       (merge of 279b883)
       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
       note: survivor 5 (all): rtl/cid_clkgate.sv:9: g_lane[0].u_lane.u_sum_gate.clk inverted at pin CLK of u_dump.g_shadow[26].u_gate.u_cell
       note: survivor 27 (all): rtl/slice_input.sv:119: u_input.y_valid is never reset

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After, RTL of 75421e7
     - After, with the staged copy
   * - ``cid_top``
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - ``cid_slice``
     - 28 of 30
     - not run
     - 28 of 30

The control draw was 20 of 20 at both levels throughout. The staged copy
redraws the top's slot 13, which ``switch_worst`` now catches through the
apply count.

Switch cycles
=============

The workload measured 88 against 73 for ``switch_worst``. A probe on the
ingress, the sequencer and bank 0 (a local copy of the bench, not committed)
showed that neither the decoders nor the drain made the difference. The
workload's second carrier has ``window_offset`` 5, so its 8,512-beat passes
end on a window of 5 beats. The ingress holds that last beat until 32 cycles
after the window-ending beat before it, so it waits 28 edges in the link's
skid, while its ``phase_count`` of 100 leaves only 4 drain tokens for the
last pass:

.. code-block:: text

   PROBE 53099 link 0 took the last acquisition beat of carrier 1
   PROBE 53126 last acquisition beat released (pop), final_count 3 drain_pass 3
   PROBE 53159 +33 pass final
   PROBE 53160 +34 drain token pass 3 group 12 slice 0
   PROBE 53163 +37 drain token pass 3 group 12 slice 3
   PROBE 53169 +43 drain done
   PROBE 53175 +49 winner valid
   PROBE 53187 link 0 took the first despread beat of carrier 1

The block specification (Carrier sequencing, Switch budget) now counts the
switch register by register from the links: 32 edges in the skid when the
last window holds one beat, and 72 from the release to the first despread
beat at ``phase_count`` 256, 104 in all. Passes of 3 beats at
``window_offset`` 30 hold the beat before the last one as well, and reach
123. ``switch_worst`` gained both carriers:

.. code-block:: text

   [5848] carrier 0 switch_cycles status 73, measured at the links 73
   [8515] carrier 1 switch_cycles status 73, measured at the links 73
   [11181] carrier 2 switch_cycles status 73, measured at the links 104
   [13486] carrier 3 switch_cycles status 73, measured at the links 123
   FIGURE switch_cycles 123

The sign-off runs report ``bench_switch_cycles`` 88 from the workload and
``bench_max_switch_cycles`` 123 from ``switch_worst``, both under the limit of
160. A build of the RTL with ``LANES`` = 48, run on the same carriers written
by the reference model for 48 lanes, measured 85, 125, 104 and 137.

Ring reset across an update
===========================

The ``ring_reset`` run ends with a sweep: an update to the idle core, a ring
reset at one step of the update, a short carrier, and a capture that must
show the top and the slices on the whole old or the whole new configuration.
The carrier's snapshot holds one carrier for each of three configurations and
a stronger one on the ring's reset settings, so its winner tells which
settings the slices ran on. The reference model checks that each mix it
covers gives another winner, and that check failed while it still asked for a
lone slice on the other configuration outside the carriers' own slices, which
one winner cannot show. On the RTL of 75421e7 the first version of the sweep (26 trials, up to 12
core cycles after the staging edge) failed as follows, which is the test's
seen-to-fail case:

.. code-block:: text

   FAIL: sweep trial 0: working configuration 0100ff, neither the old 0a61ff nor the new 1a82ff
   FAIL: sweep trial 11: working configuration 0100ff, neither the old 1a82ff nor the new 2aa3ff
   FAIL: sweep trial 12: working configuration 0100ff, neither the old 0a61ff nor the new 1a82ff
   FAIL: sweep trial 13: winner_h 200 on a top in configuration 0, expected 296: the slices run on other settings
   FAIL: sweep trial 14: winner_h 200 on a top in configuration 2, expected 918: the slices run on other settings
   FAIL: ring reset sweep: 26 trials, 2 on the old configuration, 19 on the new

A reset from two core cycles before the staging edge to the edge before it
leaves the top on the reset settings (``0100ff``), and one in the staging edge
or the next leaves the slices on them while the top takes the new
configuration. The staged copy settles for 16 cycles, so the sweep was widened
to 20 cycles after the staging edge and 10 ring cycles after ``ring_upd``, and
it now also wants the apply count up by one exactly when the new
configuration won. After the merge:

.. code-block:: text

   [122798] ok: ring reset sweep: 36 trials, 21 on the old configuration, 15 on the new

.. list-table::
   :header-rows: 1

   * - Ring reset
     - Outcome
   * - 0 to 2 ring cycles after the ``ring_upd`` edge
     - old
   * - 3 to 10 ring cycles after it
     - new
   * - 4 core cycles before the staging edge to 13 after it
     - old
   * - 14 to 20 core cycles after it
     - new

All twelve runs pass in Verilator through the sign-off bench check (31 s in
all at the top, 29 s at the slice) and in the four-state simulator with ``FUNCTIONAL`` defined.

Open
====

* The status field ``switch_cycles`` counts from the release of the last
  acquisition beat, while the block specification counts at the links. The
  two differ by the skid's wait (61 against 88 on the workload's second
  carrier). The field is left as it is, since the RTL is not the bench's to
  change.
* With passes of 1 or 2 beats a link takes the next pass's first beat before
  that pass's set-up. The data are not harmed, because the ingress still
  releases the beat after ``CODE_SETUP``, but the switch counted at the links
  then falls to 12 or 32. The bench refuses passes of fewer than 3 beats.
* The sweep sees a slice on the other candidate only when it is the slice that
  holds the top's configuration's own carrier, and any slice on the ring's
  reset settings. In RTL simulation the four slices copy on one edge, so a
  lone slice on the other candidate is not expected there.
* The ``test_clock`` addition and the sweep assert ``ring_rst_n`` while an
  update is in progress, which the interface specification allows only since
  the staged copy.
* The despreader's normalization test was caught on the RTL of 75421e7. After
  the merge that slot draws another mutant, so the new carrier is not part of
  the final count.
* Gate-level simulation and the rest of the sign-off were not run on the new
  bench.
