=====================================================
25: The switch_cycles ECO on the routed 1.1 top
=====================================================

Release 1.2 changes the status field ``switch_cycles`` and the links' rule
for taking beats (design review case 31) as an ECO on the routed top of run
24. The patch is ``eco/rtl.patch``: three RTL files, six new registers in the
ingress, one register (``u_seq.switch_running``) gone. These runs developed
the ECO stage (``flow/eco_functional.tcl``) on run 24's build of commit
c6571f8, which the frozen design rebuilds unchanged. E1 to E10 are runs of
the stage, and three sign-off runs judged E8, E9 and E10.

The patch
=========

``flow/eco_patch.py`` compared every register input, block input and output
port of the frozen and the patched synthesized netlists by simulating their
fan-in cones on two draws of 512 random values of the cones' sources:

.. code-block:: text

   eco_patch: 20 changed endpoints, 6 new and 1 removed registers, 114 gates copied

The changed endpoints are the D inputs of ``switch_count[7:0]`` and of the
four links' ``held``, the enables of the two switch clock gates and the new
registers (``all_held_before``, ``despread_wait_before`` and four
``despread_wait``). Before the first run the ECO was estimated at about 160
added cells (114 gates, 6 flops with their scan delay cells, about 40
repair buffers), about 45 removed and about 300 nets to route again. The
goals in ``signoff/cid_top_eco.toml`` were set from that.

Stage runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What failed or was found
     - Fix that followed
   * - E1
     - Disconnecting the removed register's reset pin stopped on a
       dont_touch clock-tree net (ODB-0372). With that mended, the trace of
       scan chain 10 broke after 27 flops at an inverter pair that repair
       had put between a flop and the next scan input. The first complete
       run had setup -15.2 ns and hold -0.84 ns: the copied gates stood at
       the mean of far-apart endpoints and drove 0.14 to 0.34 pF from size-1
       cells, and the sources were read at the registers, far from the
       readers.
     - Tree nets lose their dont_touch mark for the one connection; the
       trace follows buffers and inverters; each gate starts at its
       endpoints' mean place, and each source is read from the buffered copy
       nearest to the reader.
   * - E2
     - Setup -3.09 ns at the four ``despread_wait`` inputs: the shared
       ``reopen`` logic served four links 300 um apart with unsized gates.
     - Repair of slew, capacitance and setup at placement on the new cells
       alone (every start cell and untouched start net dont_touch), then a
       hold and setup repair after routing on the extracted wires.
   * - E3 to E5
     - Setup +0.106 ns and hold +0.084 ns after the second repair, but the
       restored fillers overlapped five start cells, which had moved by one
       to four sites.
     - Overlapping fillers go and the gap is filled anew; each step now
       lists the start cells that moved.
   * - E6, E7
     - The moves came from the layout tool's repair and legalizer, which
       give way with legal neighbours even when those are locked; one gate
       moved 717 um, since the mean of its endpoints fell on SRAMs.
     - Start cells are held FIRM during repair and legalization, the
       legalizer's diamond search takes free sites only, and a gate starts at
       the endpoint nearest to that mean.
   * - E8
     - No start cell moved: 159 cells added, 42 removed. Sign-off: slack,
       equiv, rtl, LVS, routing, antenna, IR and power passed; electrical
       failed on five tapped source nets (fanout 11 of 8, 515 fF of 300, slew
       3.47 ns), clocks on 495 ps of slew at the leaf that a new flop joined
       461 um from its sinks, frozen on 167 listed fillers (fillers are not
       counted), and the goal ``nets_rerouted`` at 847 against 600.
     - Touched start nets may take repair buffers; a new register moves to
       the mean of its clock leaf's sinks; the [frozen] table lists logic
       cells only. The first bound on rerouted nets counted only the touched
       nets and not the neighbours that the router rips up to make room
       (2.2 for each touched net here); the bound now counts three.
   * - E9
     - Clocks, slack and the other electrical items passed; ``port_buffers``
       failed on nine sample-link inputs, read before the hold delay cell
       that the flow put behind each port, not a buffer.
     - An input port is read behind its buffer or hold delay cell.
   * - E10
     - 179 cells added, 42 removed, none moved, 770 nets rerouted; frozen,
       placement, electrical, antenna and routing pass, scan shift passes
       through all 12 chains (2,211 flops in each of the top's four). The
       incremental global route stored no congestion marker, and detailed
       routing ended with 0 violations after five iterations, with jumpers on
       5 nets for antennas.
     - none

The stage's log of E10:

.. code-block:: text

   eco_patch: 20 changed endpoints, 6 new and 1 removed registers, 114 gates copied
   eco: cells swept: 41, registers removed: 1
   eco: scan chain 8: 2211 flops, 1 lockups
   eco: nets to route: 288
   [WARNING GRT-1279] This global route stored no congestion markers. The 7 markers in category "Global route" are from an earlier global route.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after routing: setup 0.106 ns, hold 0.084 ns
   eco: fillers restored: 115285, taken out under new cells: 216
   eco: cells added (fillers aside): 179, removed (fillers aside): 42, moved or resized: 0

The sign-off runs of E8 to E10 were partial (``--only``), without the DRC
deck, and the figures of ``runs/signoff.csv`` for ``cid_top_eco`` come from a
partial run on E10 with ``--record``. The ECO's release build is run 26.

The bench
=========

``eco/bench.patch`` was written from the specification's new text, not from
the patch. Every status read compares ``switch_cycles`` with the count that
the bench measures at the links and fails the run on a difference. On the
RTL of 1.1 (the bench patch alone) eleven of the twelve runs end in ``BENCH
FAIL`` and ``ring_reset`` stops at the simulator's error limit:

.. code-block:: text

   [63592] FAIL: after result 1: switch_cycles 61, carrier 1 took 88 edges at the links
   [11181] FAIL: after result 2: switch_cycles 73, carrier 2 took 104 edges at the links
   [13848] FAIL: after result 3: switch_cycles 73, carrier 3 took 123 edges at the links
   [16153] FAIL: after result 4: switch_cycles 73, carrier 4 took 32 edges at the links
   [1818]  FAIL: link 0 took carrier 0 pass 0 1 edges after the beat ahead

On the patched RTL all twelve runs pass, in Verilator (about 27 s in all) and
in the four-state simulator. The field equals the count at the links on
every carrier:

.. list-table::
   :header-rows: 1

   * - Run
     - ``switch_cycles`` of each carrier
   * - ``workload``
     - 73, 88, 73
   * - ``switch_worst``
     - 73, 73, 104, 123, 124 (passes of 2 beats at ``window_offset`` 31)
   * - ``short_passes``
     - 73, 96, 69, 61, 70, 73, 61, 61, 65 (one link takes the last beat 20
       edges late), 73, 73, 88 (one link takes the first despread beat 15
       edges late), 93 (passes of one beat), 92 (2 beats at offset 12), 101
       (one pass of 2 beats at offset 31), 85 (one pass of one beat), 85,
       255 against 1,614 at the links (the same carrier waiting for the
       decoders)

A core reset 17 edges into a switch leaves 0 in the field after the clear,
with a beat taken in cycle 259, the first after the clear, and the next
carrier reads its own 103. A ring reset 5 edges into a switch, with a
capture in the first ring cycle after it, reads 0 (no carrier before), and
the switch reads 65 at its end, as at the links. The bench also checks the
new rule for the links: each pass's first beat comes at least 11 edges after
the last link took the beat ahead (12 seen).

On the carrier of ``test=flags`` whose link 3 has no last flag on the last
acquisition beat, the field read 255 where the links took 96 by link 0's
framing. The specification now leaves the field undefined while the links'
flags disagree (design review case 39); the carrier runs, and its field is
not compared.

The sign-off command's function checks on the patched sources, three mutant
draws:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - Coverage (lines, branches)
     - Mutants, all modules
     - Mutants, control
   * - default
     - pass
     - 98.5%, 96.3%
     - 28 of 30
     - 20 of 20
   * - ``--seed 2``
     - pass
     - pass
     - 25 of 30 (fails the bar of 85%)
     - 20 of 20
   * - ``--seed 3``
     - pass
     - pass
     - 26 of 30
     - 16 of 20

Every mutant drawn in the changed logic was caught (four in the three
draws). The survivors lie in logic that 1.1 released: two never-reset
synchronizer stages, never-reset pipeline registers of the slice and the
decoders, a bit of a slice mask and of the despreader's range test, the
Viterbi SRAM's top address bit stuck at 1, and two clear-address bits of the
banks. The default draw is the one that sign-off runs.

Not covered
===========

The bench's additions are listed in design review cases 31 to 39. Three
cases of the reading have no run: a one-pass carrier of one beat right after
a core reset (case 36), passes of 12 beats at ``window_offset`` 21 (case 37)
and a capture that races a core reset (case 38). Run 28 runs cases 36 and
37. Of 16 mutants written by
hand in the changed logic (``held``, ``last_inside``, ``despread_wait``,
``links_took_*`` and the switch counter), 12 were caught, three are
equivalent to the RTL, and one, in ``last_inside``, differs only when a link's
skid holds two beats with a last beat in front, which no sequence of beats
can leave there (a link stops at a last beat, and the only other opening,
after a flag error, comes as that beat leaves), so the bench cannot catch
it.
