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
       through all 12 chains (2,211 flops in each of the top's four).
     - none
