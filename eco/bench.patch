--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -203,7 +203,10 @@
                         "link's skid. Its winner is the model's, not the carrier's true "
                         "hypothesis, since 3 beats hold too little signal. So few windows leave "
                         "almost all of the 266 soft values at zero, and the decoders return the "
-                        "all-zero codeword (ID 0 with res_fail 0).", [
+                        "all-zero codeword (ID 0 with res_fail 0). The fifth has passes of 2 beats "
+                        "at window_offset 31, where both beats end a window, the longest wait in "
+                        "the skid. Its samples sit at full scale, so that its dumps are not all "
+                        "zero, and its winner comes from the tie rule.", [
         carrier(ident(), 201, code_seed=0x0F3, tau=250, first_bin=0, winner_slice=1,
                 phase_count=256, theta=60.0, amplitude=80.0, sigma=10.0, host=150.0,
                 length=32, check="winner"),
@@ -220,13 +223,17 @@
                         "third carrier runs in the same context. Two carriers of 64 and 128 beats "
                         "follow: a silent one, with x equal to e so that every sum is zero and the "
                         "tie rule gives winner 0, and one whose winner is slice 3 at phase 15 with "
-                        "its sum on I. Four near ties of 64 beats close the case. In three, slice "
+                        "its sum on I. Four near ties of 64 beats follow. In three, slice "
                         "0 (step 0) sees a carrier on I at phase 17, 0 or 47, whose samples put "
                         "every derotated I value one LSB from the next step of the shift, and one "
                         "on Q at phase 11, 16 or 5, whose amplitude is tuned until the two "
                         "magnitudes differ by 1, -1 to -3 or 1 to 3. The fourth is noise alone at "
-                        "phase_count 128, whose two best hypotheses differ by at most 2. The ten "
-                        "short ones check the winner only and decode to ID 0.", [
+                        "phase_count 128, whose two best hypotheses differ by at most 2. Four "
+                        "carriers at full scale follow, whose winners come from the tie rule: "
+                        "passes of one beat at phase_count 256 and of two beats at window_offset "
+                        "12 and phase_count 192, and a single acquisition pass of one beat "
+                        "(phase_count 32) and of two beats at window_offset 31 (phase_count 24). "
+                        "The fourteen short ones check the winner only and decode to ID 0.", [
         carrier(ident(), 301, code_seed=0x155, tau=8, first_bin=-2000, winner_slice=0,
                 phase_count=16, theta=134.0, length=32 * 266 + 1),
         carrier(ident(), 302, code_seed=0x2AA, tau=17, first_bin=700, winner_slice=1,
@@ -354,6 +361,22 @@
               phase_count=128, length=64, window_offset=29, gap=(0, 2)),
     ]
 
+    # passes of one and two beats, drawn last
+    tiny = dict(amplitude=80.0, sigma=0.0, host=0.0, full_scale=True, check="switch")
+    switch_worst.carriers.append(
+        carrier(ident(), 205, code_seed=0x1D9, tau=228, first_bin=-700, winner_slice=3,
+                phase_count=256, theta=100.0, length=2, window_offset=31, **tiny))
+    short_passes.carriers += [
+        carrier(ident(), 309, code_seed=0x0E2, tau=140, first_bin=1500, winner_slice=1,
+                phase_count=256, theta=20.0, length=1, **tiny),
+        carrier(ident(), 310, code_seed=0x23B, tau=77, first_bin=-4500, winner_slice=2,
+                phase_count=192, theta=-70.0, length=2, window_offset=12, **tiny),
+        carrier(ident(), 311, code_seed=0x0E2, tau=19, first_bin=1500, winner_slice=0,
+                phase_count=32, theta=20.0, length=1, window_offset=7, **tiny),
+        carrier(ident(), 312, code_seed=0x23B, tau=5, first_bin=-4500, winner_slice=3,
+                phase_count=24, theta=-70.0, length=2, window_offset=31, **tiny),
+    ]
+
     return [workload, switch_worst, short_passes, full_scale, errors, inverted, reset, config]
 
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,9 +39,11 @@
 low. Every later carrier's configuration is written once the carrier ahead of
 it has started. The core takes it when that carrier's despread pass ends, and
 the next carrier's first beat is held until 20 ring cycles after its
-``ring_upd``. After each result the status is read for the winner. The last
-acquisition beat of the next carrier is held until that capture has been
-taken, so a short carrier cannot overwrite the winner first. After a core reset
+``ring_upd``. After each result the status is read for the winner. A carrier
+whose winner is not compared gets a status read once all four links have taken
+its first despread beat, for its ``switch_cycles``. The last acquisition beat
+of the next carrier is held until that capture has been taken, so a short
+carrier cannot overwrite the winner or the switch count first. After a core reset
 the bench requests no capture until the clear is over, because the core
 answers none before then. Every status read also checks the fields whose
 value is known at the capture:
@@ -58,7 +60,19 @@
   ends, and after a core reset it reloads the ring's shadows once the clear is
   over,
 * ``apply_count`` against the number of such changes since the last core
-  reset, the reload among them, under the same exception.
+  reset, the reload among them, under the same exception,
+* ``switch_cycles`` against the context switch that the bench counted at the
+  links for the last carrier whose first despread beat all four links had
+  taken, saturated at 255, or 0 when a core reset came after that beat. The
+  count runs from the edge in which the last link took the last acquisition
+  beat to the edge in which the last link took the first despread beat. The
+  field is not compared when such a beat or a reset falls within a few cycles
+  of the capture, because the core copies its status a little after the ring
+  edge, nor for a carrier whose links disagree on its last flags, where the
+  edge of the last acquisition beat is not defined.
+
+A run fails when the switch of any carrier that reached its despread pass was
+never compared this way.
 
 The port rules are checked in every cycle: no X on ``smpN_ready`` or
 ``res_valid``, neither of them high while ``rst_n`` is low, no ready before
@@ -100,17 +114,20 @@
        also gives the activity for power.
    * - ``+test=switch_worst``
      - ``switch_worst``
-     - Four carriers at ``phase_count`` 256, with passes of one window of 32
-       and of 24 beats, of 33 beats that end on a window of one beat, and of
-       3 beats at ``window_offset`` 30. The context switch at the links is at
-       most 160 cycles. The last two carriers reach the worst cases of the
-       switch budget in the block specification, 104 and 123 cycles.
+     - Five carriers at ``phase_count`` 256, with passes of one window of 32
+       and of 24 beats, of 33 beats that end on a window of one beat, of 3
+       beats at ``window_offset`` 30 and of 2 beats at ``window_offset`` 31.
+       The context switch at the links is at most 160 cycles. The last three
+       carriers reach the worst cases of the switch budget in the block
+       specification, 104, 123 and 124 cycles.
    * - ``+test=core_reset``
      - ``reset``
      - Three core resets. The first comes in mid-pass of the first carrier
        with the links apart and their skids at different fill, the second
        shortly after the third carrier's last acquisition beat, while that
-       window's dumps are on their way to the banks and the drain runs. Each
+       window's dumps are on their way to the banks and the drain runs. That
+       beat waits for an idle ring, and the read after the clear must show
+       ``switch_cycles`` 0, and the next carrier's read its own count. Each
        link then offers its own number of stray beats (0 to 6) before the next
        carrier's first beat, and it offers in every cycle, so the beat in the
        first cycle after the clear must be taken. The carrier after each reset
@@ -121,9 +138,11 @@
        is over.
    * - ``+test=ring_reset``
      - ``reset``
-     - Two ring resets while the first carrier runs. The first has ``ring_cap``
-       in the first cycle after the release, and the core keeps its
-       configuration. The second has ``ring_upd`` and ``ring_cap`` together in
+     - Two ring resets while the first carrier runs. The first comes in its
+       context switch, after the last link has taken the last acquisition beat,
+       and has ``ring_cap`` in the first cycle after the release. The core
+       keeps its configuration and goes on counting the switch, whose count
+       the winner read then shows. The second has ``ring_upd`` and ``ring_cap`` together in
        that cycle, so the next carrier (64-beat passes, result not compared)
        runs on the reset settings. The third carrier, a short one, runs on a
        normal write. Last, a core reset comes while the ring is held in reset,
@@ -158,7 +177,7 @@
      - Stray beats ahead of the second carrier's first beat set ``frame_err``.
        A core reset clears it. On the next, long carrier links 2 and 3
        disagree with link 0 on ``smpN_last``, which sets ``link_err`` while
-       the carrier still decodes. On the last carrier a first flag in
+       the carrier still decodes. Its ``switch_cycles`` is not compared. On the last carrier a first flag in
        mid-pass on all links sets ``frame_err``.
    * - ``+test=short_passes``
      - ``short_passes``
@@ -169,7 +188,16 @@
        at phase 15. Four near ties, whose winners rest on one to three LSB,
        catch small errors in the front end, the lanes, the tap load and the
        complex square. The tie at lane 17 runs first, so that a lane register
-       left at its power-on value would move its winner.
+       left at its power-on value would move its winner. Link 2 offers the
+       last acquisition beat of the 128-beat carrier 20 cycles after it could,
+       and link 1 the first despread beat of the noise carrier 15 cycles late,
+       so the links take those beats in different edges. Passes of one beat
+       and of two beats follow, each started after the read of the carrier
+       ahead so that the links offer throughout. The last three carriers share
+       one configuration with a single acquisition pass of one beat. The second
+       of them is read for its switch only, and the third takes its beat right
+       after the second's despread pass, so its despread pass waits for the
+       decoders and ``switch_cycles`` saturates at 255.
    * - ``+test=full_scale``
      - ``full_scale``
      - Input at full scale decodes without wrap.
@@ -252,8 +280,8 @@
 cycle in which that result is taken at the result port as a late bound. When
 this cycle comes after the carrier's last acquisition beat, the switch may be
 up to 160 cycles plus the difference, and the carrier is left out of the
-figure. With the winner read holding the next carrier's last acquisition beat,
-this does not happen in the present runs.
+figure. In the present runs this happens only where the carrier ahead has no
+winner read (``short_passes``, ``ring_reset``, ``stalls``).
 
 Running
 =======
@@ -273,7 +301,6 @@
 
 Verilator stops a run at its first ``$error``. Add
 ``+verilator+error+limit+100`` to see every failed check. The twelve runs
-take about 31 s together in the sign-off bench check (run 13), 630,000 cycles
-in all. The four-state
+take about 27 s together in the sign-off bench check, 652,000 cycles in all. The four-state
 simulator runs the same file list and plusargs with ``FUNCTIONAL`` defined,
 which selects the SRAM models' plain behavioral path. Its command is given in ``tools/README.rst``.
--- a/tb/cid_tb.sv
+++ b/tb/cid_tb.sv
@@ -20,6 +20,18 @@
   localparam int RELOAD_RING_CYCLES = 20;
   localparam real SCAN_PERIOD = 50.0;
   localparam int WINDOW = 32;
+  localparam int LATE_MAX = 4;
+  localparam int SWITCH_FULL = 255;
+  localparam int PASS_MAX = (256 + LANES - 1) / LANES + 1;
+
+  // A link opens CODE_SETUP - 2 cycles after the ctl_start of a pass, which comes no earlier than
+  // the release of the beat ahead, one edge after the last link took that beat.
+  localparam int OPEN_GAP = CODE_SETUP - 1;
+
+  // The core copies its status a few cycles after the ring edge that takes ring_cap. A
+  // switch_cycles change this close to that edge may land on either side of the copy.
+  localparam int COPY_BEFORE = 4;
+  localparam int COPY_AFTER = 12;
 
   // A window's dumps are in the update path from about 14 to 21 cycles after its last beat is
   // taken at the links. A reset this many cycles after the bench sees that beat lands among them.
@@ -187,6 +199,11 @@
   bit          s_custom_cfg   [SCHED_MAX];
   bit          s_start_hold   [SCHED_MAX];
   int          s_junk         [SCHED_MAX][4];
+  bit          s_switch_read  [SCHED_MAX];
+  bit          s_unheld       [SCHED_MAX];
+  bit          s_idle_hold    [SCHED_MAX];
+  bit          s_idle_start   [SCHED_MAX];
+  bit          s_framing_odd  [SCHED_MAX];
 
   // flag changes on single beats
   int n_ovr = 0;
@@ -201,6 +218,15 @@
   localparam int EV_LINK = 1;
   localparam int EV_FRAME = 2;
 
+  // beats that one link offers late, the given number of cycles after it could
+  int n_late = 0;
+  int late_k      [LATE_MAX];
+  int late_link   [LATE_MAX];
+  int late_pass   [LATE_MAX];
+  int late_beat   [LATE_MAX];
+  int late_cycles [LATE_MAX];
+  int late_since  [LATE_MAX];
+
   // progress of every carrier
   bit   s_started   [SCHED_MAX];
   int   s_start_t   [SCHED_MAX];
@@ -218,6 +244,13 @@
   int   last_acq_t  [SCHED_MAX][4];
   int   desp_t      [SCHED_MAX][4];
   int   end_t       [SCHED_MAX][4];
+  bit   switch_read_done [SCHED_MAX];
+  bit   switch_seen [SCHED_MAX];
+
+  // edge in which each link took the beat that closes it ahead of pass p: the carrier's first
+  // beat ahead of pass 0, the last beat of pass p - 1 ahead of the others
+  int   close_t     [SCHED_MAX][4][PASS_MAX];
+  int   open_gap_min = -1;
 
   // link cursors
   int         cur_k [4];
@@ -248,6 +281,8 @@
   bit         reset_event = 1'b0;
   int         release_cycle = 0;
   int         reset_cycle = 0;
+  int         reset_at [$];
+  int         ring_reset_cycle = -1;
   int         clear_end = -1;
   bit         exact_clear = 1'b0;
   logic [3:0] clear_watch = '0;
@@ -355,6 +390,13 @@
     s_check_winner[k] = 1'b0;
     s_custom_cfg[k] = 1'b0;
     s_start_hold[k] = 1'b0;
+    s_switch_read[k] = 1'b0;
+    s_unheld[k] = 1'b0;
+    s_idle_hold[k] = 1'b0;
+    s_idle_start[k] = 1'b0;
+    s_framing_odd[k] = 1'b0;
+    switch_read_done[k] = 1'b0;
+    switch_seen[k] = 1'b0;
     s_started[k] = 1'b0;
     s_start_t[k] = -1;
     s_epoch[k] = -1;
@@ -373,6 +415,7 @@
       last_acq_t[k][l] = -1;
       desp_t[k][l] = -1;
       end_t[k][l] = -1;
+      for (int p = 0; p < PASS_MAX; p++) close_t[k][l][p] = -1;
     end
   endfunction
 
@@ -399,9 +442,7 @@
     if (word(c, 1) < 1 || word(c, 1) > 256 || word(c, 2) < 1 || word(c, 2) > 32)
       fatal($sformatf("carrier %0d of the case has phase_count %0d, sym_windows %0d", c,
                       word(c, 1), word(c, 2)));
-    // With passes of 2 beats or fewer a link takes a whole pass into its skid ahead of the
-    // pass's set-up, and the switch measured at the links no longer means anything.
-    if (s_len[k] < 3 || s_base[k] < 0 || s_base[k] + s_len[k] > BEAT_MAX)
+    if (s_len[k] < 1 || s_base[k] < 0 || s_base[k] + s_len[k] > BEAT_MAX)
       fatal($sformatf("carrier %0d of the case has %0d beats from line %0d", c, s_len[k], s_base[k]));
     if (word(c, 10) != s_passes[k])
       fatal($sformatf("carrier %0d of the case sends %0d passes, LANES %0d gives %0d", c,
@@ -435,12 +476,28 @@
     n_ovr++;
   endfunction
 
+  function automatic void add_late(int k, int link, int pass, int beat, int cycles);
+    if (n_late >= LATE_MAX) fatal("too many late beats");
+    late_k[n_late] = k;
+    late_link[n_late] = link;
+    late_pass[n_late] = pass;
+    late_beat[n_late] = beat;
+    late_cycles[n_late] = cycles;
+    late_since[n_late] = -1;
+    n_late++;
+  endfunction
+
   // links
 
   function automatic bit winner_owed(int j);
     return s_check_winner[j] && !s_lost[j] && !s_dropped[j] && !winner_done[j];
   endfunction
 
+  // a status capture still owed for the winner or the switch of carrier j
+  function automatic bit read_owed(int j);
+    return winner_owed(j) || (s_switch_read[j] && !s_lost[j] && !switch_read_done[j]);
+  endfunction
+
   function automatic bit beat_at(int l, output logic [39:0] beat, output logic first,
                                  output logic last);
     int k = cur_k[l];
@@ -465,7 +522,13 @@
     end
 
     if (p == 0 && n == 0 && (!cfg_done[k] || s_start_hold[k])) return 1'b0;
-    if (k > 0 && p == s_passes[k] - 2 && n == s_len[k] - 1 && winner_owed(k - 1)) return 1'b0;
+    if (p == 0 && n == 0 && s_idle_start[k]
+        && (ring_busy || winner_q.size() != 0 || (k > 0 && read_owed(k - 1))))
+      return 1'b0;
+    if (p == s_passes[k] - 2 && n == s_len[k] - 1) begin
+      if (k > 0 && !s_unheld[k] && read_owed(k - 1)) return 1'b0;
+      if (s_idle_hold[k] && (ring_busy || winner_q.size() != 0)) return 1'b0;
+    end
 
     beat = smp_mem[s_base[k] + n];
     first = (p == 0 && n == 0);
@@ -506,6 +569,25 @@
     if (kind == EV_FRAME && ev_frame_err < 0) ev_frame_err = cycle;
   endfunction
 
+  // A link takes no beat of a pass before that pass's set-up, which follows the beat ahead on all
+  // four links.
+  function automatic void check_opening(int k, int l, int p);
+    int latest = -1;
+    if (s_framing_odd[k] || s_passes[k] > PASS_MAX) return;
+    for (int i = 0; i < 4; i++) begin
+      if (close_t[k][i][p] < 0) begin
+        void'(check_quiet(1'b0, $sformatf("link %0d took carrier %0d pass %0d before link %0d took the beat ahead",
+                                          l, k, p, i)));
+        return;
+      end
+      if (close_t[k][i][p] > latest) latest = close_t[k][i][p];
+    end
+    void'(check_quiet(cycle - latest >= OPEN_GAP,
+                      $sformatf("link %0d took carrier %0d pass %0d %0d edges after the beat ahead",
+                                l, k, p, cycle - latest)));
+    if (open_gap_min < 0 || cycle - latest < open_gap_min) open_gap_min = cycle - latest;
+  endfunction
+
   function automatic void link_accept(int l);
     int k = cur_k[l];
     int p = cur_p[l];
@@ -544,6 +626,9 @@
                  s_file[k], s_passes[k], s_len[k]);
       end
     end
+    if ((p > 0 && n == 0) || (p == 0 && n == 1)) check_opening(k, l, p);
+    if (p == 0 && n == 0) close_t[k][l][0] = cycle;
+    if (n == s_len[k] - 1 && p + 1 < s_passes[k]) close_t[k][l][p + 1] = cycle;
     if (p == s_passes[k] - 2 && n == s_len[k] - 1) last_acq_t[k][l] = cycle;
     if (p == s_passes[k] - 1 && n == 0) desp_t[k][l] = cycle;
     if (p == s_passes[k] - 1 && n == s_len[k] - 1) end_t[k][l] = cycle;
@@ -553,12 +638,27 @@
     advance(l);
   endfunction
 
+  function automatic bit late_now(int l);
+    for (int i = 0; i < n_late; i++) begin
+      if (late_link[i] != l || late_k[i] != cur_k[l] || late_pass[i] != cur_p[l]
+          || late_beat[i] != cur_n[l] || redirect_junk[l] > 0 || cur_j[l] < s_junk[cur_k[l]][l])
+        continue;
+      if (late_since[i] < 0 && smp_ready[l] === 1'b1) late_since[i] = cycle;
+      if (late_since[i] < 0 || cycle < late_since[i] + late_cycles[i]) begin
+        s_gap[late_k[i]] = 1'b1;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   function automatic bit link_offer(int l, bit steady);
     logic [39:0] beat;
     logic first, last;
     bit have = beat_at(l, beat, first, last);
     bit stall = !steady && stall_pct[l] > 0 && (rnd(l) % 100) < stall_pct[l];
     int k = cur_k[l];
+    if (have && !link_hold[l] && late_now(l)) stall = 1'b1;
     if (have && !link_hold[l] && !stall) begin
       smp_valid[l] = 1'b1;
       smp_beat[l] = beat;
@@ -806,6 +906,7 @@
   task automatic ring_reset_pulse(bit cap, bit upd, output int t_cap);
     @(negedge ring_clock);
     ring_rst_n = 1'b0;
+    ring_reset_cycle = cycle;
     ring_en = 1'b0;
     ring_upd = 1'b0;
     ring_cap = 1'b0;
@@ -930,6 +1031,64 @@
     return count;
   endfunction
 
+  // switch_cycles
+
+  function automatic bit switch_taken(int k);
+    for (int l = 0; l < 4; l++) if (desp_t[k][l] < 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic int switch_field(int k);
+    int sw = switch_of(k);
+    return sw > SWITCH_FULL ? SWITCH_FULL : sw;
+  endfunction
+
+  // The field at a capture in cycle t_cap: the count of the last carrier whose first despread
+  // beat the last link had taken, or 0 after a core reset. from gives that carrier, -1 after a
+  // reset. Returns -1 when either came too close to the capture, or when the links disagreed on
+  // that carrier's framing.
+  function automatic int switch_expect(int t_cap, output int from);
+    int latest = -1;
+    int value = 0;
+    int t;
+    from = -1;
+    foreach (reset_at[i]) begin
+      t = reset_at[i];
+      if (t >= t_cap - COPY_BEFORE && t <= t_cap + COPY_AFTER) return -1;
+      if (t < t_cap && t > latest) begin
+        latest = t;
+        value = 0;
+        from = -1;
+      end
+    end
+    for (int k = 0; k < n_sched; k++) begin
+      if (!switch_taken(k)) continue;
+      t = max_of(desp_t[k]);
+      if (t >= t_cap - COPY_BEFORE && t <= t_cap + COPY_AFTER) return -1;
+      if (t < t_cap && t > latest) begin
+        latest = t;
+        value = switch_field(k);
+        from = k;
+      end
+    end
+    if (from >= 0 && s_framing_odd[from]) return -1;
+    return value;
+  endfunction
+
+  function automatic void check_switch(logic [239:0] v, int t_cap, string tag);
+    int from;
+    int e = switch_expect(t_cap, from);
+    int got = int'(st_top(v)[40:33]);
+    if (e < 0) return;
+    if (from < 0) begin
+      check(got == 0, $sformatf("%s: switch_cycles %0d, 0 after the core reset", tag, got));
+      return;
+    end
+    check(got == e, $sformatf("%s: switch_cycles %0d, carrier %0d took %0d edges at the links",
+                              tag, got, from, switch_of(from)));
+    switch_seen[from] = 1'b1;
+  endfunction
+
   function automatic void check_status(logic [239:0] v, int t_cap, int epoch, string tag);
     logic [127:0] top = st_top(v);
     int bad = 0;
@@ -989,6 +1148,8 @@
         bad++;
     end
 
+    check_switch(v, t_cap, tag);
+
     got = $sformatf("winner_h %0d ctx %0d switch %0d count %0d last_fail %0d link_err %0d frame_err %0d overflow %0d upd_lost %0d upd_busy %0d",
                     top[31:22], top[32], top[40:33], top[54:41], top[55], top[56], top[57],
                     top[59], top[60], top[61]);
@@ -1055,8 +1216,29 @@
       check(top[54:41] == 14'(count) && top[55] == res_fail_got[k],
             $sformatf("carrier %0d carrier_count %0d last_fail %b (expected %0d and %b)", k,
                       top[54:41], top[55], count, res_fail_got[k]));
-      $display("[%0d] carrier %0d switch_cycles status %0d, measured at the links %0d", cycle, k,
-               top[40:33], switch_of(k));
+    end
+  endtask
+
+  // reads the status once each carrier without a winner read has taken its first despread beat
+  task automatic switch_thread();
+    int t_cap;
+    int epoch;
+    logic [239:0] v;
+    for (int k = 0; k < n_sched; k++) begin
+      if (!s_switch_read[k]) continue;
+      while (!switch_taken(k) && !s_lost[k]) @(posedge core_clock);
+      if (s_lost[k]) begin
+        switch_read_done[k] = 1'b1;
+        continue;
+      end
+      repeat (2) @(negedge ring_clock);
+      ring_acquire();
+      ring_capture(t_cap);
+      epoch = reset_count;
+      switch_read_done[k] = 1'b1;
+      ring_shift_out(v);
+      ring_release();
+      check_status(v, t_cap, epoch, $sformatf("switch of carrier %0d", k));
     end
   endtask
 
@@ -1102,6 +1284,7 @@
     #(core_period * 0.1);
     rst_n = 1'b0;
     reset_cycle = cycle;
+    reset_at.push_back(cycle);
     reset_event = 1'b1;
     $display("[%0d] core reset asserted: %s", cycle, why);
   endtask
@@ -1146,6 +1329,7 @@
     int next = res_next;
     while (next < n_sched && (s_lost[next] || s_dropped[next])) next++;
     for (int l = 0; l < 4; l++) if (cur_k[l] < n_sched) return 1'b0;
+    for (int k = 0; k < n_sched; k++) if (s_switch_read[k] && !switch_read_done[k]) return 1'b0;
     return next >= n_sched && winner_q.size() == 0;
   endfunction
 
@@ -1268,17 +1452,25 @@
     clear_read("after the clear that follows core reset 1");
 
     // After the last acquisition beat, while its window's dumps travel to the banks and the
-    // drain runs. There is no status read here, because the winner read of carrier 1 still holds
-    // the ring.
+    // drain runs. That beat waits for an idle ring, so the status can be read after the clear,
+    // before the next carrier's switch.
     k = 2;
     while (!(all_links_past(k, s_passes[k] - 1, 0) && cfg_done[k + 1])) @(posedge core_clock);
+    ring_acquire();
     repeat (DUMP_DELAY) @(posedge core_clock);
     $display("[%0d] links at pass %0d beat %0d", cycle, cur_p[0], cur_n[0]);
     core_reset_assert("during the context switch of carrier 2");
+    check(max_of(desp_t[k]) < 0,
+          $sformatf("core reset %0d edges into the switch, no first despread beat taken",
+                    cycle - max_of(last_acq_t[k])));
     pending_junk = '{2, 0, 1, 3};
     redirect_to = 3;
     redirect_pending = 1'b1;
     core_reset_release(3);
+    clear_read("after the core reset in the switch of carrier 2");
+    check(st_top(last_status)[40:33] == 0 && !switch_taken(k + 1),
+          $sformatf("switch_cycles %0d after the core reset in the switch, before carrier %0d's",
+                    st_top(last_status)[40:33], k + 1));
 
     // A core reset with no carrier, and the shift registers holding the shadows' own image. The
     // core answers no update before its clear is done, so the second of two update requests
@@ -1305,8 +1497,8 @@
     int t_cap;
     int epoch;
 
-    // carrier 0 running, no update pending
-    while (!(s_started[0] && link_past(0, 0, 0, s_len[0] / 8))) @(posedge core_clock);
+    // carrier 0 in its context switch, no update pending
+    while (!all_links_past(0, s_passes[0] - 1, 0)) @(posedge core_clock);
     ring_acquire();
     $display("[%0d] ring reset with ring_cap in the first cycle after the release", cycle);
     ring_reset_pulse(1'b1, 1'b0, t_cap);
@@ -1316,6 +1508,10 @@
     check_status(v, t_cap, epoch, "capture right after ring reset 1");
     check(st_top(v)[61:60] == 2'b00 && st_top(v)[21:0] == working_image(s_cfg[0]),
           "core keeps the configuration of carrier 0 through the ring reset, upd_busy clear");
+    check(switch_taken(0) && ring_reset_cycle > max_of(last_acq_t[0])
+          && ring_reset_cycle < max_of(desp_t[0]),
+          $sformatf("ring reset %0d edges into the switch of carrier 0, %0d before its end",
+                    ring_reset_cycle - max_of(last_acq_t[0]), max_of(desp_t[0]) - ring_reset_cycle));
 
     repeat (10) @(negedge ring_clock);
     ring_acquire();
@@ -1518,6 +1714,7 @@
       next_index = 3 - old_index - new_index;
       if (t == 0) next_index = 1;
       ring_exchange(ring_image(cfg[next_index]), v, t_cap);
+      check_switch(v, t_cap, t > 0 ? $sformatf("sweep trial %0d", t - 1) : "ahead of the sweep");
       if (t > 0) begin
         tag = $sformatf("sweep trial %0d", t - 1);
         found = sweep_outcome(v, old_index, new_index, cfg, winner, applies, tag);
@@ -1719,11 +1916,15 @@
         s_start_hold[2] = 1'b1;
         add_override(2, 'b0100, 0, s_len[2] / 2, -1, 1, EV_LINK);
         add_override(2, 'b1000, 0, s_len[2] - 1, -1, 0, EV_LINK);
+        // with the links apart on the last flags, the edge of the last acquisition beat is not
+        // defined, and the field is left unchecked for this carrier
+        s_framing_odd[2] = 1'b1;
         add_override(3, 'b1111, 0, s_len[3] / 2, 1, -1, EV_FRAME);
       end
       "core_reset": begin
         add_list('{0, 1, 0, 1});
         stall_pct = '{0, 10, 20, 30};
+        s_idle_hold[2] = 1'b1;
       end
       "ring_reset": begin
         void'(add_carrier(0));
@@ -1745,8 +1946,21 @@
       end
       "short_passes": begin
         // the tie at lane 17 first, while the lane registers still hold their power-on values
-        if (case_name == "short_passes") add_list('{8, 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11});
-        else for (int i = 0; i < file_carriers; i++) void'(add_carrier(i));
+        if (case_name == "short_passes") begin
+          add_list('{8, 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 15, 14, 14, 14});
+
+          // one link late with the last acquisition beat, another with the first despread beat
+          add_late(8, 2, s_passes[8] - 2, s_len[8] - 1, 20);
+          add_late(11, 1, s_passes[11] - 1, 0, 15);
+
+          // The passes of one and two beats start after the read of the carrier ahead, so that
+          // no read holds their last acquisition beat. The last carrier's single beat follows
+          // the despread pass of the one ahead at once, and its despread pass waits for the
+          // decoders, so its switch passes 255. The one ahead is read for its switch only.
+          for (int k = 12; k <= 16; k++) s_idle_start[k] = 1'b1;
+          s_check_winner[16] = 1'b0;
+          s_unheld[17] = 1'b1;
+        end else for (int i = 0; i < file_carriers; i++) void'(add_carrier(i));
       end
       "config": begin
         add_list('{0, 1});
@@ -1767,6 +1981,11 @@
     endcase
   endfunction
 
+  function automatic void plan_switch_reads();
+    for (int k = 0; k < n_sched; k++)
+      s_switch_read[k] = !s_check_winner[k] && (sweep_first < 0 || k < sweep_first);
+  endfunction
+
   function automatic string default_case(string t);
     case (t)
       "core_reset", "ring_reset", "test_clock": return "reset";
@@ -1834,6 +2053,37 @@
       hyp += longint'(4) * s_cfg[k].phase_count * s_len[k];
       acq += longint'(max_of(last_acq_t[k])) - longint'(max_of(first_t[k])) + 1;
     end
+    // every switch read back through the ring
+    for (int k = 0; k < n_sched; k++) begin
+      if (!switch_taken(k)) continue;
+      if (s_framing_odd[k]) begin
+        $display("carrier %0d switch %0d cycles at the links, framing apart (field not compared)", k,
+                 switch_of(k));
+        continue;
+      end
+      check(switch_seen[k], $sformatf("carrier %0d switch_cycles read back (%0d edges at the links)",
+                                      k, switch_of(k)));
+    end
+
+    // links that took the last acquisition beat or the first despread beat in different edges
+    for (int i = 0; i < n_late; i++) begin
+      int k = late_k[i];
+      int t [4];
+      int first;
+      for (int l = 0; l < 4; l++)
+        t[l] = late_pass[i] == s_passes[k] - 1 ? desp_t[k][l] : last_acq_t[k][l];
+      first = t[0];
+      for (int l = 1; l < 4; l++) if (t[l] < first) first = t[l];
+      check(t[late_link[i]] == max_of(t) && max_of(t) > first,
+            $sformatf("carrier %0d: link %0d took pass %0d beat %0d last, %0d edges after the first",
+                      k, late_link[i], late_pass[i], late_beat[i], max_of(t) - first));
+    end
+
+    if (open_gap_min >= 0)
+      check(open_gap_min >= OPEN_GAP,
+            $sformatf("links opened for a pass no earlier than %0d edges after the beat ahead",
+                      open_gap_min));
+
     if (test_name == "switch_worst") check(sw_max >= 0, "switch_cycles measured");
     if ((test_name == "workload" || test_name == "switch_worst") && sw_max >= 0)
       $display("FIGURE switch_cycles %0d", sw_max);
@@ -1878,6 +2128,7 @@
 
     load_case(case_name);
     build_schedule();
+    plan_switch_reads();
     cycle_limit = 200000;
     for (int k = 0; k < n_sched; k++) cycle_limit += 3 * s_passes[k] * (s_len[k] + 300) + 20000;
     $display("%0d carriers in the run, cycle limit %0d", n_sched, cycle_limit);
@@ -1886,6 +2137,7 @@
     fork
       config_thread();
       winner_thread();
+      switch_thread();
     join_none
 
     case (test_name)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -71,11 +71,11 @@
      - 3
      - Three carriers back to back with winners in slices 2, 0 and 3. The second has phase_count 100, and its winner lies in the last pass, which drops the lanes at phase 100 and above. The others sit at phases 31 and 63, the top lane of a pass at 32 lanes.
    * - ``switch_worst``
-     - 4
-     - Passes of one 32-beat window, then of 24 beats, at phase_count 256, the longest drain at the context switch. The third carrier's passes of 33 beats end on a window of one beat, which the ingress holds until 32 cycles after the window before it. The fourth has passes of 3 beats with window_offset 30, so the middle beat ends a window and is held as well, and the last beat waits behind it in the link's skid. Its winner is the model's, not the carrier's true hypothesis, since 3 beats hold too little signal. So few windows leave almost all of the 266 soft values at zero, and the decoders return the all-zero codeword (ID 0 with res_fail 0).
+     - 5
+     - Passes of one 32-beat window, then of 24 beats, at phase_count 256, the longest drain at the context switch. The third carrier's passes of 33 beats end on a window of one beat, which the ingress holds until 32 cycles after the window before it. The fourth has passes of 3 beats with window_offset 30, so the middle beat ends a window and is held as well, and the last beat waits behind it in the link's skid. Its winner is the model's, not the carrier's true hypothesis, since 3 beats hold too little signal. So few windows leave almost all of the 266 soft values at zero, and the decoders return the all-zero codeword (ID 0 with res_fail 0). The fifth has passes of 2 beats at window_offset 31, where both beats end a window, the longest wait in the skid. Its samples sit at full scale, so that its dumps are not all zero, and its winner comes from the tie rule.
    * - ``short_passes``
-     - 12
-     - Passes of 32m+1 and 32m+23 beats (m = 266) that decode, and of 98, 168, 24 and 16 beats (32m+2, 32m+8, 32m+24 and a 16-beat pass), all ending on a short window. The first winner lies in bank 0 with its sum almost all on Q (carrier phase 134 degrees), and the third carrier runs in the same context. Two carriers of 64 and 128 beats follow: a silent one, with x equal to e so that every sum is zero and the tie rule gives winner 0, and one whose winner is slice 3 at phase 15 with its sum on I. Four near ties of 64 beats close the case. In three, slice 0 (step 0) sees a carrier on I at phase 17, 0 or 47, whose samples put every derotated I value one LSB from the next step of the shift, and one on Q at phase 11, 16 or 5, whose amplitude is tuned until the two magnitudes differ by 1, -1 to -3 or 1 to 3. The fourth is noise alone at phase_count 128, whose two best hypotheses differ by at most 2. The ten short ones check the winner only and decode to ID 0.
+     - 16
+     - Passes of 32m+1 and 32m+23 beats (m = 266) that decode, and of 98, 168, 24 and 16 beats (32m+2, 32m+8, 32m+24 and a 16-beat pass), all ending on a short window. The first winner lies in bank 0 with its sum almost all on Q (carrier phase 134 degrees), and the third carrier runs in the same context. Two carriers of 64 and 128 beats follow: a silent one, with x equal to e so that every sum is zero and the tie rule gives winner 0, and one whose winner is slice 3 at phase 15 with its sum on I. Four near ties of 64 beats follow. In three, slice 0 (step 0) sees a carrier on I at phase 17, 0 or 47, whose samples put every derotated I value one LSB from the next step of the shift, and one on Q at phase 11, 16 or 5, whose amplitude is tuned until the two magnitudes differ by 1, -1 to -3 or 1 to 3. The fourth is noise alone at phase_count 128, whose two best hypotheses differ by at most 2. Four carriers at full scale follow, whose winners come from the tie rule: passes of one beat at phase_count 256 and of two beats at window_offset 12 and phase_count 192, and a single acquisition pass of one beat (phase_count 32) and of two beats at window_offset 31 (phase_count 24). The fourteen short ones check the winner only and decode to ID 0.
    * - ``full_scale``
      - 1
      - Samples at full scale, with x - e at plus or minus 1023 and windows at the 45 degree derotation phase. The lane sums pass 23,000 and the complex square 32,500 without saturating.
--- a/tests/cases/short_passes.cfg.hex
+++ b/tests/cases/short_passes.cfg.hex
@@ -1,4 +1,4 @@
-0000000c
+00000010
 00002141
 00000010
 00000001
@@ -191,3 +191,67 @@
 00000000
 00000000
 0000454a
+00000001
+00000100
+00000001
+00000007
+00000000
+000000e2
+000005dc
+00000ddc
+000015dc
+00001ddc
+00000009
+00000000
+00000000
+00000000
+00000000
+0000458a
+00000002
+000000c0
+00000001
+00000008
+0000000c
+0000023b
+0000ee6c
+0000f66c
+0000fe6c
+0000066c
+00000007
+00000100
+00000000
+00000000
+00000000
+0000458b
+00000001
+00000020
+00000001
+00000007
+00000007
+000000e2
+000005dc
+00000ddc
+000015dc
+00001ddc
+00000002
+00000000
+00000000
+00000000
+00000000
+0000458d
+00000002
+00000018
+00000001
+00000007
+0000001f
+0000023b
+0000ee6c
+0000f66c
+0000fe6c
+0000066c
+00000002
+00000100
+00000000
+00000000
+00000000
+0000458e
--- a/tests/cases/short_passes.smp.hex
+++ b/tests/cases/short_passes.smp.hex
@@ -17800,3 +17800,9 @@
 0544822c39
 1dbbe22fc7
 f3f7df1f75
+802007fdff
+7fe00801ff
+801ff7fe00
+802007fdff
+801ff7fe00
+801ff7fe00
--- a/tests/cases/switch_worst.cfg.hex
+++ b/tests/cases/switch_worst.cfg.hex
@@ -1,4 +1,4 @@
-00000004
+00000005
 00000020
 00000100
 00000001
@@ -63,3 +63,19 @@
 00000000
 00000000
 00000059
+00000002
+00000100
+00000001
+00000007
+0000001f
+000001d9
+0000fd44
+00000544
+00000d44
+00001544
+00000009
+00000200
+00000000
+00000000
+00000000
+0000005c
--- a/tests/cases/switch_worst.smp.hex
+++ b/tests/cases/switch_worst.smp.hex
@@ -90,3 +90,5 @@
 f43bbf1f75
 ecf81dd7c7
 103e622fc7
+7fe00801ff
+801ff7fe00
