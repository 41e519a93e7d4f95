=========================================
Tilcara-CID interface specification
=========================================

This document says what is seen at the ports of ``cid_top`` and
``cid_slice`` and in the configuration ring, fully enough to verify the block
from its ports. The operation and the arithmetic are in the block
specification (Tilcara-CID block specification).

Top ports
=========

All core-domain ports are sampled and launched on the rising edge of ``clk``.
The ring ports use ``ring_clk``.

Sample links
------------

Four identical links, ``N`` = 0 to 3, on the west edge. Link N feeds slice N.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``smpN_valid``
     - in
     - 1
     - a beat is offered
   * - ``smpN_ready``
     - out
     - 1
     - the link takes the beat in this cycle
   * - ``smpN_first``
     - in
     - 1
     - first beat of a carrier (first beat of its first pass)
   * - ``smpN_last``
     - in
     - 1
     - last beat of a pass (every pass, acquisition and despread)
   * - ``smpN_i``, ``smpN_q``
     - in
     - 10 each
     - sample, signed
   * - ``smpN_hi``, ``smpN_hq``
     - in
     - 10 each
     - host estimate, signed

A beat transfers in a cycle where ``smpN_valid`` and ``smpN_ready`` are both
high. Each link has a two-entry skid buffer, so ``smpN_ready`` depends only on
registers. ``smpN_valid`` must not depend on ``smpN_ready``.

The channelizer sends one carrier as ``P + 1`` replays of its snapshot on
every link: ``P`` acquisition passes and one despread pass, where
``P = ceil(phase_count / LANES)`` for the configuration that the carrier runs
on. A snapshot can be as short as one beat. The four links carry the same
framing. The block joins them: a beat is released to all four slices in one
cycle only when every link holds one.

A link takes no beat of a pass before that pass's set-up. After a pass's last
beat ``smpN_ready`` stays low until 10 edges after the sequencer raises
``ctl_start`` for the next pass (``CODE_SETUP`` = 12), so a link takes that
pass's first beat 11 edges after ``ctl_start``. If the link's skid still holds
a beat flagged last at that edge, it stays closed until the next pass. A link
that takes a first beat while no pass is open stops the same way until pass
0's set-up. A link whose last flag disagrees with link 0's is ready again as
soon as that beat is released.

A carrier ends when link 0's last beat of the despread pass is released. In
that edge each link drops the beat that it still holds behind the released
one, or takes in the same cycle, unless that beat is a first beat. A link
left with a first beat keeps it and stops until pass 0's set-up. Every other
link is ready again from the cycle after the release, and discards beats
until its own next first beat, which it keeps. Each link takes a pass's last
beat in its own cycle, and the status field ``switch_cycles`` counts from
the last of the four.

Result
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - the host takes it in this cycle
   * - ``res_data``
     - out
     - 64
     - carrier ID, most significant bit sent first on the carrier
   * - ``res_fail``
     - out
     - 1
     - the BCH decoder could not correct the frame; ``res_data`` is then the
       uncorrected ID

One result is given per carrier, in carrier order. ``res_data`` and
``res_fail`` are stable while ``res_valid`` is high and ``res_ready`` low.
The result buffer holds two results. A result that finds it full is dropped
and sets the sticky flag ``res_overflow``. A take from a full buffer
makes room for a result that arrives in the same edge. A result arrives in
the buffer one edge before it can first be taken.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ring_clk``
     - in
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous assert
   * - ``ring_si``
     - in
     - serial data in
   * - ``ring_so``
     - out
     - serial data out, launched on the falling edge of ``ring_clk``
   * - ``ring_en``
     - in
     - shift enable
   * - ``ring_upd``
     - in
     - update request: load the shadows from the shift registers
   * - ``ring_cap``
     - in
     - capture request: load the shift registers with the status

Core clock, reset and test
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock, 135 MHz, north edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assert
   * - ``scan_clk``
     - in
     - shift clock, 20 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - selects ``scan_clk`` for both domains and bypasses the reset
       synchronizers; static in functional use (0)
   * - ``scan_en``
     - in
     - shift enable of every chain, and the test enable of every clock gate
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - twelve chains; bits ``2s+1`` and ``2s`` run through slice ``s``, bits
       11 to 8 through the top's own registers

Ring registers
==============

The ring runs from ``ring_si`` through the top node and slices 0 to 3 to
``ring_so``. Each node is a shift register. On a rising edge of ``ring_clk``
with ``ring_en`` high, every node shifts one bit: the bit from ``ring_si`` (or
the previous node) enters the node's most significant bit and bit 0 moves on.
Each node launches its bit 0 on the falling edge, so the whole ring behaves as
one shift register of 240 bits, the top node's 128 bits first from
``ring_si``, and the last bit shifted in lands in the top node's most
significant bit. To load the whole ring, the host shifts 240 bits, slice 3's
bit 0 first.

Top node (128 bits)
-------------------

Configuration, taken by the shadows at an accepted update:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - ``phase_count_m1``
     - 255
     - phases per Doppler bin, minus one (1 to 256 phases)
   * - 12:8
     - ``sym_windows_m1``
     - 0
     - windows per data symbol, minus one (1 to 32)
   * - 16:13
     - ``soft_shift``
     - 8
     - extra right shift of the soft value
   * - 21:17
     - ``window_offset``
     - 0
     - window alignment, sent to the slices as ``ctl_offset``

Status, loaded into the shift register by a capture. Bits 21:0 read back the
configuration that the core is running on.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 21:0
     - working configuration
     - as above
   * - 31:22
     - ``winner_h``
     - winning hypothesis of the last carrier whose despread pass has ended;
       0 after a core reset
   * - 32
     - ``winner_ctx``
     - its context; 0 after a core reset
   * - 40:33
     - ``switch_cycles``
     - last context switch, saturating at 255: the edges from the one in
       which the last of the four links takes the last acquisition beat to
       the one in which the last of them takes the first despread beat. It
       changes when that first despread beat is taken, so a capture in
       mid-switch reads the previous carrier's count. It is not defined for
       a carrier whose links' flags disagree (``link_err``), and can then read
       any value up to 255
   * - 54:41
     - ``carrier_count``
     - carriers whose despread pass has ended since the core reset, wrapping
   * - 55
     - ``last_fail``
     - ``res_fail`` of the last result decoded, kept or dropped; 0 after a
       core reset
   * - 56
     - ``link_err``
     - sticky: a link's first or last flag disagreed with link 0's
   * - 57
     - ``frame_err``
     - sticky: a first flag in mid-carrier, or a beat without one where a
       carrier must start
   * - 58
     - ``xbar_conflict``
     - sticky: two dumps selected one bank in one cycle
   * - 59
     - ``res_overflow``
     - sticky: a result was dropped
   * - 60
     - ``upd_lost``
     - sticky, ring domain: an update request arrived while busy
   * - 61
     - ``upd_busy``
     - ring domain: an update or reload handshake is in progress
   * - 63:62
     - ``apply_count``
     - core domain, cleared by a core reset: configurations applied, modulo 4
   * - 127:64
     - ``latency``
     - per bank ``b``, bits ``64+8b+3 : 64+8b`` the minimum and
       ``64+8b+7 : 64+8b+4`` the maximum update-path latency since the core
       reset, in cycles; 15 and 0 before the first write

Core-domain sticky flags clear on a core reset, and ``upd_lost`` on a ring
reset.

Slice node (28 bits)
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - ``doppler_step``
     - 0
     - signed phase step per beat of this slice's oscillator
   * - 25:16
     - ``code_seed``
     - 1023
     - G2 start value (block specification, Code generator)
   * - 27:26
     - ``slice_id``
     - (capture only)
     - the slice's strapped id

A capture loads the slice node with its own shadow (bits 25:0) and its
``slice_id``.

Update handshake
----------------

#. On a rising edge of ``ring_clk`` with ``ring_upd`` high and ``ring_en``
   low, if ``upd_busy`` is low, every node's shadow loads from its shift
   register and the top raises its request level. If ``upd_busy`` is high the
   update is ignored and ``upd_lost`` is set.
#. The core synchronizes the request. A configuration is pending while the
   synchronized request is high and the core has not acknowledged it.
#. As soon as no carrier runs (at once if the core is idle, else when the
   running carrier's despread pass ends), the sequencer stages the update.
   It copies the top's shadow into a staging register and sends a
   ``ctl_load`` pulse, on which each slice copies its own shadow into a
   staging register of its own. The working configuration does not change.
#. The sequencer then waits ``CONFIG_SETTLE = 16`` cycles, and no
   ``ctl_start`` goes out from ``ctl_load`` until the cycle after the
   decision. If its synchronized views of the request and of the ring reset
   stayed high in every one of them, it applies the update: the top's working
   configuration takes its staging register, a ``ctl_apply`` pulse makes
   each slice do the same, the apply count in the status goes up by one, and
   the core raises its acknowledge. If either view went low, a ring reset met
   the copy, and the sequencer discards the staged values and raises no
   acknowledge. Every node then keeps the configuration it had.
#. The ring drops the request when it sees the acknowledge, and the core
   drops the acknowledge when it sees the request low. ``upd_busy`` is the
   request or the synchronized acknowledge.

So a carrier always runs on one configuration, in the top and all slices
alike, and a configuration change takes effect between carriers. The
handshake takes at most 10 ``ring_clk`` cycles when the core is idle
(``upd_busy`` tells when it has ended). The shadows stay frozen from the
accepted update until the handshake ends, unless the ring is reset. A capture
is served while an update settles.

Capture handshake
-----------------

On a rising edge with ``ring_cap`` high and ``ring_en`` low, if no capture is
in progress, the top raises a capture request. The core copies its status into
a snapshot register and raises its acknowledge. When the ring sees the
acknowledge it loads the top node from the snapshot and every slice node from
its own shadow, in one edge, and drops the request. The core drops its
acknowledge when it sees the request low. The shift registers hold the status
no later than 6 ``ring_clk`` cycles after ``ring_cap``. The host must keep
``ring_en`` low for those 6 cycles, and a ``ring_cap`` during a capture is
ignored.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

Both resets are released through a two-stage synchronizer, so a reset ends
two edges of its own clock after the port rises. After a core reset the
links become ready 259 cycles after ``rst_n`` rises: two synchronizer edges,
the 256-cycle bank clear, and the register that drives ``smpN_ready``. "The first cycle after a
reset" below means the cycle after that synchronized release, and for the
sample links the cycle after the bank clear that follows it.

``rst_n`` low clears the whole core domain: ingress, sequencer, slice
datapaths, crossbar, banks' pipelines, peak, decoders and the result buffer
(a result not yet taken is lost). All ``smpN_ready`` and ``res_valid`` are low
from the cycle ``rst_n`` is sampled low. After the synchronized release the
banks clear both contexts, 256 cycles, and the links stay not ready. Then
every link accepts and discards beats until its own next first beat, which it
keeps. Beats discarded before the first carrier after a core reset do not set
``frame_err``. The channelizer must restart all four links at the same carrier's
first beat after a core reset. The core raises a reload request, which the
ring answers like an update without touching the shadows, so the next carrier
runs on the ring's shadows. The reload keeps ``upd_busy`` high for a few
``ring_clk`` cycles after the clear, and a ``ring_upd`` in that time is lost
and sets ``upd_lost``. A ``ring_upd`` while ``rst_n`` is low is either taken,
and applied by the reload after the clear, or lost with ``upd_lost`` set. After
a core reset during an update's settle time, the reload after the clear
applies the shadows once, and that apply also answers the update.

A core reset does not change the ring. A beat offered in the first cycle after
the clear is accepted if the skid has room, and is discarded unless it is a
first beat. A core reset clears ``switch_cycles``, in the middle of a context
switch too: a capture requested after the reset reads 0 until the next
carrier's first despread beat is taken, and that carrier's count starts at
its own last acquisition beat.

A capture pending when ``rst_n`` falls returns the status from before the
reset only if the ring has already sampled the core's acknowledge. The core
raises the acknowledge in its third or fourth ``clk`` edge after the
``ring_clk`` edge that takes ``ring_cap``, and the reset clears it at once.
With a ``ring_clk`` period of more than five core cycles, the acknowledge is
sampled by the first ``ring_clk`` rising edge after the one that took
``ring_cap``. A core reset that falls after that edge leaves the capture
with the status from before the reset, since the snapshot has no reset. A
core reset that falls before it, the acknowledge included, leaves the
request raised, and the core answers it after its bank clear with a snapshot
of the cleared status. Where the reset and that edge coincide the result is
either of the two. A host that needs the status from before a core reset
must let the capture finish, 6 ``ring_clk`` cycles, before it asserts
``rst_n``.

Three rules keep the handshakes whole across a core reset, and all were
found with the protocol model. The core answers no update or capture request
until its bank clear is done (256 cycles, about 47 ``ring_clk`` cycles),
because the ring may still act on an acknowledge raised before the reset. A
carrier does not start after a core reset until a configuration has been
applied, unless the ring itself is held in reset, in which case its shadows
are the defaults that the core already holds. And only an apply ends the
reload request, because a request seen during the clear may be one that an
acknowledge from before the reset is about to answer, and the ring would then
never answer the reload. The status snapshot has no
reset, so that a core reset cannot change it while the ring loads it.

Ring reset alone
----------------

``ring_rst_n`` low returns every node's shift register and shadow to the reset
values, and 0 in every other bit of the shift registers (top node 127:22,
slice node 27:26), clears the request and ``upd_lost``, and aborts a capture. It acts as
it falls, with no ``ring_clk`` edge, so ``ring_so`` is 0 while ``ring_rst_n``
is low. The core
keeps running on the configuration it last took and keeps counting a context
switch in progress, and offers no copy while
its synchronized view of the ring reset is active. The host may assert
``ring_rst_n`` at any time, during an update too. A ring reset that meets an
update leaves the core and every slice on either the whole old or the whole
new configuration, never a mix:

* asserted before the slices copy their shadows (two core cycles after the
  top stages its own), the reset is seen by the sequencer's synchronizers
  within the settle time, or the request is already low and nothing is
  staged. The old configuration stays;
* asserted after the slices' copy and before the decision, the copies are
  whole, and the sequencer either applies them or discards them, depending on
  when its synchronizers see the reset. Either outcome is a whole
  configuration;
* asserted after the decision to apply, the new configuration is applied.
  The acknowledge is then lost with the ring's request, and the host sees
  ``upd_busy`` low after the reset.

The staging edge cannot be seen at the ports, so the host learns the outcome
from the apply count (status bits 63:62), which goes up by one at every
apply and is cleared only by a core reset. After a core reset the reload
stays requested until a configuration is applied, so a reload that a ring
reset discards is answered again once the ring is out of reset.

``ring_upd`` and ``ring_cap`` in the first cycle after the release are
accepted. The ring's reset synchronizer holds a ring reset for at least one
``ring_clk`` period
(more than 5 core cycles), which the capture handshake needs so that a stale
acknowledge cannot complete a new request, and which the synchronizers of
the update check need to see the reset at all.

Collisions and order
====================

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two captured dumps select one bank in one cycle
     - never with ``LANES`` a multiple of 8; if it happens, the lowest input
       wins and ``xbar_conflict`` is set
   * - A dump read and a drain read at one bank
     - the dump read goes first; the drain waits for a cycle with no dump at
       any bank
   * - A read and a write of one address
     - never in flight together, because windows end at least 32 cycles apart
       and a hypothesis takes one dump per window
   * - A drain read before the entry's last write
     - never, because a group is drained only after its pass is final
   * - Sum write, clear write and reset clear on port A
     - exclusive by construction: a clear follows only a drain read, and the
       reset clear runs before any link is ready
   * - The first or last flags of the links disagree
     - taken as link 0 says, and ``link_err`` is set, except a first flag
       where a carrier must start. There each link starts at its own next
       first beat, so a first flag that some links lack leaves the links a
       carrier apart, with undefined results, until a core reset.
       ``frame_err`` is then set, except on the first carrier after a core
       reset
   * - A first flag in mid-carrier
     - ignored; ``frame_err`` is set
   * - A beat without a first flag where a carrier must start
     - discarded; ``frame_err`` is set
   * - A result while the buffer is full
     - dropped; ``res_overflow`` is set
   * - ``res_ready`` held low
     - results wait in order; decoding is not stalled
   * - ``ring_upd`` while ``upd_busy``
     - ignored; ``upd_lost`` is set
   * - ``ring_upd`` and ``ring_cap`` in one edge
     - both are taken: the update loads the shadows, and the capture starts
   * - ``ring_en`` with ``ring_upd`` or ``ring_cap``
     - the shift is taken and the update or capture is ignored
   * - Update request and a carrier's first beat
     - the update is applied first, and the carrier starts in the next cycle
       on the new configuration

Slice ports
===========

Core-domain inputs from the top are registered at the slice boundary, and
outputs leave from registers. Resets, ``scan_en``, ``test_mode`` and
``slice_id`` are not registered there.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``smp_valid``, ``smp_last``
     - in
     - 1, 1
     - west
     - beat and last beat of a pass
   * - ``smp_i``, ``smp_q``, ``smp_hi``, ``smp_hq``
     - in
     - 10 each
     - west
     - sample and host estimate
   * - ``ctl_start``
     - in
     - 1
     - east
     - one-cycle pulse: a pass starts; the fields below are valid with it
   * - ``ctl_pass``
     - in
     - 3
     - east
     - pass number; in the despread pass, the winner's pass
   * - ``ctl_ctx``, ``ctl_despread``
     - in
     - 1, 1
     - east
     - context; despread pass
   * - ``ctl_offset``
     - in
     - 5
     - east
     - ``window_offset``
   * - ``ctl_hyp_limit``
     - in
     - 9
     - east
     - ``phase_count``, 1 to 256
   * - ``ctl_load``
     - in
     - 1
     - east
     - one-cycle pulse between carriers: copy the slice's ring shadow into
       its staging register
   * - ``ctl_apply``
     - in
     - 1
     - east
     - one-cycle pulse, ``CONFIG_SETTLE`` cycles after ``ctl_load`` and at
       least one cycle before the next ``ctl_start``; the working
       configuration takes the staging register
   * - ``dmpK_valid``, ``dmpK_idx``, ``dmpK_i``, ``dmpK_q``
     - out
     - 1, 11, 16, 16
     - east
     - two dump ports, ``K`` = 0 and 1
   * - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_so``, ``ring_en``,
       ``ring_upd``, ``ring_cap``
     - in, out
     - 1 each
     - east
     - ring node; ``ring_si`` and ``ring_so`` side by side at mid-height
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - east
     - clock, released core reset, test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - east
     - two chains
   * - ``slice_id``
     - in
     - 2
     - east
     - strapped by tie cells at the top

At the slice, ``ring_upd`` and ``ring_cap`` are driven by the top node: the
first is high in the edge where the top accepts an update, and the second in
the edge where the capture loads the shift registers.
