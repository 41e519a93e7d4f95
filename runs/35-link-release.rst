=============================================================
35 to 38: sample links at the end of a despread pass
=============================================================

The links' receiver kept beats that belonged to no carrier. The interface
specification (Sample links) ends a carrier at the release of link 0's last
beat of the despread pass, after which every link discards beats until its
own next first beat. The receiver entered its discard state at that release
only when its skid held the released beat alone and it took no beat in that
cycle. A link that held a beat behind the released one, or took one in that
cycle, kept it as the next carrier's first beat. Two ways to get there:

- link 1 lacks the last flag on the last beat of a despread pass, so it does
  not stop after that beat and takes the two flagless beats that follow into
  its skid;
- link 0 raises the last flag one beat early, so links 1 to 3 take the pass's
  real last beat behind the released one.

Either way slice 1 (or slices 1 to 3) ran one or two beats behind the others
in every later carrier until a core reset, with ``link_err`` and
``frame_err`` set as they should be.

The mend (0d3e332)
==================

At the release of link 0's last beat of a despread pass, each link drops the
beat in its skid tail and the beat that it takes in that cycle unless it is a
first beat, sets ``frame_err`` for each dropped beat, and enters the discard
state unless a first beat remains. The Sample links paragraph, the
collisions table and the block specification's Carrier sequencing now say
so.

The bench's ``flags`` run reads a second case (``link_release``, from the
case generator) after its own four carriers and runs both ways above, each
after a core reset. The sign-off bench allows twelve runs and has twelve, so
the cases went into the run about flag faults rather than a run of their own.
On the receiver before the mend the run fails:

.. code-block:: text

   FAIL: carrier 6 winner_h 271 ctx 0 (expected 273 ctx 0) [first group's carrier 2, after link 1's missing last flag and 2 stray beats]
   FAIL: carrier 7 winner_h 263 ctx 1 (expected 265 ctx 1) [first group's carrier 3, ...]
   FAIL: carrier 10 winner_h 786 ctx 0 (expected 787 ctx 0) [second group's carrier 2, after link 0 ended a despread pass one beat early]
   FAIL: carrier 11 winner_h 772 ctx 1 (expected 773 ctx 1) [second group's carrier 3, ...]
   FAIL: carrier 12 winner_h 768 ctx 0 (expected 769 ctx 0) [second group's carrier 4, ...]
   543 checks, 18 failed, 61691 cycles
   BENCH FAIL

With the mend every one of the twelve runs passes in the simulator and in
Verilator, and the workload run's log is unchanged.

What the run leaves unchecked: the result of a carrier whose despread pass
link 0 ends one beat early (the specification gives no value for it, so only
its winner is compared), and whether the dropped beats set ``frame_err`` by
themselves, since other links set it in the same carriers. The short
carriers decode to ID 0 with and without the fault, so the winners, not the
results, tell the two receivers apart.

Run 35 (53844a2)
================

``make signoff THREADS=8`` in a clone of 53844a2, with an empty build
folder: the mended RTL, the slice's outline at the widest under its
die-area ceiling, and the slice views' guard band at 10 ps. The top is a new
layout, not an ECO.

.. code-block:: text

   SIGNOFF FAIL cid_slice (not signed off): 27 passed; failed: record; open: goals
     open power_mw: 24.179 (at most 22.7), pending since run 33
     die area 695,760 um2, cell area 401,760 um2, setup +0.200 ns, hold +0.083 ns
   SIGNOFF FAIL cid_top (not signed off): 29 passed; failed: levels, record
     setup +0.455 ns, hold +0.082 ns, power 144.22 mW (goal 156.8), die area 8,413,300 um2
   check-cid_slice: PASS  utilization 58.9% on the final database (target 58% +-1 point)
   check-cid_top: PASS    utilization 51.4%
   flat timing: PASS
   largest excess of the views over flat: -4.7 ps (func slow hold u_slice2/dmp1_idx[6])
   views optimistic on 0 pin checks, tolerance 0.0 ps
   BOUNDARY PASS
   scan shift, four-state reset check, latency log (8 cycles in every bank): PASS

``record`` failed on both levels because ``runs/signoff.csv`` still held run
30's figures, and the top's ``levels`` because the slice's report said FAIL
for that reason.

Before and after, against run 34:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - Slice die area, um2
     - 692,890
     - 695,760
   * - Slice cell area, um2
     - 401,230
     - 401,760
   * - Slice utilization
     - 59.0% (outside the band)
     - 58.9%
   * - Slice setup, hold, ns
     - -
     - +0.200, +0.083
   * - Slice power, mW
     - 24.031
     - 24.179
   * - Top setup, ns
     - +0.820
     - +0.455
   * - Top power with slices, mW
     - 144.35
     - 144.22
   * - Views against flat timing, largest excess
     - +4.8 ps (optimistic)
     - -4.7 ps (pessimistic)

The slice grew by 1.1306 from synthesis to routing in run 34, so an outline
sized for that growth at 58% would pass the die-area ceiling of 696,000 um2.
The slice takes the widest outline under the ceiling (1164.96 x 597.24 um),
and lands at 58.9%, inside the band but near its top. The views' optimism
in run 34 (7.8 ps before the 3 ps guard band, on hold at the dump outputs at
the slow corner) came with the inverter clock tree. Its cause was not
traced. The guard band is now 10 ps, and the views read at least 4.7 ps
pessimistic on every pin check.

The mutation check of the top, run with the bench of 53844a2 (before the
link-release cases), left two mutants of the new logic alive in link 3: the
skid tail dropped at the release even when it holds a first beat, and the
tail never dropped. The flags run's second group catches the second. No run
had a link whose skid tail held the next carrier's first beat at that
release, so the flags run got a third group for the first (591cf0a). In it,
links 1 to 3 lack the last flag of a despread pass and the next carrier's
first beat follows at once, so they hold it in their skid tails at the
release, and on the next carrier link 2 takes it in the cycle of the
release. Receivers that drop either beat fail the run (winner_h 775 for 774,
528 for 527).

A first beat kept at the release (7d6b884)
==========================================

The third group showed that a link which keeps a first beat at the release
was left open, so it took the carrier's second beat before pass 0's set-up,
which the Sample links paragraph rules out. Nothing wrong was released,
since no beat leaves before the set-up, but the rule was broken. The link
now stops until pass 0's set-up, as a link that takes a first beat while no
pass is open does, and the bench's check on the opening of each pass covers
those carriers too. Run 35's layout predates this change, so the top was
laid out again in run 36.

Run 36 (57a2908)
================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clone of 57a2908 (the
receiver of 7d6b884, the bench of 591cf0a), with an empty build folder:

.. code-block:: text

   SIGNOFF OPEN cid_slice (not signed off): 27 passed; open: goals
   SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: goals; open: levels
     fail die_area_um2/max: 8.4405e+06 (at most 8.44e+06)
     setup +0.806 ns, hold +0.093 ns, power 144.59 mW, utilization 51.6%
   flat timing: PASS
   largest excess of the views over flat: -4.9 ps (func slow hold u_slice2/dmp1_idx[4])
   BOUNDARY PASS

The slice stays open while its power goal is pending, and the top's
``levels`` check reads that as open. The top's outline passed its die-area
ceiling by 494 um2: the mended ingress synthesized 0.4% larger (37,610
counted cells against 36,866), and the plan still sized the top for run 33's
growth of 1.3149, under which run 35's and run 36's tops landed at 51.4% and
51.6%. The growth measured here is 1.2928, which gives 3302.40 x 2540.16 um
(8,388,624 um2) at a planned 52.1%. The plan now also reads both levels'
die-area goals from the sign-off limits and stops on an outline outside
them, so such a miss shows in seconds (3b1b1bb; on run 36's netlists with the
old growth it stops with ``the cid_top outline 3312.96 x 2547.72 um
(8440494 um2) lies outside its die-area goal``).

Run 37 (3b1b1bb)
================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clone of 3b1b1bb (the
bench of 2a2b798, the top's outline from the measured growth), with an empty
build folder, 67 minutes:

.. code-block:: text

   SIGNOFF OPEN cid_slice (not signed off): 27 passed; open: goals
   SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: electrical; open: levels
     fail slew/func/slow_1p08V_125C: 1 pins over; worst scan_out_buffer_11/A 2.523 ns (at most 2.507)
     setup +0.881 ns, hold +0.077 ns, power 145.15 mW, die area 8,388,600 um2, utilization 52.4%
   flat timing: PASS
   largest excess of the views over flat: -4.3 ps (func slow hold u_slice0/dmp0_i[8])
   BOUNDARY PASS

The top's outline now lands at 52.4% and inside its die-area goal. One slew
failed: a ``sg13g2_buf_8`` that placement's repair had put after the last
flop of scan chain 11 drove a 2.3 mm wire, mostly on Metal5 with many short
jogs, to the port buffer at the south edge. The routed database's own
extraction read 2.44 ns at that pin, sign-off's 2.523 ns, so neither the
layout's 20% slew margin on its estimates nor the setup ECO, which looked
only at setup, caught it. The ECO stage on the routed database now first
repairs slew and capacitance within 10% of each limit on the extracted
wires (489c668). On run 37's routed top it adds one buffer on that net and
brings the pin to 2.05 ns, and it changes nothing in the slice.

Run 38 (489c668)
================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in run 37's clone after
pulling 489c668: synthesis and the floorplan were reused by content, and
every layout stage of both levels was redone. The ECO stage routed three nets
again in the top and changed nothing in the slice:

.. code-block:: text

   eco before: setup 0.834 ns, hold 0.082 ns, setup TNS 0.000 ns
   eco: every endpoint meets the setup margin of 0.1 ns
   eco: 3 nets to route again
   eco after: setup 0.834 ns, hold 0.082 ns, setup TNS 0.000 ns

   SIGNOFF OPEN cid_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN cid_top (not signed off): 29 passed; open: levels
     electrical: 0 pins over the slew limit; worst u_slice2/scan_en 0.2529 ns (at most 0.33)
     setup +0.881 ns, hold +0.077 ns, power 145.15 mW, IR 0.274%, utilization 52.4%
   check-cid_slice, check-cid_top, scan shift, four-state reset check, latency log: PASS
   flat timing: PASS
   largest excess of the views over flat: -4.3 ps (func slow hold u_slice0/dmp0_i[8])
   BOUNDARY PASS
   make signoff: every step passed

Its figures are in ``runs/signoff.csv``, and the supply points that it wrote
for the IR check are committed with them. Every check passes on both levels
except the slice's power goal, which stays open in ``signoff/pending``, and
the top's ``levels`` check, which reads that open verdict.

``make handoff THREADS=8`` and then ``make fullchip-checks
FULLCHIP_DRC_PARTS=8 THREADS=8`` ran on the same build (1524522):

.. code-block:: text

   sdc check: largest difference from sign-off on its own views: 0.0 ps, tolerance 5.0 ps; 48 passed, 0 failed
   cid_slice.lef, cid_top.lef: PASS (no pin on a wrong edge, nothing in the keep-out)
   flat timing: PASS; latency: PASS; BOUNDARY PASS
   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above
   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists
   ANTENNA (strict) PASS

The DRC runner exits with 1 because of the 1,024 markers inside the kit's
Viterbi SRAM layout, which the report lists apart, as in run 20.

The bench of 1427151, with the two tests that catch top mutant 30 and slice
mutant 97 (run 07's record), came after this run. Continuous integration's
function checks at that commit, on the same RTL:

.. code-block:: text

   cid_slice mutants: 28 of 30 caught, control 19 of 20; lines 99.336%, branches 96.694%
   cid_top   mutants: 28 of 30 caught (1 others proved equivalent), control 20 of 20; lines 99.075%, branches 97.674%
   survivors: top 5, 9; slice 5, 29, 90 (argued equivalent at the ports in run 07's record)

Before and after against run 29, the last release build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 38
   * - Top setup, hold, ns
     - +0.106, +0.102 (the ECO'd top)
     - +0.881, +0.077
   * - Slice setup, hold, ns
     - +0.324, +0.059
     - +0.200, +0.083
   * - Power, top with slices and slice, mW
     - 174.33, 25.27
     - 145.15, 24.18
   * - Utilization, top and slice
     - 52.2%, 57.1%
     - 52.4%, 58.9%
   * - Die area, top and slice, um2
     - 8,214,369, 677,896
     - 8,388,624, 695,761
   * - Cell area, top and slice, um2
     - 1,035,901, 379,427
     - 1,093,160, 401,759
   * - IR drop, top and slice
     - 0.265%, 0.034%
     - 0.274%, 0.037%
