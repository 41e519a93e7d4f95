// Boundary registers, host subtraction and pass set-up of one slice
//
// Beats and pass controls are registered at the slice edge, and the host
// estimate is subtracted in the next stage. Every ctl_start runs a fixed
// set-up sequence, in which the code generator jumps from the working
// configuration (staged from the ring shadow on ctl_load and applied on
// ctl_apply between carriers), and an arm step hands the
// oscillator, the taps and the window count to the new pass. The arm step
// falls after the previous pass's last beat has left the lanes and before the
// new pass's first beat arrives.
module slice_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              smp_valid,
  input  logic              smp_last,
  input  logic signed [9:0] smp_i,
  input  logic signed [9:0] smp_q,
  input  logic signed [9:0] smp_hi,
  input  logic signed [9:0] smp_hq,

  input  logic              ctl_start,
  input  logic [2:0]        ctl_pass,
  input  logic              ctl_ctx,
  input  logic              ctl_despread,
  input  logic [4:0]        ctl_offset,
  input  logic [8:0]        ctl_hyp_limit,
  input  logic              ctl_load,
  input  logic              ctl_apply,

  input  logic [15:0]       ring_step,
  input  logic [9:0]        ring_seed,

  output logic                beat_valid,
  output logic                y_valid,
  output logic                y_end,
  output logic signed [10:0]  y_i,
  output logic signed [10:0]  y_q,

  output logic [15:0]       work_step,
  output logic [9:0]        work_seed,
  output logic [2:0]        start_pass,
  output logic              jump_init,
  output logic [2:0]        jump_step,
  output logic              arm,

  output logic [2:0]        pass_live,
  output logic              ctx_live,
  output logic              despread_live,
  output logic [8:0]        limit_live
);

  localparam logic [15:0] STEP_RESET = 16'd0;
  localparam logic [9:0]  SEED_RESET = 10'd1023;

  // The arm step loads CODE_SETUP - 3 edges after ctl_start reaches the
  // boundary register, two edges ahead of the earliest first beat.
  localparam int ARM_STEP = cid_pkg::CODE_SETUP - 4;

  logic              in_last;
  logic signed [9:0] in_i;
  logic signed [9:0] in_q;
  logic signed [9:0] in_hi;
  logic signed [9:0] in_hq;
  logic [4:0]        window_phase;
  logic              beat_end;

  logic              start_q;
  logic              load_q;
  logic              apply_q;
  logic [15:0]       stage_step;
  logic [9:0]        stage_seed;
  logic              start_ctx;
  logic              start_despread;
  logic [4:0]        start_offset;
  logic [8:0]        start_limit;
    logic [ARM_STEP:1] setup_q;
  logic              work_load;
  logic              setup_load;

  logic              start_clk;
  logic              work_clk;
  logic              stage_clk;
  logic              live_clk;
  logic              setup_clk;

  // beat boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_last <= 1'b0;
      in_i <= '0;
      in_q <= '0;
      in_hi <= '0;
      in_hq <= '0;
    end else begin
      beat_valid <= smp_valid;
      in_last <= smp_last;
      in_i <= smp_i;
      in_q <= smp_q;
      in_hi <= smp_hi;
      in_hq <= smp_hq;
    end
  end

  // window count within the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= '0;
    end else if (arm) begin
      window_phase <= start_offset;
    end else if (beat_valid) begin
      window_phase <= window_phase + 5'd1;
    end
  end

  assign beat_end = in_last | (window_phase == 5'd31);

  // host subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_end <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= beat_valid;
      y_end <= beat_valid & beat_end;
      y_i <= 11'(in_i) - 11'(in_hi);
      y_q <= 11'(in_q) - 11'(in_hq);
    end
  end

  // pass control boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      load_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      start_q <= ctl_start;
      load_q <= ctl_load;
      apply_q <= ctl_apply;
    end
  end

  cid_clkgate u_start_gate (
    .clk         (clk),
    .enable      (ctl_start),
    .test_enable (scan_en),
    .clk_gated   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pass <= '0;
      start_ctx <= 1'b0;
      start_despread <= 1'b0;
      start_offset <= '0;
      start_limit <= '0;
    end else begin
      start_pass <= ctl_pass;
      start_ctx <= ctl_ctx;
      start_despread <= ctl_despread;
      start_offset <= ctl_offset;
      start_limit <= ctl_hyp_limit;
    end
  end

  // set-up sequence
  // The gate closes only while start_q and every stage are low, when the
  // shift would move zeros into zeros.
  assign setup_load = start_q | (|setup_q);

  cid_clkgate u_setup_gate (
    .clk         (clk),
    .enable      (setup_load),
    .test_enable (scan_en),
    .clk_gated   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= '0;
    end else begin
      setup_q <= {setup_q[ARM_STEP-1:1], start_q};
    end
  end

  assign jump_init = setup_q[1];
  assign jump_step = setup_q[4:2];
  assign arm = setup_q[ARM_STEP];

  // A beat in the last four set-up cycles would reach the lanes after the
  // tap load, or the oscillator before its restart.
  beat_outside_arm: assert property (
    @(posedge clk)
    !(beat_valid && (|setup_q[ARM_STEP:ARM_STEP-3]))
  );

  // staged and working configuration
  // The ring shadow belongs to ring_clk. The handshake holds it stable for
  // this copy unless a ring reset clears it, and the sequencer then sends no
  // ctl_apply, so a torn copy never reaches the working registers.
  cid_clkgate u_stage_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .clk_gated   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_step <= STEP_RESET;
      stage_seed <= SEED_RESET;
    end else begin
      stage_step <= ring_step;
      stage_seed <= ring_seed;
    end
  end

  assign work_load = apply_q;

  cid_clkgate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .clk_gated   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_step <= STEP_RESET;
      work_seed <= SEED_RESET;
    end else begin
      work_step <= stage_step;
      work_seed <= stage_seed;
    end
  end

  // pass fields in force
  cid_clkgate u_live_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .clk_gated   (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_live <= '0;
      ctx_live <= 1'b0;
      despread_live <= 1'b0;
      limit_live <= '0;
    end else begin
      pass_live <= start_pass;
      ctx_live <= start_ctx;
      despread_live <= start_despread;
      limit_live <= start_limit;
    end
  end

endmodule
