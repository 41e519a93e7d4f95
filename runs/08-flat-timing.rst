===========================================
08: Flat timing across both levels
===========================================

``make flat-timing`` reads the final netlists of the top and the slice, links
the top with the slice as a module, reads the top's extracted parasitics and
each slice copy's with its instance path, and times func and shift at the
slow and fast corners, one session each. Inputs are the sign-off command's
final netlists and parasitics of commit 7bc64e7's layout (the flow's own
netlists lack the antenna diodes that the parasitics name). Each session
took 5 to 9 s.

Slack in ns. "In" is top registers into the slice, "out" is slice registers
to top registers; these are the hops that the slice port budgets split.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Overall setup / hold
     - Slice (orientation)
     - In setup / hold
     - Out setup / hold
   * - func slow
     - 0.075 / 0.122
     - 0 R0, 1 MX, 2 R0, 3 MX
     - 3.632 / 0.483, 3.672 / 0.357, 2.847 / 0.364, 1.152 / 0.373
     - 5.686 / 0.480, 5.382 / 0.570, 4.596 / 0.755, 3.902 / 0.613
   * - func fast
     - 2.583 / 0.026
     - 0, 1, 2, 3
     - 5.671 / 0.114, 5.675 / 0.070, 5.665 / 0.077, 5.073 / 0.076
     - 6.627 / 0.202, 6.467 / 0.244, 6.196 / 0.261, 5.975 / 0.221
   * - shift slow
     - 0.610 / 0.091
     - 0, 1, 2, 3
     - 23.250 / 0.483, 46.686 / 0.357, 45.437 / 0.364, 43.742 / 0.373
     - 48.276 / 0.480, 47.972 / 0.570, 47.186 / 0.755, 46.492 / 0.613
   * - shift fast
     - 3.729 / **-0.029**
     - 0, 1, 2, 3
     - 24.189 / 0.114, 48.630 / 0.070, 48.255 / 0.077, 47.663 / 0.076
     - 49.217 / 0.202, 49.057 / 0.244, 48.786 / 0.261, 48.565 / 0.221

Every boundary hop meets setup and hold in all four placements, in both
modes and at both corners, so the slice port budgets hold as placed. The
tightest is ``u_seq.ctl_start`` into slice 3's clock-gate enable (func slow,
1.152 ns setup), the farthest slice from the sequencer. Func slow matches the
top's own sign-off (0.075 against 0.074 setup, 0.122 against 0.121 hold).

The check fails in shift mode at the fast corner: 52 endpoints in slices 1
to 3, all D pins of ``u_input.work_step`` and ``u_input.work_seed`` fed from
``u_ring.shadow``, worst -0.029 ns, total -0.622 ns. In shift mode
``scan_clk`` reaches each slice through the top's two trees, core and ring,
and at the fast corner the core branch arrives about 0.18 ns after the ring
branch. The slice's shift constraints declare ``scan_clk`` on both clock
ports at one time, so the slice was closed with no skew between them, and
only flat timing shows it. While ``scan_en`` is high these flops take their
scan input, but the cell's hold check on D is unconditional and counts. The
fix is to give the slice's shift constraints the skew between its two clock
ports (or balance the two trees in shift mode) and rebuild; it is listed in
``signoff/pending``.

The check was seen to fail on bad inputs: with the flow's netlists it fails
on 1,679 parasitics messages naming missing diode pins, and with slice 3's
parasitics left out it fails on 21,363 unannotated drivers.
