// Tilcara-CID carrier-ID detector bank
module cid_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        smp0_valid,
  output logic        smp0_ready,
  input  logic        smp0_first,
  input  logic        smp0_last,
  input  logic [9:0]  smp0_i,
  input  logic [9:0]  smp0_q,
  input  logic [9:0]  smp0_hi,
  input  logic [9:0]  smp0_hq,

  input  logic        smp1_valid,
  output logic        smp1_ready,
  input  logic        smp1_first,
  input  logic        smp1_last,
  input  logic [9:0]  smp1_i,
  input  logic [9:0]  smp1_q,
  input  logic [9:0]  smp1_hi,
  input  logic [9:0]  smp1_hq,

  input  logic        smp2_valid,
  output logic        smp2_ready,
  input  logic        smp2_first,
  input  logic        smp2_last,
  input  logic [9:0]  smp2_i,
  input  logic [9:0]  smp2_q,
  input  logic [9:0]  smp2_hi,
  input  logic [9:0]  smp2_hq,

  input  logic        smp3_valid,
  output logic        smp3_ready,
  input  logic        smp3_first,
  input  logic        smp3_last,
  input  logic [9:0]  smp3_i,
  input  logic [9:0]  smp3_q,
  input  logic [9:0]  smp3_hi,
  input  logic [9:0]  smp3_hq,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_fail,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_en,
  input  logic        ring_upd,
  input  logic        ring_cap
);

  // clocks and resets
  logic core_clk;
  logic ring_clock;
  logic core_rst_n;
  logic ring_reset_n;

  // ingress to slices
  logic [3:0]      beat_valid;
  logic [3:0]      beat_last;
  logic [3:0][9:0] beat_i;
  logic [3:0][9:0] beat_q;
  logic [3:0][9:0] beat_hi;
  logic [3:0][9:0] beat_hq;
  logic            heads_ready;
  logic            pop;
  logic            pop_last;
  logic            link_err;
  logic            links_took_last;
  logic            links_took_despread;
  logic            frame_err;

  // pass control
  logic            ctl_start;
  logic [2:0]      ctl_pass;
  logic            ctl_ctx;
  logic            ctl_despread;
  logic [4:0]      ctl_offset;
  logic [8:0]      ctl_hyp_limit;
  logic            ctl_load;
  logic            ctl_apply;
  logic            carrier_start;
  logic            despread_pass;

  // dumps
  logic [7:0]       dump_valid;
  logic [7:0][10:0] dump_idx;
  logic [7:0][15:0] dump_i;
  logic [7:0][15:0] dump_q;

  // ring
  logic [4:0]       ring_link;
  logic             slice_upd;
  logic             slice_cap;
  logic [21:0]      shadow_config;
  logic             config_pending;
  logic             reload_wait;
  logic             config_stage_now;
  logic             config_apply;
  logic [1:0]       apply_count;

  // update path
  logic [3:0]       stamp;
  logic [7:0]       bank_dump;
  logic [7:0]       bank_drain;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][15:0] bank_operand_i;
  logic [7:0][15:0] bank_operand_q;
  logic [7:0][3:0]  bank_stamp;
  logic [7:0]       bank_clearing;
  logic [7:0]       drain_valid;
  logic [7:0][6:0]  drain_entry;
  logic [7:0][31:0] drain_i;
  logic [7:0][31:0] drain_q;
  logic [7:0][3:0]  latency_min;
  logic [7:0][3:0]  latency_max;
  logic             xbar_conflict;

  // drain and peak
  logic             drain_ready;
  logic [7:0]       drain_addr;
  logic [7:0]       drain_exist;
  logic             drain_take;
  logic             drain_done;
  logic             peak_clear;
  logic             winner_valid;
  logic [9:0]       winner_h;
  logic [31:0]      winner_i;
  logic [31:0]      winner_q;

  // decoder chain
  logic             despread_mode;
  logic             desp_start;
  logic             desp_end;
  logic [5:0]       sym_windows;
  logic [3:0]       soft_shift;
  logic             desp_valid;
  logic [15:0]      desp_i;
  logic [15:0]      desp_q;
  logic             soft_valid;
  logic [3:0]       soft_value;
  logic             frame_start;
  logic             frame_valid;
  logic [126:0]     frame_bits;
  logic             dec_valid;
  logic [63:0]      dec_id;
  logic             dec_fail;

  // status
  logic [21:0]      working_config;
  logic [9:0]       status_winner_h;
  logic             status_winner_ctx;
  logic [7:0]       switch_cycles;
  logic [13:0]      carrier_count;
  logic             res_overflow;
  logic             last_fail;
  logic [59:0]      status_low;
  logic [63:0]      status_latency;

  // The top's own chains are stitched after placement.
  logic [3:0]       unused_scan_in;

  assign unused_scan_in = scan_in[11:8];
  assign scan_out[11:8] = 4'b0000;

  // clocks and resets
  cid_clkmux u_core_clkmux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  cid_clkmux u_ring_clkmux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  cid_rstsync u_core_rstsync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  cid_rstsync u_ring_rstsync (
    .clk        (ring_clock),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // sample links
  cid_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_valid     ({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .smp_ready     ({smp3_ready, smp2_ready, smp1_ready, smp0_ready}),
    .smp_first     ({smp3_first, smp2_first, smp1_first, smp0_first}),
    .smp_last      ({smp3_last, smp2_last, smp1_last, smp0_last}),
    .smp_i         ({smp3_i, smp2_i, smp1_i, smp0_i}),
    .smp_q         ({smp3_q, smp2_q, smp1_q, smp0_q}),
    .smp_hi        ({smp3_hi, smp2_hi, smp1_hi, smp0_hi}),
    .smp_hq        ({smp3_hq, smp2_hq, smp1_hq, smp0_hq}),
    .links_enable  (bank_clearing == '0),
    .pass_start    (ctl_start),
    .carrier_start (carrier_start),
    .window_offset (ctl_offset),
    .despread_pass (despread_pass),
    .heads_ready   (heads_ready),
    .pop           (pop),
    .pop_last      (pop_last),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_i        (beat_i),
    .beat_q        (beat_q),
    .beat_hi       (beat_hi),
    .beat_hq       (beat_hq),
    .links_took_last     (links_took_last),
    .links_took_despread (links_took_despread),
    .link_err      (link_err),
    .frame_err     (frame_err)
  );

  // sequencer
  cid_seq u_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .shadow_config     (shadow_config),
    .config_pending    (config_pending),
    .reload_wait       (reload_wait),
    .config_stage_now  (config_stage_now),
    .config_apply      (config_apply),
    .heads_ready       (heads_ready),
    .pop               (pop),
    .pop_last          (pop_last),
    .links_took_last   (links_took_last),
    .links_took_despread (links_took_despread),
    .despread_pass     (despread_pass),
    .carrier_start     (carrier_start),
    .ctl_start         (ctl_start),
    .ctl_pass          (ctl_pass),
    .ctl_ctx           (ctl_ctx),
    .ctl_despread      (ctl_despread),
    .ctl_offset        (ctl_offset),
    .ctl_hyp_limit     (ctl_hyp_limit),
    .ctl_load          (ctl_load),
    .ctl_apply         (ctl_apply),
    .drain_ready       (drain_ready),
    .drain_addr        (drain_addr),
    .drain_exist       (drain_exist),
    .drain_take        (drain_take),
    .drain_done        (drain_done),
    .peak_clear        (peak_clear),
    .winner_valid      (winner_valid),
    .decode_done       (dec_valid),
    .winner_h          (winner_h),
    .despread_mode     (despread_mode),
    .desp_start        (desp_start),
    .desp_end          (desp_end),
    .sym_windows       (sym_windows),
    .soft_shift        (soft_shift),
    .working_config    (working_config),
    .status_winner_h   (status_winner_h),
    .status_winner_ctx (status_winner_ctx),
    .switch_cycles     (switch_cycles),
    .carrier_count     (carrier_count),
    .apply_count       (apply_count)
  );

  // slices and ring order: top node, slice 0 to slice 3
  cid_slice u_slice0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .slice_id      (2'd0),
    .smp_valid     (beat_valid[0]),
    .smp_last      (beat_last[0]),
    .smp_i         (beat_i[0]),
    .smp_q         (beat_q[0]),
    .smp_hi        (beat_hi[0]),
    .smp_hq        (beat_hq[0]),
    .ctl_start     (ctl_start),
    .ctl_pass      (ctl_pass),
    .ctl_ctx       (ctl_ctx),
    .ctl_despread  (ctl_despread),
    .ctl_offset    (ctl_offset),
    .ctl_hyp_limit (ctl_hyp_limit),
    .ctl_load      (ctl_load),
    .ctl_apply     (ctl_apply),
    .dmp0_valid    (dump_valid[0]),
    .dmp0_idx      (dump_idx[0]),
    .dmp0_i        (dump_i[0]),
    .dmp0_q        (dump_q[0]),
    .dmp1_valid    (dump_valid[1]),
    .dmp1_idx      (dump_idx[1]),
    .dmp1_i        (dump_i[1]),
    .dmp1_q        (dump_q[1]),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_si       (ring_link[0]),
    .ring_so       (ring_link[1]),
    .ring_en       (ring_en),
    .ring_upd      (slice_upd),
    .ring_cap      (slice_cap)
  );

  cid_slice u_slice1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .slice_id      (2'd1),
    .smp_valid     (beat_valid[1]),
    .smp_last      (beat_last[1]),
    .smp_i         (beat_i[1]),
    .smp_q         (beat_q[1]),
    .smp_hi        (beat_hi[1]),
    .smp_hq        (beat_hq[1]),
    .ctl_start     (ctl_start),
    .ctl_pass      (ctl_pass),
    .ctl_ctx       (ctl_ctx),
    .ctl_despread  (ctl_despread),
    .ctl_offset    (ctl_offset),
    .ctl_hyp_limit (ctl_hyp_limit),
    .ctl_load      (ctl_load),
    .ctl_apply     (ctl_apply),
    .dmp0_valid    (dump_valid[2]),
    .dmp0_idx      (dump_idx[2]),
    .dmp0_i        (dump_i[2]),
    .dmp0_q        (dump_q[2]),
    .dmp1_valid    (dump_valid[3]),
    .dmp1_idx      (dump_idx[3]),
    .dmp1_i        (dump_i[3]),
    .dmp1_q        (dump_q[3]),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_si       (ring_link[1]),
    .ring_so       (ring_link[2]),
    .ring_en       (ring_en),
    .ring_upd      (slice_upd),
    .ring_cap      (slice_cap)
  );

  cid_slice u_slice2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .slice_id      (2'd2),
    .smp_valid     (beat_valid[2]),
    .smp_last      (beat_last[2]),
    .smp_i         (beat_i[2]),
    .smp_q         (beat_q[2]),
    .smp_hi        (beat_hi[2]),
    .smp_hq        (beat_hq[2]),
    .ctl_start     (ctl_start),
    .ctl_pass      (ctl_pass),
    .ctl_ctx       (ctl_ctx),
    .ctl_despread  (ctl_despread),
    .ctl_offset    (ctl_offset),
    .ctl_hyp_limit (ctl_hyp_limit),
    .ctl_load      (ctl_load),
    .ctl_apply     (ctl_apply),
    .dmp0_valid    (dump_valid[4]),
    .dmp0_idx      (dump_idx[4]),
    .dmp0_i        (dump_i[4]),
    .dmp0_q        (dump_q[4]),
    .dmp1_valid    (dump_valid[5]),
    .dmp1_idx      (dump_idx[5]),
    .dmp1_i        (dump_i[5]),
    .dmp1_q        (dump_q[5]),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_si       (ring_link[2]),
    .ring_so       (ring_link[3]),
    .ring_en       (ring_en),
    .ring_upd      (slice_upd),
    .ring_cap      (slice_cap)
  );

  cid_slice u_slice3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .slice_id      (2'd3),
    .smp_valid     (beat_valid[3]),
    .smp_last      (beat_last[3]),
    .smp_i         (beat_i[3]),
    .smp_q         (beat_q[3]),
    .smp_hi        (beat_hi[3]),
    .smp_hq        (beat_hq[3]),
    .ctl_start     (ctl_start),
    .ctl_pass      (ctl_pass),
    .ctl_ctx       (ctl_ctx),
    .ctl_despread  (ctl_despread),
    .ctl_offset    (ctl_offset),
    .ctl_hyp_limit (ctl_hyp_limit),
    .ctl_load      (ctl_load),
    .ctl_apply     (ctl_apply),
    .dmp0_valid    (dump_valid[6]),
    .dmp0_idx      (dump_idx[6]),
    .dmp0_i        (dump_i[6]),
    .dmp0_q        (dump_q[6]),
    .dmp1_valid    (dump_valid[7]),
    .dmp1_idx      (dump_idx[7]),
    .dmp1_i        (dump_i[7]),
    .dmp1_q        (dump_q[7]),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_si       (ring_link[3]),
    .ring_so       (ring_link[4]),
    .ring_en       (ring_en),
    .ring_upd      (slice_upd),
    .ring_cap      (slice_cap)
  );

  assign ring_so = ring_link[4];

  // configuration ring, top node
  top_ring u_ring (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .ring_si        (ring_si),
    .ring_so        (ring_link[0]),
    .ring_en        (ring_en),
    .ring_upd       (ring_upd),
    .ring_cap       (ring_cap),
    .slice_upd      (slice_upd),
    .slice_cap      (slice_cap),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .shadow_config  (shadow_config),
    .config_pending (config_pending),
    .config_apply   (config_apply),
    .core_ready     (bank_clearing == '0),
    .reload_wait    (reload_wait),
    .status_low     (status_low),
    .status_applies (apply_count),
    .status_latency (status_latency)
  );

  // capture, bank select and transport
  cid_xbar u_xbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dump_valid     (dump_valid),
    .dump_idx       (dump_idx),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .despread_mode  (despread_mode),
    .winner_h       (winner_h),
    .drain_ready    (drain_ready),
    .drain_addr     (drain_addr),
    .drain_exist    (drain_exist),
    .drain_take     (drain_take),
    .stamp          (stamp),
    .bank_dump      (bank_dump),
    .bank_drain     (bank_drain),
    .bank_addr      (bank_addr),
    .bank_operand_i (bank_operand_i),
    .bank_operand_q (bank_operand_q),
    .bank_stamp     (bank_stamp),
    .desp_valid     (desp_valid),
    .desp_i         (desp_i),
    .desp_q         (desp_q),
    .xbar_conflict  (xbar_conflict)
  );

  // accumulation banks
  cid_bank u_bank0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[0]),
    .arrive_drain     (bank_drain[0]),
    .arrive_addr      (bank_addr[0]),
    .arrive_operand_i (bank_operand_i[0]),
    .arrive_operand_q (bank_operand_q[0]),
    .arrive_stamp     (bank_stamp[0]),
    .stamp            (stamp),
    .clearing         (bank_clearing[0]),
    .drain_valid      (drain_valid[0]),
    .drain_entry      (drain_entry[0]),
    .drain_i          (drain_i[0]),
    .drain_q          (drain_q[0]),
    .latency_min      (latency_min[0]),
    .latency_max      (latency_max[0])
  );

  cid_bank u_bank1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[1]),
    .arrive_drain     (bank_drain[1]),
    .arrive_addr      (bank_addr[1]),
    .arrive_operand_i (bank_operand_i[1]),
    .arrive_operand_q (bank_operand_q[1]),
    .arrive_stamp     (bank_stamp[1]),
    .stamp            (stamp),
    .clearing         (bank_clearing[1]),
    .drain_valid      (drain_valid[1]),
    .drain_entry      (drain_entry[1]),
    .drain_i          (drain_i[1]),
    .drain_q          (drain_q[1]),
    .latency_min      (latency_min[1]),
    .latency_max      (latency_max[1])
  );

  cid_bank u_bank2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[2]),
    .arrive_drain     (bank_drain[2]),
    .arrive_addr      (bank_addr[2]),
    .arrive_operand_i (bank_operand_i[2]),
    .arrive_operand_q (bank_operand_q[2]),
    .arrive_stamp     (bank_stamp[2]),
    .stamp            (stamp),
    .clearing         (bank_clearing[2]),
    .drain_valid      (drain_valid[2]),
    .drain_entry      (drain_entry[2]),
    .drain_i          (drain_i[2]),
    .drain_q          (drain_q[2]),
    .latency_min      (latency_min[2]),
    .latency_max      (latency_max[2])
  );

  cid_bank u_bank3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[3]),
    .arrive_drain     (bank_drain[3]),
    .arrive_addr      (bank_addr[3]),
    .arrive_operand_i (bank_operand_i[3]),
    .arrive_operand_q (bank_operand_q[3]),
    .arrive_stamp     (bank_stamp[3]),
    .stamp            (stamp),
    .clearing         (bank_clearing[3]),
    .drain_valid      (drain_valid[3]),
    .drain_entry      (drain_entry[3]),
    .drain_i          (drain_i[3]),
    .drain_q          (drain_q[3]),
    .latency_min      (latency_min[3]),
    .latency_max      (latency_max[3])
  );

  cid_bank u_bank4 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[4]),
    .arrive_drain     (bank_drain[4]),
    .arrive_addr      (bank_addr[4]),
    .arrive_operand_i (bank_operand_i[4]),
    .arrive_operand_q (bank_operand_q[4]),
    .arrive_stamp     (bank_stamp[4]),
    .stamp            (stamp),
    .clearing         (bank_clearing[4]),
    .drain_valid      (drain_valid[4]),
    .drain_entry      (drain_entry[4]),
    .drain_i          (drain_i[4]),
    .drain_q          (drain_q[4]),
    .latency_min      (latency_min[4]),
    .latency_max      (latency_max[4])
  );

  cid_bank u_bank5 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[5]),
    .arrive_drain     (bank_drain[5]),
    .arrive_addr      (bank_addr[5]),
    .arrive_operand_i (bank_operand_i[5]),
    .arrive_operand_q (bank_operand_q[5]),
    .arrive_stamp     (bank_stamp[5]),
    .stamp            (stamp),
    .clearing         (bank_clearing[5]),
    .drain_valid      (drain_valid[5]),
    .drain_entry      (drain_entry[5]),
    .drain_i          (drain_i[5]),
    .drain_q          (drain_q[5]),
    .latency_min      (latency_min[5]),
    .latency_max      (latency_max[5])
  );

  cid_bank u_bank6 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[6]),
    .arrive_drain     (bank_drain[6]),
    .arrive_addr      (bank_addr[6]),
    .arrive_operand_i (bank_operand_i[6]),
    .arrive_operand_q (bank_operand_q[6]),
    .arrive_stamp     (bank_stamp[6]),
    .stamp            (stamp),
    .clearing         (bank_clearing[6]),
    .drain_valid      (drain_valid[6]),
    .drain_entry      (drain_entry[6]),
    .drain_i          (drain_i[6]),
    .drain_q          (drain_q[6]),
    .latency_min      (latency_min[6]),
    .latency_max      (latency_max[6])
  );

  cid_bank u_bank7 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .arrive_dump      (bank_dump[7]),
    .arrive_drain     (bank_drain[7]),
    .arrive_addr      (bank_addr[7]),
    .arrive_operand_i (bank_operand_i[7]),
    .arrive_operand_q (bank_operand_q[7]),
    .arrive_stamp     (bank_stamp[7]),
    .stamp            (stamp),
    .clearing         (bank_clearing[7]),
    .drain_valid      (drain_valid[7]),
    .drain_entry      (drain_entry[7]),
    .drain_i          (drain_i[7]),
    .drain_q          (drain_q[7]),
    .latency_min      (latency_min[7]),
    .latency_max      (latency_max[7])
  );

  // peak search
  cid_peak u_peak (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (peak_clear),
    .drain_valid  (drain_valid),
    .drain_entry  (drain_entry),
    .drain_i      (drain_i),
    .drain_q      (drain_q),
    .drain_done   (drain_done),
    .winner_valid (winner_valid),
    .winner_h     (winner_h),
    .winner_i     (winner_i),
    .winner_q     (winner_q)
  );

  // decoder chain
  cid_despread u_despread (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .desp_start  (desp_start),
    .win_i       (winner_i),
    .win_q       (winner_q),
    .sym_windows (sym_windows),
    .soft_shift  (soft_shift),
    .desp_valid  (desp_valid),
    .desp_i      (desp_i),
    .desp_q      (desp_q),
    .desp_end    (desp_end),
    .soft_valid  (soft_valid),
    .soft_value  (soft_value),
    .frame_start (frame_start)
  );

  cid_viterbi u_viterbi (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .soft_valid  (soft_valid),
    .soft_value  (soft_value),
    .frame_valid (frame_valid),
    .frame_bits  (frame_bits)
  );

  cid_bch u_bch (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_bits  (frame_bits),
    .dec_valid   (dec_valid),
    .dec_id      (dec_id),
    .dec_fail    (dec_fail)
  );

  // result port
  cid_result u_result (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_id       (dec_id),
    .dec_fail     (dec_fail),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_fail     (res_fail),
    .res_overflow (res_overflow),
    .last_fail    (last_fail)
  );

  // ring status
  assign status_low = {res_overflow, xbar_conflict, frame_err, link_err, last_fail, carrier_count,
                       switch_cycles, status_winner_ctx, status_winner_h, working_config};

  for (genvar b = 0; b < 8; b++) begin : g_latency
    assign status_latency[8 * b +: 8] = {latency_max[b], latency_min[b]};
  end

endmodule
