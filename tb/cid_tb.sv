`timescale 1ns/1ps

// Self-checking top-level testbench of cid_top
module cid_tb;
  import cid_pkg::*;

  localparam int SCHED_MAX = 48;
  localparam int CFG_WORDS = 1 + 16 * 64;
  localparam int BEAT_MAX = 1 << 18;
  localparam int OVR_MAX = 8;
  localparam int RING_BITS = 240;
  localparam int SWITCH_LIMIT = 160;
  localparam int CLEAR_CYCLES = 256;
  localparam int IDLE_LIMIT = 20000;
  localparam int UPDATE_LATENCY = 8;
  localparam int RESET_SYNC = 2;
  localparam int READY_REGISTER = 1;
  localparam int CHANGE_MAX = 64;
  localparam int TAKE_CYCLES = 80;
  localparam int RELOAD_RING_CYCLES = 20;
  localparam real SCAN_PERIOD = 50.0;
  localparam int WINDOW = 32;
  localparam int LATE_MAX = 4;
  localparam int SWITCH_FULL = 255;
  localparam int PASS_MAX = (256 + LANES - 1) / LANES + 1;

  // A link opens CODE_SETUP - 2 cycles after the ctl_start of a pass, which comes no earlier than
  // the release of the beat ahead, one edge after the last link took that beat.
  localparam int OPEN_GAP = CODE_SETUP - 1;

  // The core copies its status a few cycles after the ring edge that takes ring_cap. A
  // switch_cycles change this close to that edge may land on either side of the copy.
  localparam int COPY_BEFORE = 4;
  localparam int COPY_AFTER = 12;

  // A window's dumps are in the update path from about 14 to 21 cycles after its last beat is
  // taken at the links. A reset this many cycles after the bench sees that beat lands among them.
  localparam int DUMP_DELAY = 15;

  // The test_clock run's pulse comes a cycle earlier, while slice 0 still offers the window's last
  // dump and the first has reached the banks' read stage, so every stage between holds a dump.
  localparam int PULSE_DELAY = 14;

  // ring cycles from a ring_cap to a second one that falls after the load but inside the handshake
  localparam int CAP_AGAIN = 4;

  // Ring reset sweep over an update to the idle core. The coarse steps are whole ring cycles from
  // the edge that takes ring_upd. The fine steps are core cycles around the staging edge, the
  // third core edge after that ring edge: two synchronizer edges and the staging register.
  localparam int SWEEP_CASE = 4;

  // carrier of the reset case with a single acquisition pass of one beat
  localparam int SINGLE_BEAT_CASE = 7;
  localparam int SWEEP_COARSE = 11;
  localparam int SWEEP_FINE_FIRST = -4;
  localparam int SWEEP_FINE_LAST = 20;
  localparam int SWEEP_TRIALS = SWEEP_COARSE + SWEEP_FINE_LAST - SWEEP_FINE_FIRST + 1;
  localparam int STAGE_EDGE = 3;
  localparam int RING_RESET_HOLD = 3;

  // flood of the reset case and the short carrier after it in the other context
  localparam int FLOOD_CASE = 8;
  localparam int SHORT_CASE = 2;

  // cycles from the staging edge of an update to the decision to apply it
  localparam int CONFIG_SETTLE = 16;

  // The flags run ends on the link_release case: three groups of carriers, each with a carrier
  // whose despread pass the links end apart, and a core reset ahead of each group
  localparam int RELEASE_CARRIERS = 14;
  localparam int RELEASE_SECOND = 4;
  localparam int RELEASE_THIRD = 9;
  localparam int RELEASE_STRAY = 2;

  // Link 2 offers the last despread beat of the third group's carrier 2 this many cycles late.
  // That is more than WINDOW_SPACING, so the release waits for link 2 alone and comes in the
  // cycle after link 2 takes the beat.
  localparam int RELEASE_LATE_LINK = 2;
  localparam int RELEASE_LATE = 40;

  // cycles from a sticky flag's event to a capture that must see it (sticky_expect)
  localparam int STICKY_SETTLE = 100;

  // Capture sweep across a core reset. Trial n asserts the reset just after core edge n from the
  // ring edge that takes ring_cap. Twelve edges reach past the acknowledge in the third, the next
  // ring edge about 5.4 edges on and the ring edge after it.
  localparam int CAP_ACK_EDGE = 3;
  localparam int CAP_SWEEP_EDGES = 12;

  typedef struct packed {
    logic [8:0]       phase_count;
    logic [5:0]       sym_windows;
    logic [3:0]       soft_shift;
    logic [4:0]       window_offset;
    logic [9:0]       code_seed;
    logic [3:0][15:0] doppler;
  } config_t;

  localparam config_t RESET_CONFIG = '{phase_count: 9'd256, sym_windows: 6'd1, soft_shift: 4'd8,
                                       window_offset: 5'd0, code_seed: 10'd1023, doppler: '0};

  // run options
  real   period_ns = 7.41;
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  int    seed = 1;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  int   cycle = 0;

  // The test_clock run stops clk and ring_clk and clocks both domains from scan_clk. The bench
  // times its core side from core_clock and its ring side from ring_clock, which follow the
  // clocks that the two domains run on.
  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;
  bit   test_clock = 1'b0;
  real  core_period = 7.41;
  real  ring_period = 40.0;
  int   reset_sync = RESET_SYNC;

  initial begin
    string t;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.41;
    test_clock = $value$plusargs("test=%s", t) && t == "test_clock";
    if (test_clock) begin
      core_period = SCAN_PERIOD;
      ring_period = SCAN_PERIOD;
      reset_sync = 0;
      forever begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = ~scan_clk;
        core_clock = scan_clk;
        ring_clock = scan_clk;
      end
    end else begin
      core_period = period_ns;
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
        core_clock = clk;
      end
    end
  end

  // 25 MHz, started off the core clock's edges
  initial begin
    #13.3;
    if (!test_clock) begin
      forever begin
        #20.0;
        ring_clk = ~ring_clk;
        ring_clock = ring_clk;
      end
    end
  end

  always @(posedge core_clock) cycle <= cycle + 1;

  // design under test
  logic             rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic             ring_si = 1'b0;
  logic             ring_en = 1'b0;
  logic             ring_upd = 1'b0;
  logic             ring_cap = 1'b0;
  wire              ring_so;
  logic             test_mode = 1'b1;
  logic             run_test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [11:0]      scan_in = '0;
  wire  [11:0]      scan_out;
  logic [3:0]       smp_valid = '0;
  logic [3:0]       smp_first = '0;
  logic [3:0]       smp_last = '0;
  logic [3:0][39:0] smp_beat = '0;
  wire  [3:0]       smp_ready;
  logic             res_ready = 1'b0;
  wire              res_valid;
  wire  [63:0]      res_data;
  wire              res_fail;

  // Both resets fall 1 ns after time 0, before the first clock edge, so every register sees
  // an asynchronous reset edge whatever its start value, and none is sampled as X. test_mode
  // is high until then, so the reset synchronizers pass the edge straight through even when
  // their own flops start low; it takes the run's value 1 ns later, while the clocks are low.
  initial begin
    #1ns;
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    #1ns;
    test_mode <= run_test_mode;
  end

  cid_top dut (
    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .smp0_valid(smp_valid[0]), .smp0_ready(smp_ready[0]), .smp0_first(smp_first[0]),
    .smp0_last(smp_last[0]), .smp0_i(smp_beat[0][39:30]), .smp0_q(smp_beat[0][29:20]),
    .smp0_hi(smp_beat[0][19:10]), .smp0_hq(smp_beat[0][9:0]),
    .smp1_valid(smp_valid[1]), .smp1_ready(smp_ready[1]), .smp1_first(smp_first[1]),
    .smp1_last(smp_last[1]), .smp1_i(smp_beat[1][39:30]), .smp1_q(smp_beat[1][29:20]),
    .smp1_hi(smp_beat[1][19:10]), .smp1_hq(smp_beat[1][9:0]),
    .smp2_valid(smp_valid[2]), .smp2_ready(smp_ready[2]), .smp2_first(smp_first[2]),
    .smp2_last(smp_last[2]), .smp2_i(smp_beat[2][39:30]), .smp2_q(smp_beat[2][29:20]),
    .smp2_hi(smp_beat[2][19:10]), .smp2_hq(smp_beat[2][9:0]),
    .smp3_valid(smp_valid[3]), .smp3_ready(smp_ready[3]), .smp3_first(smp_first[3]),
    .smp3_last(smp_last[3]), .smp3_i(smp_beat[3][39:30]), .smp3_q(smp_beat[3][29:20]),
    .smp3_hi(smp_beat[3][19:10]), .smp3_hq(smp_beat[3][9:0]),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_fail(res_fail),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_si(ring_si), .ring_so(ring_so),
    .ring_en(ring_en), .ring_upd(ring_upd), .ring_cap(ring_cap)
  );

  // test data from the reference model
  logic [31:0] cfg_mem [CFG_WORDS];
  logic [31:0] cfg_file [CFG_WORDS];
  logic [39:0] smp_mem [BEAT_MAX];
  int          file_carriers = 0;
  int          file_beats = 0;

  // carriers in the order the run sends them
  int          n_sched = 0;
  int          s_file         [SCHED_MAX];
  config_t     s_cfg          [SCHED_MAX];
  int          s_len          [SCHED_MAX];
  int          s_passes       [SCHED_MAX];
  int          s_base         [SCHED_MAX];
  logic [63:0] s_id           [SCHED_MAX];
  logic        s_fail         [SCHED_MAX];
  int          s_winner       [SCHED_MAX];
  bit          s_check_result [SCHED_MAX];
  bit          s_check_winner [SCHED_MAX];
  bit          s_custom_cfg   [SCHED_MAX];
  bit          s_start_hold   [SCHED_MAX];
  int          s_junk         [SCHED_MAX][4];
  bit          s_switch_read  [SCHED_MAX];
  bit          s_unheld       [SCHED_MAX];
  bit          s_idle_hold    [SCHED_MAX];
  bit          s_idle_start   [SCHED_MAX];
  bit          s_framing_odd  [SCHED_MAX];
  string       s_note         [SCHED_MAX];

  // flag changes on single beats
  int n_ovr = 0;
  int ovr_k     [OVR_MAX];
  int ovr_links [OVR_MAX];
  int ovr_pass  [OVR_MAX];
  int ovr_beat  [OVR_MAX];
  int ovr_first [OVR_MAX];
  int ovr_last  [OVR_MAX];
  int ovr_kind  [OVR_MAX];

  localparam int EV_LINK = 1;
  localparam int EV_FRAME = 2;

  // beats that one link offers late, the given number of cycles after it could
  int n_late = 0;
  int late_k      [LATE_MAX];
  int late_link   [LATE_MAX];
  int late_pass   [LATE_MAX];
  int late_beat   [LATE_MAX];
  int late_cycles [LATE_MAX];
  int late_since  [LATE_MAX];

  // progress of every carrier
  bit   s_started   [SCHED_MAX];
  int   s_start_t   [SCHED_MAX];
  int   s_epoch     [SCHED_MAX];
  int   s_ctx       [SCHED_MAX];
  bit   s_lost      [SCHED_MAX];
  bit   s_dropped   [SCHED_MAX];
  bit   s_gap       [SCHED_MAX];
  bit   cfg_done    [SCHED_MAX];
  bit   winner_done [SCHED_MAX];
  bit   res_got     [SCHED_MAX];
  logic res_fail_got[SCHED_MAX];
  int   res_t       [SCHED_MAX];
  int   first_t     [SCHED_MAX][4];
  int   last_acq_t  [SCHED_MAX][4];
  int   desp_t      [SCHED_MAX][4];
  int   end_t       [SCHED_MAX][4];
  int   resume_t    [SCHED_MAX][4];
  bit   switch_read_done [SCHED_MAX];
  bit   switch_seen [SCHED_MAX];

  // edge that ends the release of link 0's last despread beat, seen as link 0 ready again
  int   release_t   [SCHED_MAX];

  // edge in which each link took the beat that closes it ahead of pass p: the carrier's first
  // beat ahead of pass 0, the last beat of pass p - 1 ahead of the others
  int   close_t     [SCHED_MAX][4][PASS_MAX];
  int   open_gap_min = -1;

  // link cursors
  int         cur_k [4];
  int         cur_p [4];
  int         cur_n [4];
  int         cur_j [4];
  int         redirect_junk [4];
  int         pending_junk [4];
  int         redirect_to = 0;
  bit         redirect_pending = 1'b0;
  bit         link_hold [4];
  int         stall_pct [4];
  logic [3:0] ready_seen = '0;

  // result port
  bit          res_hold = 1'b0;
  int          res_stall_pct = 0;
  int          res_next = 0;
  int          results = 0;
  logic        res_valid_seen = 1'b0;
  logic [63:0] res_data_seen = '0;
  logic        res_fail_seen = 1'b0;
  int          winner_q [$];

  // core reset state
  int         reset_count = 0;
  int         epoch_starts = 0;
  bit         reset_event = 1'b0;
  int         release_cycle = 0;
  int         reset_cycle = 0;
  int         reset_at [$];
  int         ring_reset_cycle = -1;
  int         clear_end = -1;
  bit         exact_clear = 1'b0;
  logic [3:0] clear_watch = '0;

  // expected status
  config_t    shadow_model = RESET_CONFIG;
  config_t    last_issued = RESET_CONFIG;
  bit         upd_lost_model = 1'b0;
  int         ovf_model = 0;
  int         ev_link_err = -1;
  int         ev_frame_err = -1;
  bit         frame_unknown = 1'b0;
  logic [239:0] last_status = '0;

  // working configuration: each change is taken by the core between change_from and
  // change_until, or once carrier change_after has ended
  int      n_change = 0;
  int      change_from  [CHANGE_MAX];
  int      change_until [CHANGE_MAX];
  int      change_after [CHANGE_MAX];
  config_t change_cfg   [CHANGE_MAX];

  // ring access
  bit ring_busy = 1'b0;

  // ring reset sweep
  int sweep_first = -1;

  // first carrier of the link_release case in the flags run
  int release_first = -1;

  // bookkeeping
  int errors = 0;
  int checks = 0;
  int last_progress = 0;
  int cycle_limit = 0;
  int unsigned rng_state [5];

  // checks

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) $display("[%0d] ok: %s", cycle, what);
    else begin
      errors++;
      $error("[%0d] FAIL: %s", cycle, what);
    end
  endfunction

  // a failed check inside a group that prints one line when all pass
  function automatic bit check_quiet(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("[%0d] FAIL: %s", cycle, what);
    end
    return ok;
  endfunction

  function automatic void fatal(string what);
    errors++;
    $error("[%0d] FAIL: %s", cycle, what);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int unsigned rnd(int stream);
    int unsigned x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  // case files

  function automatic int word(int c, int w);
    return int'(cfg_mem[1 + 16 * c + w]);
  endfunction

  function automatic int passes_for(int phase_count);
    return (phase_count + LANES - 1) / LANES + 1;
  endfunction

  // Appends a case to the case memories and returns the index of its first carrier. Its beats
  // go after the lines already in use, and its carriers' first lines move with them.
  function automatic int load_case(string name);
    string cfg_path = {case_dir, "/", name, ".cfg.hex"};
    string smp_path = {case_dir, "/", name, ".smp.hex"};
    int first = file_carriers;
    int offset = file_beats;
    int count;
    int base;
    cfg_file[0] = '0;
    $readmemh(cfg_path, cfg_file);
    if ($isunknown(cfg_file[0]) || cfg_file[0] < 1 || cfg_file[0] > 64)
      fatal($sformatf("cannot read %s (carrier count %h)", cfg_path, cfg_file[0]));
    count = int'(cfg_file[0]);
    if (first + count > 64)
      fatal($sformatf("case %s: more than 64 carriers in the run's cases", name));
    $readmemh(smp_path, smp_mem, offset);

    for (int c = 0; c < count; c++)
      for (int w = 0; w < 16; w++) cfg_mem[1 + 16 * (first + c) + w] = cfg_file[1 + 16 * c + w];
    for (int c = first; c < first + count; c++) begin
      base = word(c, 15) + offset;
      cfg_mem[1 + 16 * c + 15] = base;
      if (base + word(c, 0) > file_beats) file_beats = base + word(c, 0);
    end
    file_carriers = first + count;

    if (first == 0) $display("case %s: %0d carriers", name, count);
    else $display("case %s: %0d carriers, appended as case carriers %0d to %0d", name, count, first,
                  file_carriers - 1);
    return first;
  endfunction

  function automatic void clear_entry(int k);
    s_file[k] = -1;
    s_cfg[k] = RESET_CONFIG;
    s_len[k] = 0;
    s_passes[k] = 0;
    s_base[k] = 0;
    s_id[k] = '0;
    s_fail[k] = 1'b0;
    s_winner[k] = 0;
    s_check_result[k] = 1'b0;
    s_check_winner[k] = 1'b0;
    s_custom_cfg[k] = 1'b0;
    s_start_hold[k] = 1'b0;
    s_switch_read[k] = 1'b0;
    s_unheld[k] = 1'b0;
    s_idle_hold[k] = 1'b0;
    s_idle_start[k] = 1'b0;
    s_framing_odd[k] = 1'b0;
    s_note[k] = "";
    switch_read_done[k] = 1'b0;
    switch_seen[k] = 1'b0;
    s_started[k] = 1'b0;
    s_start_t[k] = -1;
    s_epoch[k] = -1;
    s_ctx[k] = 0;
    s_lost[k] = 1'b0;
    s_dropped[k] = 1'b0;
    s_gap[k] = 1'b0;
    cfg_done[k] = 1'b0;
    winner_done[k] = 1'b0;
    res_got[k] = 1'b0;
    res_fail_got[k] = 1'b0;
    res_t[k] = -1;
    release_t[k] = -1;
    for (int l = 0; l < 4; l++) begin
      s_junk[k][l] = 0;
      first_t[k][l] = -1;
      last_acq_t[k][l] = -1;
      desp_t[k][l] = -1;
      end_t[k][l] = -1;
      resume_t[k][l] = -1;
      for (int p = 0; p < PASS_MAX; p++) close_t[k][l][p] = -1;
    end
  endfunction

  function automatic int add_carrier(int c);
    int k = n_sched;
    if (k >= SCHED_MAX) fatal("too many carriers in the run");
    n_sched++;
    clear_entry(k);
    s_file[k] = c;
    s_len[k] = word(c, 0);
    s_cfg[k].phase_count = 9'(word(c, 1));
    s_cfg[k].sym_windows = 6'(word(c, 2));
    s_cfg[k].soft_shift = 4'(word(c, 3));
    s_cfg[k].window_offset = 5'(word(c, 4));
    s_cfg[k].code_seed = 10'(word(c, 5));
    for (int s = 0; s < 4; s++) s_cfg[k].doppler[s] = 16'(word(c, 6 + s));
    s_passes[k] = passes_for(word(c, 1));
    s_winner[k] = word(c, 11);
    s_fail[k] = cfg_mem[1 + 16 * c + 12][0];
    s_id[k] = {cfg_mem[1 + 16 * c + 13], cfg_mem[1 + 16 * c + 14]};
    s_base[k] = word(c, 15);
    s_check_result[k] = 1'b1;
    s_check_winner[k] = 1'b1;
    if (word(c, 1) < 1 || word(c, 1) > 256 || word(c, 2) < 1 || word(c, 2) > 32)
      fatal($sformatf("carrier %0d of the case has phase_count %0d, sym_windows %0d", c,
                      word(c, 1), word(c, 2)));
    if (s_len[k] < 1 || s_base[k] < 0 || s_base[k] + s_len[k] > BEAT_MAX)
      fatal($sformatf("carrier %0d of the case has %0d beats from line %0d", c, s_len[k], s_base[k]));
    if (word(c, 10) != s_passes[k])
      fatal($sformatf("carrier %0d of the case sends %0d passes, LANES %0d gives %0d", c,
                      word(c, 10), LANES, s_passes[k]));
    return k;
  endfunction

  // a carrier on the ring's reset settings, sent to test the ring, whose result is not known
  function automatic int add_filler(int c, int len);
    int k = n_sched;
    if (k >= SCHED_MAX) fatal("too many carriers in the run");
    n_sched++;
    clear_entry(k);
    s_cfg[k] = RESET_CONFIG;
    s_len[k] = len;
    s_passes[k] = passes_for(256);
    s_base[k] = word(c, 15);
    return k;
  endfunction

  function automatic void add_override(int k, int links, int pass, int beat, int first, int last,
                                       int kind);
    if (n_ovr >= OVR_MAX) fatal("too many flag changes");
    ovr_k[n_ovr] = k;
    ovr_links[n_ovr] = links;
    ovr_pass[n_ovr] = pass;
    ovr_beat[n_ovr] = beat;
    ovr_first[n_ovr] = first;
    ovr_last[n_ovr] = last;
    ovr_kind[n_ovr] = kind;
    n_ovr++;
  endfunction

  function automatic void add_late(int k, int link, int pass, int beat, int cycles);
    if (n_late >= LATE_MAX) fatal("too many late beats");
    late_k[n_late] = k;
    late_link[n_late] = link;
    late_pass[n_late] = pass;
    late_beat[n_late] = beat;
    late_cycles[n_late] = cycles;
    late_since[n_late] = -1;
    n_late++;
  endfunction

  // links

  function automatic bit winner_owed(int j);
    return s_check_winner[j] && !s_lost[j] && !s_dropped[j] && !winner_done[j];
  endfunction

  // a status capture still owed for the winner or the switch of carrier j
  function automatic bit read_owed(int j);
    return winner_owed(j) || (s_switch_read[j] && !s_lost[j] && !switch_read_done[j]);
  endfunction

  function automatic bit beat_at(int l, output logic [39:0] beat, output logic first,
                                 output logic last);
    int k = cur_k[l];
    int p = cur_p[l];
    int n = cur_n[l];
    beat = '0;
    first = 1'b0;
    last = 1'b0;
    if (k >= n_sched) return 1'b0;

    // tail of a carrier cut by a core reset
    if (redirect_junk[l] > 0) begin
      beat = smp_mem[s_base[k] + n];
      last = (n == s_len[k] - 1);
      return 1'b1;
    end

    // stray beats ahead of a first beat
    if (cur_j[l] < s_junk[k][l]) begin
      beat = smp_mem[s_base[k] + 1 + cur_j[l]];
      return 1'b1;
    end

    if (p == 0 && n == 0 && (!cfg_done[k] || s_start_hold[k])) return 1'b0;
    if (p == 0 && n == 0 && s_idle_start[k]
        && (ring_busy || winner_q.size() != 0 || (k > 0 && read_owed(k - 1))))
      return 1'b0;
    if (p == s_passes[k] - 2 && n == s_len[k] - 1) begin
      if (k > 0 && !s_unheld[k] && read_owed(k - 1)) return 1'b0;
      if (s_idle_hold[k] && (ring_busy || winner_q.size() != 0)) return 1'b0;
    end

    beat = smp_mem[s_base[k] + n];
    first = (p == 0 && n == 0);
    last = (n == s_len[k] - 1);
    for (int i = 0; i < n_ovr; i++) begin
      if (ovr_k[i] == k && ovr_links[i][l] && ovr_pass[i] == p && ovr_beat[i] == n) begin
        if (ovr_first[i] >= 0) first = ovr_first[i][0];
        if (ovr_last[i] >= 0) last = ovr_last[i][0];
      end
    end
    return 1'b1;
  endfunction

  function automatic void advance(int l);
    int k = cur_k[l];
    cur_n[l]++;
    if (cur_n[l] == s_len[k]) begin
      cur_n[l] = 0;
      cur_p[l]++;
      if (cur_p[l] == s_passes[k]) begin
        cur_p[l] = 0;
        cur_k[l]++;
        cur_j[l] = 0;
      end
    end
  endfunction

  function automatic void jump(int l);
    cur_k[l] = redirect_to;
    cur_p[l] = 0;
    cur_n[l] = 0;
    cur_j[l] = 0;
    redirect_junk[l] = -1;
  endfunction

  function automatic void note_event(int kind);
    if (kind == EV_LINK && ev_link_err < 0) ev_link_err = cycle;
    if (kind == EV_FRAME && ev_frame_err < 0) ev_frame_err = cycle;
  endfunction

  // A link takes no beat of a pass before that pass's set-up, which follows the beat ahead on all
  // four links. Where the links end a pass of the carrier apart on its flags, the beat ahead of a
  // later pass is not defined, so only pass 0 is checked.
  function automatic void check_opening(int k, int l, int p);
    int latest = -1;
    if ((s_framing_odd[k] && p > 0) || s_passes[k] > PASS_MAX) return;
    for (int i = 0; i < 4; i++) begin
      if (close_t[k][i][p] < 0) begin
        void'(check_quiet(1'b0, $sformatf("link %0d took carrier %0d pass %0d before link %0d took the beat ahead",
                                          l, k, p, i)));
        return;
      end
      if (close_t[k][i][p] > latest) latest = close_t[k][i][p];
    end
    void'(check_quiet(cycle - latest >= OPEN_GAP,
                      $sformatf("link %0d took carrier %0d pass %0d %0d edges after the beat ahead",
                                l, k, p, cycle - latest)));
    if (open_gap_min < 0 || cycle - latest < open_gap_min) open_gap_min = cycle - latest;
  endfunction

  function automatic void link_accept(int l);
    int k = cur_k[l];
    int p = cur_p[l];
    int n = cur_n[l];
    bit all;
    last_progress = cycle;
    if (k >= n_sched) begin
      check(1'b0, $sformatf("link %0d took a beat after the last carrier", l));
      return;
    end

    if (redirect_junk[l] > 0) begin
      redirect_junk[l]--;
      advance(l);
      if (redirect_junk[l] == 0) jump(l);
      return;
    end

    if (cur_j[l] < s_junk[k][l]) begin
      cur_j[l]++;
      note_event(EV_FRAME);
      return;
    end

    if (p == 0 && n == 0) begin
      first_t[k][l] = cycle;
      all = 1'b1;
      for (int i = 0; i < 4; i++) if (first_t[k][i] < 0) all = 1'b0;
      if (all) begin
        s_started[k] = 1'b1;
        s_start_t[k] = cycle;
        s_epoch[k] = reset_count;
        s_ctx[k] = epoch_starts & 1;
        epoch_starts++;
        $display("[%0d] carrier %0d started (case carrier %0d, %0d passes of %0d beats)", cycle, k,
                 s_file[k], s_passes[k], s_len[k]);
      end
    end
    if ((p > 0 && n == 0) || (p == 0 && n == 1)) check_opening(k, l, p);
    if (p == 0 && n == 0) close_t[k][l][0] = cycle;
    if (n == s_len[k] - 1 && p + 1 < s_passes[k]) close_t[k][l][p + 1] = cycle;
    if (p == s_passes[k] - 2 && n == s_len[k] - 1) last_acq_t[k][l] = cycle;
    if (p == s_passes[k] - 1 && n == 0) desp_t[k][l] = cycle;
    if (p == s_passes[k] - 1 && n == s_len[k] - 1) end_t[k][l] = cycle;
    if (p == 0 && n == 1) resume_t[k][l] = cycle;
    for (int i = 0; i < n_ovr; i++)
      if (ovr_k[i] == k && ovr_links[i][l] && ovr_pass[i] == p && ovr_beat[i] == n)
        note_event(ovr_kind[i]);
    advance(l);
  endfunction

  function automatic bit late_now(int l);
    for (int i = 0; i < n_late; i++) begin
      if (late_link[i] != l || late_k[i] != cur_k[l] || late_pass[i] != cur_p[l]
          || late_beat[i] != cur_n[l] || redirect_junk[l] > 0 || cur_j[l] < s_junk[cur_k[l]][l])
        continue;
      if (late_since[i] < 0 && smp_ready[l] === 1'b1) late_since[i] = cycle;
      if (late_since[i] < 0 || cycle < late_since[i] + late_cycles[i]) begin
        s_gap[late_k[i]] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit link_offer(int l, bit steady);
    logic [39:0] beat;
    logic first, last;
    bit have = beat_at(l, beat, first, last);
    bit stall = !steady && stall_pct[l] > 0 && (rnd(l) % 100) < stall_pct[l];
    int k = cur_k[l];
    if (have && !link_hold[l] && late_now(l)) stall = 1'b1;
    if (have && !link_hold[l] && !stall) begin
      smp_valid[l] = 1'b1;
      smp_beat[l] = beat;
      smp_first[l] = first;
      smp_last[l] = last;
    end else begin
      // idle lines carry garbage and both flags, which the block must ignore
      smp_valid[l] = 1'b0;
      smp_beat[l] = ~beat;
      smp_first[l] = 1'b1;
      smp_last[l] = 1'b1;
    end
    if (k < n_sched && redirect_junk[l] <= 0 && cur_p[l] == s_passes[k] - 1 && cur_n[l] == 0
        && !smp_valid[l])
      s_gap[k] = 1'b1;
    return have && !link_hold[l];
  endfunction

  // Link 0 takes no beat after its last despread beat until that beat is released, and is ready
  // again from the edge that ends the release cycle. A beat that another link takes in that same
  // edge was taken in the cycle of the release.
  function automatic void note_release();
    if (smp_ready[0] !== 1'b1) return;
    for (int k = 0; k < n_sched; k++)
      if (end_t[k][0] >= 0 && end_t[k][0] < cycle && release_t[k] < 0) release_t[k] = cycle;
  endfunction

  // what a run says of carrier k in its messages, if anything
  function automatic string note_of(int k);
    return s_note[k] == "" ? "" : {" [", s_note[k], "]"};
  endfunction

  // result port

  function automatic void result_accept(logic [63:0] data, logic fail_bit);
    int k;
    bit sent;
    last_progress = cycle;
    while (res_next < n_sched && (s_lost[res_next] || s_dropped[res_next])) res_next++;
    if (res_next >= n_sched) begin
      check(1'b0, $sformatf("result %h fail %b arrived with no carrier owed", data, fail_bit));
      return;
    end
    k = res_next;
    res_next++;
    results++;
    res_got[k] = 1'b1;
    res_fail_got[k] = fail_bit;
    res_t[k] = cycle;
    sent = 1'b1;
    for (int l = 0; l < 4; l++) if (cur_k[l] <= k) sent = 1'b0;
    check(sent, $sformatf("result of carrier %0d comes after its despread pass was sent", k));
    if (s_check_result[k])
      check(data === s_id[k] && fail_bit === s_fail[k],
            $sformatf("carrier %0d result id %h fail %b (expected id %h fail %b)%s", k, data,
                      fail_bit, s_id[k], s_fail[k], note_of(k)));
    else
      $display("[%0d] carrier %0d result id %h fail %b (not compared)%s", cycle, k, data, fail_bit,
               note_of(k));
    if (s_check_winner[k]) winner_q.push_back(k);
  endfunction

  function automatic bit next_res_ready();
    if (res_hold) return 1'b0;
    if (res_stall_pct > 0 && (rnd(4) % 100) < res_stall_pct) return 1'b0;
    return 1'b1;
  endfunction

  // core reset seen by the links and the result port
  function automatic void core_reset_bookkeeping();
    reset_count++;
    epoch_starts = 0;
    for (int k = 0; k < n_sched; k++)
      if (s_started[k] && !res_got[k] && !s_dropped[k] && !s_lost[k]) begin
        s_lost[k] = 1'b1;
        $display("[%0d] carrier %0d cut by the core reset, no result expected", cycle, k);
      end
    ev_link_err = -1;
    ev_frame_err = -1;
    frame_unknown = 1'b0;
    ovf_model = 0;
    for (int i = 0; i < n_change; i++)
      if (change_until[i] < 0) change_until[i] = cycle;
  endfunction

  function automatic void apply_redirect();
    redirect_pending = 1'b0;
    for (int l = 0; l < 4; l++) begin
      redirect_junk[l] = pending_junk[l];
      if (pending_junk[l] == 0) jump(l);
    end
    // whether the block counts the discarded tail as a framing error is left open
    frame_unknown = 1'b1;
  endfunction

  // port rules, sampled between clock edges
  function automatic void port_checks(bit reset_now, output logic [3:0] first_ready);
    first_ready = '0;
    if ($isunknown(smp_ready) || $isunknown(res_valid))
      check(1'b0, $sformatf("X on smpN_ready (%b) or res_valid (%b)", smp_ready, res_valid));
    if (rst_n !== 1'b1) begin
      if (smp_ready !== 4'b0000)
        check(1'b0, $sformatf("smpN_ready %b while rst_n is low", smp_ready));
      if (res_valid !== 1'b0) check(1'b0, "res_valid high while rst_n is low");
    end
    if (!reset_now && rst_n === 1'b1 && res_valid_seen === 1'b1 && res_ready === 1'b0) begin
      if (res_valid !== 1'b1)
        check(1'b0, "res_valid fell without a transfer");
      else if (res_data !== res_data_seen || res_fail !== res_fail_seen)
        check(1'b0, $sformatf("res_data/res_fail changed from %h/%b to %h/%b while waiting",
                              res_data_seen, res_fail_seen, res_data, res_fail));
    end
    for (int l = 0; l < 4; l++) begin
      if (clear_watch[l] && smp_ready[l] === 1'b1) begin
        clear_watch[l] = 1'b0;
        first_ready[l] = 1'b1;
        check(cycle - release_cycle >= reset_sync + CLEAR_CYCLES,
              $sformatf("link %0d ready %0d cycles after rst_n rose (clear ends after %0d)", l,
                        cycle - release_cycle, reset_sync + CLEAR_CYCLES));
        if (exact_clear)
          check(cycle - release_cycle == reset_sync + CLEAR_CYCLES + READY_REGISTER,
                $sformatf("link %0d ready %0d cycles after rst_n rose, in the first cycle after the clear (%0d)",
                          l, cycle - release_cycle, reset_sync + CLEAR_CYCLES + READY_REGISTER));
        if (clear_watch == '0) clear_end = cycle;
      end
    end
  endfunction

  function automatic void watchdog();
    if (cycle - last_progress > IDLE_LIMIT) begin
      for (int l = 0; l < 4; l++)
        $display("link %0d at carrier %0d pass %0d beat %0d, valid %b ready %b", l, cur_k[l],
                 cur_p[l], cur_n[l], smp_valid[l], smp_ready[l]);
      fatal($sformatf("no beat, result or ring access for %0d cycles", IDLE_LIMIT));
    end
    if (cycle_limit > 0 && cycle > cycle_limit)
      fatal($sformatf("run longer than its limit of %0d cycles", cycle_limit));
  endfunction

  // everything on the core side happens here, half a cycle from the edges
  always @(negedge core_clock) begin
    bit reset_now;
    bit offered;
    logic [3:0] first_ready;
    for (int l = 0; l < 4; l++)
      if (smp_valid[l] === 1'b1 && ready_seen[l] === 1'b1) link_accept(l);
    if (res_valid_seen === 1'b1 && res_ready === 1'b1) result_accept(res_data_seen, res_fail_seen);

    reset_now = reset_event;
    if (reset_event) begin
      reset_event = 1'b0;
      core_reset_bookkeeping();
    end
    if (redirect_pending) apply_redirect();

    port_checks(reset_now, first_ready);
    note_release();
    ready_seen = smp_ready;
    res_valid_seen = res_valid;
    res_data_seen = res_data;
    res_fail_seen = res_fail;

    // no stalls from a reset release up to the first ready cycle
    for (int l = 0; l < 4; l++) begin
      offered = link_offer(l, clear_watch[l] || first_ready[l]);
      if (first_ready[l] && offered)
        check(smp_valid[l] === 1'b1,
              $sformatf("link %0d offers a beat in its first ready cycle after the clear", l));
    end
    res_ready = next_res_ready();
    watchdog();
  end

  // ring access, launched on the falling edge like a neighbour node

  task automatic ring_acquire();
    while (ring_busy) @(negedge ring_clock);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
    last_progress = cycle;
  endtask

  function automatic logic [21:0] working_image(config_t c);
    return {c.window_offset, c.soft_shift, 5'(c.sym_windows - 6'd1), 8'(c.phase_count - 9'd1)};
  endfunction

  function automatic logic [239:0] ring_image(config_t c);
    logic [239:0] v = '0;
    v[239:112] = {106'd0, working_image(c)};
    for (int s = 0; s < 4; s++) v[111 - 28 * s -: 28] = {2'b00, c.code_seed, c.doppler[s]};
    return v;
  endfunction

  task automatic ring_shift_in(logic [239:0] v, bit upd_on_last);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clock);
      ring_si = v[i];
      ring_en = 1'b1;
      if (i == RING_BITS - 1) ring_upd = upd_on_last;
    end
    @(negedge ring_clock);
    ring_en = 1'b0;
    ring_si = 1'b0;
    ring_upd = 1'b0;
  endtask

  // called on a falling edge, right after a shift
  task automatic ring_update(output int t_upd);
    ring_upd = 1'b1;
    @(posedge ring_clock);
    t_upd = cycle;
    @(negedge ring_clock);
    ring_upd = 1'b0;
  endtask

  task automatic ring_write(config_t c, string why, output int t_upd);
    $display("[%0d] ring write: %s", cycle, why);
    ring_shift_in(ring_image(c), 1'b0);
    ring_update(t_upd);
  endtask

  function automatic int core_cycles(int ring_cycles);
    return int'($ceil(ring_cycles * ring_period / core_period));
  endfunction

  // the clear after the last core reset is over, and the reload has had time to finish
  task automatic wait_reload();
    while (clear_end < 0 || cycle < clear_end + core_cycles(RELOAD_RING_CYCLES))
      @(negedge ring_clock);
  endtask

  task automatic ring_capture(output int t_cap);
    @(negedge ring_clock);
    ring_cap = 1'b1;
    @(posedge ring_clock);
    t_cap = cycle;
    @(negedge ring_clock);
    ring_cap = 1'b0;
    repeat (7) @(negedge ring_clock);
  endtask

  task automatic ring_shift_out(output logic [239:0] v);
    v = '0;
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clock);
      ring_en = 1'b1;
      ring_si = 1'b0;
      @(posedge ring_clock);
      v[i] = ring_so;
    end
    @(negedge ring_clock);
    ring_en = 1'b0;
  endtask

  // Ring reset, with a capture and an update request in the first cycle after the release. The
  // requests are sampled on the third rising edge after ring_rst_n rises, because the first two
  // are taken by the reset synchronizer.
  task automatic ring_reset_pulse(bit cap, bit upd, output int t_cap);
    @(negedge ring_clock);
    ring_rst_n = 1'b0;
    ring_reset_cycle = cycle;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ring_cap = 1'b0;
    shadow_model = RESET_CONFIG;
    upd_lost_model = 1'b0;
    repeat (3) @(negedge ring_clock);
    ring_rst_n = 1'b1;
    repeat (reset_sync) @(negedge ring_clock);
    ring_cap = cap;
    ring_upd = upd;
    @(posedge ring_clock);
    t_cap = cycle;
    @(negedge ring_clock);
    ring_cap = 1'b0;
    ring_upd = 1'b0;
    repeat (7) @(negedge ring_clock);
  endtask

  // status decoding

  function automatic logic [127:0] st_top(logic [239:0] v);
    return v[239:112];
  endfunction

  function automatic logic [27:0] st_slice(logic [239:0] v, int s);
    return v[111 - 28 * s -: 28];
  endfunction

  // 0 or 1 when the sticky flag is known at the capture, -1 while it may be changing
  function automatic int sticky_expect(int ev, int t_cap);
    if (ev < 0) return 0;
    if (ev < t_cap - 60) return 1;
    if (ev > t_cap + 60) return 0;
    return -1;
  endfunction

  // 0 untouched since the reset, 1 written, -1 not known
  function automatic int bank_expect(int b, int t_cap, int epoch);
    bit early = 1'b0;
    bit written = 1'b0;
    for (int k = 0; k < n_sched; k++) begin
      if (s_epoch[k] != epoch || !s_started[k]) continue;
      if (s_start_t[k] < t_cap + 40) early = 1'b1;
      if (s_start_t[k] < t_cap - 600 && int'(s_cfg[k].phase_count) > b) written = 1'b1;
    end
    for (int k = 0; k < n_sched; k++)
      for (int l = 0; l < 4; l++)
        if (!s_started[k] && first_t[k][l] >= 0 && first_t[k][l] < t_cap + 40) early = 1'b1;
    if (written) return 1;
    if (!early) return 0;
    return -1;
  endfunction

  // working configuration

  function automatic bit carrier_ended(int k);
    for (int l = 0; l < 4; l++) if (end_t[k][l] < 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_change(int earliest, int latest, int after, config_t c);
    if (n_change >= CHANGE_MAX) fatal("too many configuration changes");
    change_from[n_change] = earliest;
    change_until[n_change] = latest;
    change_after[n_change] = after;
    change_cfg[n_change] = c;
    n_change++;
  endfunction

  // An accepted update. The core takes it at once when idle, else when the running carrier's
  // despread pass ends.
  function automatic void note_update(config_t c, int t_upd);
    int run = -1;
    shadow_model = c;
    last_issued = c;
    for (int k = 0; k < n_sched; k++)
      if (s_started[k] && !s_lost[k] && !carrier_ended(k)) run = k;
    if (run < 0) add_change(t_upd, t_upd + TAKE_CYCLES, -1, c);
    else add_change(t_upd, -1, run, c);
  endfunction

  // the configuration that the core runs on at cycle t, 0 when it may be changing then
  function automatic bit working_at(int t, output config_t c);
    int latest;
    int k;
    c = RESET_CONFIG;
    for (int i = 0; i < n_change; i++) begin
      latest = change_until[i];
      k = change_after[i];
      if (latest < 0) begin
        if (!carrier_ended(k)) return 1'b1;
        latest = max_of(end_t[k]);
        if (latest < change_from[i]) latest = change_from[i];
        latest += TAKE_CYCLES;
      end
      if (change_from[i] > t + 16) return 1'b1;
      if (latest >= t - 16) return 1'b0;
      c = change_cfg[i];
    end
    return 1'b1;
  endfunction

  // Applies since the last core reset at cycle t, -1 while one may be in progress. Every change
  // of the working configuration is one apply, the reload after a core reset among them.
  function automatic int applies_at(int t);
    int latest;
    int k;
    int count = 0;
    for (int i = 0; i < n_change; i++) begin
      latest = change_until[i];
      k = change_after[i];
      if (latest < 0) begin
        if (!carrier_ended(k)) return count;
        latest = max_of(end_t[k]);
        if (latest < change_from[i]) latest = change_from[i];
        latest += TAKE_CYCLES;
      end
      if (change_from[i] > t + 16) return count;
      if (latest >= t - 16) return -1;
      if (change_from[i] >= reset_cycle) count++;
    end
    return count;
  endfunction

  // switch_cycles

  function automatic bit switch_taken(int k);
    for (int l = 0; l < 4; l++) if (desp_t[k][l] < 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int switch_field(int k);
    int sw = switch_of(k);
    return sw > SWITCH_FULL ? SWITCH_FULL : sw;
  endfunction

  // The field at a capture in cycle t_cap: the count of the last carrier whose first despread
  // beat the last link had taken, or 0 after a core reset. from gives that carrier, -1 after a
  // reset. Returns -1 when either came too close to the capture, or when the links disagreed on
  // that carrier's framing.
  function automatic int switch_expect(int t_cap, output int from);
    int latest = -1;
    int value = 0;
    int t;
    from = -1;
    foreach (reset_at[i]) begin
      t = reset_at[i];
      if (t >= t_cap - COPY_BEFORE && t <= t_cap + COPY_AFTER) return -1;
      if (t < t_cap && t > latest) begin
        latest = t;
        value = 0;
        from = -1;
      end
    end
    for (int k = 0; k < n_sched; k++) begin
      if (!switch_taken(k)) continue;
      t = max_of(desp_t[k]);
      if (t >= t_cap - COPY_BEFORE && t <= t_cap + COPY_AFTER) return -1;
      if (t < t_cap && t > latest) begin
        latest = t;
        value = switch_field(k);
        from = k;
      end
    end
    if (from >= 0 && s_framing_odd[from]) return -1;
    return value;
  endfunction

  function automatic void check_switch(logic [239:0] v, int t_cap, string tag);
    int from;
    int e = switch_expect(t_cap, from);
    int got = int'(st_top(v)[40:33]);
    if (e < 0) return;
    if (from < 0) begin
      check(got == 0, $sformatf("%s: switch_cycles %0d, 0 after the core reset", tag, got));
      return;
    end
    check(got == e, $sformatf("%s: switch_cycles %0d, carrier %0d took %0d edges at the links",
                              tag, got, from, switch_of(from)));
    switch_seen[from] = 1'b1;
  endfunction

  function automatic void check_status(logic [239:0] v, int t_cap, int epoch, string tag);
    logic [127:0] top = st_top(v);
    int bad = 0;
    int e;
    config_t work;
    string got;
    last_status = v;

    if (!check_quiet(top[58] == 1'b0, $sformatf("%s: xbar_conflict set", tag))) bad++;
    if (!check_quiet(top[60] == upd_lost_model,
                     $sformatf("%s: upd_lost %b, expected %b", tag, top[60], upd_lost_model)))
      bad++;
    for (int s = 0; s < 4; s++) begin
      logic [27:0] node = st_slice(v, s);
      logic [27:0] want = {2'(s), shadow_model.code_seed, shadow_model.doppler[s]};
      if (!check_quiet(node == want,
                       $sformatf("%s: slice %0d node %h, expected id %0d seed %h step %h", tag, s,
                                 node, s, shadow_model.code_seed, shadow_model.doppler[s])))
        bad++;
    end

    if (epoch == reset_count) begin
      e = sticky_expect(ev_link_err, t_cap);
      if (e >= 0 && !check_quiet(top[56] == e[0],
                                 $sformatf("%s: link_err %b, expected %0d", tag, top[56], e)))
        bad++;
      e = frame_unknown ? -1 : sticky_expect(ev_frame_err, t_cap);
      if (e >= 0 && !check_quiet(top[57] == e[0],
                                 $sformatf("%s: frame_err %b, expected %0d", tag, top[57], e)))
        bad++;
      if (ovf_model >= 0 && !check_quiet(top[59] == ovf_model[0],
                                         $sformatf("%s: res_overflow %b, expected %0d", tag,
                                                   top[59], ovf_model)))
        bad++;
      for (int b = 0; b < 8; b++) begin
        int lo = int'(top[64 + 8 * b +: 4]);
        int hi = int'(top[68 + 8 * b +: 4]);
        e = bank_expect(b, t_cap, epoch);
        if (e == 0 && !check_quiet(lo == 15 && hi == 0,
                                   $sformatf("%s: bank %0d latency min %0d max %0d before any write",
                                             tag, b, lo, hi)))
          bad++;
        if (e == 1 && !check_quiet(lo == UPDATE_LATENCY && hi == UPDATE_LATENCY,
                                   $sformatf("%s: bank %0d latency min %0d max %0d, expected %0d",
                                             tag, b, lo, hi, UPDATE_LATENCY)))
          bad++;
      end
      e = applies_at(t_cap);
      if (e >= 0 && !check_quiet(top[63:62] == 2'(e),
                                 $sformatf("%s: apply_count %0d, expected %0d", tag, top[63:62],
                                           e % 4)))
        bad++;
      if (working_at(t_cap, work)
          && !check_quiet(top[21:0] == working_image(work),
                          $sformatf("%s: working configuration %h, expected %h", tag, top[21:0],
                                    working_image(work))))
        bad++;
    end

    check_switch(v, t_cap, tag);

    got = $sformatf("winner_h %0d ctx %0d switch %0d count %0d last_fail %0d link_err %0d frame_err %0d overflow %0d upd_lost %0d upd_busy %0d",
                    top[31:22], top[32], top[40:33], top[54:41], top[55], top[56], top[57],
                    top[59], top[60], top[61]);
    if (bad == 0) $display("[%0d] ok: %s: status as expected (%s)", cycle, tag, got);
    else $display("[%0d] %s: status %s", cycle, tag, got);
  endfunction

  task automatic status_read(string tag, output logic [239:0] v);
    int t_cap;
    int epoch;
    ring_acquire();
    ring_capture(t_cap);
    epoch = reset_count;
    ring_shift_out(v);
    ring_release();
    check_status(v, t_cap, epoch, tag);
  endtask

  // background threads

  // writes each carrier's configuration once the carrier ahead of it has started
  task automatic config_thread();
    int t_upd;
    for (int k = 1; k < n_sched; k++) begin
      while (!s_started[k - 1]) @(posedge core_clock);
      repeat (4) @(negedge ring_clock);
      if (s_custom_cfg[k]) continue;
      if (s_cfg[k] != last_issued) begin
        ring_acquire();
        ring_write(s_cfg[k], $sformatf("configuration of carrier %0d", k), t_upd);
        note_update(s_cfg[k], t_upd);
        ring_release();
        repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);
      end
      cfg_done[k] = 1'b1;
    end
  endtask

  // reads the status after each result for the winner of that carrier
  task automatic winner_thread();
    int k;
    int t_cap;
    int epoch;
    int count;
    logic [239:0] v;
    logic [127:0] top;
    forever begin
      while (winner_q.size() == 0) @(posedge core_clock);
      k = winner_q[0];
      ring_acquire();
      ring_capture(t_cap);
      epoch = reset_count;
      winner_done[k] = 1'b1;
      ring_shift_out(v);
      ring_release();
      void'(winner_q.pop_front());
      check_status(v, t_cap, epoch, $sformatf("after result %0d", k));
      top = st_top(v);
      count = 0;
      for (int j = 0; j <= k; j++) if (s_epoch[j] == s_epoch[k] && !s_lost[j]) count++;
      check(top[31:22] == 10'(s_winner[k]) && top[32] == s_ctx[k][0],
            $sformatf("carrier %0d winner_h %0d ctx %0d (expected %0d ctx %0d)%s", k, top[31:22],
                      top[32], s_winner[k], s_ctx[k], note_of(k)));
      check(top[54:41] == 14'(count) && top[55] == res_fail_got[k],
            $sformatf("carrier %0d carrier_count %0d last_fail %b (expected %0d and %b)", k,
                      top[54:41], top[55], count, res_fail_got[k]));
    end
  endtask

  // reads the status once each carrier without a winner read has taken its first despread beat
  task automatic switch_thread();
    int t_cap;
    int epoch;
    logic [239:0] v;
    for (int k = 0; k < n_sched; k++) begin
      if (!s_switch_read[k]) continue;
      while (!switch_taken(k) && !s_lost[k]) @(posedge core_clock);
      if (s_lost[k]) begin
        switch_read_done[k] = 1'b1;
        continue;
      end
      repeat (2) @(negedge ring_clock);
      ring_acquire();
      ring_capture(t_cap);
      epoch = reset_count;
      switch_read_done[k] = 1'b1;
      ring_shift_out(v);
      ring_release();
      check_status(v, t_cap, epoch, $sformatf("switch of carrier %0d", k));
    end
  endtask

  // measurements

  function automatic int max_of(int t [4]);
    int m = t[0];
    for (int l = 1; l < 4; l++) if (t[l] > m) m = t[l];
    return m;
  endfunction

  function automatic int min_of(int t [4]);
    int m = t[0];
    for (int l = 1; l < 4; l++) if (t[l] < m) m = t[l];
    return m;
  endfunction

  function automatic int switch_of(int k);
    int a = -1;
    int d = -1;
    bit done = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (last_acq_t[k][l] < 0 || desp_t[k][l] < 0) done = 1'b0;
      if (last_acq_t[k][l] > a) a = last_acq_t[k][l];
      if (desp_t[k][l] > d) d = desp_t[k][l];
    end
    return done ? d - a : -1;
  endfunction

  // The despread pass waits until the decoders have returned the previous carrier's result. This
  // gives the cycles from the last acquisition beat until that result was taken at the port, 0
  // when there is no such wait, and -1 when the result was dropped.
  function automatic int decoder_wait(int k);
    int j = -1;
    int wait_cycles;
    for (int i = 0; i < k; i++)
      if (s_started[i] && !s_lost[i] && s_epoch[i] == s_epoch[k]) j = i;
    if (j < 0) return 0;
    if (!res_got[j]) return -1;
    wait_cycles = res_t[j] - max_of(last_acq_t[k]);
    return wait_cycles > 0 ? wait_cycles : 0;
  endfunction

  // A carrier of one acquisition pass of one beat that comes first after a core reset. The
  // links take that beat before the carrier starts, so the count holds the reload.
  function automatic bit reload_in_switch(int k);
    if (s_passes[k] != 2 || s_len[k] != 1 || s_epoch[k] <= 0) return 1'b0;
    for (int j = 0; j < k; j++) if (s_started[j] && s_epoch[j] == s_epoch[k]) return 1'b0;
    return 1'b1;
  endfunction

  // run control

  // asserted just after a rising edge, so the negedge sampling stays exact
  task automatic core_reset_assert(string why);
    @(posedge core_clock);
    #(core_period * 0.1);
    rst_n = 1'b0;
    reset_cycle = cycle;
    reset_at.push_back(cycle);
    reset_event = 1'b1;
    $display("[%0d] core reset asserted: %s", cycle, why);
  endtask

  task automatic core_reset_release(int low_cycles);
    repeat (low_cycles) @(posedge core_clock);
    #(core_period * 0.1);
    core_reset_end();
  endtask

  // In test mode the core sees rst_n directly, so a pulse between two edges resets it with no
  // edge while it is low.
  task automatic core_reset_pulse(string why);
    core_reset_assert(why);
    #(core_period * 0.2);
    core_reset_end();
  endtask

  function automatic void core_reset_end();
    rst_n = 1'b1;
    release_cycle = cycle;
    clear_end = -1;
    clear_watch = 4'hF;
    add_change(reset_cycle,
               release_cycle + reset_sync + CLEAR_CYCLES + core_cycles(RELOAD_RING_CYCLES), -1,
               shadow_model);
    $display("[%0d] core reset released", cycle);
  endfunction

  function automatic bit link_past(int l, int k, int p, int n);
    if (cur_k[l] != k) return cur_k[l] > k;
    if (cur_p[l] != p) return cur_p[l] > p;
    return cur_n[l] >= n;
  endfunction

  function automatic bit all_links_past(int k, int p, int n);
    for (int l = 0; l < 4; l++) if (!link_past(l, k, p, n)) return 1'b0;
    return 1'b1;
  endfunction

  // carriers 0 to count - 1 sent, their results taken and their reads done
  function automatic bit carriers_done(int count);
    int next = res_next;
    while (next < count && (s_lost[next] || s_dropped[next])) next++;
    for (int l = 0; l < 4; l++) if (cur_k[l] < count) return 1'b0;
    for (int k = 0; k < count; k++) if (s_switch_read[k] && !switch_read_done[k]) return 1'b0;
    return next >= count && winner_q.size() == 0;
  endfunction

  function automatic bit run_finished();
    return carriers_done(n_sched);
  endfunction

  // Both resets have been low since time 0. The first carrier's settings are written once the
  // clear and the reload are over.
  task automatic startup();
    logic [239:0] v;
    int t_upd;
    repeat (3) @(negedge ring_clock);
    ring_rst_n = 1'b1;
    repeat (reset_sync) @(negedge ring_clock);
    core_reset_release(1);

    wait_reload();
    ring_acquire();
    ring_write(s_cfg[0], "configuration of carrier 0", t_upd);
    note_update(s_cfg[0], t_upd);
    ring_release();

    // An idle core takes the update at once. The status read runs beside the first carrier.
    repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);
    cfg_done[0] = 1'b1;
    status_read("after the first reset", v);
    check(st_top(v)[61] == 1'b0 && st_top(v)[54:41] == 0,
          $sformatf("upd_busy %b %0d ring cycles after an update to the idle core, carrier_count %0d",
                    st_top(v)[61], RELOAD_RING_CYCLES, st_top(v)[54:41]));
  endtask

  // Status after the clear that follows a core reset, with the ring already held. The core
  // answers no capture before its clear is done.
  // A carrier offered from the first ready cycle after the clear may have reached its switch
  // by the capture, and then carrier_count is not compared.
  task automatic clear_read(string tag);
    logic [239:0] v;
    int t_cap;
    int epoch;
    int running = -1;
    wait_reload();
    ring_capture(t_cap);
    epoch = reset_count;
    ring_shift_out(v);
    ring_release();
    check_status(v, t_cap, epoch, tag);
    for (int k = n_sched - 1; k >= 0; k--)
      if (s_started[k] && s_epoch[k] == epoch && min_of(last_acq_t[k]) >= 0
          && max_of(last_acq_t[k]) < t_cap + COPY_AFTER)
        running = k;
    if (running < 0)
      check(st_top(v)[54:41] == 0 && st_top(v)[59:58] == 2'b00 && st_top(v)[56] == 1'b0,
            $sformatf("%s: carrier_count, res_overflow, xbar_conflict and link_err clear", tag));
    else
      check(st_top(v)[59:58] == 2'b00 && st_top(v)[56] == 1'b0,
            $sformatf("%s: res_overflow, xbar_conflict and link_err clear (carrier %0d in its switch, carrier_count %0d not compared)",
                      tag, running, st_top(v)[54:41]));
    check(st_top(v)[61] == 1'b0,
          $sformatf("%s: reload answered %0d ring cycles after the clear (upd_busy low)", tag,
                    RELOAD_RING_CYCLES));
  endtask

  // test actions

  task automatic run_stalls();
    logic [239:0] v;
    bit seen = 1'b0;

    // two results in the buffer, nothing dropped yet
    while (!all_links_past(2, 0, 0)) @(posedge core_clock);
    for (int i = 0; i < 40 && !seen; i++) begin
      status_read($sformatf("poll %0d for two completed carriers", i), v);
      seen = st_top(v)[54:41] == 2;
    end
    check(seen && st_top(v)[59] == 1'b0, "two results wait with res_ready low, none dropped");
    check(res_valid === 1'b1 && res_data === s_id[0] && res_fail === s_fail[0],
          "the first result waits at the port");
    s_start_hold[2] = 1'b0;

    // the third finds the buffer full
    while (!all_links_past(3, 0, 0)) @(posedge core_clock);
    ovf_model = -1;
    seen = 1'b0;
    for (int i = 0; i < 40 && !seen; i++) begin
      status_read($sformatf("poll %0d for the dropped result", i), v);
      seen = st_top(v)[59];
    end
    check(seen && st_top(v)[54:41] == 3,
          "res_overflow set once the third result found the buffer full");
    check(res_valid === 1'b1 && res_data === s_id[0] && res_fail === s_fail[0],
          "the first result still waits at the port");
    s_dropped[2] = 1'b1;
    ovf_model = 1;
    $display("[%0d] result of carrier 2 dropped, res_ready released", cycle);
    res_hold = 1'b0;
    res_stall_pct = 30;
    s_start_hold[3] = 1'b0;
  endtask

  // A core reset ahead of held carrier k, once the winner of the carrier before it is read and
  // k's update is written
  task automatic flags_reset(int k, string why);
    while (!(winner_done[k - 1] && cfg_done[k])) @(posedge core_clock);
    ring_acquire();
    core_reset_assert(why);
    s_start_hold[k] = 1'b0;
    core_reset_release(4);
    clear_read("after the clear that follows the core reset");
    check(st_top(last_status)[57] == 1'b0, "frame_err cleared by the core reset");
  endtask

  // The sticky flags after the carrier whose despread pass the links end apart, read once the
  // next carrier has started
  task automatic release_flags_read(int k, string tag, bit frame);
    logic [239:0] v;
    while (!s_started[k + 1]) @(posedge core_clock);
    repeat (STICKY_SETTLE) @(posedge core_clock);
    status_read(tag, v);
    check(st_top(v)[56] == 1'b1 && st_top(v)[57] == frame,
          $sformatf("%s: link_err %b and frame_err %b, expected 1 and %b", tag, st_top(v)[56],
                    st_top(v)[57], frame));
  endtask

  // Where carrier k's next first beat lay when link 0's last despread beat was released. Links 1
  // to 3 offer it right behind their own last beat, which lacks the last flag, so each must have
  // taken it before the release, into its skid tail. The late link takes it in the release cycle.
  task automatic release_order_check(int k, int late_link);
    int next = k + 1;
    while (!s_started[next]) @(posedge core_clock);
    for (int l = 1; l < 4; l++) begin
      if (l == late_link)
        check(release_t[k] >= 0 && first_t[next][l] == release_t[k],
              $sformatf("link %0d took carrier %0d's first beat in edge %0d, which ends the release of carrier %0d's last beat (%0d)",
                        l, next, first_t[next][l], k, release_t[k]));
      else
        check(release_t[k] >= 0 && first_t[next][l] >= 0 && first_t[next][l] < release_t[k],
              $sformatf("link %0d held carrier %0d's first beat behind carrier %0d's last beat at its release (taken in edge %0d, released in edge %0d)",
                        l, next, k, first_t[next][l], release_t[k]));
    end
  endtask

  task automatic run_flags();
    int second = release_first + RELEASE_SECOND;
    int third = release_first + RELEASE_THIRD;
    int t_upd;

    flags_reset(2, "between carriers 1 and 2, to clear the sticky flags");

    // The first link_release carrier's update goes to the idle core after the last winner read.
    // Written while the carriers ahead run, it would delay their winner reads and so their beats.
    while (!winner_done[release_first - 1]) @(posedge core_clock);
    ring_acquire();
    ring_write(s_cfg[release_first], $sformatf("configuration of carrier %0d", release_first), t_upd);
    note_update(s_cfg[release_first], t_upd);
    ring_release();
    repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);
    cfg_done[release_first] = 1'b1;

    // three link_release groups, each after a core reset
    flags_reset(release_first, "ahead of the link_release carriers, to clear the sticky flags");
    release_flags_read(release_first + 1,
                       $sformatf("first link_release group, after carrier %0d", release_first + 1),
                       1'b1);
    flags_reset(second, "between the first two link_release groups, to clear the sticky flags");
    release_flags_read(second + 1,
                       $sformatf("second link_release group, after carrier %0d", second + 1), 1'b1);
    flags_reset(third, "between the last two link_release groups, to clear the sticky flags");
    release_flags_read(third + 1,
                       $sformatf("third link_release group, after carrier %0d", third + 1), 1'b0);
    release_order_check(third + 1, -1);
    release_order_check(third + 2, RELEASE_LATE_LINK);
  endtask

  task automatic run_core_reset();
    int k;
    int t_upd;
    int side;
    int ahead = 0;
    int between = 0;
    int after = 0;
    exact_clear = 1'b1;

    // Mid-pass, with the links apart and their skids at different fill. The next carrier's
    // update goes in before the reset, so the links can offer that carrier from the first
    // ready cycle after the clear. Carriers 0 and 2 are the flood, which leaves a large sum at
    // every hypothesis of its context. Carriers 1 and 4 run in those contexts after the two
    // resets, and a bank address that the clear missed would take their winner.
    k = 0;
    while (!(cfg_done[k + 1] && cur_k[0] == k && cur_p[0] < s_passes[k] - 1
             && cur_n[0] >= s_len[k] / 4 && cur_n[0] <= 3 * s_len[k] / 4))
      @(posedge core_clock);
    ring_acquire();
    link_hold[0] = 1'b1;
    repeat (12) @(posedge core_clock);
    $display("[%0d] links at beats %0d %0d %0d %0d of pass %0d", cycle, cur_n[0], cur_n[1],
             cur_n[2], cur_n[3], cur_p[0]);
    core_reset_assert("mid-pass in carrier 0");
    pending_junk = '{0, 1, 3, 6};
    redirect_to = 1;
    redirect_pending = 1'b1;
    for (int l = 0; l < 4; l++) stall_pct[l] = 0;
    link_hold[0] = 1'b0;
    core_reset_release(5);
    clear_read("after the clear that follows core reset 1");

    // After the last acquisition beat, while its window's dumps travel to the banks and the
    // drain runs. That beat waits for an idle ring, so the status can be read after the clear,
    // before the next carrier's switch.
    k = 2;
    while (!(all_links_past(k, s_passes[k] - 1, 0) && cfg_done[k + 1])) @(posedge core_clock);
    ring_acquire();
    repeat (DUMP_DELAY) @(posedge core_clock);
    $display("[%0d] links at pass %0d beat %0d", cycle, cur_p[0], cur_n[0]);
    core_reset_assert("during the context switch of carrier 2");
    check(max_of(desp_t[k]) < 0,
          $sformatf("core reset %0d edges into the switch, no first despread beat taken",
                    cycle - max_of(last_acq_t[k])));
    pending_junk = '{2, 0, 1, 3};
    redirect_to = 3;
    redirect_pending = 1'b1;
    core_reset_release(3);
    clear_read("after the core reset in the switch of carrier 2");
    check(st_top(last_status)[40:33] == 0 && !switch_taken(k + 1),
          $sformatf("switch_cycles %0d after the core reset in the switch, before carrier %0d's",
                    st_top(last_status)[40:33], k + 1));

    // A core reset with no carrier, and the shift registers holding the shadows' own image. The
    // core answers no update before its clear is done, so the second of two update requests
    // inside the clear finds upd_busy high and is lost, whether or not the first was taken.
    // The last carrier is a single acquisition pass of one beat, offered from the first ready
    // cycle after the clear. The links take that beat before the carrier starts, so its
    // switch_cycles holds the reload as well.
    k = 5;
    while (!carriers_done(k)) @(posedge core_clock);
    ring_acquire();
    ring_shift_in(ring_image(shadow_model), 1'b0);
    core_reset_assert("idle, for update requests inside the clear");
    s_start_hold[k] = 1'b0;
    core_reset_release(4);
    repeat (12) @(negedge ring_clock);
    ring_update(t_upd);
    $display("[%0d] ring_upd inside the clear", t_upd);
    repeat (20) @(negedge ring_clock);
    ring_update(t_upd);
    $display("[%0d] ring_upd inside the clear", t_upd);
    check(clear_watch == 4'hF && t_upd < release_cycle + reset_sync + CLEAR_CYCLES,
          "both update requests fall inside the clear");
    upd_lost_model = 1'b1;
    clear_read("after update requests inside the clear");

    // Captures pending at a core reset, each with the core idle after a carrier
    for (int n = 1; n <= CAP_SWEEP_EDGES; n++) begin
      k = 4 + n;
      while (!carriers_done(k + 1)) @(posedge core_clock);
      ring_acquire();
      capture_across_reset(k, n, side);
      if (side > 0) after++;
      else if (side < 0 && n < CAP_ACK_EDGE) ahead++;
      else if (side < 0) between++;
    end
    check(ahead > 0 && between > 0 && after > 0,
          $sformatf("capture sweep: %0d resets ahead of the acknowledge, %0d between it and the next ring edge, %0d after that edge",
                    ahead, between, after));
  endtask

  // status fields of the core domain, all but upd_lost and upd_busy
  function automatic logic [125:0] core_fields(logic [239:0] v);
    logic [127:0] top = st_top(v);
    return {top[127:62], top[59:0]};
  endfunction

  // The status that a core reset leaves with no carrier since. The reload may be applied before
  // or after the copy, so the apply count and the working configuration go together.
  function automatic bit status_cleared(logic [239:0] v);
    logic [127:0] top = st_top(v);
    bit before_reload = top[63:62] == 2'd0 && top[21:0] == working_image(RESET_CONFIG);
    bit after_reload = top[63:62] == 2'd1 && top[21:0] == working_image(shadow_model);
    if (top[40:33] != 0 || top[54:41] != 0 || top[59:56] != 0) return 1'b0;
    for (int b = 0; b < 8; b++) if (top[64 + 8 * b +: 8] != 8'h0F) return 1'b0;
    return before_reload || after_reload;
  endfunction

  function automatic string status_fields(logic [239:0] v);
    logic [127:0] top = st_top(v);
    return $sformatf("switch_cycles %0d carrier_count %0d apply_count %0d configuration %h bank 0 latency %0d/%0d",
                     top[40:33], top[54:41], top[63:62], top[21:0], top[67:64], top[71:68]);
  endfunction

  // One capture pending at a core reset, with the core idle on the status of carrier k. The
  // reset falls just after core edge core_edge from the ring edge that takes ring_cap, and the
  // next ring edge samples the acknowledge. A reset after that edge must leave the status from
  // before it. A reset before that edge, ahead of the acknowledge or after it, must give the
  // cleared status. The reset drops the acknowledge at once, so the outcome of a reset near the
  // edge turns on the delays of the reset and of the acknowledge into the ring, which the bench
  // does not see. Within one core period of the edge either whole status is accepted. side is 1
  // for a reset after that window, -1 for one before it and 0 inside it.
  task automatic capture_across_reset(int k, int core_edge, output int side);
    logic [239:0] earlier;
    logic [239:0] v;
    int t_cap;
    int epoch;
    realtime t_ring;
    realtime t_next;
    realtime t_reset;
    realtime from_next;
    bit kept;
    bit cleared;
    string ack;
    string position;
    string expected;
    string seen;
    string tag;

    earlier = last_status;

    check(winner_done[k] && st_top(earlier)[40:33] != 0 && st_top(earlier)[54:41] != 0,
          $sformatf("status of carrier %0d ahead of the capture sweep trial: %s", k,
                    status_fields(earlier)));

    if (core_edge < CAP_ACK_EDGE) ack = "ahead of the acknowledge";
    else if (core_edge == CAP_ACK_EDGE) ack = "just after the acknowledge edge";
    else ack = "after the acknowledge";

    @(negedge ring_clock);
    ring_cap = 1'b1;
    @(posedge ring_clock);
    t_cap = cycle;
    t_ring = $realtime;
    epoch = reset_count;
    fork
      begin
        @(negedge ring_clock);
        ring_cap = 1'b0;
        @(posedge ring_clock);
        t_next = $realtime;
      end
    join_none
    repeat (core_edge - 1) @(posedge core_clock);
    core_reset_assert($sformatf("capture sweep, core edge %0d after ring_cap taken in cycle %0d, %s",
                                core_edge, t_cap, ack));
    t_reset = $realtime;
    if (reset_cycle != t_cap + core_edge)
      fatal($sformatf("core reset in cycle %0d, planned for %0d", reset_cycle, t_cap + core_edge));
    core_reset_release(3);

    // The ring holds the capture by the end of the reload, so the next carrier may start.
    wait_reload();
    s_start_hold[k + 1] = 1'b0;
    ring_shift_out(v);
    ring_release();

    from_next = t_reset - t_next;
    if (from_next > core_period) side = 1;
    else if (from_next < -core_period) side = -1;
    else side = 0;

    position = from_next < 0 ? $sformatf("%.2f ns before", -from_next)
                             : $sformatf("%.2f ns after", from_next);
    tag = $sformatf("capture sweep, core reset after core edge %0d, %s, %s the next ring edge",
                    core_edge, ack, position);
    check_status(v, t_cap, epoch, tag);

    kept = core_fields(v) == core_fields(earlier);
    cleared = status_cleared(v);
    if (side > 0) expected = "the status from before the reset";
    else if (side < 0) expected = "the cleared status";
    else expected = "either status";
    if (kept) seen = "the status from before the reset";
    else if (cleared) seen = "the cleared status";
    else seen = "neither status";
    check(side > 0 ? kept : side < 0 ? cleared : kept || cleared,
          $sformatf("%s: expected %s, seen %s (%s; before the reset %s)", tag, expected, seen,
                    status_fields(v), status_fields(earlier)));
  endtask

  task automatic run_ring_reset();
    logic [239:0] v;
    int t_cap;
    int epoch;

    // carrier 0 in its context switch, no update pending
    while (!all_links_past(0, s_passes[0] - 1, 0)) @(posedge core_clock);
    ring_acquire();
    $display("[%0d] ring reset with ring_cap in the first cycle after the release", cycle);
    ring_reset_pulse(1'b1, 1'b0, t_cap);
    epoch = reset_count;
    ring_shift_out(v);
    ring_release();
    check_status(v, t_cap, epoch, "capture right after ring reset 1");
    check(st_top(v)[61:60] == 2'b00 && st_top(v)[21:0] == working_image(s_cfg[0]),
          "core keeps the configuration of carrier 0 through the ring reset, upd_busy clear");
    check(switch_taken(0) && ring_reset_cycle > max_of(last_acq_t[0])
          && ring_reset_cycle < max_of(desp_t[0]),
          $sformatf("ring reset %0d edges into the switch of carrier 0, %0d before its end",
                    ring_reset_cycle - max_of(last_acq_t[0]), max_of(desp_t[0]) - ring_reset_cycle));

    repeat (10) @(negedge ring_clock);
    ring_acquire();
    $display("[%0d] ring reset with ring_upd and ring_cap in the first cycle after the release",
             cycle);
    ring_reset_pulse(1'b1, 1'b1, t_cap);
    note_update(RESET_CONFIG, t_cap);
    epoch = reset_count;
    ring_shift_out(v);
    check_status(v, t_cap, epoch, "capture right after ring reset 2");
    check(st_top(v)[61] == 1'b1, "update in the first cycle after the ring reset taken (upd_busy)");
    cfg_done[1] = 1'b1;

    // The ring stays held, so the next carrier's update cannot make upd_busy high again
    // before this read. Carrier 1 is still in its acquisition passes at the capture.
    while (!s_started[1]) @(posedge core_clock);
    repeat (30) @(negedge ring_clock);
    ring_capture(t_cap);
    epoch = reset_count;
    ring_shift_out(v);
    ring_release();
    check_status(v, t_cap, epoch, "carrier 1 on the reset settings");
    check(st_top(v)[61] == 1'b0 && st_top(v)[21:0] == working_image(RESET_CONFIG),
          "carrier 1 runs on the ring's reset settings, handshake done");

    // A core reset while the ring is held in reset. The core waits for no reload and sends no
    // ctl_load, so the last carrier runs on the reset settings of the core and the slices,
    // which must not keep anything of carrier 2. The winner read follows the ring's release.
    if (s_cfg[3] != RESET_CONFIG)
      fatal("carrier 3 of the ring_reset run is not on the reset settings");
    while (!winner_done[2]) @(posedge core_clock);
    ring_acquire();
    @(negedge ring_clock);
    ring_rst_n = 1'b0;
    shadow_model = RESET_CONFIG;
    upd_lost_model = 1'b0;
    repeat (4) @(negedge ring_clock);
    core_reset_assert("with the ring held in reset");
    core_reset_release(4);
    while (clear_end < 0) @(posedge core_clock);
    cfg_done[3] = 1'b1;
    s_start_hold[3] = 1'b0;
    while (!res_got[3]) @(posedge core_clock);
    @(negedge ring_clock);
    ring_rst_n = 1'b1;
    repeat (reset_sync + RELOAD_RING_CYCLES) @(negedge ring_clock);
    ring_release();

    ring_reset_sweep();
    ring_reset_between_edges();
  endtask

  // The ring reset is asserted asynchronously, so every node takes its reset value without a
  // ring_clk edge. Slice 3's bit 0 is set to 1 on ring_so first, and the reset comes 5 ns after a
  // falling edge. ring_so must show the reset value 0 another 5 ns later, 10 ns ahead of the next
  // rising edge.
  task automatic ring_reset_between_edges();
    config_t odd = RESET_CONFIG;
    odd.doppler[3] = 16'h0001;
    ring_acquire();
    ring_shift_in(ring_image(odd), 1'b0);
    @(negedge ring_clock);
    #5ns;
    check(ring_so === 1'b1, "slice 3's bit 0 at 1 on ring_so ahead of the ring reset");
    ring_rst_n = 1'b0;
    ring_reset_cycle = cycle;
    shadow_model = RESET_CONFIG;
    upd_lost_model = 1'b0;
    #5ns;
    check(ring_so === 1'b0,
          $sformatf("ring_so %b 5 ns into a ring reset asserted between ring_clk edges, 0 expected",
                    ring_so));
    repeat (RING_RESET_HOLD) @(negedge ring_clock);
    ring_rst_n = 1'b1;
    repeat (reset_sync + RELOAD_RING_CYCLES) @(negedge ring_clock);
    ring_release();
  endtask

  // ring reset sweep

  function automatic config_t case_config(int c);
    config_t v;
    v.phase_count = 9'(word(c, 1));
    v.sym_windows = 6'(word(c, 2));
    v.soft_shift = 4'(word(c, 3));
    v.window_offset = 5'(word(c, 4));
    v.code_seed = 10'(word(c, 5));
    for (int s = 0; s < 4; s++) v.doppler[s] = 16'(word(c, 6 + s));
    return v;
  endfunction

  // Status capture whose shift-out loads the next image at the same time
  task automatic ring_exchange(logic [239:0] image, output logic [239:0] v, output int t_cap);
    ring_capture(t_cap);
    v = '0;
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clock);
      ring_en = 1'b1;
      ring_si = image[i];
      @(posedge ring_clock);
      v[i] = ring_so;
    end
    @(negedge ring_clock);
    ring_en = 1'b0;
    ring_si = 1'b0;
  endtask

  // The configuration that the last carrier ran on, from a capture after it. The top reads back
  // its working configuration, and the winner shows the slices' settings, because each of the
  // case's three configurations finds its own carrier and a mix finds another. Returns the
  // index of the configuration, or -1 when the top is on neither candidate or the slices are not
  // on the top's.
  function automatic int sweep_outcome(logic [239:0] v, int old_index, int new_index,
                                       config_t cfg [3], int winner [3], int applies,
                                       string tag);
    logic [127:0] top = st_top(v);
    int found = -1;
    bit ok = 1'b1;
    foreach (cfg[i])
      if ((i == old_index || i == new_index) && top[21:0] == working_image(cfg[i])) found = i;
    if (!check_quiet(found >= 0,
                     $sformatf("%s: working configuration %h, neither the old %h nor the new %h",
                               tag, top[21:0], working_image(cfg[old_index]),
                               working_image(cfg[new_index]))))
      ok = 1'b0;
    else if (!check_quiet(top[31:22] == 10'(winner[found]),
                          $sformatf("%s: winner_h %0d on a top in configuration %0d, expected %0d: the slices run on other settings",
                                    tag, top[31:22], found, winner[found])))
      ok = 1'b0;
    if (found >= 0 && !check_quiet(top[63:62] == 2'(applies + (found == new_index ? 1 : 0)),
                                   $sformatf("%s: apply_count %0d after %0d, on the %s configuration",
                                             tag, top[63:62], applies % 4,
                                             found == new_index ? "new" : "old")))
      ok = 1'b0;
    if (!check_quiet(top[61:60] == 2'b00,
                     $sformatf("%s: upd_busy %b upd_lost %b after the ring reset", tag, top[61],
                               top[60])))
      ok = 1'b0;
    for (int s = 0; s < 4; s++)
      if (!check_quiet(st_slice(v, s) == {2'(s), RESET_CONFIG.code_seed, RESET_CONFIG.doppler[s]},
                       $sformatf("%s: slice %0d node %h after the ring reset", tag, s,
                                 st_slice(v, s))))
        ok = 1'b0;
    return ok ? found : -1;
  endfunction

  // One update of the idle core with a ring reset at the given step, then a carrier on whatever
  // configuration the core and the slices have kept. The shift register already holds the image.
  task automatic sweep_trial(int k, bit fine, int step, output int t_upd);
    realtime now;
    realtime upd_edge;
    realtime stage_edge;
    realtime reset_at;
    int t_reset;
    string unit;

    @(negedge ring_clock);
    now = $realtime;
    upd_edge = now + 1.5 * ring_period;
    stage_edge = ($floor(upd_edge / core_period - 0.5) + 1.5 + (STAGE_EDGE - 1)) * core_period;
    reset_at = fine ? stage_edge + (step + 0.1) * core_period
                    : upd_edge + (step + 0.5) * ring_period;
    fork
      begin
        #(reset_at - now);
        ring_rst_n = 1'b0;
        t_reset = cycle;
      end
    join_none
    @(negedge ring_clock);
    ring_upd = 1'b1;
    @(posedge ring_clock);
    t_upd = cycle;
    @(negedge ring_clock);
    ring_upd = 1'b0;
    while ($realtime < reset_at) @(negedge ring_clock);
    shadow_model = RESET_CONFIG;
    upd_lost_model = 1'b0;
    repeat (RING_RESET_HOLD) @(negedge ring_clock);
    ring_rst_n = 1'b1;
    unit = fine ? "core cycles from the staging edge" : "ring cycles from the ring_upd edge";
    $display("[%0d] sweep trial %0d: ring_upd taken in cycle %0d, ring reset in cycle %0d (%s %0d)",
             cycle, k - sweep_first, t_upd, t_reset, unit, step);
    repeat (reset_sync + RELOAD_RING_CYCLES) @(negedge ring_clock);

    cfg_done[k] = 1'b1;
    s_start_hold[k] = 1'b0;
    // The last despread beat can wait up to WINDOW_SPACING cycles in the skid before the status
    // takes the carrier's winner.
    while (!carrier_ended(k)) @(posedge core_clock);
    repeat (10) @(negedge ring_clock);
  endtask

  // A ring reset may meet an update at any point, and the core and every slice must then run
  // on either the whole old or the whole new configuration. Each trial updates the idle core and
  // resets the ring at a later step, and the capture ahead of the next trial reads what the
  // carrier in between ran on. That capture shifts the next image in before the outcome is
  // known, so the trials rotate over three configurations, and the next image always differs
  // from both candidates of the trial before.
  task automatic ring_reset_sweep();
    config_t cfg [3];
    int winner [3];
    logic [239:0] v;
    int t_upd;
    int t_cap;
    int old_index = 0;
    int new_index = 0;
    int next_index;
    int found;
    int olds = 0;
    int news = 0;
    int applies = 0;
    int t_trial = 0;
    string tag;

    for (int i = 0; i < 3; i++) begin
      cfg[i] = case_config(SWEEP_CASE + i);
      winner[i] = word(SWEEP_CASE + i, 11);
    end
    while (winner_q.size() != 0 || !winner_done[3]) @(posedge core_clock);
    ring_acquire();
    ring_write(cfg[0], "configuration A ahead of the ring reset sweep", t_upd);
    note_update(cfg[0], t_upd);
    repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);

    for (int t = 0; t <= SWEEP_TRIALS; t++) begin
      next_index = 3 - old_index - new_index;
      if (t == 0) next_index = 1;
      ring_exchange(ring_image(cfg[next_index]), v, t_cap);
      check_switch(v, t_cap, t > 0 ? $sformatf("sweep trial %0d", t - 1) : "ahead of the sweep");
      if (t > 0) begin
        tag = $sformatf("sweep trial %0d", t - 1);
        found = sweep_outcome(v, old_index, new_index, cfg, winner, applies, tag);
        applies = int'(st_top(v)[63:62]);
        if (found >= 0) begin
          $display("[%0d] %s: core and slices on the %s configuration", cycle, tag,
                   found == old_index ? "old" : "new");
          if (found == old_index) olds++;
          else begin
            news++;
            add_change(t_trial, t_trial + TAKE_CYCLES, -1, cfg[found]);
          end
          old_index = found;
        end else begin
          // an update with no reset puts the core and the slices back on a known configuration
          ring_update(t_upd);
          add_change(t_upd, t_upd + TAKE_CYCLES, -1, cfg[next_index]);
          applies++;
          repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);
          old_index = next_index;
          next_index = (next_index + 1) % 3;
          ring_shift_in(ring_image(cfg[next_index]), 1'b0);
        end
      end else begin
        applies = int'(st_top(v)[63:62]);
        check(st_top(v)[21:0] == working_image(cfg[0]) && st_top(v)[61] == 1'b0,
              "configuration A in force ahead of the sweep");
      end
      if (t == SWEEP_TRIALS) break;
      new_index = next_index;
      if (t < SWEEP_COARSE) sweep_trial(sweep_first + t, 1'b0, t, t_trial);
      else sweep_trial(sweep_first + t, 1'b1, SWEEP_FINE_FIRST + t - SWEEP_COARSE, t_trial);
    end
    check(olds + news == SWEEP_TRIALS,
          $sformatf("ring reset sweep: %0d trials, %0d on the old configuration, %0d on the new",
                    SWEEP_TRIALS, olds, news));
    ring_release();
  endtask

  task automatic run_config();
    logic [239:0] v;
    config_t changed;
    int t_upd;
    int t_cap;
    int epoch;

    // update in mid-carrier
    while (!(s_started[0] && link_past(0, 0, 0, s_len[0] / 4))) @(posedge core_clock);
    ring_acquire();
    ring_write(s_cfg[1], "configuration of carrier 1, in the middle of carrier 0", t_upd);
    note_update(s_cfg[1], t_upd);
    ring_release();
    status_read("update pending in carrier 0", v);
    check(st_top(v)[61:60] == 2'b10 && st_top(v)[21:0] == working_image(s_cfg[0]),
          "carrier 0 keeps its settings while the update waits (upd_busy high)");

    // a second update while the first waits
    changed = s_cfg[1];
    changed.phase_count = (s_cfg[1].phase_count == 9'd256) ? 9'd128 : 9'd256;
    changed.code_seed = s_cfg[1].code_seed ^ 10'h155;
    for (int s = 0; s < 4; s++) changed.doppler[s] = s_cfg[1].doppler[s] + 16'h0400;
    ring_acquire();
    ring_write(changed, "another configuration while upd_busy", t_upd);
    upd_lost_model = 1'b1;
    ring_release();
    status_read("update while busy", v);
    check(st_top(v)[61:60] == 2'b11 && st_top(v)[21:0] == working_image(s_cfg[0]),
          "upd_lost set by an update while upd_busy, shadows unchanged");
    cfg_done[1] = 1'b1;

    while (!s_started[1]) @(posedge core_clock);
    repeat (50) @(negedge ring_clock);
    status_read("carrier 1 running", v);
    check(st_top(v)[61] == 1'b0 && st_top(v)[21:0] == working_image(s_cfg[1]),
          "carrier 1 runs on the accepted update, not the lost one");

    // ring_upd together with ring_en is a shift, not an update
    ring_acquire();
    $display("[%0d] ring write with ring_upd on the last shift", cycle);
    ring_shift_in(ring_image(changed), 1'b1);
    ring_release();
    status_read("update raised with ring_en", v);
    check(st_top(v)[61] == 1'b0, "ring_upd with ring_en high ignored");

    // A ring_cap inside a running capture is ignored. The second one comes after the first has
    // loaded the shift registers but before its handshake ends, together with an update of the
    // image that the load left there, which raises upd_busy. A second load would show that bit.
    ring_acquire();
    $display("[%0d] capture with a second ring_cap and ring_upd inside it", cycle);
    @(negedge ring_clock);
    ring_cap = 1'b1;
    @(posedge ring_clock);
    t_cap = cycle;
    @(negedge ring_clock);
    ring_cap = 1'b0;
    repeat (CAP_AGAIN - 1) @(negedge ring_clock);
    ring_cap = 1'b1;
    ring_upd = 1'b1;
    @(posedge ring_clock);
    t_upd = cycle;
    @(negedge ring_clock);
    ring_cap = 1'b0;
    ring_upd = 1'b0;
    note_update(shadow_model, t_upd);
    repeat (7) @(negedge ring_clock);
    epoch = reset_count;
    ring_shift_out(v);
    ring_release();
    check_status(v, t_cap, epoch, "capture with a second ring_cap inside it");
    check(st_top(v)[61] == 1'b0 && st_top(v)[21:0] == working_image(s_cfg[1]),
          "second ring_cap ignored: the read is the first capture, upd_busy low");
    status_read("after the update sent with the ignored ring_cap", v);
    check(st_top(v)[61] == 1'b1, "the update sent with the ignored ring_cap waits (upd_busy)");

    // An update to the idle core is staged in the third core edge after the ring edge that takes
    // ring_upd and applied CONFIG_SETTLE cycles later, and the first ctl_start follows in the
    // next cycle. Carrier 2's first beat is offered while the update settles, so the links may
    // take its second beat no earlier than 11 edges after that ctl_start.
    while (!carriers_done(2)) @(posedge core_clock);
    ring_acquire();
    ring_write(s_cfg[2], "configuration of carrier 2, with its first beat behind it", t_upd);
    note_update(s_cfg[2], t_upd);
    ring_release();
    while (cycle < t_upd + STAGE_EDGE + 2) @(posedge core_clock);
    cfg_done[2] = 1'b1;
    while (!all_links_past(2, 0, 2)) @(posedge core_clock);
    check(max_of(first_t[2]) < t_upd + STAGE_EDGE + CONFIG_SETTLE
          && min_of(resume_t[2]) >= t_upd + STAGE_EDGE + CONFIG_SETTLE + 1 + OPEN_GAP,
          $sformatf("carrier 2's beats 0 and 1 taken %0d and %0d edges after its ring_upd (1 at %0d or later)",
                    max_of(first_t[2]) - t_upd, min_of(resume_t[2]) - t_upd,
                    STAGE_EDGE + CONFIG_SETTLE + 1 + OPEN_GAP));
  endtask

  // shifts only the top node's 128 bits, which then hold the image's top node
  task automatic ring_shift_top(config_t c);
    logic [239:0] v = ring_image(c);
    for (int i = 112; i < RING_BITS; i++) begin
      @(negedge ring_clock);
      ring_si = v[i];
      ring_en = 1'b1;
    end
    @(negedge ring_clock);
    ring_en = 1'b0;
    ring_si = 1'b0;
  endtask

  // Both domains on scan_clk. A reset pulse between two edges cuts carrier 0 while its dumps of a
  // window travel to the banks, and every bank must read as unwritten after the clear. The copy
  // of carrier 0 behind it then decodes.
  task automatic run_test_clock();
    int target;
    int t_upd;

    // An update waits for the end of carrier 0. The ring reset just ahead of the core reset pulse
    // drops the request while the core still sees it, and the reload must still follow.
    while (!s_started[0]) @(posedge core_clock);
    ring_acquire();
    ring_write(s_cfg[0], "update waiting for the end of carrier 0", t_upd);
    shadow_model = s_cfg[0];
    target = (cur_n[0] / WINDOW + 2) * WINDOW - int'(s_cfg[0].window_offset);
    while (!all_links_past(0, 0, target)) @(posedge core_clock);
    repeat (PULSE_DELAY) @(posedge core_clock);
    @(posedge core_clock);
    #(core_period * 0.05);
    ring_rst_n = 1'b0;
    shadow_model = RESET_CONFIG;
    upd_lost_model = 1'b0;
    $display("[%0d] ring reset asserted with the update waiting", cycle);
    core_reset_assert($sformatf("pulse between two edges, the dumps of beat %0d in the update path",
                                target - 1));
    #(core_period * 0.2);
    core_reset_end();
    pending_junk = '{0, 2, 1, 3};
    redirect_to = 1;
    redirect_pending = 1'b1;
    repeat (3) @(negedge ring_clock);
    ring_rst_n = 1'b1;

    // The ring answers the reload at its release, so an update inside the clear is lost.
    ring_shift_top(s_cfg[1]);
    ring_update(t_upd);
    upd_lost_model = 1'b1;
    check(clear_watch == 4'hF && t_upd < release_cycle + CLEAR_CYCLES,
          $sformatf("ring_upd %0d cycles after the core reset, inside the clear", t_upd - release_cycle));
    clear_read("after the clear that follows the reset pulse");

    ring_acquire();
    ring_write(s_cfg[1], "configuration of carrier 1 after the reload", t_upd);
    note_update(s_cfg[1], t_upd);
    ring_release();
    repeat (RELOAD_RING_CYCLES) @(negedge ring_clock);
    s_start_hold[1] = 1'b0;
  endtask

  // schedule of each run

  function automatic void add_list(int list [$]);
    foreach (list[i]) void'(add_carrier(list[i] % file_carriers));
  endfunction

  // Runs that test the ports rather than the decoders use the short carriers where they can,
  // and cut carriers early, to keep the simulation time down.
  function automatic void build_schedule();
    for (int l = 0; l < 4; l++) stall_pct[l] = 0;
    case (test_name)
      "stalls": begin
        add_list('{0, 1, 2, 4, 5});
        for (int k = 0; k < n_sched; k++) s_check_winner[k] = 1'b0;
        s_start_hold[2] = 1'b1;
        s_start_hold[3] = 1'b1;
        stall_pct = '{10, 25, 5, 15};
        res_hold = 1'b1;
      end
      "flags": begin
        add_list('{1, 2, 0, 4});
        s_junk[1] = '{2, 3, 1, 4};
        s_start_hold[2] = 1'b1;
        add_override(2, 'b0100, 0, s_len[2] / 2, -1, 1, EV_LINK);
        add_override(2, 'b1000, 0, s_len[2] - 1, -1, 0, EV_LINK);
        // with the links apart on the last flags, the edge of the last acquisition beat is not
        // defined, and the field is left unchecked for this carrier
        s_framing_odd[2] = 1'b1;
        add_override(3, 'b1111, 0, s_len[3] / 2, 1, -1, EV_FRAME);
        add_release(load_case("link_release"));
      end
      "core_reset": begin
        if (file_carriers < FLOOD_CASE + 1) fatal("the case has no flood carrier");
        add_list('{FLOOD_CASE, 1, FLOOD_CASE, 1, SHORT_CASE, SINGLE_BEAT_CASE});
        stall_pct = '{0, 10, 20, 30};
        s_idle_hold[2] = 1'b1;
        s_start_hold[5] = 1'b1;
        for (int n = 0; n < CAP_SWEEP_EDGES; n++) s_start_hold[add_carrier(SINGLE_BEAT_CASE)] = 1'b1;
      end
      "ring_reset": begin
        void'(add_carrier(0));
        void'(add_filler(0, 64));
        void'(add_carrier(2 % file_carriers));
        void'(add_carrier(3 % file_carriers));
        s_custom_cfg[1] = 1'b1;
        s_custom_cfg[3] = 1'b1;
        s_start_hold[3] = 1'b1;
        if (file_carriers < SWEEP_CASE + 3) fatal("the case has no sweep configurations");
        sweep_first = n_sched;
        for (int t = 0; t < SWEEP_TRIALS; t++) begin
          int k = add_carrier(SWEEP_CASE);
          s_custom_cfg[k] = 1'b1;
          s_start_hold[k] = 1'b1;
          s_check_result[k] = 1'b0;
          s_check_winner[k] = 1'b0;
        end
      end
      "short_passes": begin
        // the tie at lane 17 first, while the lane registers still hold their power-on values
        if (case_name == "short_passes") begin
          add_list('{8, 0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 15, 14, 14, 14, 16});

          // one link late with the last acquisition beat, another with the first despread beat
          add_late(8, 2, s_passes[8] - 2, s_len[8] - 1, 20);
          add_late(11, 1, s_passes[11] - 1, 0, 15);

          // The passes of one and two beats start after the read of the carrier ahead, so that
          // no read holds their last acquisition beat. The last carrier's single beat follows
          // the despread pass of the one ahead at once, and its despread pass waits for the
          // decoders, so its switch passes 255. The one ahead is read for its switch only.
          for (int k = 12; k <= 16; k++) s_idle_start[k] = 1'b1;
          s_check_winner[16] = 1'b0;
          s_unheld[17] = 1'b1;
        end else for (int i = 0; i < file_carriers; i++) void'(add_carrier(i));
      end
      "config": begin
        add_list('{0, 1});
        s_custom_cfg[1] = 1'b1;
        void'(add_filler(0, 64));
        s_custom_cfg[2] = 1'b1;
      end
      "test_clock": begin
        add_list('{0, 0});
        s_start_hold[1] = 1'b1;
        exact_clear = 1'b1;
      end
      "inverted": begin
        for (int i = 0; i < file_carriers; i++) void'(add_carrier(i));
        void'(add_carrier(load_case("q_dumps")));
      end
      "errors": begin
        // the corrected and the failing frames; clean frames decode in every other run
        for (int i = 1; i < file_carriers; i++) void'(add_carrier(i));
      end
      default: begin
        for (int i = 0; i < file_carriers; i++) void'(add_carrier(i));
      end
    endcase
  endfunction

  // The link_release case from case carrier c on, held for a core reset ahead of each of its three
  // groups. Each group has a carrier whose despread pass the links end apart, so that a link holds
  // beats behind the pass's last beat when it is released. Every link must discard them, and
  // every carrier after that one must still find its own winner.
  function automatic void add_release(int c);
    int k;
    int second;
    int third;
    if (file_carriers - c < RELEASE_CARRIERS) fatal("the link_release case has too few carriers");
    release_first = n_sched;
    second = release_first + RELEASE_SECOND;
    third = release_first + RELEASE_THIRD;
    for (int i = 0; i < RELEASE_CARRIERS; i++) void'(add_carrier(c + i));
    s_custom_cfg[release_first] = 1'b1;
    s_start_hold[release_first] = 1'b1;
    s_start_hold[second] = 1'b1;
    s_start_hold[third] = 1'b1;

    // First group: link 1 lacks the last flag on its carrier 1's last despread beat, and every
    // link offers two beats with neither flag right after that beat. Link 0's flags end the pass
    // all the same, so that carrier runs whole and its result is the model's.
    k = release_first + 1;
    add_override(k, 'b0010, s_passes[k] - 1, s_len[k] - 1, -1, 0, EV_LINK);
    s_junk[k + 1] = '{RELEASE_STRAY, RELEASE_STRAY, RELEASE_STRAY, RELEASE_STRAY};
    s_framing_odd[k] = 1'b1;
    s_note[k] = "first group's carrier 1, link 1 without the last flag on its last despread beat";
    for (int i = 2; i < RELEASE_SECOND; i++)
      s_note[release_first + i] = $sformatf("first group's carrier %0d, after link 1's missing last flag and %0d stray beats",
                                            i, RELEASE_STRAY);

    // Second group: link 0 raises the last flag one beat early in its carrier 1's despread pass,
    // and links 1 to 3 only on the pass's last beat. The pass ends at link 0's flag, so its last
    // beat is discarded on every link (frame_err), and the result of a pass one beat short is
    // not compared.
    k = second + 1;
    add_override(k, 'b0001, s_passes[k] - 1, s_len[k] - 2, -1, 1, EV_LINK);
    add_override(k, 'b1111, s_passes[k] - 1, s_len[k] - 1, -1, -1, EV_FRAME);
    s_framing_odd[k] = 1'b1;
    s_check_result[k] = 1'b0;
    s_note[k] = "second group's carrier 1, link 0's last flag one beat early";
    for (int i = 2; i < RELEASE_THIRD - RELEASE_SECOND; i++)
      s_note[second + i] = $sformatf("second group's carrier %0d, after link 0 ended a despread pass one beat early",
                                     i);

    // Third group: links 1 to 3 lack the last flag on the last despread beat of its carriers 1 and
    // 2, and every link offers the next first beat right behind that beat. Links 1 to 3 take it
    // before link 0's last beat is released, and must keep it and stop until pass 0's set-up. The
    // case gives these carriers one configuration, so no update holds back a first beat.
    for (int i = 1; i <= 2; i++) begin
      k = third + i;
      add_override(k, 'b1110, s_passes[k] - 1, s_len[k] - 1, -1, 0, EV_LINK);
      s_framing_odd[k] = 1'b1;
    end

    // link 2 late, to take carrier 3's first beat in the cycle of the release
    k = third + 2;
    add_late(k, RELEASE_LATE_LINK, s_passes[k] - 1, s_len[k] - 1, RELEASE_LATE);

    s_note[third + 1] = "third group's carrier 1, links 1 to 3 without the last flag on its last despread beat";
    s_note[third + 2] = $sformatf("third group's carrier 2, first beat in the skid tails, links 1 to 3 without the last flag and link %0d late on it",
                                  RELEASE_LATE_LINK);
    s_note[third + 3] = $sformatf("third group's carrier 3, first beat in the skid tails of the other links and taken by link %0d at the release",
                                  RELEASE_LATE_LINK);
    s_note[third + 4] = "third group's carrier 4, after both faulted passes";
  endfunction

  function automatic void plan_switch_reads();
    for (int k = 0; k < n_sched; k++)
      s_switch_read[k] = !s_check_winner[k] && (sweep_first < 0 || k < sweep_first);
  endfunction

  function automatic string default_case(string t);
    case (t)
      "core_reset", "ring_reset", "test_clock": return "reset";
      "stalls", "flags": return "short_passes";
      default: return t;
    endcase
  endfunction

  // final checks and figures

  task automatic final_checks();
    logic [239:0] v;
    logic [127:0] top;
    int lat_min = 15;
    int lat_max = 0;
    bit all_written = 1'b1;
    int sw;
    int sw_max = -1;
    int wait_cycles;
    longint hyp = 0;
    longint acq = 0;

    status_read("after the last carrier", v);
    top = st_top(v);
    check(top[61] == 1'b0, "no update handshake left at the end");
    for (int b = 0; b < 8; b++) begin
      int lo = int'(top[64 + 8 * b +: 4]);
      int hi = int'(top[68 + 8 * b +: 4]);
      $display("bank %0d latency min %0d max %0d", b, lo, hi);
      if (lo > hi) all_written = 1'b0;
      if (lo < lat_min) lat_min = lo;
      if (hi > lat_max) lat_max = hi;
    end

    // a bank still at 15 and 0 has no measurement since the last core reset
    if (all_written) begin
      $display("FIGURE update_latency_min %0d", lat_min);
      $display("FIGURE update_latency_max %0d", lat_max);
    end else begin
      $display("no update latency figures: a bank has not been written since the last core reset");
    end

    for (int k = 0; k < n_sched; k++) begin
      if (s_lost[k] || !s_started[k]) continue;
      sw = switch_of(k);
      if (sw < 0) continue;
      if (s_gap[k]) begin
        $display("carrier %0d switch %0d cycles (links not offering throughout, not counted)", k, sw);
        continue;
      end
      if (reload_in_switch(k)) begin
        check(sw > CODE_SETUP,
              $sformatf("carrier %0d switch_cycles %0d above CODE_SETUP", k, sw));
        $display("carrier %0d switch %0d cycles, its only beat taken before the reload after the core reset (not counted)",
                 k, sw);
        continue;
      end
      wait_cycles = decoder_wait(k);
      if (wait_cycles < 0) begin
        $display("carrier %0d switch %0d cycles (result ahead dropped, not counted)", k, sw);
        continue;
      end
      check(sw <= SWITCH_LIMIT + wait_cycles && sw > CODE_SETUP,
            $sformatf("carrier %0d switch_cycles %0d within %0d and above CODE_SETUP", k, sw,
                      SWITCH_LIMIT + wait_cycles));
      if (wait_cycles > 0) begin
        $display("carrier %0d switch %0d cycles, the result ahead came %0d cycles after the last acquisition beat (not counted)",
                 k, sw, wait_cycles);
        continue;
      end
      if (sw > sw_max) sw_max = sw;
      hyp += longint'(4) * s_cfg[k].phase_count * s_len[k];
      acq += longint'(max_of(last_acq_t[k])) - longint'(max_of(first_t[k])) + 1;
    end
    // every switch read back through the ring
    for (int k = 0; k < n_sched; k++) begin
      if (!switch_taken(k)) continue;
      if (s_framing_odd[k]) begin
        $display("carrier %0d switch %0d cycles at the links, framing apart (field not compared)", k,
                 switch_of(k));
        continue;
      end
      check(switch_seen[k], $sformatf("carrier %0d switch_cycles read back (%0d edges at the links)",
                                      k, switch_of(k)));
    end

    // links that took the last acquisition beat or the first despread beat in different edges
    for (int i = 0; i < n_late; i++) begin
      int k = late_k[i];
      int t [4];
      int first;
      for (int l = 0; l < 4; l++)
        if (late_pass[i] != s_passes[k] - 1) t[l] = last_acq_t[k][l];
        else t[l] = late_beat[i] == 0 ? desp_t[k][l] : end_t[k][l];
      first = t[0];
      for (int l = 1; l < 4; l++) if (t[l] < first) first = t[l];
      check(t[late_link[i]] == max_of(t) && max_of(t) > first,
            $sformatf("carrier %0d: link %0d took pass %0d beat %0d last, %0d edges after the first",
                      k, late_link[i], late_pass[i], late_beat[i], max_of(t) - first));
    end

    if (open_gap_min >= 0)
      check(open_gap_min >= OPEN_GAP,
            $sformatf("links opened for a pass no earlier than %0d edges after the beat ahead",
                      open_gap_min));

    if (test_name == "switch_worst") check(sw_max >= 0, "switch_cycles measured");
    if ((test_name == "workload" || test_name == "switch_worst") && sw_max >= 0)
      $display("FIGURE switch_cycles %0d", sw_max);
    if (test_name == "workload" && acq > 0)
      $display("FIGURE hypotheses_per_cycle %0d", hyp / acq);
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      cur_k[i] = 0;
      cur_p[i] = 0;
      cur_n[i] = 0;
      cur_j[i] = 0;
      redirect_junk[i] = -1;
      pending_junk[i] = 0;
      link_hold[i] = 1'b0;
      stall_pct[i] = 0;
    end
    for (int k = 0; k < SCHED_MAX; k++) clear_entry(k);
    for (int i = 0; i < OVR_MAX; i++) begin
      ovr_k[i] = -1;
      ovr_links[i] = 0;
      ovr_pass[i] = 0;
      ovr_beat[i] = 0;
      ovr_first[i] = -1;
      ovr_last[i] = -1;
      ovr_kind[i] = 0;
    end
    winner_q.delete();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    for (int i = 0; i < 5; i++) rng_state[i] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (i + 1);
    $display("test %s, case %s, seed %0d, LANES %0d", test_name, case_name, seed, LANES);
    if (!(test_name inside {"workload", "switch_worst", "core_reset", "ring_reset", "stalls",
                            "flags", "short_passes", "full_scale", "config", "errors", "inverted",
                            "test_clock"}))
      fatal($sformatf("unknown test %s", test_name));
    run_test_mode = test_name == "test_clock";

    void'(load_case(case_name));
    build_schedule();
    plan_switch_reads();
    cycle_limit = 200000;
    for (int k = 0; k < n_sched; k++) cycle_limit += 3 * s_passes[k] * (s_len[k] + 300) + 20000;
    $display("%0d carriers in the run, cycle limit %0d", n_sched, cycle_limit);

    startup();
    fork
      config_thread();
      winner_thread();
      switch_thread();
    join_none

    case (test_name)
      "stalls": run_stalls();
      "flags": run_flags();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "config": run_config();
      "test_clock": run_test_clock();
      default: ;
    endcase

    while (!run_finished()) @(posedge core_clock);
    while (ring_busy) @(posedge core_clock);
    final_checks();

    $display("%0d checks, %0d failed, %0d results, %0d cycles", checks, errors, results, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
