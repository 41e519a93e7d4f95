=================================================
20: DRC and LVS of the whole hand-off GDS
=================================================

Run 19 handed over a flat GDS (the top with the four slices merged) that no
DRC or LVS run had read as a whole: the top's sign-off decks take the slice
and the SRAMs as black boxes, and a flat run of the kit's DRC deck on the
merged file hit its time-out in the off-grid rules. This run builds the
checks of the whole layout as ``make fullchip-checks`` (commits 1b3a91e and
4321310) and tries them on run 19's hand-off (``gds/cid_top.gds``, sha256
f984ecf73a6ad179..., byte for byte the file that the top's sign-off read).
The recorded run of the target on the release build is run 21.

What is handed over now
=======================

The top's GDS already holds the whole block: the top's cells and wiring, the
slice's layout as the cell ``cid_slice`` placed four times (R0 and MX), and
the kit's SRAM layouts. The merged copy added nothing but a flattening, so
the hand-off no longer writes it (``gds/cid_top_flat.gds`` is gone and
``flow/flatten_gds.py`` with it). ``gds/cid_top.gds`` is the file that the
top's sign-off read, and ``make fullchip-checks`` runs the kit's decks on
that same file with nothing taken as a black box but the SRAMs in LVS.

DRC
===

The kit's KLayout DRC deck through the kit's runner, deep mode, 5 worker
processes in this trial (the target uses 8), the main rule tables only
(density and the kit's extra rules left out, as at sign-off's release,
since the block has no metal fill):

.. code-block:: text

   run_drc.py --run_mode=deep --mp=5 --density_thr=2 --no_density --disable_extra_rules

It took 3,931 s (65.5 minutes) and finished all 37 rule tables; the longest
were angle (2,283 s), off-grid (981 s) and nwell (810 s). It left 1,024
markers, all ``metal1_pin_Offgrid`` and all inside
``RM_IHPSG13_1P_256x64_c2_bm_bist``, the kit's SRAM of the Viterbi decoder.
The kit's GDS of that SRAM alone, run through the same deck (19 s), gives
exactly the same 1,024 markers, so they belong to the kit's layout and not to
this block. ``flow/fullchip_drc_report.py`` counts the markers by rule and
by cell, lists those inside the kit's SRAM cells apart, and fails on any
other marker and on any table that did not finish:

.. code-block:: text

   FULL-CHIP DRC PASS: no marker in the design's own layout; 1024 inside the kit's blocks, listed above

It was seen to fail twice: a Metal1 spacing (M1.b) marker added to
``cid_top`` in a copy of the marker database gave ``FULL-CHIP DRC FAIL``, and with the
off-grid table's log removed the report counted 36 of 37 tables and failed.

LVS
===

The kit's KLayout LVS deck was tried first and did not serve:

* On the kit's two SRAM layouts alone it reports mismatches inside the kit's
  cells (``RSC_IHPSG13_CDLYX1_DUMMY``, ``RSC_IHPSG13_DFPQD_MSAFFX2P``,
  ``RSC_IHPSG13_WLDRVX8``), and its runner exits 0 on a mismatch.
* On the whole block it extracted every device within 35 minutes and then
  stayed in the netlist purge that its RF transistor mapping calls; it was
  stopped after 2 hours 33 minutes. On the slice alone it stayed in the same
  step and was stopped after 55 minutes.

The target therefore extracts the layout in Magic with the kit's technology
and compares it in Netgen with the kit's setup (``flow/fullchip_extract.tcl``,
``flow/lvs_setup.tcl``). Magic needed three tries:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Outcome
   * - the kit's via cells kept as cells
     - stopped after more than 15 minutes in ``cid_slice``
   * - via cells flattened on reading (``gds flatglob``), coupling
       capacitance on
     - stopped after more than 10 minutes in ``cid_slice``, in the
       interactions between subcells
   * - as above, with parasitics off (``extract no all``)
     - 48 minutes: about 5 in ``cid_slice``, about 40 in ``cid_top``

The reference netlist is written from the hand-off netlists with supply pins
(``netlist/cid_top.pg.v`` and ``netlist/cid_slice.pg.v``) by
``flow/netlist_cdl.py``, with the kit's standard-cell netlists included and
the SRAMs as black boxes with their pins. The SRAMs are read from their LEF
in Magic, so they are black boxes on both sides and are compared at their
pins. Filler cells hold no device and are left out of the comparison.
Netgen took 53 s for 59 cells:

.. code-block:: text

   Circuit 1 contains 52354 devices, Circuit 2 contains 52354 devices.
   Circuit 1 contains 53303 nets,    Circuit 2 contains 53303 nets.
   Netlists match with 43 symmetries.
   Circuits match uniquely.
   Final result: Circuits match uniquely.

``cid_slice`` matched uniquely with 21,241 instances and 21,318 nets on both
sides, and both SRAM types matched as black boxes at their pins.
``flow/fullchip_lvs_report.py`` reads netgen's report and gives:

.. code-block:: text

   netgen: Final result: Circuits match uniquely.

   FULL-CHIP LVS PASS: the layout's netlist matches the hand-off netlists

It fails on any cell that does not match, on a match that netgen leaves with
unresolved symmetries, and on a missing or cut-off report. It was seen to fail
once: with the inputs A1 and B1 of one ``sg13g2_a21oi_1`` instance swapped in
the reference, netgen reported "Netlists do not match" and the report said
``FULL-CHIP LVS FAIL``.

The target
==========

``make fullchip-checks`` runs after ``make handoff`` on its files: the DRC
and the LVS side by side (8 DRC processes and one Magic), then it writes the
hand-off's ``SHA256SUMS`` again with the two reports
(``reports/fullchip_drc.txt`` and ``reports/fullchip_lvs.txt``). It is not
part of ``make handoff`` nor of continuous integration, since it takes more
than an hour.

What stays open
===============

* The DRC leaves out density and the kit's extra rules, as sign-off's
  release bars do.
* The 1,024 off-grid Metal1 pin markers inside the kit's Viterbi SRAM are
  the kit's own; they are listed in the report and not counted against the
  block.
* The SRAMs are black boxes in LVS; their layouts are the kit's.
* The kit's KLayout LVS deck gave no result on this block (see above).
