===================================================================
22: Slice views against flat timing, and the bank channels' width
===================================================================

Release 1.0 (run 21) left two findings (design review cases 29 and 30): the
top was signed off on slice views that flat timing shows to be optimistic,
and its global route ended with 6 gcell edges over the adjusted capacity.
These runs started from run 21's build and databases; the layouts ran with
8 threads, and ``signoff run --only timing`` gave the sign-off figures of
each top layout. The release builds from a clean checkout are runs 23 and 24.

Views that the top's sign-off read
==================================

The boundary comparison, now also a step of ``make signoff``
(``boundary-signoff``), times the worst slack through every pin of the four
slices on the slice's views and flat, in both modes at the slow and fast
corners, and holds the views' hashes against the top's sign-off report. On
run 21's build, with the layout's views that the top's sign-off of release
1.0 read, it fails:

.. code-block:: text

   view read by sign-off: build/flow/cid_slice/views/cid_slice_slow.lib sha256 1428e169e138ea62
   largest excess of the views over flat: +1017.1 ps (shift slow setup u_slice1/rst_n)
   views optimistic on 2612 pin checks, tolerance 0.0 ps
   BOUNDARY FAIL

Both sessions of a pin read the committed constraints with the port budgets
counted from time zero (below), so the slacks of the paths from the block's
ports are not sign-off's; those between registers are. Read against the
built trees, as flat timing reads them, the worst shift-mode setup at the
slow corner is ``rst_n`` into ``u_slice1``, +1.440 ns on the views against
+0.410 ns flat (the top's sign-off gave +1.432 ns; read so by the
comparison of commit ceda19e, since reverted, as the next list says).

The hash check fails on a view with one comment line added:

.. code-block:: text

   FAULT build/flow/cid_slice/views/cid_slice_typ.lib: not the file that sign-off read (sha256 546474cc... against 307ecfc8...)

Four causes showed, one after the other, in views written without guard
band on run 21's databases:

* The checks of ``rst_n`` and ``ring_rst_n`` in shift mode, where the top
  bounds the bypassed resets with ``-ignore_clock_latency``, and of
  ``scan_in[0]`` in functional mode, where the top's scan input crosses into
  the slice's ring domain under the same kind of bound. A check of the view
  has the slice's insertion delay taken off. The hand-off views of 1.0 added
  the largest insertion delay back to every such check in both modes, which
  left them 531 ps pessimistic in functional mode and 77 ps in shift mode.
  The views now carry two checks on these pins: the normal one, and one from
  a second model written in the same session with ideal clocks, selected by
  ``test_mode`` with a Liberty ``when`` condition, which the timer follows
  through the top's case analysis. Applied to both scan inputs, this was
  1.1 ns pessimistic on ``scan_in[1]``, whose first flop is in the core
  domain, so it applies only to checks against ``ring_clk``. The reset
  checks are then within 4.5 ps in functional mode and 6 to 13 ps
  pessimistic in shift mode (the ideal model's clock slew).
* ``smp_last`` and ``smp_valid``, 28 and 21 ps optimistic on hold. Their
  slews at the slice pins were 1.3 and 1.1 ns. The views now limit every
  input's slew to 0.33 ns, the last fine step of their tables, and the top's
  repair met that (0.15 ns on ``smp_last``), but the error grew to 35 ps. The
  views give the two pins 0.2011 and 0.1694 pF, against 0.004 to 0.018 pF on
  every other input: the placer had drawn their input buffers 875 um into
  the slice toward their loads (``input75`` at x 874.56 um, the pin at x 0),
  and the view lumps that wire into the pin. The top's driver then saw
  0.192 pF in place of the 0.121 pF that flat timing's RC network gives:

  .. code-block:: text

     views  load_slew4958 A ^ -> X ^  Pi model C2=0.0006 Rpi=0.0449 C1=0.2033, Ceff=0.1924  Delay = 0.2591
     flat   load_slew4958 A ^ -> X ^  Pi model C2=0.0342 Rpi=0.4905 C1=0.1697, Ceff=0.1207  Delay = 0.2155

  The slice's flow now moves every input buffer to its pin after detailed
  placement (73 of them) and lets repair drive the wire from there. The
  slice's global route, setup and hold did not change (1 edge; +0.324 and
  +0.059 ns in sign-off, against +0.326 and +0.055 ns in run 21).
* The boundary sessions on the committed constraints left the clocks ideal
  (the hand-off SDCs propagate them), which showed as up to 500 ps either
  way; they now propagate them. Read against the built trees, the committed
  constraints count each port budget from the mean clock arrival at the
  session's registers, which are the top's alone with the views and the
  slices' too when flat, so the two sessions time a port's path into a slice
  from references up to 92 ps apart (the ring inputs, on run 24's build).
  The sessions therefore count the budgets from time zero, the same in
  both; the errors below are those of the views.

With the slice rebuilt and the top laid out on its views, views without guard
band against flat timing:

.. code-block:: text

   largest excess of the views over flat: +1.4 ps (func slow hold u_slice1/dmp1_q[4])
   most pessimistic pin check: -13.0 ps (shift slow setup, ring_rst_n)

The guard band is now 3 ps: the 1.4 ps measured, and the rest for the top's
layout moving between builds. It was 40 ps.

Global route of the top
=======================

Run 21 located four of the five congested places across the west end of
bank 2's channel. A cut across that channel at x 1,840 um in run 21's routed
top counts 239 horizontal wires in its 75 um (133 on Metal3, 106 on Metal5):
bank 2's own transports, read data and hold buffers, and about 110 nets of
bank 6, which enter from the column gap (x 2,530 um: 113 wires). Over the
two macros of bank 2 Metal5 carries only 31 and 34 wires. Each variant ran
from placement and was judged at global route: edges over the adjusted
capacity after the first route and after the last repair.

.. list-table::
   :header-rows: 1

   * - Variant
     - Channel
     - Edges, first / last
     - Where
   * - run 21
     - 75 um
     - 6 / 6
     - four across bank 2's west end, one in the spine
   * - A
     - 90 um
     - 7 / 0
     - macro edges, spine
   * - B
     - 105 um
     - 2 / 0
     - spine
   * - C: A with the slew limits of the new views
     - 90 um
     - 6 / 0
     - the pin rows of bank 2's and bank 3's I macros
   * - D: C with the slice's input buffers at its pins
     - 90 um
     - 4 / 1
     - as C, then the spine beside slice 2
   * - E: D with the pin edges on the router's cells
     - 92.35 um
     - 1 / 0
     - the spine's east edge at bank 2's mouth
   * - F: E with 0.15 ns of hold in hand
     - 92.35 um
     - 2 / 1
     - spine
   * - G: F with 0.4 ns of setup in hand (kept)
     - 92.35 um
     - 1 / 0
     - spine

No edge stayed at a channel mouth once the channels were 90 um. The first
routes of C and D overflowed where bank 2's and bank 3's I macros have their
pins: those pin edges lay 7.0 and 6.8 um into a 7.2 um router cell that the
macro filled, so the cell had a handful of vertical tracks for every pin of
the macro, while banks 0 and 1, whose pin edges lay 0.4 and 0.6 um into a
cell of channel, showed nothing. The floorplan now puts every macro's pin
edge 0.35 to 0.9 um inside a cell that is otherwise channel, which makes the
channels 92.35 um and the south strip 460 um. The die, the utilization
(52.2% on E to G's final database) and the update path are as they were,
and the channel density fell from 57 to 60% to 46 to 51%.

Timing of the top layouts
=========================

.. list-table::
   :header-rows: 1

   * - Variant
     - Flow, before the ECO (nominal RC): setup / hold
     - Sign-off: setup / hold
     - Worst setup path in sign-off
   * - run 21
     - +0.425 / -
     - +0.309 / +0.030
     - ``u_peak.g_bank[4].drained_q[31]`` to ``mag[30]``
   * - D
     - +0.216 / +0.060
     - +0.022 / +0.053
     - ``u_despread.iteration[2]`` to ``cordic_y[14]``
   * - F
     - +0.265 / +0.066
     - +0.057 / +0.076
     - ``u_peak.g_bank[4].drained_i[5]`` to ``mag[19]``
   * - G
     - +0.545 / +0.062
     - see below
     - see below

With 0.1 ns of hold in hand, E's routed database held 0.00 to 0.02 ns at
bank 6's address pins, so the top's repair keeps 0.15 ns (F). Sign-off's
extraction took about 0.2 ns from the flow's setup on the peak search's
magnitude paths and the despreader's CORDIC, against 0.12 ns in run 21, and
the setup ECO could not make it up (on F, a margin of 0.35 ns resized two
cells and lost 7 ps; F's sign-off figures are from that database), so setup
repair now aims 0.4 ns past zero (G).

What was not run
================

These runs are judged by global route, the flow's timing, ``signoff run
--only timing`` and the boundary comparison. The whole sign-off of both
levels, the hand-off and the full-chip checks are run 24's. The slice's one
global-route edge (one track; x 101 to 108 um, y 274 to 281 um in run 21
and y 310 to 317 um with the buffers at the pins, behind the sample pins
among the input stage's wires) was left as it is: its cause is
not a geometry as plain as the top's, and detailed routing fills it.
