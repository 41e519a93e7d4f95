// Correlator slice: one Doppler bin against LANES code phases
//
// Beats enter on the west edge, are corrected by the host estimate,
// derotated by the slice's oscillator and correlated in every lane against
// its own chip of the Gold code. At every window end the lane sums are
// shadowed and sent out two per cycle on the east edge, eight cycles after
// the input register took the window's last beat.
module cid_slice #(
  parameter int LANES = cid_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [1:0]  slice_id,

  input  logic        smp_valid,
  input  logic        smp_last,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [9:0]  smp_hi,
  input  logic [9:0]  smp_hq,

  input  logic        ctl_start,
  input  logic [2:0]  ctl_pass,
  input  logic        ctl_ctx,
  input  logic        ctl_despread,
  input  logic [4:0]  ctl_offset,
  input  logic [8:0]  ctl_hyp_limit,
  input  logic        ctl_load,
  input  logic        ctl_apply,

  output logic        dmp0_valid,
  output logic [10:0] dmp0_idx,
  output logic [15:0] dmp0_i,
  output logic [15:0] dmp0_q,
  output logic        dmp1_valid,
  output logic [10:0] dmp1_idx,
  output logic [15:0] dmp1_i,
  output logic [15:0] dmp1_q,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_en,
  input  logic        ring_upd,
  input  logic        ring_cap
);

  logic [15:0] ring_step;
  logic [9:0]  ring_seed;

  logic               beat_valid;
  logic               y_valid;
  logic               y_end;
  logic signed [10:0] y_i;
  logic signed [10:0] y_q;
  logic [15:0]        work_step;
  logic [9:0]         work_seed;
  logic [2:0]         start_pass;
  logic               jump_init;
  logic [2:0]         jump_step;
  logic               arm;
  logic [2:0]         pass_live;
  logic               ctx_live;
  logic               despread_live;
  logic [8:0]         limit_live;

  logic signed [9:0]  cos_val;
  logic signed [9:0]  sin_val;
  logic               z_valid;
  logic               z_end;
  logic signed [10:0] z_i;
  logic signed [10:0] z_q;
  logic [LANES-1:0]   chips;
  logic               window_close;
  logic               lane_enable;

  logic [LANES-1:0][15:0] sum_i;
  logic [LANES-1:0][15:0] sum_q;

  // Scan chains are stitched after placement, so the ports stay open here.
  // The test clock is selected at the top, and test_mode has no use inside.
  assign scan_out = 2'b00;

  slice_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_en      (ring_en),
    .ring_upd     (ring_upd),
    .ring_cap     (ring_cap),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .doppler_step (ring_step),
    .code_seed    (ring_seed)
  );

  slice_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_last      (smp_last),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_hi        (smp_hi),
    .smp_hq        (smp_hq),
    .ctl_start     (ctl_start),
    .ctl_pass      (ctl_pass),
    .ctl_ctx       (ctl_ctx),
    .ctl_despread  (ctl_despread),
    .ctl_offset    (ctl_offset),
    .ctl_hyp_limit (ctl_hyp_limit),
    .ctl_load      (ctl_load),
    .ctl_apply     (ctl_apply),
    .ring_step     (ring_step),
    .ring_seed     (ring_seed),
    .beat_valid    (beat_valid),
    .y_valid       (y_valid),
    .y_end         (y_end),
    .y_i           (y_i),
    .y_q           (y_q),
    .work_step     (work_step),
    .work_seed     (work_seed),
    .start_pass    (start_pass),
    .jump_init     (jump_init),
    .jump_step     (jump_step),
    .arm           (arm),
    .pass_live     (pass_live),
    .ctx_live      (ctx_live),
    .despread_live (despread_live),
    .limit_live    (limit_live)
  );

  slice_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .arm        (arm),
    .work_step  (work_step),
    .beat_valid (beat_valid),
    .cos_val    (cos_val),
    .sin_val    (sin_val)
  );

  slice_derotate u_derotate (
    .clk     (clk),
    .rst_n   (rst_n),
    .y_valid (y_valid),
    .y_end   (y_end),
    .y_i     (y_i),
    .y_q     (y_q),
    .cos_val (cos_val),
    .sin_val (sin_val),
    .z_valid (z_valid),
    .z_end   (z_end),
    .z_i     (z_i),
    .z_q     (z_q)
  );

  slice_code #(
    .LANES (LANES)
  ) u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .jump_init  (jump_init),
    .jump_step  (jump_step),
    .start_pass (start_pass),
    .work_seed  (work_seed),
    .arm        (arm),
    .advance    (z_valid),
    .chips      (chips)
  );

  // correlator lanes
  assign lane_enable = z_valid | window_close;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slice_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (lane_enable),
      .restart (window_close),
      .chip    (chips[lane]),
      .z_i     (z_i),
      .z_q     (z_q),
      .sum_i   (sum_i[lane]),
      .sum_q   (sum_q[lane])
    );
  end

  slice_dump #(
    .LANES (LANES)
  ) u_dump (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .z_valid       (z_valid),
    .z_end         (z_end),
    .pass_live     (pass_live),
    .ctx_live      (ctx_live),
    .despread_live (despread_live),
    .limit_live    (limit_live),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .window_close  (window_close),
    .dmp0_valid    (dmp0_valid),
    .dmp0_idx      (dmp0_idx),
    .dmp0_i        (dmp0_i),
    .dmp0_q        (dmp0_q),
    .dmp1_valid    (dmp1_valid),
    .dmp1_idx      (dmp1_idx),
    .dmp1_i        (dmp1_i),
    .dmp1_q        (dmp1_q)
  );

endmodule
