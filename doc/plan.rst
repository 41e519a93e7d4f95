=====================================
Tilcara-CID block specification
=====================================

Tilcara-CID finds the carrier ID of a satellite transponder carrier. The
channelizer upstream replays a captured snapshot of one carrier several times
over four sample links. In the acquisition passes four correlator slices test
up to 1,024 hypotheses (four Doppler bins, one per slice, times up to 256 code
phases) and dump partial sums into eight accumulation banks. After the last
acquisition pass the banks are drained into a peak search that picks the
winning hypothesis. One more replay, the despread pass, runs the slices at the
winning code phase. The winner's dumps become soft symbols for a K=7 rate-1/2
Viterbi decoder and a BCH(127,64) decoder, which return the 64-bit ID on the
result port.

The block is built on IHP SG13G2 with a 135 MHz core clock (7.41 ns). It has
two levels: the top ``cid_top`` and the hardened slice ``cid_slice``, placed
four times as ``u_slice0`` to ``u_slice3``. Ports, ring registers and the
outcome of every collision are in the interface specification
(Tilcara-CID interface specification). This document gives the operation, the
arithmetic that the reference model and the RTL share bit for bit, the
pipeline, the budgets, the floorplan and the clocking.

Signal model
============

Beat ``n`` of a pass carries one complex sample ``x[n]`` and the host
estimate ``e[n]`` (10-bit signed I and Q each). The wanted carrier is

.. code-block:: text

   x[n] - e[n] = A * b[sym(n)] * (1 - 2 c[(n + tau) mod 1024]) * exp(j (theta + 2 pi f n)) + noise

where ``c`` is the 1,024-chip code, ``tau`` the code phase (0 to 255), ``f``
the residual Doppler, ``theta`` the carrier phase and ``b`` the coded data
symbol (+1 for a coded bit 0, -1 for a 1). A symbol lasts ``W`` windows of 32
beats (``W`` is the ring field ``sym_windows``), and the snapshot starts on a
symbol boundary. One snapshot holds one frame of 266 coded symbols, so a pass
is at least ``266 * 32 * W`` beats long for the ID to decode.

Because the data symbols modulate the code, a coherent sum over the whole
snapshot is proportional to the sum of the symbol signs, which can be zero.
Acquisition therefore accumulates the complex square of each window's dump,
which removes the symbol sign and doubles the carrier phase. The winner's
phase is recovered modulo 180 degrees, and the remaining sign ambiguity is
resolved in the Viterbi decoder (see Viterbi decoder).

Hypotheses
==========

A hypothesis is a slice ``s`` (its Doppler bin) and a code phase ``p``. Its
index is ``h = 256*s + p`` (10 bits). The ring field ``phase_count`` (1 to 256)
sets how many phases each bin tests, so a carrier tests ``4 * phase_count``
hypotheses. Acquisition pass ``k`` runs lane ``l`` of every slice at phase
``p = k*LANES + l``, and a dump whose phase is at or above ``phase_count`` is
dropped in the slice. The carrier takes ``P = ceil(phase_count / LANES)``
acquisition passes.

The dump index is ``{ctx, h}`` (11 bits). The bank is ``h[2:0]`` and the bank
address is ``{ctx, h[9:3]}``. ``LANES`` is a multiple of 8, so
``h[2:0] = l[2:0]``, and the eight dumps that the four slices send in one
cycle fall in eight different banks (see Slice serializer).

The choice of ``h = 256*s + p`` rather than a pass-major index keeps every bin
at exactly ``phase_count`` phases for any ``LANES``. With a pass-major index
and 48 lanes, a full search would give the bins 288, 256, 240 and 240 phases.

Slice datapath
==============

Each slice handles one beat per cycle with no backpressure. The top's ingress
guarantees the spacing rules below, so the slice never stalls.

Input and host subtraction
--------------------------

``y = x - e``, computed as 11-bit signed I and Q.

Oscillator and derotation
-------------------------

The phase accumulator ``phi`` is 16 bits. It is zero on the first beat of
every pass and advances by the slice's ``doppler_step`` (16-bit signed, modulo
2^16) on each later beat, so beat ``n`` uses ``phi = n * doppler_step mod
2^16``. The table index is ``k = phi[15:8]``. The tables hold
``cos_t[k] = round(511 * cos(2 pi k / 256))`` and
``sin_t[k] = round(511 * sin(2 pi k / 256))`` (10-bit signed, round half away
from zero). The derotated sample is

.. code-block:: text

   z_i = (y_i * cos_t[k] + y_q * sin_t[k]) >>> 10
   z_q = (y_q * cos_t[k] - y_i * sin_t[k]) >>> 10

with ``>>>`` an arithmetic shift (floor). ``|z|`` is at most 723, so ``z`` is
11-bit signed. The shift of 10 rather than 9 is the scaling that keeps a
full-scale matched window inside the 16-bit dump: 32 beats of at most 723 give
23,136.

Code generator
--------------

The code is a Gold code of 1,023 chips plus one chip, 1,024 in all. Two 10-bit
Fibonacci registers ``r1`` and ``r2`` (bits ``r[1]`` to ``r[10]``) shift
``r[i] <= r[i-1]``, ``r[1] <= feedback`` once per chip:

* G1: feedback ``r1[3] ^ r1[10]``, start value all ones.
* G2: feedback ``r2[2] ^ r2[3] ^ r2[6] ^ r2[8] ^ r2[9] ^ r2[10]``, start
  value ``code_seed``, bit i of ``code_seed`` in ``r2[i+1]`` (a seed of zero
  is taken as all ones).

Chip ``c[i]`` for ``i`` from 0 to 1,022 is ``r1[10] ^ r2[10]`` after ``i``
shifts from the start values. Chip 1,023 is 0, and the registers do not shift
for it, so the code repeats every 1,024 chips. A chip of 0 multiplies by +1,
a chip of 1 by -1.

Lanes
-----

Lane ``l`` of pass ``k`` correlates beat ``n`` against chip
``c[(n + k*LANES + l) mod 1024]``. At every ``ctl_start`` the slice jumps the
generator to the pass's first phase and loads all ``LANES`` taps in parallel,
so lane ``l`` has its own chip from the pass's first beat. The jump takes at
most 10 cycles, and the top holds the pass's first beat for
``CODE_SETUP = 12`` cycles after ``ctl_start`` leaves the sequencer.

Each lane adds ``z`` or ``-z`` to its I and Q sums. The sums are 16-bit and
saturate at -32768 and +32767. The scaling above means a valid input never
saturates, and the guard only contains faulty input.

Windows
-------

A window ends on beat ``n`` of a pass when ``(n + window_offset) mod 32 =
31``, and on the last beat of the pass. All lanes of all slices end their
windows on the same beat. At the end of a window the sums move into shadow
registers in one cycle, together with the pass number, context and despread
flag that the serializer needs, and the lane sums restart at zero.

Slice serializer
----------------

The serializer sends a window's ``LANES`` dumps in ``LANES/2`` cycles, two per
cycle. In serializer cycle ``j`` slice ``s`` sends lane
``2 * ((j + s) mod (LANES/2))`` on ``dmp0`` and the next lane up on ``dmp1``.
Because ``LANES/2`` is a multiple of 4, the four slices' ``dmp0`` lanes in one
cycle have four different values of ``l[2:1]``, so the eight dumps of a cycle
use eight different banks.

In acquisition passes the dump is the rescaled complex square of the lane sum
``(I, Q)``:

.. code-block:: text

   dump_i = sat16((I*I - Q*Q) >>> 14)
   dump_q = sat16((I*Q) >>> 13)

``sat16`` clamps to -32768..32767. In the despread pass the dump is the lane
sum ``(I, Q)`` itself.

The serializer's pick registers (sums and phase) load only in the cycles in
which the serializer runs, and the product registers only in the cycle after
each of those, while the pick is valid. Between runs both hold the last pair
of the window rather than reloading the pair at ``slice_id``. Their valid
bits stay on the free clock and are low then. A dump output register loads a
valid product, and in the cycle after a valid dump it clears the whole word
(valid, index and sums) to zero, so the output registers show exactly what
they showed before the gating. Every gate is a ``cid_clkgate`` instance with
its test enable on ``scan_en``.

Slice timing
------------

``SLICE_LATENCY = 8`` edges separate the input register that takes a window's
last beat from the output register that launches serializer cycle 0 of that
window. Cycle ``j`` launches ``j`` edges later. The constant lives in the
shared package, and the top's sequencer derives its pass timing from it.

Spacing rules that the top guarantees
-------------------------------------

* A beat that ends a window is released at least 32 cycles after the
  previous window-ending beat, across carrier boundaries too. Since ``LANES/2`` is at
  most 24, the serializer has always finished the previous window, so a short
  last window (a pass of ``32m + r`` beats) never overwrites the shadows. The
  32-cycle spacing also keeps ``32 - LANES/2`` idle bank cycles in every
  window for the background drain, even for passes of 24 beats or fewer.
* The first beat of a pass is released ``CODE_SETUP`` cycles or more after
  ``ctl_start``.

Update path
===========

Every dump reaches its bank's write exactly 8 cycles after the slice's output
register launches it, for all eight banks. Edges count from the launch (E0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - slice output register
     - slice, east edge
   * - E1
     - dump capture, one per slice dump port (8)
     - spine, beside the slice's east edge
   * - E2
     - bank select, one per bank
     - spine, mid-height
   * - E3
     - transport 1
     - spine, at the bank's row
   * - E4
     - transport 2
     - west end of the bank channel (column B after crossing column A on Metal5)
   * - E5
     - read request, drives port B address and enable
     - bank channel, under the address pins
   * - E6
     - SRAM port B samples the address
     - macro
   * - E7
     - read data register
     - bank channel, under the data-out pins
   * - E8
     - SRAM port A samples the sum and the address
     - macro

The operand (the dump's I or Q) travels with the address in operand delay
registers from E3 to E7. Between E7 and E8 the bank adds the sign-extended
16-bit operand to the 32-bit read data, so the add sits in one cycle, as
required. The read access is about 5.3 ns at the slow corner, so only wire
sits between the data-out pins and the E7 registers. Far banks get the same
registers with longer wires.

A hypothesis is updated at most once per window, and windows end at least 32
cycles apart, so a read never meets an earlier write of the same address
still in flight (read to write is 2 cycles). The bench asserts this and the
one-dump-per-bank rule. The RTL still keeps a sticky ``xbar_conflict`` flag:
if two captured dumps select one bank, the lowest input (slice 0 ``dmp0``,
slice 0 ``dmp1``, slice 1 ``dmp0`` and so on) wins and the others are lost.

The update-path monitor measures the count in hardware. The E1 capture
register takes a 4-bit timestamp of the cycle, which travels with the dump,
and the bank computes ``latency = (write cycle - capture cycle) + 1`` at the
E8 write (E0 to E1 is a single register-to-register hop). Each bank keeps the
minimum and maximum since the core reset, readable through the ring.

The crossbar's address, operand and stamp registers are clock gated, and
each stage loads in the cycle in which the flag entering it is set. A
capture register (E1) loads beside a dump, and once more in the cycle after
it, when it takes the slice's cleared zeros. A bank's select register (E2)
loads in the cycle in which a dump or a drain token selects that bank, and
its first transport register (E3) in the cycle after, when the select flags
are set. Between tokens these fields hold their last contents, and the
registers after E3 copy what they hold, so port B's address follows them in
cycles without a read. Port A's address comes from the bank's own counter
during the reset clear and every clear after a drain, as before. No register
reads the held fields while the stage's dump and drain flags are low, the
flags stay on the free clock, and the latency monitor counts only the writes
of dumps, never those of drain tokens, whose stamp is not defined.

Banks, drain and clear
======================

Each bank ``b`` is a pair of two-port 256x32 macros, one for the I sums and
one for the Q sums. Port B reads (dump reads and drain reads), port A writes
(sum, clear after drain, reset clear). Addresses ``{ctx, s, g}`` hold the
entry of hypothesis ``h = 256*s + 8*g + b``. Sums are 32-bit two's complement
and wrap. A pass of up to 2^21 beats cannot wrap them (65,536 windows of at
most 2^15).

Drain tokens
------------

The drain shares the update path. At E2, in any cycle in which no captured
dump selects any bank, the spine may insert a drain token with the drain
pointer's address into all eight bank pipelines. It travels E3 to E5 like a
dump. Its read data goes from E7 to the peak search, and at E8 port A writes
zero to the same address (clear after drain). That port A slot is free,
because no dump read used the matching port B slot.

The drain pointer walks phase groups ``g`` from 0 to
``ceil(phase_count/8) - 1`` and, within each, slices ``s`` from 0 to 3. In
bank ``b`` the entry ``(s, g)`` exists when ``8g + b < phase_count``, and only
existing entries take part in the peak search. Group ``g`` belongs to pass
``floor(8g / LANES)`` and may be drained only once that pass is final.

A pass is final once the last write of its last window is done. The sequencer
marks pass ``k`` final ``FINAL_DELAY`` cycles after it released the pass's
last beat. ``FINAL_DELAY`` is the ingress-to-slice register count, plus
``SLICE_LATENCY``, plus ``LANES/2 - 1`` serializer cycles, plus the 8 edges of
the update path, plus one, all from the shared package.

Background and final drain
--------------------------

During later passes the drain takes the idle cycles of every window. When the
last beat of the last acquisition pass has been released, the links stop and
the rest is drained at full rate, one token per cycle, interleaved with the
final window's dumps. Dumps always take precedence.

Clear
-----

Every drained entry is cleared two cycles after its read. Every entry that a
carrier writes is drained, so a context holds zeros when its next carrier
starts, two carriers later. After a core reset each bank clears all 256
addresses of both contexts through port A, one per cycle, before any link is
ready.

Peak search
===========

Each drained entry gives ``mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, with
``|I|`` and ``|Q|`` as 32-bit unsigned values and ``mag`` 33 bits. Each bank
keeps its best entry: a new one replaces it when its ``mag`` is larger, or
equal with a smaller ``h``. After the last drain read, a three-level compare
tree over the eight banks, by the same rule, gives the winner ``h``, its
context and its sums ``(S_i, S_q)``.

The peak search works only during a drain, so its registers are clock gated
by what they carry. The input and magnitude stages of each bank load their
entry, ``mag`` and sums only in a cycle in which the valid bit entering the
stage is set, and hold them otherwise, since no register reads them beside a
low valid. The best registers' data load only beside a valid magnitude, while
each bank's best-valid bit stays on the free clock and is cleared at every
carrier's start, so a bank without entries takes no part in the tree. The
two tree levels load only in the cycle after a best register, a best-valid
bit or the level below may have changed, and in the first cycle after a
reset, so they hold exactly the values that a free-running clock would give.

Despread pass
=============

The sequencer starts the despread pass with ``ctl_despread`` high and
``ctl_pass = floor(p_w / LANES)`` for the winner's phase ``p_w``. All slices
run and dump as usual. The crossbar writes nothing to the banks during this
pass and hands the captured dump whose ``h`` equals the winner's ``h`` to the
despreader, one per window.

Winner phase
------------

The despreader computes the angle of ``(S_i, S_q)`` with a CORDIC:

#. Normalize: ``k`` is the smallest shift for which ``S_i >>> k`` and
   ``S_q >>> k`` both lie in -16384..16383. ``x = S_i >>> k``,
   ``y = S_q >>> k``.
#. If ``x < 0``, take ``x = -x``, ``y = -y`` and ``a = 32768``, else
   ``a = 0``. Angles are in units of 2^-16 of a turn.
#. For ``i`` from 0 to 13: if ``y >= 0``, then ``x, y, a = x + (y >>> i),
   y - (x >>> i), a + T[i]``, else ``x, y, a = x - (y >>> i),
   y + (x >>> i), a - T[i]``, with ``T[i] = round(65536 * atan(2^-i) /
   (2 pi))``. ``x`` and ``y`` are 18-bit signed.
#. ``a2 = a mod 65536`` is the angle of the winner's sum, which is twice the
   carrier phase. The table index of the carrier phase is
   ``q = (((a2 >> 1) + 128) >> 8) mod 256``.

``C = cos_t[q]`` and ``S = sin_t[q]`` come from the same tables as the
oscillator's.

Soft symbols
------------

Symbol ``i`` is the sum of the winner's dumps of windows ``iW`` to
``iW + W - 1`` (21-bit signed ``v_i``, ``v_q``). Its soft value is

.. code-block:: text

   soft = clamp((v_i * C + v_q * S) >>> (9 + soft_shift), -7, 7)

A positive soft value means coded bit 0. The first 266 soft values go to the
Viterbi decoder, in order. A partial last symbol is dropped, and if the pass
ends with fewer than 266 symbols, the missing ones are sent as 0.

Viterbi decoder
===============

The code is K=7, rate 1/2. The encoder state is the last six input bits,
``s = {u[t-1], u[t-2], ..., u[t-6]}`` with ``u[t-1]`` as bit 5. For input
``u`` from state ``s`` the coded bits are, in the order sent,

.. code-block:: text

   c0 = u ^ s[5] ^ s[4] ^ s[3] ^ s[0]        (171 octal)
   c1 = u ^ s[4] ^ s[3] ^ s[1] ^ s[0]        (133 octal)

and the next state is ``{u, s[5:1]}``. A frame is the 127 BCH bits followed by
six zero tail bits, 133 trellis steps and 266 coded symbols.

Both generators have odd weight, so the complement of a codeword is the code
of the complemented input from state 63, ending in state 63. The winner phase
is known only modulo 180 degrees, so the decoder starts from states 0 and 63,
ends in whichever of them has the smaller metric (0 on a tie) and complements
the decoded bits when it ends in 63.

Branch metric for expected bits ``(e0, e1)`` and soft values ``(s0, s1)``:
``m(e, s) = e ? 7 + s : 7 - s`` and ``bm = m(e0, s0) + m(e1, s1)``.

Path metrics are 10-bit unsigned and wrap. ``a`` is smaller than ``b`` when
``(a - b) mod 1024 >= 512``. They start at 0 for states 0 and 63 and at 128
for the others. For each new state ``s'`` the predecessors are
``p_d = {s'[4:0], d}`` for ``d`` = 0 and 1, with input ``u = s'[5]``. The new
metric is the smaller of ``M(p_0) + bm_0`` and ``M(p_1) + bm_1``, ties to
``d = 0``, and the decision bit ``d`` of state ``s'`` goes into bit ``s'`` of
row ``t`` of the 256x64 decision macro.

After step 132 the traceback starts from the end state ``e``. For ``t`` from
132 down to 0: bit ``u[t] = state[5]``, then ``state = {state[4:0],
row[t][state]}``. The first 127 bits, complemented if ``e`` is 63, are the
BCH word.

BCH decoder
===========

BCH(127,64) with ``t = 10`` over GF(2^7) with the primitive polynomial
``x^7 + x^3 + 1``. The generator ``g(x)`` is the least common multiple of the
minimal polynomials of ``alpha^1`` to ``alpha^20`` (degree 63). The frame's
first bit is the coefficient of ``x^126``, so ``frame[k]`` (the bit sent
``126 - k``-th) is the coefficient of ``x^k``. The code is systematic:
``c(x) = m(x) x^63 + (m(x) x^63 mod g(x))``, and the ID is
``id[i] = frame[63 + i]``, sent most significant bit first.

The decoder computes the syndromes ``S_1`` to ``S_20``, finds the error
locator by Berlekamp-Massey, and searches its roots over the 127 positions.
A frame fails when the Berlekamp-Massey length ``L`` exceeds 10 or the
number of roots differs from ``L``. (The locator's degree never exceeds
``L``, so a frame that passes has exactly ``L`` errors.) The result is the corrected ID with ``res_fail`` low,
or on a failure the uncorrected ID with ``res_fail`` high.

Carrier sequencing
==================

The sequencer runs one carrier at a time:

#. While no carrier runs it stages any pending configuration at once
   (``ctl_load``), checks it for ``CONFIG_SETTLE`` cycles and applies it
   (``ctl_apply``), as the next section describes. When all four links hold a carrier's
   first beat and no configuration is pending, it toggles the context (the
   first carrier after a core reset uses context 0) and sends ``ctl_start``
   for pass 0.
#. At the last beat of each acquisition pass but the last it sends
   ``ctl_start`` for the next pass.
#. After the last acquisition beat the links stop. When the drain and the
   peak tree are done, and the decoders have returned the previous carrier's
   result, it sends ``ctl_start`` for the despread pass. The decoders need
   about 520 cycles after a frame's last soft value, so the wait only
   occurs with snapshots too short to hold a frame.
#. After link 0's last beat of the despread pass it returns to step 1, and
   every link discards beats until its own next first beat. The decoders
   finish the carrier in the background.

A link takes no beat of a pass before that pass's set-up. After it takes a
pass's last beat it stops, and ``CODE_SETUP`` - 2 edges after the sequencer
raises ``ctl_start`` for the next pass it opens again, unless its skid still
holds a beat flagged last. The carrier's first beat is the exception, since
the sequencer starts the carrier only when all four links hold it: a link
takes a first beat while no pass is open, stops after it, and opens at pass
0's set-up. Only a pass of one beat can still be in the skid from before the
carrier started, since a link stops after the first beat, and that link stays
closed until the beat has left and pass 1 is set up. The release of link 0's
last beat of the despread pass ends the carrier on every link. In that edge
each link drops the beat that it holds behind the released one, or takes
along with it, unless that beat is a first beat. A link left with a first
beat stays closed until pass 0's set-up. Every other link opens and discards
beats until its own next first beat, and each beat dropped or discarded this
way sets ``frame_err``. A first flag closes a link only while no pass is open
or at that release, and a link whose last flag disagrees with link 0's opens
again as soon as that beat is released, so that no flag error can stop the
links.

The context switch is counted at the links, in edges, from the edge in which
the last of the four links takes the last acquisition beat to the edge in
which the last of the four takes the first despread beat, with the links
offering beats throughout. The limit is 160. The status field
``switch_cycles`` holds that count for the last carrier, saturating at 255.

Switch budget
-------------

The switch is longest at ``phase_count = 256``. With 32 lanes that is eight
passes, and each bank holds 16 entries of every pass. A window takes 16
serializer cycles and leaves 16 idle, so the background drain keeps pace with
every pass but the last, and the switch owes the last pass's 16 entries per
bank.

The switch also holds the time that the last acquisition beat spends in its
link's skid. That beat always ends a window, so the ingress releases it no
earlier than ``WINDOW_SPACING`` cycles after the window-ending beat before it.
When the last window holds a single beat, the link takes the last beat in the
edge that releases the beat before it, and the last beat waits 32 edges. A
pass of ``32m + 1`` beats at ``window_offset`` 0 ends this way, and so does
any snapshot whose length and offset leave one beat after the last full
window.

Counted in edges from the one in which the links take the last acquisition
beat to the one in which they take the first despread beat:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - Skid, until ``WINDOW_SPACING`` after the release of the window-ending
       beat before it
     - 32
   * - Release register to the slice input register
     - 1
   * - ``SLICE_LATENCY`` to serializer cycle 0, then the last window's other
       15 dump cycles
     - 8 + 15
   * - Update path to the last E8 write, then the sequencer marks the pass
       final
     - 8 + 1
   * - First drain token into E2, then the other 15 of the last pass's 16
       entries per bank, one per cycle
     - 1 + 15
   * - Last token from E2 to the E7 read data register
     - 5
   * - Peak input register, magnitude, per-bank best, tree levels 1 and 2,
       winner register
     - 6
   * - ``ctl_start`` of the despread pass
     - 1
   * - ``CODE_SETUP``, less the edge that the first despread beat spends in
       the skid
     - 11
   * - Total
     - 104

With a last window of ``r`` beats the skid takes ``33 - r`` edges, 1 for a
full window, as long as the beat before the last window was released in a
window of its own. The last pass's share of the drain is smaller when
``phase_count`` leaves it fewer entries: four tokens at ``phase_count`` 100
instead of 16.

A short pass can wait longer. When the window-ending beat before the last one
is itself held, because it ends the pass's first window within 20 beats of
the set-up, the last beat waits behind it in the skid. A pass of ``L`` beats
from 2 to 21 at ``window_offset`` ``(33 - L) mod 32`` ends this way, with a
skid of ``54 - L`` edges and a count of ``126 - L`` (114 for passes of 12
beats at ``window_offset`` 21). The longest wait, 52 edges, comes with passes
of 2 beats at ``window_offset`` 31, where both beats end a window. Passes of 3
beats at ``window_offset`` 30 wait 51, and passes of one beat 21, since a
pass's only beat is released ``WINDOW_SPACING`` cycles after the last beat of
the pass before it.

A carrier of one acquisition pass of one beat is a special case: that beat is
the carrier's first, the links take it before the carrier starts, and the
count includes the wait for the start and pass 0's set-up. After a core
reset that wait holds the configuration reload, and a pending configuration
adds its settle time, so such a carrier can count more than 160. With no
configuration pending, a carrier of one beat at ``phase_count`` 24 offered
from the first cycle after a core reset's clear counts 96
(``test=core_reset``).

The status field counts the same edges as the bench at the links:

.. list-table::
   :header-rows: 1

   * - Carrier
     - Skid
     - Release to first despread beat taken
     - ``switch_cycles``
   * - ``switch_worst``, passes of 32 and of 24 beats
     - 1
     - 72
     - 73
   * - ``workload`` carrier 1, last window of 5 beats at ``window_offset`` 5,
       ``phase_count`` 100
     - 28
     - 60
     - 88
   * - ``switch_worst``, passes of 33 beats
     - 32
     - 72
     - 104
   * - ``switch_worst``, passes of 12 beats at ``window_offset`` 21
     - 42
     - 72
     - 114
   * - ``switch_worst``, passes of 3 beats at ``window_offset`` 30
     - 51
     - 72
     - 123
   * - ``switch_worst``, passes of 2 beats at ``window_offset`` 31
     - 52
     - 72
     - 124

Every case stays inside the limit of 160 while the decoders are idle, and
``test=switch_worst`` measures the largest, 124. For a snapshot that holds a
frame the worst case is 104, and the decoders are always idle by then. Short
snapshots run back to back are different: the despread pass waits for the
previous carrier's result, about 520 cycles after its last soft value, the
count includes that wait, and the field then reads 255. Release 1.1 counted
the field from the release of the last acquisition beat, which left out the
skid (61 for the workload's carrier 1), and with passes of one or two beats
its links took the next pass's first beat ahead of that pass's set-up.

A build with ``LANES`` = 48 measured 85, 125, 104 and 137 on the four
``switch_worst`` carriers of release 1.1's link rule (run 13). Its windows leave only 8 idle cycles, so
with passes of 24 beats the background drain falls behind. At 64 lanes the
windows have no idle cycles and the full drain alone passes 160, so ``LANES``
is at most 48.

Sizing
======

``LANES`` is a multiple of 8 from 32 to 48, planned 48, and is set to come
nearest 17,000 cells per slice. The first synthesis of the slice at the slow
corner gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
   * - 48
     - 23,805
     - 3,945
     - 388,013
   * - 40
     - 21,189
     - 3,426
     - 342,762
   * - 32
     - 18,583
     - 2,900
     - 295,127

Each lane costs about 327 cells and the rest of the slice about 8,150 (front
end, code generator with its parallel taps, serializer and the four 16x16
multipliers of the complex square). No lane count reaches 17,000, so
``LANES`` is 32, the nearest, and the planned slice size is corrected to
about 18,600 cells. A bank then evaluates 128 hypotheses per cycle, and a
full search of 1,024 hypotheses takes eight passes.

The top's own logic came to about 34,900 cells, against a hand count of
14,000. The peak search (about 10,900 cells: eight 32-bit magnitude paths,
per-bank best registers and the tree), the crossbar (4,600), the decoders
(10,500) and the bank pipelines (6,000) make up most of it. The hand count
is therefore corrected to the first synthesis, and the top's planned size is
about 36,000 cells of its own logic, with a ceiling of twice that. With four
slices the design comes to about 110,000 synthesized cells, against the
82,000 of the first estimate. No logic was added or removed for a count.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``clk``
     - 7.41 ns
     - func
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 50 ns
     - shift

``core_clk`` and ``ring_clk`` are asynchronous. One ``cid_clkmux`` per domain
at the top selects ``scan_clk`` when ``test_mode`` is high, so in shift mode
every register shifts on ``scan_clk`` through the functional trees. Inside
``cid_slice`` the shift clock is therefore declared on its ports ``clk`` and
``ring_clk``.

Each domain's reset is asserted asynchronously and released through one
``cid_rstsync`` at the top. The released reset reaches the slices as a timed
signal. In test mode the synchronizers pass ``rst_n`` and ``ring_rst_n``
straight through, so shift is never disturbed. Resets, ``scan_en``,
``test_mode`` and ``slice_id`` are not registered at the slice boundary.

Every register is a scan flop. Each slice has two chains and the top four,
twelve top-level chains on ``scan_in[11:0]`` and ``scan_out[11:0]``
(``scan_in[2s+1:2s]`` belong to slice ``s``). Chains are stitched by location
after the first placement, with a lockup latch where a chain changes clock
domain, and no chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` behind ``cid_clkgate``, with the test enable on
``scan_en``.

Crossings
---------

All configuration and status crossings go through the ring handshakes of the
interface specification. The only multi-bit crossings are the ring shadows
(ring domain) into the core's staging registers and the core's status
snapshot into the ring's shift registers. Both are held stable by the
handshake while the other side copies them, and their enables follow from a
``cid_sync`` in the same domain as the copy.

Configuration copy across a ring reset
--------------------------------------

The ring reset is asserted asynchronously and clears the shadows at once, so
a copy taken in the same cycle can hold some reset bits and some new bits.
The core therefore copies in two steps. With the request seen and the ring
seen out of reset, the sequencer copies the top's shadow into
``config_stage`` and pulses ``ctl_load`` (edge ``T``). Each slice registers
the pulse and copies its shadow into its staging register at edge ``T+2``.
The sequencer then counts ``CONFIG_SETTLE = 16`` cycles, and a sticky flag
records any cycle in which the synchronized request or the synchronized ring
liveness (``ring_alive``) is low. In the last cycle it either applies (the
working registers take the staging registers at ``T+16``, ``ctl_apply``
reaches the slices' working registers at ``T+18``, and the apply count in
the status goes up) or discards. No ``ctl_start`` leaves the sequencer
before the cycle after the decision.

The settle time follows from the last copy. A reset that reaches any
slice's shadow before ``T+2`` reaches ``ring_live`` in the top node no more
than the reset tree's skew ``d`` later. The first synchronizer stage samples
it cleanly one edge after that (two with metastability), the second stage
one edge later, and the sticky flag one more, so the decision must fall at
least ``d`` plus four edges after ``T+2``. The ring reset's release is timed
against the 40 ns ``ring_clk`` period, and its assertion runs through the
same buffers, so ``d`` stays below 40 ns, about 5.4 core cycles. Sixteen
cycles cover ``T+2``, six cycles of skew and the four edges, with margin,
and need no constraint of their own. A reset that arrives after the slices'
copy cannot have touched a copied value, so either decision gives a whole
configuration. A ring reset is held for at least one ``ring_clk`` period, so
no reset is short enough to pass between two samples of the synchronizer.

A core reset during the settle time clears the staging state with the rest of
the core, and the reload that follows the reset copies the shadows again by
the same two steps. The staging registers add 22 flops at the top and 26 in
each slice.

Floorplan
=========

The data flows west to east. The sample links enter on the west edge, the
slices sit in one column, the spine with the crossbar lies east of them, and
two columns of bank tiles fill the east. The decoders sit in the south strip
beside the result pins. The 135 MHz PLL lies at the northeast corner, so the
``clk`` pin is on the north edge within 20 um of the keep-out.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement (estimate until synthesis)
   * - Die
     - 1.30:1, sized from the synthesized areas
   * - PLL keep-out
     - northeast, 15% of the width by 20% of the height, no cells and no
       routing on any layer
   * - Ingress strip
     - west edge
   * - Slice column
     - ``u_slice0`` (south) to ``u_slice3``, orientations R0, MX, R0, MX,
       plain channels of at most 40 um
   * - Spine
     - east of the slices: capture, crossbar, transport, peak tree,
       despreader, sequencer
   * - Bank column A
     - banks 0 to 3
   * - Bank column B
     - banks 4 to 7, below the keep-out
   * - South strip
     - Viterbi macro, BCH, result, reset and test logic

A bank tile is the I macro (MX, pins up) below a 92 um logic channel and the
Q macro (R0, pins down) above it, 703 um by 366 um, with the channel open to
the west. The channel holds the read request, read data and sum registers, the
hold buffers that the SRAM inputs need and the tie cells, and the operand's
delay registers from E4 on, beside the address. Macros are never turned by 90
degrees. The SRAMs block Metal1 to Metal4, so column B's dump buses and drain
returns cross column A on Metal5 over the macros, or on Metal3 and Metal5
through the channel of their row. Routed, about 110 nets of each column-B
bank took the channel, beside the column-A bank's own 110 or so, and at 75
um global routing ran a track or two short at the channel's west end, so the
channels are now at least 90 um (run 22). Each macro's pin edge lies less
than a micron inside a global-routing cell (7.2 um) that is otherwise
channel: where an I macro's pins lay 7 um into a cell that the macro filled,
that cell had a handful of vertical tracks for all the macro's pins. This
makes every channel 92.35 um. The columns hang from the keep-out's lower
edge, and the tiles leave a south strip of 460 um. The slices use only R0 and MX,
since their sample pins must face the west edge, and their pin plan is
symmetric about the slice's horizontal centre line, so one abstract serves
every placement.

Two placement rules came out of the first global routes (runs 02 and 06).
The bank pipelines are held in their channels and the spine logic (crossbar,
peak, despreader, sequencer and top ring node) in the spine by
placement-only regions, which are lifted after global placement. And the gap
between the two bank columns is 40 um wide and kept free of cells, because
vertical tracks across the bank rows are few: the SRAMs block Metal1 to
Metal4 and Metal5 runs east and west.

.. image:: pictures/cid_top.png
   :width: 560

.. image:: pictures/cid_slice.png
   :width: 560

Utilization
-----------

In a slice, utilization is the cell area over the slice's core area, with a
target of 58%. At the top it is the top's own cell area plus the SRAM area,
over the core less the keep-out and the slice footprints, with a target of
52%. Fill, decap and tap cells are not counted. At RTL freeze these targets
fix the outline.

The final database must come within one point of its target. A placed
database still lacks the clock trees, repair buffers and antenna cells, so
before the final stage the outline is held instead: the synthesized area,
grown by the factor that the floorplan states, must come within one point of
the target, and the placed figure must not be more than one point above it.

RTL freeze
----------

The RTL is frozen as it stands at commit 7bc64e7, its last change; the freeze
is declared with the first full pass (runs 10 and 11). Those runs called for
no RTL change: both levels pass the bench, coverage, mutants, gate-level
simulation, equivalence and the RTL comparison. A later RTL change needs a
reason from a report, a review or a failing test, recorded under ``runs/``.

The RTL changed twice after the freeze, both times in the configuration copy:
the staged copy with its settle check (commit 279b883, design review case 19)
and the reload that only an apply ends (commit 5e2582f, found by the ring
model, run 14). They add 22 staging flops and the settle counter at the top
and 26 staging flops in each slice. Release 1.2 added the switch-cycles field
(design review case 31), and release 1.3 adds clock gates and data-pin
isolation for power, each for a cause in the power breakdown of run 30
(see Power).

Areas measured at freeze, by the definitions above (run 10, the layout of
commit 28a90ae):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Final cell area
     - Utilization now
     - Core at the target
   * - ``cid_slice``
     - 18,673 cells, 342,205 um2
     - 384,105 um2 (scan, trees and repair add 12%)
     - 65.1% of 590,203 um2
     - 662,250 um2 at 58%
   * - ``cid_top``, own logic
     - 36,341 cells, 818,523 um2
     - 1,010,858 um2, plus 1,633,447 um2 of SRAMs
     - 56.1% of the 4,715,357 um2 free core
     - 5,085,202 um2 free core at 52%

The outline of the first pass was sized from the synthesized areas. The
floorplan generator now grows each level's synthesized area by the factor
measured here (slice 384,105 / 342,205 = 1.1224, top 1,010,858 / 818,523 =
1.2350) before it sizes the outline, so the routed design lands on the
targets: 57.8% in the slice and 51.9% at the top (run 18).

Layers and power
----------------

Slices route signals on Metal1 to Metal4 and carry Metal5 straps as their
supply pins. The top routes signals on Metal1 to Metal5 and carries power on
Metal5 (short macro grids over the SRAMs' Metal4 supply pins), TopMetal1 and
TopMetal2.

Static IR drop is 3% per rail. Since the drops of the two levels add, the
slice takes 1% and the top 2%. Sign-off feeds both levels as the supply plan
of the integration notes describes: the top from bumps on its TopMetal2
straps, the slice at the top's TopVia1 arrays over its Metal5 straps.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Setup and hold uncertainty
     - 220 ps and 50 ps, every clock
   * - Sample links (``smp*``)
     - input 2.6 ns, and 2.6 ns for ``smpN_ready``
   * - Result (``res*``)
     - output 3.7 ns, and 3.7 ns for ``res_ready``
   * - Ring data ports
     - 16 ns each way
   * - OCV
     - 5% early and late, cells and nets

Slice port budgets
------------------

The slice's core-domain inputs are registered at its boundary and its outputs
leave from registers, so each slice-to-top path is one register-to-register
hop with a share on each side. On the output side the slice's share is the
clock-to-output and the wire to its pin, and the top's share is the wire to
the E1 capture register beside the slice's east edge plus setup. We give the
top 5.4 ns of the 7.41 ns (output delay 5.4 ns), which leaves the slice
``7.41 - 5.4 - 0.22 = 1.79`` ns from its clock to the pin. On the input side
the top's registers (ingress beat registers in the west strip, the
sequencer's control registers in the spine) launch and the slice captures at
its boundary. We give the top 4.5 ns (input delay 4.5 ns), which leaves the
slice 2.69 ns from pin to register. The ring ports run on the 40 ns
``ring_clk``: ``ring_so`` is launched on the falling edge (output delay
16 ns), and ``ring_si`` arrives from the neighbour's falling-edge launch
(input delay 23 ns against the rising edge). The budgets are the same in all
four placements because the pin plan is symmetric, and flat timing with
extracted parasitics across both levels confirms them.

In shift mode the top's two test clock muxes pass ``scan_clk`` to both clock
ports, through the top's core tree and its ring tree, which are not balanced
against each other. The slice takes up to 0.3 ns between its two clock ports,
either way: its layout flow holds the paths between the core and ring domains
(the configuration copy from the ring shadow, the status snapshot) with
0.35 ns of hold uncertainty, the 0.05 ns of the clocks plus that skew. The
top keeps the two arrivals at each slice within 0.3 ns in shift mode; flat
timing shows both sides.

Units
=====

One module per file. The shared package ``cid_pkg`` holds ``LANES``,
``SLICE_LATENCY``, ``CODE_SETUP``, ``WINDOW_SPACING`` and the frame sizes,
and ``cid_slice`` takes its ``LANES`` default from it, so the top never
overrides a slice parameter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``cid_ingress``
     - top
     - four link receivers with two-entry skids, per-link discard until a
       first beat, the join, the flag check, the window spacing and
       ``CODE_SETUP`` holds
   * - ``cid_seq``
     - top
     - carrier and pass sequencing, context, drain pointer and finality,
       winner hand-off, configuration copy and status snapshot
   * - ``cid_xbar``
     - top
     - E1 capture registers and timestamps, E2 bank select and drain token
       insertion, E3 transport, despread tap
   * - ``cid_bank`` x 8
     - top
     - E4 to E8: transport 2, read request, read data, add, write, clear,
       reset clear, latency monitor
   * - ``cid_peak``
     - top
     - magnitude, per-bank best, three-level tree
   * - ``cid_despread``
     - top
     - winner phase by CORDIC, symbol sums, soft values
   * - ``cid_viterbi``
     - top
     - path metrics, decisions into the 256x64 macro, traceback
   * - ``cid_bch``
     - top
     - syndromes, Berlekamp-Massey, root search, correction
   * - ``cid_result``
     - top
     - two-entry result buffer and the valid/ready port
   * - ``top_ring``, ``slice_ring``
     - both
     - ring nodes, shadows, update and capture handshakes
   * - ``slice_input``
     - slice
     - boundary registers and host subtraction
   * - ``slice_nco``, ``slice_derotate``
     - slice
     - phase accumulator and tables, pipelined complex multiply
   * - ``slice_code``
     - slice
     - code generator, jump, parallel tap load
   * - ``slice_lane`` x ``LANES``
     - slice
     - conditional negate and accumulate
   * - ``slice_dump``
     - slice
     - shadows, serializer, complex square, index, limit, output registers
   * - ``cid_sram_2p``, ``cid_sram_1p``, ``cid_clkgate``, ``cid_clkmux``,
       ``cid_sync``, ``cid_rstsync``
     - both
     - wrappers around kit cells and macros

Decoder chain inside the top
----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``desp_start``, ``win_i[31:0]``, ``win_q[31:0]``, ``sym_windows[5:0]``,
       ``soft_shift[3:0]``
     - ``cid_seq`` to ``cid_despread``
     - one-cycle pulse when the despread pass starts, with the winner's sums
       and the carrier's settings
   * - ``desp_valid``, ``desp_i[15:0]``, ``desp_q[15:0]``
     - ``cid_xbar`` to ``cid_despread``
     - the winner's dump of one window
   * - ``desp_end``
     - ``cid_seq`` to ``cid_despread``
     - one-cycle pulse once the despread pass's last window has been dumped
   * - ``soft_valid``, ``soft_value[3:0]``, ``frame_start``
     - ``cid_despread`` to ``cid_viterbi``
     - one soft value per pulse, 266 per frame; ``frame_start`` restarts the
       trellis
   * - ``frame_valid``, ``frame_bits[126:0]``
     - ``cid_viterbi`` to ``cid_bch``
     - one-cycle pulse with the decoded word, ``frame_bits[k]`` the
       coefficient of ``x^k``
   * - ``dec_valid``, ``dec_id[63:0]``, ``dec_fail``
     - ``cid_bch`` to ``cid_result``
     - one-cycle pulse with the result
