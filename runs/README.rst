====
Runs
====

One row for each run that decided something, failed ones too. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, setup WNS and TNS in ns, worst
hold slack in ns, global-route overflow in GCells, router DRC markers, and
standard-cell area in um2, and sign-off's power on the sustained workload at
the typical corner in mW (from run 29 on). A dash means the stage was not reached or the
figure was not measured. Each record (``NN-*.rst``) gives the causes and the
fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Power, mW (typical)
   * - 01
     - slice
     - synthesis (48, 40, 32 lanes)
     - +0.01 (estimate)
     - -
     - -
     - -
     - -
     - 388,013 / 342,762 / 295,127
     - -
   * - 02
     - slice
     - clock tree and repair
     - -0.246
     - -
     - -
     - -
     - -
     - 299,785 (synthesis)
     - -
   * - 02
     - top
     - placement
     - -5.46
     - -1,174
     - -0.71
     - -
     - -
     - 2,323,261 with SRAMs (synthesis)
     - -
   * - 02
     - top
     - clock tree and repair
     - -0.51
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03
     - slice
     - placed check (fails: 8 unsupplied scan cells)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 04
     - both
     - early sign-off (fails, then passes)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 05
     - top
     - RTL bench, latency log, four-state checks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 06
     - slice
     - routed, extracted, sign-off timing
     - +0.258
     - 0
     - +0.066
     - 0
     - 0
     - 384,312
     - -
   * - 06
     - top
     - routed, extracted, sign-off timing
     - +0.074
     - 0
     - +0.038
     - 24 (50 after repair)
     - 0
     - 1,006,313 (cells), 4,043,783 (macros)
     - -
   * - 07
     - both
     - mutants (top 26 of 30, slice 28 of 30)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 08
     - flat
     - flat timing, func and shift, slow and fast
     - +0.075
     - 0
     - -0.029 (shift, fast)
     - -
     - -
     - -
     - -
   * - 09
     - slice
     - whole sign-off run: 24 passed; structure, crossings (configuration), gatesim (bench) failed and pass on rerun; record open
     - +0.258
     - 0
     - +0.066
     - -
     - 0 (kit deck)
     - 384,311
     - -
   * - 10
     - both
     - shift skew budget, rebuilt from the tree (slice) and placement (top); slice whole sign-off run: SIGNOFF PASS; flat timing passes
     - +0.296 slice, +0.193 flat
     - 0
     - +0.065 slice, +0.058 flat
     - -
     - 0 (kit deck, slice)
     - 384,105 (slice)
     - -
   * - 11
     - top
     - whole sign-off run: first LVS error (slice not yet signed off), stopped in DRC; recorded run: SIGNOFF PASS
     - +0.194
     - 0
     - +0.050
     - -
     - 0 (kit deck)
     - 1,010,858 (cells)
     - -
   * - 12
     - both
     - make signoff from a clean checkout: both SIGNOFF PASS, record within 2%, every project check passes
     - +0.124 top, +0.294 slice
     - 0
     - +0.060 top, +0.067 slice
     - -
     - 0 (kit deck)
     - 1,012,983 (top cells), 385,047 (slice)
     - -
   * - 13
     - both
     - bench: mutants (top 29 of 30, slice 28 of 30), switch_cycles 123 at most, ring reset sweep over an update
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 14
     - both
     - ring handshake model with a reset at every step of the staged copy: no error (950,132 states, 64 s); settle of 5 fails, 6 passes; found the reload rule of the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 15
     - both
     - hand-off views, self-standing SDCs and slice budgets on the layout of runs 10 and 11; boundary comparison fails on the layout's views (2,615 optimistic pin checks) and passes on the hand-off views
     - +0.194 top, +0.296 slice (hand-off SDCs, within 2.3 ps of sign-off)
     - -
     - +0.048 top, +0.065 slice
     - -
     - -
     - -
     - -
   * - 16
     - both
     - static IR drop on the bump plan (top) and the top's vias (slice): top 0.240%, slice 0.036%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 17
     - both
     - floorplan check at one point (fails on the layout of run 10, passes placed at the new outline); hand-off abstracts checked; latency and flat timing reports
     - +0.193 flat
     - 0
     - +0.058 flat
     - -
     - -
     - 367,282 (slice placed at the new outline)
     - -
   * - 18
     - top
     - new outline, first route: sign-off setup fails at the bank 6 sum path
     - -0.213
     - -1.284
     - -
     - 39 (settings of run 11), 1 with the density caps and smaller reserves
     - 0
     - -
     - -
   * - 18
     - both
     - new outline, setup margin 0.3 ns and the ECO stage: sign-off timing passes, utilization 57.8% slice and 51.9% top
     - +0.116 top, +0.378 slice
     - 0
     - +0.060 top, +0.054 slice
     - 7 (before the final reserves)
     - 0
     - 379,520 (slice), 1,004,768 (top cells)
     - -
   * - 19
     - both
     - release build: make signoff SIGNOFF_FLAGS=--release from a clean checkout of e442c6b, SIGNOFF PASS on both levels at the release bars, every project check passes; make handoff
     - +0.309 top, +0.326 slice; +0.309 flat
     - 0
     - +0.030 top, +0.055 slice; +0.030 flat
     - 5 top, 1 slice
     - 0 (router and kit deck)
     - 1,027,663 (top cells), 383,974 (slice)
     - -
   * - 20
     - top
     - full-chip checks of run 19's hand-off GDS: the kit's DRC deck finishes all 37 tables, 0 markers in the block's own layout (1,024 inside the kit's Viterbi SRAM); the kit's KLayout LVS deck gives no result; LVS in Magic and Netgen matches uniquely
     - -
     - -
     - -
     - -
     - 0 (kit deck, whole GDS)
     - -
     - -
   * - 21
     - both
     - release build: make signoff SIGNOFF_FLAGS=--release from a clean checkout of 4321310, SIGNOFF PASS on both levels at the release bars, every project check passes; make handoff; make fullchip-checks passes DRC and LVS of the whole hand-off GDS
     - +0.309 top, +0.326 slice; +0.309 flat
     - 0
     - +0.030 top, +0.055 slice; +0.030 flat
     - 6 top, 1 slice
     - 0 (router, sign-off decks and the whole GDS)
     - 1,027,663 (top cells), 383,974 (slice)
     - -
   * - 22
     - both
     - slice views against flat timing (release 1.0's views fail the comparison on 2,612 pin checks; finished views with the slice's input buffers at its pins err by 1.4 ps at most), top global route with bank channels of 75, 90, 105 and 92.35 um, signoff run --only timing on each top layout
     - +0.057 top (92.35 um, 0.15 ns hold in hand), +0.324 slice
     - 0
     - +0.076 top, +0.059 slice
     - 6 / 6 at 75 um to 1 / 0 at 92.35 um (first route / last), 1 slice
     - 0 (router)
     - -
     - -
   * - 23
     - both
     - first release build of 1.1 from a clean checkout of a1aea6c: fails record (1.0's figures), levels and the top's setup (-0.074 ns, also flat), as the setup ECO's extraction gave long nets a quarter of sign-off's resistance; views against flat timing pass (-1.0 ps at most); figures recorded after the ECO's fix
     - -0.074 top, +0.324 slice; -0.074 flat
     - -0.074
     - +0.114 top (flow), +0.059 slice
     - 7 / 0 top, 1 slice
     - 0 (router and sign-off decks)
     - -
     - -
   * - 24
     - both
     - release build of 1.1: make signoff SIGNOFF_FLAGS=--release from a clean checkout of c6571f8, SIGNOFF PASS on both levels at the release bars, every project check passes, the views that the top's sign-off read never more optimistic than flat timing; make handoff fails one of 48 SDC cases by 6.0 ps against 5; make fullchip-checks passes DRC (0 markers in the block's own layout) and LVS of the whole hand-off GDS
     - +0.106 top, +0.324 slice; +0.106 flat
     - 0
     - +0.099 top, +0.059 slice; +0.099 flat
     - 7 / 0 top, 2 / 1 slice (first route / last)
     - 0 (router and sign-off decks)
     - 1,034,045 (top cells), 379,427 (slice)
     - -
   * - 25
     - top (ECO)
     - release 1.2's switch_cycles ECO developed on run 24's routed top: E1 to E10 of the ECO stage (dont_touch tree nets, a scan trace through inverter pairs, unbuffered copied cones at -15.2 ns, locked start cells moved by the layout tool's repair and legalizer, a clock leaf at 495 ps of slew, port reads before hold cells, 847 nets rerouted against a first bound of 600); E10: 179 cells added, 42 removed, none moved, 770 nets rerouted
     - +0.106 (E10, sign-off slack)
     - 0
     - +0.102 (sign-off, E10)
     - 0 new (the incremental global route stored no congestion marker)
     - 0 (router)
     - 1,035,900 (top cells)
     - -
   * - 26
     - top (ECO), both frozen
     - release build of 1.2: make signoff SIGNOFF_FLAGS=--release from a clean checkout of 28c42ce, SIGNOFF PASS on both frozen levels, the ECO'd top 31 of 32 checks (record missed one goal figure), then SIGNOFF PASS cid_top_eco from 9e556f1 on the same build; every project check passes on the ECO'd top (flat timing at three corners, boundary, scan, reset, latency, floorplan); make handoff passes every check (48 of 48 SDC cases at 0.0 ps); make fullchip-checks passes DRC and LVS of the ECO'd GDS; CI on a clean clone of 9e556f1 passes in 1,422 s
     - +0.106 top, +0.324 slice; +0.106 flat
     - 0
     - +0.102 top, +0.059 slice; +0.102 flat
     - 0 new (incremental global route of the ECO)
     - 0 (router and sign-off decks)
     - 1,035,901 (top cells), 379,427 (slice)
     - -
   * - 27
     - top (ECO), both frozen
     - make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout of 9e556f1: every step passed, SIGNOFF PASS on cid_slice, cid_top and cid_top_eco; the hand-off equals run 26's (GDS apart from date fields, extractions apart from date lines, every other file byte for byte)
     - +0.106 top, +0.324 slice; +0.106 flat
     - 0
     - +0.102 top, +0.059 slice; +0.102 flat
     - 0 new
     - 0 (router and sign-off decks)
     - 1,035,901 (top cells), 379,427 (slice)
     - -
   * - 28
     - top (ECO), both frozen
     - release build of 1.2 at 941a43a, whose bench adds the one-beat carrier after a core reset (96) and passes of 12 beats at window_offset 21 (114): make signoff SIGNOFF_FLAGS=--release from a clean checkout, every step passed, SIGNOFF PASS on cid_slice, cid_top and cid_top_eco with run 26's figures; make handoff passes every check; make fullchip-checks adds the antenna check of the whole GDS with a diode counted only from the metal that joins it (0 markers; 232 with the top's diodes taken out)
     - +0.106 top, +0.324 slice; +0.106 flat
     - 0
     - +0.102 top, +0.059 slice; +0.102 flat
     - 0 new
     - 0 (router, sign-off decks and the full-chip antenna check)
     - 1,035,901 (top cells), 379,427 (slice)
     - -
   * - 29
     - top (ECO), both frozen
     - tests for the mutant survivors of three draws (each draw 29 of 30 after, seed 2 25 of 30 before) and a sweep of captures across a core reset, which found the specification's rule for a capture pending at a core reset wrong (now given by the ring edge that samples the acknowledge); release build of 1.2 from a clean checkout of 902ce87: make signoff SIGNOFF_FLAGS=--release, make handoff and make fullchip-checks, every step passed, SIGNOFF PASS on cid_slice, cid_top and cid_top_eco with run 28's layout and figures
     - +0.106 top, +0.324 slice; +0.106 flat
     - 0
     - +0.102 top, +0.059 slice; +0.102 flat
     - 0 new
     - 0 (router, sign-off decks and the full-chip antenna check)
     - 1,035,901 (top cells), 379,427 (slice)
     - 174.33 top with slices, 25.27 slice
   * - 30
     - both
     - release 1.2 folded into the sources, clean checkout of 6111f8a, make signoff --release: slice SIGNOFF PASS, top failed only record (10 more excepted endpoints), then SIGNOFF PASS with --record; flat timing and boundary PASS; layer and via RC measured against sign-off, power by unit
     - +0.222 top, +0.324 slice
     - 0
     - +0.076 top, +0.059 slice
     - 0
     - 0
     - 1,033,624 (top cells), 379,427 (slice)
     - 175.34 top with slices, 25.27 slice
   * - 31
     - both
     - layout RC from sign-off's fits, peak search and slice dump clock gates (636e5f6): top power goal met, slice goal missed
     - +0.327 top, +0.415 slice
     - 0
     - +0.026 top
     - -
     - -
     - -
     - 152.13 top, 24.27 slice
   * - 32
     - both
     - + crossbar gates, lane shadows fed in the closing cycle (278f24b): top failed in shift mode (scan_clk's unbuffered net to the core mux, 1.8 ns)
     - -1.374 top (shift), slice passed
     - -
     - shift misses at the top
     - -
     - -
     - -
     - 24.21 slice
   * - 33
     - both
     - + inverter clock trees, scan_clk repeaters (ef9072c): slice goals (power, die area) missed, top utilization 53.1% and a shift-mode setup miss of rst_n
     - -0.171 top (shift), +0.550 slice
     - -
     - +0.052 slice
     - 0
     - 0
     - 394,160 (slice)
     - 144.09 top with slices, 23.13 slice
   * - 34
     - both
     - outlines from run 33's growth, default tree at the top, inverter root in the slice (ac8fa4b): first start stopped at CTS-0900 in the slice; then slice goals (power) and slice utilization (59.0%) missed, top passes but levels and record, flat timing PASS, BOUNDARY FAIL (views 4.8 ps optimistic on hold)
     - +0.820 top
     - -
     - -
     - -
     - -
     - 401,230 (slice), 1,081,100 (top cells)
     - 144.35 top with slices, 24.03 slice
   * - 35
     - both
     - sample links mended at the end of a despread pass, top laid out anew (no ECO), slice outline at the widest under its die-area ceiling, views' guard band 10 ps (53844a2): every check passed but record (and the top's levels, which reads the slice's report); slice power goal open (pending); flat timing and boundary PASS; its top predates the receiver change of 7d6b884
     - +0.455 top, +0.200 slice
     - 0
     - +0.082 top, +0.083 slice
     - 0
     - 0
     - 401,760 (slice), 1,052,500 (top cells)
     - 144.22 top with slices, 24.18 slice
   * - 36
     - both
     - receiver keeps a first beat at the end of a carrier and stops until pass 0's set-up (7d6b884), third link-release group in the bench (57a2908): slice open on its pending power goal, top failed its die-area goal by 494 um2 (outline from run 33's growth); flat timing and boundary PASS
     - +0.806 top, +0.200 slice
     - 0
     - +0.093 top, +0.083 slice
     - 0
     - 0
     - 401,759 (slice), 1,077,300 (top cells)
     - 144.59 top with slices, 24.18 slice
   * - 37
     - both
     - top outline from the measured growth, plan stops outside the die-area goals (3b1b1bb), clean checkout, 67 minutes: slice open on its pending power goal, top failed one slew (2.523 ns against 2.507 at a port buffer after a 2.3 mm wire); flat timing and boundary PASS
     - +0.881 top, +0.200 slice
     - 0
     - +0.077 top, +0.083 slice
     - 0
     - 0
     - 401,759 (slice), 1,093,200 (top cells)
     - 145.15 top with slices, 24.18 slice
   * - 38
     - both
     - ECO stage repairs slew and capacitance within 10% of each limit on the extracted wires (489c668), in run 37's clone with every layout stage redone: every check passed but the slice's pending power goal and the top's levels check that reads it; flat timing and boundary PASS; figures recorded
     - +0.881 top, +0.200 slice
     - 0
     - +0.077 top, +0.083 slice
     - 0
     - 0
     - 401,759 (slice), 1,093,160 (top cells)
     - 145.15 top with slices, 24.18 slice
