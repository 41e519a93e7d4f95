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
