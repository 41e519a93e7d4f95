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

Survivors on the RTL of 57a2908
===============================

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4`` on the
RTL of 57a2908 passed both bars, but three of the top's mutants and four of
the slice's survived. Each was built by hand in a copy of the RTL and ran
through all twelve runs in the four-state simulator without a failure. Two
now fail a run, and five are equivalent at the ports.

Two gained a test:

* Top 30, ``u_slice3.u_dump.pick_q[17]`` stuck at 0. This is bit 1 of the Q
  value that slice 3 picks for its second dump port, so every odd phase of
  slice 3 loses bit 1 of its Q lane sum in the despread pass, and the complex
  square of the acquisition changes below its scaling. Every carrier's
  symbols were far too strong for a change of 2 LSB. The inverted run now
  reads the new case ``q_dumps`` after its own. Its carrier wins in slice 3
  at phase 21, and its Q window sums are ``b + c`` plus or minus 2, ``-b`` and
  ``-c``, so each symbol sums to 2 or -2 on Q while every window is strong in
  the acquisition. With the mutant the decoders return ID 0 and the run fails
  (``carrier 5 result id 0000000000000000 fail 0 (expected id
  3f74f40938d94a7a fail 0)``).
* Slice 97, ``u_dump.out_valid`` without its reset. A test-mode reset pulse
  that finds slice 0 offering a dump leaves both dump ports valid for one
  edge after the pulse, with index 0 and zero sums. Both select bank 0
  during its clear, which sets ``xbar_conflict`` and gives bank 0 a latency
  of 8. The pulse of the ``test_clock`` run came one cycle after slice 0's
  last dump of the window (eight per port at ``phase_count`` 16). It now
  comes 14 cycles after the links take the window's last beat, not 15, so
  slice 0 still holds that dump and the first dump of the window has reached
  the banks' read stage. The mutant fails the read after the clear
  (``xbar_conflict set`` and ``bank 0 latency min 8 max 8 before any
  write``). The bank 6 transport flag without its reset, which only this
  pulse caught before, is still caught.

The other five change nothing at the ports:

* Top 5, ``u_ring.u_request_sync.stable`` without its reset. The argument
  for the release build still holds, and is tighter. Since the first stage
  is reset, the second holds its old value only up to the first edge after
  the reset. Until then the core reads it only through ``config_pending``,
  which ``core_ready`` holds low from the reset on because the bank clear
  starts with it, and through the acknowledge register, which the reset has
  cleared and which can rise only on ``config_apply``.
* Top 9, ``u_peak.level1_moved`` stuck at 1. Level 2 of the peak tree then
  loads in every cycle instead of only in the cycle after level 1 loaded.
  Level 1 changes only on an edge with ``best_moved`` high, and that edge
  sets ``level1_moved`` for the next one, so the real level 2 takes every
  new level 1 value one edge later, as the mutant does. Both flags reset to
  1, and the zeros that level 2 resets to are those that level 1's reset
  values give it. Only the power of the level 2 clock changes.
* Slice 5, ``g_lane[0].u_lane.u_sum_gate.clk`` inverted at the clock pin of
  lane 26's shadow gate (the core clock under its first name). The argument
  above holds for the present dump, whose shadows take ``sum_seen`` and load
  only through their gates. The gate's latch then opens while ``clk`` is
  high, so the shadow loads on the falling edge inside the cycle in which
  ``window_close`` is high, half a cycle early. The lane sum and
  ``window_close`` are the same at both edges. The serializer reads lane 26
  (pair 13) 2 to 17 edges after ``window_close`` rises, and the next close is
  at least 32 cycles later.
* Slice 29, ``u_input.y_valid`` without its reset (line 121 now). The
  argument above holds. ``y_i``, ``y_q`` and ``y_end`` are still reset, so a
  stale valid puts a zero into the lanes with ``z_end`` low, and the one chip
  that the code generator steps is reloaded by the next arm step.
* Slice 90, ``u_input.start_q`` without its reset. In functional use the
  reset synchronizer holds the slice in reset for two edges in which
  ``start_q`` takes ``ctl_start``, which the sequencer's reset holds low, and
  ``setup_q`` stays reset. Only a test-mode pulse in the cycle after a
  ``ctl_start`` leaves it high, and it then starts a set-up sequence of its
  own on registers that the pulse has reset. The jump registers load their
  reset values again (``work_seed`` 1023), pass 0 takes no jump step, and the
  arm step loads the window count, the oscillator and the pass fields with
  the values that they already hold. Only the code generator's registers
  and taps differ, and the arm step of the next pass loads all of them from
  the jump registers. That pass starts after the 256-cycle bank clear, and
  no beat reaches the lanes before its arm step.

With the new bench the draws are the same as before on both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL and bench of 57a2908
     - Bench of this change, same RTL
   * - ``cid_top``
     - 27 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
   * - ``cid_slice``
     - 28 of 30, control 18 of 20
     - 28 of 30, control 19 of 20
