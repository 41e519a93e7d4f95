=============================
07: Mutants of both levels
=============================

``signoff run ... --only lock,design,bench,mutants`` on each level.

The first run on the top (commit 1206e13) caught 21 of 30 drawn mutants and
the slice (tested where it stands in the top's bench, workload run only)
13 of 30, against a bar of 26. The survivors were arithmetic and control
errors that the robust decode hides: an operand bit in bank 6, bank 0's Q
macro never written, bank 0 never drained, lane 15 of slice 3, the test
clock mux, a stale transport register, a capture request during a capture,
and in the slice the code taps of the parallel load, table bits of the
oscillator, derotation and square product bits, and lane sum bits.

The bench gained, with expected results from the reference model: a silent
carrier whose tie rule gives winner 0, a winner in bank 0 with its sum on Q,
a winner at h = 783, near-tie carriers whose two best magnitudes differ by 1
to 3 LSB, a noise carrier with four Doppler steps, a carrier on the ring's
reset settings with the ring held in reset, a second capture request inside
the capture handshake, and a twelfth run on the test clock with a reset
pulse while dumps are in the update path. The slice level now runs all
twelve runs.

.. code-block:: text

   cid_top    PASS  mutants  2 of 2 items passed, 666 s (26 of 30)
       survivor 5: rtl/cid_sync.sv:12 u_ring.u_request_sync.stable is never reset
       survivor 13: rtl/cid_despread.sv:150 'win_i[b] == win_i[31]' inverted
       survivor 27: rtl/slice_dump.sv:234 u_slice0.u_dump.out_idx is never reset
       survivor 30: rtl/cid_peak.sv:240 u_peak.winner_pick_high stuck at 1
   cid_slice  PASS  mutants  2 of 2 items passed, 274 s (28 of 30)
       survivor 5: rtl/cid_clkgate.sv:9 a shadow gate's clock inverted
       survivor 26: rtl/slice_input.sv:113 u_input.y_valid is never reset

Remaining survivors, listed as weaknesses of the bench: the lost resets of
the request synchronizer's first stage, ``out_idx`` and ``y_valid`` are
flushed by the clock edges that the reset synchronizers hold the reset for,
and a stale ``out_idx`` travels only with valid low. The shadow gate's clock
inverted captures the same lane sum half a cycle early. The despreader's
normalization compare on bit 20 changes the phase estimate only for winner
sums above 2^20 with Q below 2^16, where a 45 degree error still decodes.
``winner_pick_high`` stuck at 1 takes the winner's Q sum from the second
half of the tree; no case has been built where that breaks a decode.

Survivors after run 13
======================

Run 13 added a test for three of the top's four survivors, and we found no
behaviour at the ports that the other three could change.

* Top 5, the request synchronizer's second stage without its reset. It keeps
  its value only through a reset pulse between two edges, which test mode
  allows. The ``test_clock`` run now resets the ring one edge ahead of such a
  pulse while an update waits, so the core still sees the request when the
  ring has already dropped it. The mutant then clears the reload level, the
  ring never answers it, and a ``ring_upd`` inside the clear is taken where it
  must be lost.
* Top 13, the inverted normalization compare. It is the compare of bit 20 in
  the test for a shift of 2, which then passes for an I sum from 2^20 up to
  2^20 + 2^16 and feeds the CORDIC the sum's low bits. The inverted case now
  has a carrier whose winner sum lies just above 2^20 with about -30,000 on
  Q, and its weak tail fails to decode with the error of about 43 degrees
  that follows. The RTL of the staged copy redraws this slot (now
  ``snapshot_applies[0]`` stuck at 0, caught by ``switch_worst``).
* Top 30, the winner's Q sum always from the upper half of the tree. The
  inverted case now has a winner in bank 2 and an interferer that is the best
  entry of banks 4 to 7, with a Q sum of the opposite sign, so the winner
  phase turns by about 90 degrees and the frame fails.

The three that stay are equivalent at the ports:

* Top 27, ``u_slice0.u_dump.out_idx`` without its reset. With the clocks
  running, the edges inside the reset clear the register through its
  ``!mul_valid`` branch, because ``mul_valid`` is reset. Only a test-mode
  pulse between two edges leaves a stale index, for one cycle and with
  ``dmp0_valid`` low. The crossbar captures it with valid low, and as no
  capture hits a bank, every bank's select register takes it as its address.
  It travels with dump and drain both low to the SRAMs' port B address, read
  enable low, and to the peak search's entry register, drain valid low. Port A
  still takes the clear's own address, since the bank clear runs for 256
  cycles after the reset. Nothing samples the stale index.
* Slice 26 (27 in the draw on the staged copy's RTL), ``u_input.y_valid``
  without its reset. Again only a test-mode
  pulse can leave it high, when a beat was in the input register. The stale
  valid carries ``y = 0``, because ``y_i`` and ``y_q`` are reset, so the
  derotator gives ``z = 0`` with ``z_end`` low: the lanes add zero and no
  window closes. The code generator steps once, and the arm step of the next
  pass reloads its registers, position and taps before any beat reaches the
  lanes. The top sends a slice no beat before a ``ctl_start`` and its arm
  step.
* Slice 5, the clock of lane 26's shadow gate inverted. The shadow then loads
  on the falling edge after the window closes, half a cycle before the other
  lanes, and the lane sum is the same at both edges. The serializer reads lane
  26 from 2 to 17 edges after the close, never in the edge of the next
  close, because window-ending beats are at least ``WINDOW_SPACING`` (32)
  cycles apart, which the ``window_after_serializer`` assertion checks. A
  reset between the two edges clears the shadow either way. Only
  ``scan_en`` high, which opens every gate in every cycle, shows the
  difference, and both sign-off configurations hold ``scan_en`` low outside
  scan.

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4``:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench before run 13, RTL of 75421e7
     - Run 13 bench, same RTL
     - Run 13 bench, RTL with the staged configuration copy (279b883)
   * - ``cid_top``
     - 26 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
   * - ``cid_slice``
     - 28 of 30, control 20 of 20
     - not run
     - 28 of 30, control 20 of 20

The release build (run 19, RTL of 5e2582f, with the reload rule) draws the
top's mutants anew. Its whole run catches 28 of 30, with one more proved
equivalent by the sign-off command, and control 20 of 20. Two survive:

* Top 27, ``u_slice0.u_dump.out_idx`` without its reset, the case argued
  above.
* Top 5, ``u_ring.u_request_sync.stable`` (the second stage of the request
  synchronizer) without its reset. After a core reset the stage holds its
  old value for at most two edges, then follows the ring's request again. The
  synchronized request reaches the core only through ``config_pending``,
  which is held low by ``core_ready`` for the 256-cycle bank clear, and the
  reload now ends only on an apply, not on a request seen. Nothing samples the
  stale value, so no port can differ.
