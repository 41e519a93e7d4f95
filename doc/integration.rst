=================
Integration notes
=================

Tilcara-CID is handed over as one hard block, ``cid_top``, with four copies
of the hardened slice ``cid_slice`` inside it. This page says what chip
integration needs to place it, feed it and drive it. The ports and the
register map are in the interface specification, and the budgets in the
block specification.

Hand-off views
==============

``make handoff`` collects the views of the last build and of its sign-off
runs into ``build/handoff``, with a ``SHA256SUMS`` list, and then checks
them. It rebuilds no layout: it fails if a database, export or extraction is
missing, so ``make signoff`` comes first.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - Layout
     - ``gds/cid_top_flat.gds`` (slices merged into the top cell),
       ``gds/cid_top.gds`` (slices as cells), ``gds/cid_slice.gds``
     - final databases
   * - Abstracts
     - ``lef/cid_top.lef``, ``lef/cid_slice.lef``
     - final databases, slow-corner session; the top's obstructions leave
       the PLL keep-out open on every layer
   * - Timing views, one per corner, each written in a session of its own
     - ``lib/cid_top_{slow,typ,fast}.lib``, ``lib/cid_slice_{slow,typ,fast}.lib``
     - final databases with the sign-off runs' extraction of that corner,
       from constraints without the driving cells
   * - Netlists, without and with supply pins
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     - the sign-off runs' exports, antenna diodes included
   * - Parasitics at each sign-off corner
     - ``spef/LEVEL.CORNER.spef``
     - the sign-off runs' extractions
   * - Constraints by mode
     - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - the repository's constraints as the timer holds them on the
       signed-off layout
   * - Slice budgets by mode
     - ``sdc/cid_slice.func.budget.sdc``, ``sdc/cid_slice.shift.budget.sdc``
     - the block specification's slice port budgets

None of these files is kept in the repository. They are rebuilt from the RTL
and the scripts.

Constraints
-----------

The repository's constraints count every port budget from the mean clock
arrival at the registers, through a procedure of the sign-off command
(``at_mean_arrival``). The hand-off constraints need none. The timer reads
the repository's constraints on the signed-off layout with all three corners
loaded and writes them back, and each budget then counts from the clock pin
of the register nearest that mean at every corner (``-reference_pin``). Any OpenSTA session
with the netlist, the Liberty views of the cells, the SRAMs and (for the top)
the slice, the parasitics and one of these files times the block as sign-off
did. ``make handoff`` checks that for each level, mode and corner, and fails
if the worst setup or hold slack is more than 5 ps from the sign-off figure.

The slice's functional budgets are its sign-off constraints, so
``cid_slice.func.budget.sdc`` is the same file as ``cid_slice.func.sdc``.
The shift-mode budget also states the skew of up to 0.3 ns between the two
clock ports. Each port gets a clock of its own with 0.52 ns of setup and
0.35 ns of hold uncertainty between them, which is the 0.3 ns on top of the
clocks' own uncertainty.

Slice views
-----------

The top is signed off with the slice as a Liberty view, so a view must never
show more slack than the slice timed flat. ``make handoff`` times every pin
of the four slices both ways, in both modes at the slow and fast corner, and
fails on a pin where the view is the more optimistic. Three things keep the
slice's hand-off views on the safe side:

* The views keep the removal checks of ``rst_n`` and ``ring_rst_n``, which
  the top's synchronizers release. The slice's own constraints drop them.
* A check in a view counts from the slice's clock pin with the slice's
  insertion delay taken off. The top times the bypassed resets in shift mode
  and the scan inputs in functional mode with ``-ignore_clock_latency``,
  which leaves that delay out. The setup checks of ``rst_n``, ``ring_rst_n``
  and ``scan_in`` therefore carry the insertion delay again, which makes
  clocked paths into these pins up to 1.15 ns pessimistic at the slow
  corner (run 15).
* Every check and every arc carries 25 ps of guard band, for the tables'
  interpolation where a pin's slew falls far between two index points.

With these views the top's worst setup slack in shift mode drops at every
corner (run 15). At the slow corner it is 0.849 ns on the bypassed reset
into ``u_slice1``, against 1.744 ns with the views that sign-off read, and at
the typical and fast corners 2.382 and 3.163 ns on ``scan_in[1]`` of
``u_slice3``. Every other worst slack stays within 5 ps of sign-off.

Placement in the chip
=====================

The block is a 1.3:1 rectangle with its northeast corner cut out for the
receiver PLL (15% of the width by 20% of the height). No cell and no wire of
the block lies in that corner, on any layer, so the PLL can sit there. The
``clk`` pin is on the north edge within 20 um of the keep-out, where the PLL
output arrives. The sample links enter on the west edge, next to the
channelizer. The result, ring, reset and test pins are on the south edge.

The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for
power. Chip routing may cross the block on TopMetal2 only where it leaves the
block's straps free.

Power
=====

``VDD`` and ``VSS`` (1.2 V) reach the block on its TopMetal2 straps. They
run east to west, 2.2 um wide, with a strap of each net every 75.6 um, so a
VDD and a VSS strap lie 37.8 um apart. The TopMetal1 straps below run north
to south at the same width and pitch, with one TopVia2 cut at each crossing
of the same net. In the rows beside the PLL keep-out the TopMetal2 straps
stop at its west edge. The block's static IR drop share is 2% at the top
level plus 1% inside each slice, and the chip's own drop (package, bumps,
redistribution) comes on top of these.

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
TopVia1 array. Fourteen TopMetal1 straps of each net cross a slice, 75.6 um
apart, and the slice has 18 VDD and 19 VSS Metal5 straps, 30.24 um apart.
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
     - 186
     - 174
   * - ``cid_slice``
     - the top's TopVia1 arrays on Metal5, 75.6 um by 30.24 um
     - 252
     - 266

The counts are those of the current outline (3,120.96 x 2,400.30 um, with
12 lattice sites lost at the keep-out). ``make supply-sources`` derives the
points from the final DEFs and the outline's keep-out and writes them to
``signoff/cid_top.supply.toml`` and ``signoff/cid_slice.supply.toml``, which
both sign-off configurations include. ``make signoff`` runs it after
``make layout``, so the points follow a new outline, and the rewritten files
are committed with that layout. ``SUPPLY_PITCH`` sets another bump pitch.

Static IR drop on this plan, at the sign-off workload's power (181.4 mW for
the top with its four slices, 26.9 mW for each slice), from the ``ir``
checks of run 16:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Fed at every strap (runs 10 and 11)
   * - ``cid_top``
     - 0.217% (2.61 mV)
     - 0.240% (2.88 mV)
     - 2%
     - 0.138% and 0.141%
   * - ``cid_slice``
     - 0.036% (0.43 mV)
     - 0.030% (0.365 mV)
     - 1%
     - 0.032% and 0.028%

From a bump to a cell inside a slice the block drops at most 0.28% of the
supply, against its 3%. The figure depends little on the bump pitch. At
400 um a rail (47 VDD and 44 VSS bumps) the top's worst drop is 0.212% and
0.250% (run 16), because most of it comes from the grid below TopMetal2
near a few clock buffers. A chip whose bump plan differs from this one
should rerun the ``ir`` checks with its own pitch.

Clocks and resets
=================

``clk`` (135 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other.
``scan_clk`` (20 MHz) is used only with ``test_mode`` high. Both resets are
asserted asynchronously and released inside the block through its own
synchronizers, so they need no timing from the chip beyond a clean level.

Host procedures
===============

Configuration goes through the 240-bit ring. To change the configuration:

#. Shift the whole ring image, slice 3's bit 0 first, with ``ring_en`` high.
#. Raise ``ring_upd`` for one ``ring_clk`` cycle with ``ring_en`` low.
#. Wait until ``upd_busy`` is low before the next update. An update while it
   is high is ignored and sets ``upd_lost``.

The new settings apply between carriers, never inside one. After a core
reset, wait for the sample links to become ready (the 256-cycle bank clear)
before the first update or capture. ``ring_rst_n`` may be asserted at any
time: an update that it meets is either applied whole or not at all, and the
apply count in status bits 63:62 tells which.

To read the status, raise ``ring_cap`` for one cycle, wait 6 ``ring_clk``
cycles with ``ring_en`` low, and shift the 240 bits out of ``ring_so``.

The channelizer sends each carrier as ``P + 1`` replays of its snapshot on all
four links, with ``smpN_first`` on the carrier's first beat and
``smpN_last`` on the last beat of every pass. After a core reset it restarts
all four links at the same carrier's first beat.
