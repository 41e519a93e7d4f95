=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported faults they could show. A second reading of the plan added cases
13 to 18, and readings of later changes added the rows after that. Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Runs named ``test=...`` are
runs of the top-level testbench. Figures come from the runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At 48 lanes a pass of 1,000 beats ends a window at beat 992 and a tail
       window at beat 1,000. The shadows reload 8 cycles later with 16
       serializer cycles still unsent, and a restarted serializer would read
       one address before its earlier write.
     - high
     - A window-ending beat is held at the ingress until the serializer has
       sent the previous window. This is now the 32-cycle spacing rule of
       case 18, which implies it.
     - ``test=short_passes`` (32m+1, 32m+2, 32m+8, 32m+23, 32m+24 and 16
       beats), with the bank-conflict and read-during-write assertions
   * - 2
     - Lane 47 reads tap 47, which holds the previous pass's chips for its
       first 47 beats after a back-to-back pass start.
     - high
     - At every ``ctl_start`` the generator jumps and all taps load in
       parallel, before the pass's first beat (``CODE_SETUP``).
     - ``test=workload`` and ``test=short_passes`` against the model, winners
       in high lanes
   * - 3
     - With the drain only at the switch, 128 drain reads and the final
       window leave the first despread beat no earlier than cycle 160.
     - high
     - Entries are drained in idle bank cycles as soon as their pass is final;
       dumps take precedence; only the rest is drained at the switch.
     - ``test=switch_worst``, ``FIGURE switch_cycles`` (73 cycles, run 05)
   * - 4
     - At 48 lanes six full passes reach h = 1,151, and h = 1,024 aliases onto
       the entry of h = 0.
     - high
     - The ring field is now phases per bin (case 14), the pass count follows
       from it, and the slice drops dumps at or above it.
     - ``test=workload`` (phase count 100), ``test=switch_worst`` (256)
   * - 5
     - A core reset at beat 1,000 of pass 2 restarts the sequencer on a
       mid-pass beat, and every later carrier is one pass off.
     - high
     - A first-beat flag on each link; after a core reset each link discards
       until its own first beat, and the configuration is reloaded through
       the ring handshake.
     - ``test=core_reset``
   * - 6
     - A slice boundary register on ``rst_n``, ``scan_en`` or ``test_mode``
       shifts chain data in shift mode and clears both chains.
     - medium-high
     - These inputs and ``slice_id`` are not registered at the slice
       boundary.
     - scan shift simulation through every chain (``make scan-shift-cid_top``),
       passing on the placed netlists of both levels (run 05) and on the
       final ones (run 10)
   * - 7
     - A ring reset 10 ns after ``ring_upd`` returns the shadow to defaults
       while the core copies it.
     - medium
     - Level request with acknowledge; the core blocks its copy while its
       synchronized ring reset is active; the host does not assert the ring
       reset while ``upd_busy`` is high (the remaining window, shown by the
       protocol model).
     - ring handshake model (``make model``), ``test=ring_reset``
   * - 8
     - The host retunes for carrier N+1 during pass 3 of carrier N, and each
       ring node applies the new settings when its own synchronizer fires.
     - medium
     - Pending settings apply at the next carrier's first beat (see case 16
       for the slices).
     - ``test=config``
   * - 9
     - Derotation at 45 degrees of a full-scale sample gives 1,447 per
       component, and 32 beats wrap the 16-bit dump.
     - medium
     - The derotation shift is 10, so ``|z|`` is at most 723 and a matched
       window at most 23,136; saturation remains as a guard.
     - ``test=full_scale``, the model's bound test
   * - 10
     - A 40 um bank channel cannot hold the read pipeline, adders, hold
       buffers and ties.
     - medium
     - 75 um channels, 349 um tiles, operand delay registers in the spine,
       explicit halos. The channels are now 92 um and the tiles 366 um
       (case 30).
     - the floorplan check's channel density, 43% to 54% (run 02), 57% to
       60% on the final layout (run 10), 48% to 50% with 90 um channels
       (run 22)
   * - 11
     - At 58% and 52% the sketched die cannot hold the slices and the top.
     - medium
     - The floorplan script derives the slice and die sizes from the
       synthesized areas and the utilization definitions.
     - first synthesis and floorplan (runs 01 and 02); the final areas at
       RTL freeze need a slice core 12% and a top free core 8% larger
       (run 10)
   * - 12
     - After the clock tree the result registers see about 2.9 ns of clock
       latency on their output path.
     - rejected
     - Port budgets count from the mean clock arrival at the port registers,
       so the latency cancels; sign-off holds port registers within 300 ps
       of that mean.
     - sign-off timing after the clock tree (not run yet)
   * - 13
     - Acquisition replays the frame's 266 coded symbols, so a coherent sum
       at the right hypothesis is proportional to the sum of the symbol
       signs. With 133 of each it is zero, and with 123 and 143 the phase is
       180 degrees off and the ID returns complemented with ``res_fail``
       low, since the all-ones word is a BCH codeword.
     - high
     - Acquisition accumulates each dump's complex square. The winner's
       angle is halved, and the Viterbi decoder starts from states 0 and 63,
       ends in the better of the two and complements the bits for 63.
     - ``test=inverted`` (a terminated frame of this code always has an even
       number of coded ones, so the case uses 122 and 144), the model's
       complemented-stream test
   * - 14
     - With 48 lanes and 1,024 hypotheses the pass-major index gives the four
       bins 288, 256, 240 and 240 phases, so a carrier in bin 3 at phase 245
       is never tested.
     - high
     - ``h = 256*s + p`` with ``p = pass*LANES + lane``, and the ring field
       is the number of phases per bin (1 to 256). The bank is still
       ``lane mod 8``.
     - ``test=workload`` (phase count 100), ``test=switch_worst``
   * - 15
     - Two-entry skids let links run apart. After a core reset link 1 is two
       beats behind link 0, and link 0's flags decide, so the skew never
       ends.
     - high
     - After a core reset each link discards up to its own first beat. The
       channelizer restarts all four links at the same carrier's first beat.
     - ``test=core_reset`` (links misaligned by stalls before the reset)
   * - 16
     - Five ring nodes each synchronize the update, and the slices apply it
       one cycle after the top, so one carrier can run with old settings in
       the top and new ones in the slices.
     - medium
     - Only the top node synchronizes the update. At a carrier's first beat
       the sequencer sends ``ctl_load`` with ``ctl_start``, and the slices
       copy their shadows only on that bit. The shadows stay frozen until
       the handshake ends.
     - ``test=config``, ring handshake model
   * - 17
     - The context clear needs 128 port A cycles and outlasts a one-window
       despread pass, so it collides with the next carrier's sum writes.
     - high
     - Each entry is cleared through port A two cycles after its drain read,
       in the write slot that its read slot left free. Only a core reset
       runs a full clear.
     - bank pipeline model (``make model``), ``test=workload``
   * - 18
     - Passes of 24 beats or fewer at 48 lanes use every bank read slot, so
       the background drain gets nothing and the switch takes about 165
       cycles.
     - medium
     - A window-ending beat is released at least 32 cycles after the
       previous one, which restores the idle cycles the drain needs.
     - ``test=switch_worst`` (24-beat passes at 256 phases), ``test=short_passes``

Review of the implemented design
================================

A later review of the signed-off design found five faults: a ring reset could
tear the configuration copy (case 19), the switch budget missed the real
worst case (case 25), six mutants survived (case 26), the layout figures came
from a build that a checkout does not give (case 27), and the IR figures fed
every strap (case 28). The fix of case 19 changed the architecture, so the
changed plan got one more review by a reader who had only the requirements
and the plan, which gave cases 20 to 24 before the RTL was written. The
rebuilt release 1.0 gave two more: the top was signed off on slice views
that flat timing shows to be optimistic (case 29), and its global route ended
over capacity at one channel mouth (case 30).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - ``ring_rst_n`` is asserted in the ring cycle in which the core copies
       the shadows. The reset clears them asynchronously, so the core and the
       slices can take part reset and part new values and run carriers on a
       configuration that was never written. The host rule against a ring
       reset during ``upd_busy`` cannot be kept by a watchdog or a power-on
       sequence.
     - high
     - The core stages the copy (``config_stage`` in the top, a staging
       register in each slice on ``ctl_load``), watches its synchronized
       request and ring liveness for ``CONFIG_SETTLE`` cycles and then
       applies it (``ctl_apply``) or discards it. The host rule is removed.
     - ``test=ring_reset`` (reset swept across every ring cycle of an
       update), ring handshake model with a reset at every step
   * - 20
     - After a ring reset near the decision the host cannot tell whether the
       slices run the old or the new ``doppler_step``: the capture shows the
       shadows' reset values and ``upd_busy`` low either way.
     - medium
     - Status bits 63:62 count the applies (modulo 4, cleared by a core
       reset).
     - ``test=ring_reset`` checks the count against the configuration that
       the carriers show
   * - 21
     - After a discard the pending state and the reload are not defined. A
       reload discarded by a ring reset could leave the links waiting for an
       answer that never comes, and a ``ctl_start`` inside the settle time
       is not forbidden.
     - medium
     - Pending is the synchronized request level. No ``ctl_start`` leaves
       before the cycle after the decision. A discarded reload leaves the
       defaults, which equal the reset shadows, and counts as answered.
     - ``test=ring_reset``, ring handshake model
   * - 22
     - The handshake bound of about 6 ``ring_clk`` cycles no longer holds
       with the settle time, so a host that spaces updates by it loses one.
     - low
     - The interface specification gives at most 10 cycles with the core
       idle and points to ``upd_busy``.
     - ``test=config``
   * - 23
     - With a settle time of 8 cycles the margin is 2 cycles, about 15 ns of
       reset-tree skew between the top node and a slice, and nothing
       constrains that skew.
     - low
     - ``CONFIG_SETTLE`` is 16, which covers any skew below the 40 ns
       against which the reset's release is already timed.
     - the settle derivation in the block specification, sign-off recovery
       timing of the ring reset
   * - 24
     - The interface specification called a reset shortly before the
       decision a discard, though the copies are whole and may be applied.
     - low
     - The outcomes are given by the slices' copy: before it the old
       configuration, between it and the decision either whole one, after
       the decision the new one.
     - ``test=ring_reset`` accepts either whole outcome
   * - 25
     - The switch budget derives about 80 cycles for its worst case and
       ``test=switch_worst`` measures 73, yet the workload measures 88. The
       budget counted from the ingress release and left out the wait of the
       last beat in the link's skid, which the window spacing sets.
     - medium
     - The budget now counts from the links. A pass ending on a short window
       waits up to 51 edges in the skid, and the worst case is 3-beat passes
       at ``window_offset = 30``: 123 cycles, inside 160.
     - ``test=switch_worst`` (passes of 32, 24, 33 and 3 beats: 73, 73, 104
       and 123 cycles), run 13
   * - 26
     - Six mutants survived (top 5, 13, 27 and 30, slice 5 and 26), so the
       bench did not see a wrong winner half, a wrong CORDIC shift or a ring
       reset ahead of a core reset.
     - medium
     - New carriers in ``test=inverted`` and a ring reset one edge ahead of
       the core reset in ``test=test_clock``. Top 27 and slice 5 and 26 can
       differ only in cycles that no port or register samples, and the
       mutant record gives the argument for each.
     - mutants: top 29 of 30, slice 28 of 30 (run 13)
   * - 27
     - The README's layout figures came from runs 10 and 11, whose slice kept
       a placement from an earlier build, while a clean checkout gives
       another layout with less setup slack.
     - medium
     - Synthesis and the floorplan are redone when the content of their
       inputs changes, every later stage always runs, and every figure in
       the README comes from one ``make signoff`` of a clean checkout at a
       named commit.
     - run 19 (a second build of the same commit gave the same databases)
   * - 28
     - The IR figures fed every TopMetal2 strap, which is the best case and
       says nothing about how the chip feeds the block.
     - low
     - The integration notes state the supply plan (bumps on a 200 um lattice
       a rail, the slices fed at the top's TopVia1 arrays), and sign-off's
       IR check is fed at those points.
     - ``ir`` checks of both levels, runs 16 and 19
   * - 29
     - The top was signed off on the slice views that its layout wrote. With
       ``rst_n`` bypassing its synchronizer in shift mode, flat timing gives
       +0.410 ns of setup from ``rst_n`` into ``u_slice1`` at the slow corner
       and the top's sign-off +1.432 ns, since a check of the view has the
       slice's clock insertion delay taken off and the top times that path
       with ``-ignore_clock_latency``. The corrected views went only to chip
       integration, and their 40 ps guard band covered a table error on
       ``smp_last``, whose slew at the slice pin was over 1 ns.
     - high
     - One way of writing the views, used for the top's layout (the layout's
       extraction), the top's sign-off and the hand-off (the slice's
       sign-off extraction). The checks that the top times with
       ``-ignore_clock_latency`` in one mode come from a second model with
       ideal clocks, selected by ``test_mode``. The guard band's error came
       from the slice's own port nets of ``smp_last`` and ``smp_valid``
       (0.2 pF of wire behind the pin, lumped into it by the view), so the
       slice's input buffers now sit at its pins. The views limit the input
       slew to 0.33 ns, and the guard band is 3 ps for a measured residual
       of 1.4 ps. ``make signoff`` compares the views that the top's
       sign-off read with flat timing and fails on any optimistic pin
       check.
     - the boundary comparison in ``make signoff``, seen to fail on the views
       of release 1.0 (2,612 optimistic pin checks, run 22); the release
       build of run 24
   * - 30
     - Global route of the top ended with 6 gcell edges over the adjusted
       capacity, four across the west end of bank 2's channel, which carries
       bank 2's transports and read data and about 110 nets of bank 6 on
       their way to and from the spine. Three attempts with settings (run
       18) moved the edges about but did not clear them.
     - low
     - The bank channels are at least 90 um instead of 75 um, and each
       macro's pin edge lies just inside a global-routing cell that is
       otherwise channel, which makes them 92.35 um. The tiles move down
       into the south strip (460 um left), and the die, the utilization and
       the update path stay as they were. A reading of the changed plan
       with only the requirements found no fault from the change, and three
       older faults of wording in the plan (the ring node's region, the
       operand registers, the crossing's layers), now fixed.
     - global route of runs 22 to 24
   * - 31
     - Release 1.2's status field ``switch_cycles``, counted from the release
       of the last acquisition beat, read 61 on the workload's second
       carrier where the links took 88, and with passes of one or two beats
       a link took the next pass's first beat ahead of that pass's set-up.
     - medium
     - The field counts at the links, from the edge in which the last of the
       four links takes the last acquisition beat to the edge in which the
       last of them takes the first despread beat. A link takes no beat of a
       pass before its set-up, and a set-up opens a link only if its skid
       holds no last beat. The change is an ECO on the routed top (eco/),
       and the specification's text came before the patch.
     - the bench's assertion that the field equals the count at the links on
       every carrier of every run; ``test=short_passes`` and
       ``test=switch_worst`` with passes of 1, 2 and 3 beats
   * - 32
     - A reading of the new text found that short snapshots run back to back
       wait for the previous carrier's result (about 520 cycles after its
       last soft value), so a carrier of passes of 2 beats at
       ``window_offset`` 31 counts at least 485, while the text claimed 124
       as the largest.
     - high
     - The text now says that the count includes the decoders' wait, that
       the limit of 160 holds while the decoders are idle, which they always
       are for a snapshot that holds a frame, and that back-to-back short
       snapshots read 255.
     - ``test=short_passes``: a one-pass carrier of one beat sent three
       times, whose third copy waits for the decoders and reads 255 against
       1,614 at the links
   * - 33
     - Read literally, a link closed after a pass's last beat until a
       set-up, and after the despread pass no set-up comes until all four
       links hold the next first beat, so the block would stop after its
       first carrier.
     - high
     - After the despread pass's last beat is released every link opens and
       discards beats until its own next first beat. The text now says so,
       in the plan and at the ports.
     - every multi-carrier run of the bench
   * - 34
     - Flag errors: a link whose last flag comes early, or late, or a first
       flag in mid-carrier, could close a link for good.
     - high
     - A first flag closes a link only while no pass is open, and a link
       whose last flag disagrees with link 0's opens again as soon as that
       beat is released (``link_err`` is set). The text now states both.
     - ``test=flags`` and ``test=errors`` complete every carrier
   * - 35
     - With passes of one beat, pass 1's ``ctl_start`` leaves in the edge
       that releases pass 0's beat, and a check of the skid made at
       ``ctl_start`` would still see that last beat and keep the link closed.
     - medium
     - The check is made at the reopening edge, ``CODE_SETUP`` - 2 edges
       after ``ctl_start``, in both documents, and the ready edge is given in
       port terms (10 edges after ``ctl_start``).
     - ``test=short_passes`` with passes of one beat
   * - 36
     - A one-pass carrier of one beat, first after a core reset: its last
       acquisition beat is its first beat, taken before the carrier starts,
       so the count holds the configuration reload and can pass 160.
     - medium
     - Stated as a special case: the count includes the wait for the start
       and pass 0's set-up, and can pass 160. The definition at the links
       is kept, since it is what the host reads to plan carriers.
     - ``test=short_passes`` runs one-pass carriers of one and two beats
       (85 and 101); ``test=core_reset`` ends with a carrier of one beat
       offered from the first cycle after the last reset's clear, whose
       field equals the links' count, 96 (run 28)
   * - 37
     - The rule that a last window of ``r`` beats waits ``33 - r`` edges
       fails for passes of 4 to 21 beats whose first window ends early:
       passes of 12 beats at ``window_offset`` 21 count 114, not 104.
     - low
     - The text now gives ``54 - L`` edges of skid and a count of
       ``126 - L`` for passes of ``L`` = 2 to 21 beats at ``window_offset``
       ``(33 - L) mod 32``. The largest stays 124.
     - ``test=switch_worst`` reaches 124 with passes of 2 beats, and its
       last carrier, passes of 12 beats at ``window_offset`` 21, counts 114
       at the links and in the field (run 28)
   * - 38
     - A capture acknowledged just before a core reset loads the snapshot
       taken before it, so the host can read the old count after the reset.
     - low
     - The text says that a capture requested after the reset reads 0. A
       capture pending at the reset is case 40.
     - ``test=core_reset``: a capture requested after the reset reads 0
   * - 39
     - Found by the bench: a link whose last flag is missing on the last
       acquisition beat (``link_err``) never stops there, so the four links
       never all hold a last beat, and the field read 255 where the links,
       counted by link 0's framing, took 96.
     - low
     - The links' framing disagrees, so the carrier has no single last
       acquisition beat, and its results are no better defined. The
       specification now says that while ``link_err`` is set the field is not
       defined and can read any value up to 255.
     - ``test=flags`` (the carrier is run; its field is not compared)
   * - 40
     - Found by the bench: a capture that the core had acknowledged read the
       cleared status when a core reset came 1 to 3 core cycles after the
       acknowledge. The reset clears the acknowledge before the ring samples
       it, so the request stays raised and the core answers it again after
       its clear. The text had said that every acknowledged capture returns
       the status from before the reset.
     - low
     - The text now gives the outcome by the ring edge that samples the
       acknowledge, and a host that needs the old status lets the capture
       finish before a core reset. The RTL is unchanged.
     - ``test=core_reset`` ends with twelve captures, each with a core
       reset one core edge later than the last, from ahead of the
       acknowledge to past the ring edge that samples it, and checks each
       outcome against the text (run 29)
   * - 41
     - A reading of release 1.3's clock-gating text: the serializer's pick and
       product registers were said to share the serializer's run as their
       enable. The product stage, one register later, would then miss the last
       pair of every window and send the previous pair's squares in its
       place.
     - medium (text)
     - The RTL gates the product stage with the pick's valid, one cycle later.
       The text now says so.
     - ``test=workload`` and every other bench run compare each dump's result
       with the reference model (run 31)
   * - 42
     - The same text said the dump output registers show what they showed
       before; a reader took the clear after a dump to load the valid bit
       alone, which would leave the held product visible.
     - low (text)
     - The clear zeroes the whole output word, as before. The text now says
       so.
     - bench runs (run 31); the crossbar's capture gating relies on the same
       zeros
   * - 43
     - The update-path text said the SRAM ports' address pins hold between
       tokens. Read literally, port A would stay at one address through the
       reset clear, and entries from before a core reset would survive.
     - high (text)
     - Port A's address comes from the bank's own counter during the reset
       clear and every clear after a drain, unchanged and not gated. The text
       now says which fields hold.
     - ``test=core_reset`` (core resets in mid-carrier and mid-switch, with
       the results of the carriers after them checked, run 31)
   * - 44
     - The same text gave the select and transport stages one enable. Each
       later stage would then take its predecessor's old contents, and the
       last two dumps of a bank would be written with an earlier dump's
       address.
     - medium (text)
     - The RTL loads each stage in the cycle in which the flag entering it is
       set (select on the selection, transport on the select flags). The text
       now says so.
     - every bench run compares all bank contents through the results, and
       the update-path latency stays 8 in every bank (run 31)
   * - 45
     - The text did not define the stamp of a drain token, which the held
       capture stamp now sets, and the monitor computes the latency at an E8
       write, which a clear after a drain also is.
     - medium (text)
     - The monitor counts only the writes of dumps, as the RTL did already.
       The text now says so and that a drain token's stamp is not
       defined.
     - the latency log and ``test=workload`` (8 in every bank, run 31)
   * - 46
     - The peak-search text said the best registers are clocked only beside a
       valid magnitude. Nothing would then restart them for a new carrier, and
       a bank without entries in the next carrier would keep the old
       best.
     - high (text)
     - Each bank's best-valid bit stays on the free clock and is cleared at
       every carrier's start, as before, and the tree levels also load after a
       clear. The text now says so.
     - every bench run checks each carrier's winner against the reference
       model, over carriers of different phase counts in turn (run 31)
