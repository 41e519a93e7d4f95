========================================================================
29: Mutant survivors, captures across a core reset, release build of 1.2
========================================================================

Two changes to the ECO bench patch, and then the release build of 1.2 from a
clean checkout of the commit that carries them, 902ce87.

Captures across a core reset
============================

Design review case 38 left a capture pending at a core reset without a run.
A sweep in ``test=core_reset`` requested a capture and asserted ``rst_n``
just after the 1st to the 6th core edge after the ``ring_clk`` edge that took
``ring_cap``, and checked the interface specification's sentence that a
capture the core had acknowledged returns the status from before the reset.
The RTL failed it for resets 1 to 3 core edges after the acknowledge:

.. code-block:: text

   FAIL: core reset 1 edge after the capture's acknowledge edge: switch_cycles 0 carrier_count 0 apply_count 0
         configuration 0100ff bank 0 latency 15/0, the status from before the reset has switch_cycles 81
         carrier_count 1 apply_count 1 configuration 08e017 bank 0 latency 8/8

The core reset clears the acknowledge at once, and the ring samples it only
at its next rising edge. A reset in between leaves the ring's request
raised, and the core answers it again after its bank clear with a snapshot
of the cleared status. The sentence was wrong, not the RTL: the outcome
depends on whether the ring has sampled the acknowledge, which is a
``ring_clk`` edge that the host can see. The specification (section Core
reset alone) now gives that rule and tells a host that needs the old status
to let the capture finish first (design review case 40). The sweep now runs
twelve trials, from ahead of the acknowledge to past the ring edge that
samples it, and expects the cleared status more than one core period before
that edge, the old status more than one core period after it, and either,
but a whole one, in between:

.. code-block:: text

   ok: capture sweep, core reset after core edge 5, after the acknowledge, 8.09 ns before the next ring edge: expected the cleared status, seen the cleared status
   ok: capture sweep, core reset after core edge 6, after the acknowledge, 0.71 ns before the next ring edge: expected either status, seen the cleared status
   ok: capture sweep, core reset after core edge 7, after the acknowledge, 11.13 ns after the next ring edge: expected the status from before the reset, seen the status from before the reset
   ok: capture sweep: 2 resets ahead of the acknowledge, 3 between it and the next ring edge, 6 after that edge

Two changes to copies of the RTL made it fail. With the acknowledge kept
through the core reset, the trials between the acknowledge and the ring edge
failed ("expected the cleared status, seen the status from before the
reset"). With a reset on the snapshot registers, every trial after the ring
edge failed ("seen neither status").

Mutant survivors
================

Run 25 left survivors in logic that 1.1 released, and ``--seed 2`` missed
the bar with 25 of 30. Each survivor now has a test or an argument. Each
test was seen to fail on a copy of the RTL with the mutant made by hand:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Mutation
     - Test
   * - default 31
     - ``cid_xbar.sv:186``, bit 3 of the tap multiplexer stuck at 0
     - ``inverted`` carrier 4, slice 2 at phase 18, whose symbols are small
       differences of large windows
   * - seed 2, 9
     - ``slice_dump.sv:215``, ``u_slice1.u_dump.raw_i[11]`` inverted
     - ``inverted`` carrier 3, three windows a symbol whose I sums nearly
       cancel
   * - seed 2, 20
     - ``cid_rstsync.sv:12``, the ring reset synchronizer's stage never reset
     - ``ring_reset``: ``ring_so`` must be 0 5 ns after ``ring_rst_n``
       falls between ``ring_clk`` edges
   * - seed 2, 30
     - ``cid_despread.sv:151``, a compare of the shift-11 chain inverted
     - ``full_scale`` carrier 1, a winner sum on the rounding edge between
       two carrier-phase steps
   * - seed 3, 10
     - ``cid_despread.sv:151``, a compare of the shift-8 chain inverted
     - ``inverted`` carrier 4 (the same edge at a smaller sum)
   * - seed 3, 26
     - ``slice_dump.sv:225``, bit 6 of ``value_i * value_i`` inverted
     - the last ``short_passes`` carrier, a tie one LSB below a shift step
   * - seed 3, 95 (control)
     - ``cid_seq.sv:299``, ``settle_count[1]`` inverted
     - ``config``: an update to an idle core with the next carrier offered
       in the settle time, whose second beat may come no earlier than 31
       edges after ``ring_upd``
   * - seed 3, 97 and 108 (control)
     - ``cid_bank.sv:195``, clear-address bits of banks 7 and 4
     - ``core_reset``: full-scale noise carriers before both resets, whose
       sums a missed clear address would leave for the next carrier

The survivors left are equivalent at the ports:

* Default 27 (``u_slice0.u_dump.out_idx`` never reset) has the argument of
  run 07.
* Seed 2, 10, ``u_slice2.u_derotate.z_i`` never reset. Its input is 0 while
  the reset ``prod_valid`` is low, so every edge in the reset loads 0, and a
  stale value after a test-mode pulse lasts one cycle in which nothing reads
  it.
* Seed 2, 24, the Viterbi SRAM's address bit 7 stuck at 1. Rows 0 to 4 land
  on addresses 128 to 132, which rows 128 to 132 overwrite before the
  traceback, and a row reaches the kept bits only six resolves later, so
  rows 0 to 5 never reach the 127 kept bits.
* Seed 3, 30, ``u_bch.locator`` never reset. Every read is in the locator or
  search phase, and the only way in loads the locator in the same edge.
* Seed 3, 107 (control), ``u_viterbi.have_first`` never reset. It is read
  only with ``accepting``, which is reset and is set by the same edge that
  clears it.

These arguments were not proved. Each mutant made by hand passed the twelve
runs from random start values, which agrees with them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (run 25)
     - After
     - Control, after
   * - default
     - 28 of 30
     - 29 of 30
     - 20 of 20
   * - ``--seed 2``
     - 25 of 30 (fails the bar)
     - 29 of 30
     - 20 of 20
   * - ``--seed 3``
     - 26 of 30
     - 29 of 30
     - 19 of 20

These draws ran from another checkout folder, and the draw follows the
folder: on the same sources the release build's sign-off draw caught 29 of 30
(survivor 27), and a development run in a third folder 28 of 30 (survivors 5
and 27, both argued in run 07). Coverage of the patched RTL rose from 98.52% to 98.65% of lines and
from 96.32% to 96.64% of branches. The twelve bench runs now take 827,000
cycles (657,000 before), about 20 s of simulation; the case files that the
generator writes grew, and the patch with them (913 KB).

Release build
=============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
902ce87 with an empty build folder ran 2,167 s, and every step passed. Its
layout is run 28's: the ECO'd top's DEF is byte for byte the same, and so are
the flat timing tables.

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, faults
   BOUNDARY PASS
   eco_patch: 20 changed endpoints, 6 new and 1 removed registers, 114 gates copied
   eco: cells added (fillers aside): 179, removed (fillers aside): 42, moved or resized: 0
   PASS  bench        17 of 17 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 684 s
     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside); control 20 of 20
     survivor 27 (all): slice_dump.sv:234: u_slice0.u_dump.out_idx is never reset
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cid_top_eco: 32 passed; not applicable: rebuilt, faults
   SCAN PASS chains 0:1470 1:1471 2:1470 3:1471 4:1470 5:1471 6:1470 7:1471 8:2211 9:2211 10:2211 11:2211
   RESET-X PASS 19 control outputs known in 598 sampled cycles from cycle 2, links ready in cycle 259
   LATENCY PASS
   utilization: 52.2% at cid_top (at most 53% before the final stage)
   flat timing: PASS
   largest excess of the views over flat: -0.9 ps (func slow setup u_slice3/scan_out[0])
   BOUNDARY PASS
   make signoff: every step passed

The ECO'd top: 179 cells added, 42 removed, none moved, 770 nets rerouted,
setup +0.106 ns, hold +0.102 ns, IR 0.265%, coverage 98.65% of lines and
96.64% of branches.

``make handoff THREADS=8`` ran 425 s and passed every check (48 of 48 SDC
cases, largest difference 0.0 ps; BOUNDARY PASS; LATENCY PASS). Against run
28's ``SHA256SUMS``, every LEF, Liberty, netlist and SDC file is the same;
the GDS files differ only in 2,124 bytes of date fields (the same cells and
shapes), the extractions only in their ``*DATE`` lines, and the reports in
the commit that their headers name.

The hand-off's ``gds/cid_top.gds`` is byte for byte the GDS that the ECO
configuration's DRC and LVS read (sha256 608ea9c31cde597a... in
``report.json``'s inputs and in ``SHA256SUMS``). ``make fullchip-checks``
ran 1,493 s, DRC, LVS and the antenna check side by side:

.. code-block:: text

   rule tables run: 37 of 37
   markers in the design's own layout: 0
   markers inside the kit's blocks (their own layout, a black box in sign-off): 1024
   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above
   netgen: Final result: Circuits match uniquely.
   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists
   markers: 0
   ANTENNA (strict) PASS

``.ci/run`` on a clean clone of 902ce87, with an empty ``HOME``, only
``PATH`` and ``PDK_ROOT`` set and the sign-off command on 6 cores, passed in
870 s beside the release build. Its ECO mutant draw caught 29 of 30
(survivor 27).

Not covered
===========

* A carrier whose passes are longer than the 266-symbol frame returns its
  result before its despread pass ends, and a status read on that result
  shows the previous carrier's ``winner_h`` and ``carrier_count``. The
  specification neither allows nor forbids it. Every bench carrier keeps its
  passes to the frame's length.
* The dump-bit carrier exercises slice 1's even lanes only, and the tap
  check only winners that enter at input 4 or above.
* The carriers on a rounding edge of the despreader rest on the model and
  the RTL agreeing bit for bit; a change to the rounding needs the generator
  run again.
