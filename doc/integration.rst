=================
Integration notes
=================

Tilcara-CID is handed over as one hard block, ``cid_top``, built on IHP
SG13G2 for a 1.2 V supply and a 135 MHz core clock. It holds four copies of
the hardened slice ``cid_slice`` and 17 SRAM macros. These notes give what
chip integration needs to place the block, feed it, clock it and drive it
from the host. The meaning of every port and ring register is in the
interface specification, and the reasoning behind the budgets is in the block
specification.

Each figure names the run it comes from. Release 1.2 is the routed top of
release 1.1 with a functional ECO (runs 26 to 29), so its outline, pins, supply
points and clock trees are those of the release build of 1.1 (run 24), and
the clock insertion delays are the ECO'd top's. Its
outline, pins and supply points are those of release 1.0 (run 21), on which
some tables were first taken; the bank tiles inside it moved, and the clock
trees were built anew.

Changes in release 1.2
======================

The status field ``switch_cycles`` (bits 40:33 of the top node's status)
now counts the context switch at the links, as the block specification
defines it: from the edge in which the last of the four links takes the last
acquisition beat to the edge in which the last of them takes the first
despread beat, saturating at 255. Release 1.1 counted from the release of the
last acquisition beat and so left out its wait in the link's skid (61 where
the links took 88 on the workload's second carrier). The host that plans
carriers per second from the field reads the count it plans with. A capture
in the middle of a switch reads the previous carrier's count, a core reset
clears the field, and it is not defined for a carrier whose links' flags
disagree (``link_err``).

A link now takes no beat of a pass before that pass's set-up: after a pass's
last beat, and after a carrier's first beat, ``smpN_ready`` stays low until 10
edges after the sequencer starts the next pass. The channelizer sees this only
as ready low for a few more cycles around each pass boundary; it must not make
``smpN_valid`` depend on ``smpN_ready``, as before. Snapshots of one and two
beats a pass are now defined and verified (interface specification, sample
links).

The hand-off files differ from 1.1's only where the top changed. Compared by
their SHA256SUMS (runs 26, 28 and 29 against run 24), the slice's LEF, its three Liberty
views (the views that the top was signed off on) and its two netlists are
byte for byte the same. The slice's GDS and its three extractions differ only
in the dates that the writers put in them: the GDS's record by record apart
from the date fields of its library and its 33 structures, the extractions
line by line apart from their ``*DATE`` line. The top's GDS, Liberty views,
netlists and extractions differ, and so do the latency and flat-timing
reports. The full-chip antenna report is new. The top's LEF differs only in the antenna figures of one pin,
``scan_in[2]``, whose net the router took up again beside the ECO's nets;
its pin shapes, outline and obstructions are 1.1's. The SDC files are now
written one a corner (``sdc/LEVEL.MODE.CORNER.sdc``), each counting its
budgets from that corner's own clock arrival as sign-off does, in place of
1.1's one file a mode.

Outline
=======

The block is a 1.3:1 rectangle with its northeast corner cut out for the
receiver PLL. No cell and no wire of the block lies in that corner, on any
layer, so the PLL can sit there. Coordinates are in micrometres from the
block's southwest corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 3,267.84, 2,513.70
     - 3,267.84 x 2,513.70 (8.21 mm2, aspect 1.300)
   * - Core
     - 12.48, 15.12
     - 3,255.36, 2,498.58
     - 3,242.88 x 2,483.46
   * - PLL keep-out
     - 2,777.28, 2,010.96
     - 3,267.84, 2,513.70
     - 490.56 x 502.74 (15.0% of the width, 20.0% of the height)
   * - ``u_slice0``, R0
     - 82.56, 15.12
     - 1,232.16, 604.80
     - 1,149.60 x 589.68
   * - ``u_slice1``, MX
     - 82.56, 644.70
     - 1,232.16, 1,234.38
     - 1,149.60 x 589.68
   * - ``u_slice2``, R0
     - 82.56, 1,274.28
     - 1,232.16, 1,863.96
     - 1,149.60 x 589.68
   * - ``u_slice3``, MX
     - 82.56, 1,903.86
     - 1,232.16, 2,493.54
     - 1,149.60 x 589.68

The four slices form one column on the west side with 39.90 um channels
between them, ``u_slice0`` at the south. East of them lie the spine
(x 1,232.16 to 1,808.64) and two columns of SRAM bank tiles, the eastern one
below the keep-out. The decoders and the Viterbi macro sit in the south
strip. The table is taken from the plan of run 24, which has the same
outline as run 21.

The block routes its signals on Metal1 to Metal5 and its supplies on
TopMetal1 and TopMetal2. Its abstract obstructs every layer over the whole
block except the keep-out, so chip routing goes around the block.

Pins
====

The core clock ``clk`` is on the north edge, its centre 10.08 um west of the
keep-out, where the PLL output arrives. The sample links enter on the west
edge next to the channelizer, each link beside its slice. The ring, reset
and test pins and the result port are on the south edge. The signal pins of
the north and south edges are on Metal2 at a 1.92 um pitch, those of the
west edge on Metal3 at 2.52 um. Positions are pin centres, x along the north
and south edges and y along the west edge.

The table below was generated by ``flow/pin_table.py`` from the abstract
``cid_top.lef`` that OpenROAD's ``write_abstract_lef`` wrote from the final
DEF of run 19. The hand-off LEF is written by the same command from the
final database, and the keep-out step changes only its obstructions, so its
pins are the same: the script gives this same table from the hand-off LEFs
of runs 21 and 24. The supply rows count the TopMetal2 shapes of each net,
one a strap.

.. list-table:: Pins of ``cid_top`` (3267.84 x 2513.70 um), from ``cid_top.lef``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - From (um)
     - To (um)
     - Pitch (um)
   * - north
     - Metal2
     - ``clk``
     - 1
     - x 2767.20
     - x 2767.20
     - \-
   * - south
     - Metal2
     - ``ring_cap``, ``ring_clk``, ``ring_en``, ``ring_rst_n``, ``ring_si``, ``ring_so``, ``ring_upd``, ``rst_n``, ``scan_clk``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``, ``test_mode``
     - 35
     - x 1487.52
     - x 1552.80
     - 1.92
   * - south
     - Metal2
     - ``res_data[63:0]``, ``res_fail``, ``res_ready``, ``res_valid``
     - 67
     - x 1788.00
     - x 1914.72
     - 1.92
   * - west
     - Metal3
     - ``smp0_first``, ``smp0_last``, ``smp0_ready``, ``smp0_valid``, ``smp0_hi[9:0]``, ``smp0_hq[9:0]``, ``smp0_i[9:0]``, ``smp0_q[9:0]``
     - 44
     - y 255.78
     - y 364.14
     - 2.52
   * - west
     - Metal3
     - ``smp1_first``, ``smp1_last``, ``smp1_ready``, ``smp1_valid``, ``smp1_hi[9:0]``, ``smp1_hq[9:0]``, ``smp1_i[9:0]``, ``smp1_q[9:0]``
     - 44
     - y 885.36
     - y 993.72
     - 2.52
   * - west
     - Metal3
     - ``smp2_first``, ``smp2_last``, ``smp2_ready``, ``smp2_valid``, ``smp2_hi[9:0]``, ``smp2_hq[9:0]``, ``smp2_i[9:0]``, ``smp2_q[9:0]``
     - 44
     - y 1514.94
     - y 1623.30
     - 2.52
   * - west
     - Metal3
     - ``smp3_first``, ``smp3_last``, ``smp3_ready``, ``smp3_valid``, ``smp3_hi[9:0]``, ``smp3_hq[9:0]``, ``smp3_i[9:0]``, ``smp3_q[9:0]``
     - 44
     - y 2144.52
     - y 2252.88
     - 2.52
   * - supply
     - TopMetal2
     - ``VDD``
     - 33
     - \-
     - \-
     - \-
   * - supply
     - TopMetal2
     - ``VSS``
     - 33
     - \-
     - \-
     - \-

The script fails when a signal pin of the LEF touches no edge or two edges,
so a table that it prints places every signal pin.

Power
=====

``VDD`` and ``VSS`` reach the block on its TopMetal2 straps. They run east to
west, 2.2 um wide, 33 of each net with one strap of each net every 75.6 um,
so a VDD and a VSS strap lie 37.8 um apart. The TopMetal1 straps below run
north to south at the same width and pitch, with one TopVia2 cut at each
crossing of the same net. In the rows beside the PLL keep-out the TopMetal2
straps stop 2 um short of its west edge. The block's share of the static IR
drop is 2% at the top level plus 1% inside each slice, and the chip's own
drop (package, bumps, redistribution) comes on top of these.

Supply plan
-----------

We plan for the chip to feed the block from bumps straight above it. Each
rail's bumps sit on a square lattice of 200 um, and the VSS lattice is offset
from the VDD lattice by 100 um in both directions, so neighbouring bumps are
141 um apart. The lattice is centred on the block, and every bump pad keeps
50 um clear of the block's edge and of the PLL keep-out. A bump connects to
the nearest TopMetal2 strap of its own rail, which is never more than
37.8 um away. Sign-off feeds that strap at one point below the bump's
centre, which is pessimistic, since a real pad spreads its current along
several micrometres of strap.

Inside the block, the top feeds each slice from its TopMetal1 straps. At
every crossing with a slice Metal5 strap of the same net it places a 2 x 2
TopVia1 array. Fifteen TopMetal1 straps of each net cross a slice, 75.6 um
apart, and the slice has 19 VDD and 20 VSS Metal5 straps, 30.24 um apart.
The slice's sign-off feeds its Metal5 straps at those vias alone, which are
the same in all four placements.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - VDD points
     - VSS points
   * - ``cid_top``
     - bumps on TopMetal2, 200 um a rail
     - 202
     - 186
   * - ``cid_slice``
     - the top's TopVia1 arrays on Metal5, 75.6 um by 30.24 um
     - 285
     - 300

The counts are those of the outline of runs 21 and 24, with 12 lattice sites
lost at the keep-out. ``make supply-sources`` (``flow/supply_sources.py``)
derived them from the placed top and final slice of run 24, the same points
as from runs 19 and 21. The outline of run 16 (3,120.96 x 2,400.30 um) had 186 VDD and 174
VSS bumps and 252 and 266 slice points. ``make supply-sources`` writes the
points to ``signoff/cid_top.supply.toml`` and
``signoff/cid_slice.supply.toml``, which both sign-off configurations
include. ``make signoff`` runs it after the layout, so the points follow a
new outline, and the rewritten files are committed with that layout.
``SUPPLY_PITCH`` sets another bump pitch.

Static IR drop on this plan, at the worst point of each rail:

.. list-table::
   :header-rows: 1

   * - Level, net
     - Run 16, previous outline
     - Run 21, release 1.0
     - Run 24, release 1.1
     - Limit
   * - ``cid_top`` VDD
     - 0.217% (2.61 mV)
     - 0.191% (2.29 mV)
     - 0.183% (2.20 mV)
     - 2%
   * - ``cid_top`` VSS
     - 0.240% (2.88 mV)
     - 0.244% (2.93 mV)
     - 0.264% (3.17 mV)
     - 2%
   * - ``cid_slice`` VDD
     - 0.036% (0.43 mV)
     - 0.038% (0.453 mV)
     - 0.034% (0.406 mV)
     - 1%
   * - ``cid_slice`` VSS
     - 0.030% (0.365 mV)
     - 0.035% (0.414 mV)
     - 0.031% (0.370 mV)
     - 1%

The run 21 and run 24 figures are the ``ir`` checks of the release builds,
at their workload's power (180.6 and 174.1 mW for the top with its four
slices, 26.6 and 25.3 mW for each slice), on 202 VDD and 186 VSS bumps. The run 16 figures are the ``ir`` checks of the layout of runs 10 and 11,
at that sign-off workload's power (181.4 mW for the top with its four slices,
26.9 mW for each slice), on the previous outline's 186 and 174 bumps. From a
bump to a cell inside a slice the block then dropped at most 0.28% of the
supply, against its 3%. The figure depended little on the bump pitch. At
400 um a rail the top's worst drop was 0.212% and 0.250% (run 16), because
most of it comes from the grid below TopMetal2 near a few clock buffers. On
the outline of runs 21 and 24 the generator with ``--pitch 400`` places 54 VDD and
46 VSS bumps, and no IR check has been run on that plan.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Insertion delay, slow
     - Insertion delay, fast
   * - ``core_clk``
     - ``clk``, north
     - 7.41 ns (135 MHz)
     - functional
     - 2.509 ns (2.160 to 2.806)
     - 1.122 ns (0.968 to 1.319)
   * - ``ring_clk``
     - ``ring_clk``, south
     - 40 ns (25 MHz)
     - functional
     - 1.989 ns (1.868 to 2.116)
     - 0.827 ns (0.736 to 0.892)
   * - ``scan_clk``
     - ``scan_clk``, south
     - 50 ns (20 MHz)
     - shift
     - 2.982 ns (2.228 to 3.314)
     - 1.216 ns (0.860 to 1.424)

The insertion delay runs from the pin to the clock pins of the top's own
rising-edge registers (8,681 on ``core_clk``, 162 on ``ring_clk`` and all
8,843 on ``scan_clk``). The first figure is the mean over the registers,
each taken midway between its early and late arrival, which is the
reference from which the port budgets count. The range runs from the
earliest early arrival to the latest late one, with the 5% derates of the
constraints. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C. The slices'
registers lie behind the slices' own trees, which their timing views carry.

These figures were measured on the ECO'd top of run 26, from the netlist and
extraction that its sign-off run exported, with the slice views that it read.
``flow/clock_insertion.tcl`` took them in OpenSTA with the repository's
constraints, one session a mode and corner. The ECO put six registers on
existing clock leaves and took one away, and the router took up some clock
wires again beside its nets: the means are 1 to 7 ps later than 1.1's
(2.502 ns for ``core_clk`` at the slow corner, run 24). They agree within
1 ps with the clock arrivals in the ECO's sign-off report.

``core_clk`` and ``ring_clk`` are asynchronous to each other. ``scan_clk`` is
used only with ``test_mode`` high, when the test clock muxes pass it to both
trees. ``test_mode`` must be held low in functional use.

Resets
======

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer of its own clock, so it ends two edges
after the port rises, and needs no timing from the chip beyond a clean level.
In test mode the synchronizers pass both resets straight through, and the
tester releases them before shifting.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - What it does alone
   * - Core reset
     - ``rst_n``
     - Clears the whole core domain: ingress, sequencer, slice datapaths,
       crossbar, bank pipelines, peak search, decoders and the result buffer
       (a result not yet taken is lost). ``smpN_ready`` and ``res_valid`` are
       low from the cycle it is sampled low. After the release the banks
       clear both contexts (256 cycles), and the links become ready 259
       cycles after ``rst_n`` rises. The core then reloads the configuration
       from the ring's shadows. The ring itself is not changed.
   * - Ring reset
     - ``ring_rst_n``
     - Returns every node's shift register and shadow to its reset value,
       clears the update request and ``upd_lost``, and aborts a capture. The
       core keeps running on the configuration it last took. It may be
       asserted at any time, also during an update, and the core and every
       slice then stay on either the whole old or the whole new
       configuration, never a mix.

The ring's reset synchronizer holds a ring reset for at least one
``ring_clk`` period. ``ring_upd`` and ``ring_cap`` are accepted in the first
cycle after the release.

Port budgets
============

The budgets below are those of the committed constraints, which follow the
block specification (Budgets). Each counts from the clock as it arrives at
the block's registers, which is the mean insertion delay of the clock table.
An input delay is the share of the period that the chip's launch and wire may
take before the pin, and an output delay the share that the chip's wire and
capture need after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the pin, max / min
   * - ``smpN_valid``, ``smpN_first``, ``smpN_last``, ``smpN_i``,
       ``smpN_q``, ``smpN_hi``, ``smpN_hq``
     - ``core_clk``
     - input 2.6 / 0 ns
   * - ``smpN_ready``
     - ``core_clk``
     - output 2.6 / 0 ns
   * - ``res_valid``, ``res_data``, ``res_fail``
     - ``core_clk``
     - output 3.7 / 0 ns
   * - ``res_ready``
     - ``core_clk``
     - input 3.7 / 0 ns
   * - ``ring_si``, ``ring_en``, ``ring_upd``, ``ring_cap``
     - ``ring_clk``, rising edge
     - input 16 / 0 ns
   * - ``ring_so``
     - ``ring_clk``, launched on the falling edge
     - output 16 / 0 ns
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``scan_clk`` (shift mode)
     - input and output 20 / 0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, no budget (the block bounds its own wire to the
       synchronizer by 7.41 ns)
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0 in functional mode and at 1 in shift mode

Every clock carries 220 ps of setup and 50 ps of hold uncertainty, and cells
and nets carry 5% early and late derates. Each input is driven by an
``sg13g2_buf_4``, and each output is loaded with 10 fF. In functional mode the
scan ports are bounded by 1 ns each way only to keep them timed.

Host procedures
===============

Configuration
-------------

The configuration goes through the 240-bit ring. To change it:

#. Shift the whole ring image in on ``ring_si`` with ``ring_en`` high,
   slice 3's bit 0 first. The top node's 128 bits are shifted in last.
#. Raise ``ring_upd`` for one ``ring_clk`` cycle with ``ring_en`` low.
#. Capture the status until ``upd_busy`` (bit 61) is low. Unless a ring
   reset met the update, the apply count (bits 63:62) has then gone up by
   one, modulo 4.

An update while ``upd_busy`` is high is ignored and sets ``upd_lost``
(bit 60). The new settings apply between carriers, never inside one. When
the core is idle the handshake takes at most 10 ``ring_clk`` cycles. When a
carrier runs, the update waits until its despread pass ends. A carrier whose
first beat meets a pending update waits until the update is applied, and
then runs on the new configuration.

The host may assert ``ring_rst_n`` at any time, also during an update. The
update is then applied whole or not at all, and the apply count tells which.
It is one higher than before the update when the new configuration was
applied. A ring reset leaves the shadows at their reset
values, and a later core reset reloads the core from them. So the host
writes the configuration again after every ring reset, also when the apply
count shows the update applied.

Status
------

To read the status, raise ``ring_cap`` for one ``ring_clk`` cycle with
``ring_en`` low, keep ``ring_en`` low for 6 cycles, and then shift the 240
bits out of ``ring_so`` with ``ring_en`` high. Slice 3's bit 0 comes out
first and the top node's bit 127 last, so bit ``k`` of the top node is bit
``112 + k`` of the stream, counting from 0 (``upd_busy`` is bit 173). ``ring_so`` changes on the falling
edge, so the host samples it on the rising edge. A capture is served while an
update settles, and a ``ring_cap`` during a capture is ignored. The bits
shifted in on ``ring_si`` while reading reach only the shift registers, not
the shadows.

Sample links and results
------------------------

The channelizer sends each carrier as ``P + 1`` replays of its snapshot on
all four links, ``P`` acquisition passes and one despread pass, where
``P = ceil(phase_count / 32)``. It raises ``smpN_first`` on the carrier's
first beat and ``smpN_last`` on the last beat of every pass, with the same
framing on all four links. A beat transfers in a cycle where ``smpN_valid``
and ``smpN_ready`` are both high, and ``smpN_valid`` must not depend on
``smpN_ready``. The block releases a beat only when every link holds one. A
link takes no beat of a pass before that pass's set-up, so ``smpN_ready``
stays low after each pass's last beat and after the carrier's first beat
until 10 edges after the next pass starts. A pass may be as short as one
beat, but it must hold at least ``266 * 32 * W`` beats for the ID to decode,
where ``W`` is the ring field ``sym_windows``.

One result is given per carrier, in carrier order, on ``res_valid`` and
``res_ready``. The result buffer holds two results. Decoding does not wait
for ``res_ready``, so a result that finds the buffer full is dropped and sets
``res_overflow``.

After a core reset
------------------

After a core reset the channelizer restarts all four links at the same
carrier's first beat. Every link discards beats until its own next first
beat. The core answers no update or capture until its bank clear is done,
which ends 259 core cycles after ``rst_n`` rises (about 48 ``ring_clk``
cycles), so the 6-cycle wait of a capture holds only after that. The core's
reload then keeps ``upd_busy`` high for a few ``ring_clk`` cycles, and a
``ring_upd`` in that time is lost and sets ``upd_lost``. The host therefore
waits for the bank clear, captures the status until ``upd_busy`` is low, and
only then sends the first update. The first carrier runs on the ring's
shadows.

Hand-off files
==============

``make handoff`` collects the views of the last build and of its sign-off
runs into ``build/handoff``, with a ``SHA256SUMS`` list, and then checks
them. It rebuilds no layout and fails if a database, export or extraction is
missing, so ``make signoff`` comes first. None of these files is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - Files in ``build/handoff``
     - How they are made
   * - ``gds/cid_top.gds``, ``gds/cid_slice.gds``
     - Copies of the final GDS files, byte for byte the files that the two
       sign-off runs read. ``cid_top.gds`` is the whole block: the top's
       cells and wiring, the slice's layout as the cell ``cid_slice``
       placed four times (R0 and MX), and the kit's SRAM layouts. A chip
       flow that wants one level flattens it; ``make fullchip-checks``
       checks this file as it is.
   * - ``lef/cid_slice.lef``
     - Written by the abstract writer from the slice's final database.
   * - ``lef/cid_top.lef``
     - Written the same way from the top's final database, then
       ``flow/abstract_keepout.py`` cuts the PLL keep-out out of the
       whole-die obstruction of every layer.
   * - ``lib/cid_slice_{slow,typ,fast}.lib``
     - The files that the top's sign-off read. One timing model a corner,
       each from its own session on the slice's final database with the
       sign-off extraction of that corner and constraints without the
       driving cells, finished in the same session by
       ``flow/view_guard.py``. The removal checks of ``rst_n`` and
       ``ring_rst_n`` are kept. The setup checks of ``rst_n`` and
       ``ring_rst_n``, and those of ``scan_in`` against ``ring_clk``, come
       twice: the normal check, and one from a second model with ideal
       clocks, which has the slice's insertion delay left in. A Liberty
       ``when`` on ``test_mode`` selects the second where the top times the
       pin with ``-ignore_clock_latency``: the bypassed resets with
       ``test_mode`` high, the scan input's crossing into the ring domain
       with it low. Every input carries a ``max_transition`` of 0.33 ns, and
       every check and arc 3 ps of guard band.
   * - ``lib/cid_top_{slow,typ,fast}.lib``
     - The same sessions on the top's final database, with the slices as
       the views above.
   * - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     - The sign-off runs' exports, without and with supply pins, antenna
       diodes included.
   * - ``spef/LEVEL.CORNER.spef``
     - The sign-off runs' extractions at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
   * - ``sdc/LEVEL.MODE.CORNER.sdc``
     - One file for each level, mode (``func``, ``shift``) and corner
       (``slow``, ``typ``, ``fast``), written by ``flow/handoff_sdc.tcl`` in
       OpenROAD after it read the committed constraints on the sign-off
       netlist, the abstracts and that corner's libraries and extraction,
       one corner a session as at sign-off. Each port budget counts from the
       clock pin of the register nearest that corner's mean arrival
       (``-reference_pin``), so no helper of the sign-off command is needed.
       The register differs from corner to corner, so a file is valid only
       at its own corner.
   * - ``sdc/cid_slice.shift.budget.CORNER.sdc``
     - Written the same way from the slice's shift-mode budget, which gives
       each slice clock port a clock of its own, with 0.52 ns of setup and
       0.35 ns of hold uncertainty between them for the 0.3 ns of skew that
       the top may leave.
   * - ``sdc/cid_slice.func.budget.CORNER.sdc``
     - Copies of ``cid_slice.func.CORNER.sdc``, since the slice's functional
       budgets are its sign-off constraints.
   * - ``reports/latency.txt``
     - ``make latency-report``: the update-path latency of every bank from
       the RTL testbench's latency log.
   * - ``reports/flat_timing.txt``
     - ``make flat-timing``: the top and its four slices timed flat on the
       sign-off exports and extractions, both modes, slow and fast, with the
       slack of every slice port group in every placement.
   * - ``reports/fullchip_drc.txt``
     - ``make fullchip-checks``: the kit's KLayout DRC deck, every main rule
       table, on the whole of ``gds/cid_top.gds``, with the markers by rule
       and by cell.
   * - ``reports/fullchip_lvs.txt``
     - ``make fullchip-checks``: Magic's extraction of the whole of
       ``gds/cid_top.gds`` with the kit's technology, compared by netgen
       with the kit's setup against ``netlist/cid_top.pg.v`` and
       ``netlist/cid_slice.pg.v``.
   * - ``reports/fullchip_antenna.txt``
     - ``make fullchip-checks``: the kit's antenna deck on the whole of
       ``gds/cid_top.gds``, with a diode counted only from the metal that
       joins it, and the markers by rule.

Any OpenSTA session with a netlist, the Liberty views of the cells, the
SRAMs and (for the top) the slice, the parasitics and the SDC file of one
corner times the block at that corner as sign-off did. The top in shift
mode at the typical corner, for example, takes the typical Liberty views,
``lib/cid_slice_typ.lib``, ``spef/cid_top.typ_1p20V_25C.spef`` and
``sdc/cid_top.shift.typ.sdc``. ``make handoff`` runs these checks on the
files it wrote, and fails if any of them fails:

* ``check-handoff-lef`` holds both LEFs to the plan. It wants every signal
  pin on its edge, no pin or obstruction in the keep-out, every layer
  obstructed outside it, ``clk`` within 20 um of the keep-out, and the
  slice's ring pins side by side at mid-height with its east pins
  symmetric.
* The latency report fails unless every bank writes exactly 8 edges after
  each dump, and the flat timing report fails on a session without a verdict,
  on a slack line it cannot read and on a missing port group.
* ``handoff-check`` times each level, mode and corner from the hand-off files
  alone in a plain OpenSTA session, with the SDC file of that corner. With
  the slice views that sign-off read, which are the hand-off views, every
  worst setup and hold slack must be within 5 ps of the sign-off figure.
  The slice must meet its budget SDCs.
* ``boundary-timing`` times the worst setup and hold slack through every pin
  of the four slices, once on the slice's hand-off views and once flat, in
  both modes at the slow and fast corners, and fails on any pin where the
  view is the more optimistic. ``make signoff`` runs the same comparison on
  the sign-off runs' files (``boundary-signoff``) and holds the views'
  hashes against the top's sign-off report.

``make fullchip-checks``, run after ``make handoff`` on its files, checks the
whole layout and then writes ``SHA256SUMS`` again with its three reports:

* ``fullchip-drc`` runs the kit's KLayout DRC deck through the kit's runner
  on ``gds/cid_top.gds`` in deep mode: all 37 main rule tables (front and
  back end, off-grid, angle, pin and forbidden layers). Density and the
  kit's extra rules are left out, as at sign-off's release, since the block
  has no metal fill. It fails on a table that did not finish and on any
  marker outside the kit's SRAM cells; markers inside the SRAMs are listed
  apart.
* ``fullchip-lvs`` extracts ``gds/cid_top.gds`` in Magic with the kit's
  technology and compares it in netgen, with the kit's setup, against a
  netlist written from the two hand-off netlists with supply pins
  (``flow/netlist_cdl.py``). Every standard cell, the antenna diodes and
  tie cells included, is compared transistor by transistor and every net of
  both levels by its connections; filler cells, which hold no device, are
  left out. The SRAMs are black boxes on both sides, compared at their pins.
* ``fullchip-antenna`` runs the kit's antenna deck on ``gds/cid_top.gds``
  with one change (``flow/antenna_strict.py``). The kit's deck excuses every
  net that carries a diode, also where only a higher metal joins the diode,
  so a gate can be charged while the lower metals are etched. Here a
  layer's ratio counts as zero only where the diode is joined at that layer
  or below. The top's diodes beside the slice inputs are the case that
  needs it, since sign-off's antenna check sees only the top's own nets. It
  fails on any marker. With the top's 678 diodes taken out of its GDS it
  gave 232 markers (run 28).

Known limitations
=================

* The IR figures rest on an assumed bump plan, 200 um a rail with pads 50 um
  clear of the edges and the keep-out (run 24: 0.264% top, 0.034% slice). A
  chip whose bump plan differs must rerun the ``ir`` checks with its own
  pitch.
* The slice's views are the files that the top's sign-off read. Against
  flat timing, with their 3 ps of guard band, they were at least 1.0 ps and
  at most 16 ps more pessimistic on every pin check, the most on the resets
  in shift mode, where their checks come from a model with ideal clock slews
  (run 24). A chip-level net into a slice pin must keep its slew within
  0.33 ns, the views' ``max_transition``; the tables are coarse beyond it.
* The top's timing views are estimates where they rest on an abstract. They
  time the slices through the slices' views, not their netlists, and they
  were never compared with the top's own netlist timing. The boundary
  comparison of the slice views covers the slow and fast corners, not the
  typical one.
* The fast corner pairs the cells' views at -40 C with the SRAMs' views at
  -55 C, the only fast views of the SRAMs in the kit.
* ``switch_cycles`` is not defined for a carrier whose links' last flags
  disagree: a link without the last flag does not stop there, so the four
  links never all hold a last beat, and the field read 255 where the links
  took 96 by link 0's framing (run 26's bench, ``test=flags``). ``link_err``
  tells the host.
* The constraints hold ``scan_en`` and ``test_mode`` constant in both modes,
  so sign-off times no transition of either, and there is no capture-mode
  constraint. In shift mode the resets have no removal check, which is left
  to the tester (run 17).
* The full-chip DRC runs the kit's main rule tables; density and the kit's
  extra rules are not checked, since the block has no metal fill. The kit's
  layout of the Viterbi decoder's SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
  carries 1,024 off-grid Metal1 pin markers of its own, the same in the
  kit's GDS of the SRAM alone (run 20); they are listed apart in
  ``reports/fullchip_drc.txt``.
* The full-chip LVS compares the SRAMs as black boxes at their pins; their
  layouts are the kit's. It runs in Magic and Netgen, since the kit's
  KLayout LVS deck reports mismatches inside the kit's SRAMs and did not
  finish on the block (run 20).
