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
runs into ``build/handoff``, with a ``SHA256SUMS`` list. It rebuilds
nothing: it fails if a view is missing, so ``make signoff`` comes first.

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
     - final databases, with their own extraction
   * - Netlists, without and with supply pins
     - ``netlist/LEVEL.v``, ``netlist/LEVEL.pg.v``
     - the sign-off runs' exports, antenna diodes included
   * - Parasitics at each sign-off corner
     - ``spef/LEVEL.CORNER.spef``
     - the sign-off runs' extractions
   * - Constraints by mode
     - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - the repository

The constraints count port budgets from the mean clock arrival through a
helper of the sign-off command (``at_mean_arrival``); a chip flow without it
replaces those lines by its own clock references. The timing views leave out
path exceptions with ``-through`` or ``-to``, so they may be slightly too
tight. None of these files is kept in the repository. They are rebuilt from
the RTL and the scripts.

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

``VDD`` and ``VSS`` are reached on the TopMetal2 straps. The block's static
IR drop share is 2% at the top level plus 1% inside each slice. The chip
grid must add no more than the chip's own budget on top of these.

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
before the first update or capture. Do not assert ``ring_rst_n`` while
``upd_busy`` is high.

To read the status, raise ``ring_cap`` for one cycle, wait 6 ``ring_clk``
cycles with ``ring_en`` low, and shift the 240 bits out of ``ring_so``.

The channelizer sends each carrier as ``P + 1`` replays of its snapshot on all
four links, with ``smpN_first`` on the carrier's first beat and
``smpN_last`` on the last beat of every pass. After a core reset it restarts
all four links at the same carrier's first beat.
