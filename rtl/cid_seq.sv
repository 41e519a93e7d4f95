// Carrier and pass sequencer
//
// A pending configuration is staged while no carrier runs and applied only
// if no ring reset met the copy. A carrier starts when all four links hold
// its first beat: the context toggles and pass 0 is started in the slices. Each acquisition pass's last beat starts the next pass, and after
// the last one the drain runs on until the peak tree gives a winner, which
// starts the despread pass. The drain pointer walks the entries of every pass
// that has turned final, and status fields are kept for the ring.
module cid_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [21:0] shadow_config,
  input  logic        config_pending,
  input  logic        reload_wait,
  output logic        config_stage_now,
  output logic        config_apply,

  input  logic        heads_ready,
  input  logic        pop,
  input  logic        pop_last,
  input  logic        links_took_last,
  input  logic        links_took_despread,
  output logic        despread_pass,
  output logic        carrier_start,

  output logic        ctl_start,
  output logic [2:0]  ctl_pass,
  output logic        ctl_ctx,
  output logic        ctl_despread,
  output logic [4:0]  ctl_offset,
  output logic [8:0]  ctl_hyp_limit,
  output logic        ctl_load,
  output logic        ctl_apply,

  output logic        drain_ready,
  output logic [7:0]  drain_addr,
  output logic [7:0]  drain_exist,
  input  logic        drain_take,
  output logic        drain_done,
  output logic        peak_clear,
  input  logic        winner_valid,
  input  logic [9:0]  winner_h,
  input  logic        decode_done,

  output logic        despread_mode,
  output logic        desp_start,
  output logic        desp_end,
  output logic [5:0]  sym_windows,
  output logic [3:0]  soft_shift,

  output logic [21:0] working_config,
  output logic [9:0]  status_winner_h,
  output logic        status_winner_ctx,
  output logic [7:0]  switch_cycles,
  output logic [13:0] carrier_count,
  output logic [1:0]  apply_count
);

  localparam int LANES = cid_pkg::LANES;
  localparam int GROUPS_PER_PASS = LANES / 8;
  localparam int SERIAL_LAST = LANES / 2 - 1;

  // The ingress release register feeds the slice input register directly.
  localparam int INGRESS_TO_SLICE = 1;

  // Pass finality, in edges after the release register takes the pass's
  // last beat:
  //    1  release register to slice input register (INGRESS_TO_SLICE)
  //    8  slice input register to serializer cycle 0 (SLICE_LATENCY)
  //   23  remaining serializer cycles (LANES/2 - 1)
  //    8  slice output register to the E8 write (UPDATE_EDGES)
  //    1  so that a drain read follows that write
  // 41 in all at 48 lanes. A token takes one more edge to enter E2 and four to
  // reach the port B sample at E6, so the read trails the last write.
  localparam int FINAL_DELAY = INGRESS_TO_SLICE + cid_pkg::SLICE_LATENCY + SERIAL_LAST
                               + cid_pkg::UPDATE_EDGES + 1;

  // desp_end counts the same way up to the last serializer cycle, then the
  // capture register, the despread tap and one edge more, so it follows the
  // last tap of the pass (35 at 48 lanes).
  localparam int DESPREAD_END_DELAY = INGRESS_TO_SLICE + cid_pkg::SLICE_LATENCY + SERIAL_LAST + 3;

  // E2 to the E7 read data register
  localparam int DRAIN_TO_READ = 5;

  localparam logic [21:0] CONFIG_RESET = {5'd0, 4'd8, 5'd0, 8'd255};

  // A ring reset that reaches any shadow before the slices copy theirs
  // (edge 2 after staging) shows in the synchronized request within five
  // edges, given a reset tree whose skew stays below the 40 ns that its
  // release is timed to. Sixteen edges cover both.
  localparam int CONFIG_SETTLE = 16;
  localparam logic [3:0] SETTLE_LAST = 4'(CONFIG_SETTLE - 1);
  localparam logic [5:0]  DESPREAD_END_START = 6'(DESPREAD_END_DELAY - 1);
  localparam logic [2:0]  GROUP_STEP_LAST = 3'(GROUPS_PER_PASS - 1);

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    DRAIN,
    DESPREAD
  } state_t;

  function automatic logic [2:0] pass_of_phase(input logic [7:0] phase);
    logic [2:0] pass;
    pass = '0;
    for (int k = 1; k < 8; k++) begin
      if ({2'b00, phase} >= 10'(k * LANES)) begin
        pass = 3'(k);
      end
    end
    return pass;
  endfunction

  state_t      state;
  logic        ctx;
  logic [21:0] config_q;
  logic [21:0] config_stage;
  logic        settling;
  logic        settle_fail;
  logic [3:0]  settle_count;
  logic        settle_end;
  logic [4:0]  next_offset;
  logic [7:0]  next_phase_count_m1;
  logic [2:0]  pass;

  logic        carrier_begin;
  logic        pass_end;
  logic        acquire_end;
  logic        pass_final;
  logic        next_pass;
  logic        last_acquire;
  logic        despread_begin;
  logic        winner_ready;
  logic        winner_held;
  logic        decode_busy;
  logic        carrier_end;
  logic        start_now;
  logic [9:0]  pass_reach;

  logic [FINAL_DELAY-1:0]   pass_end_delay;
  logic [3:0]               final_count;
  logic                     drain_active;
  logic [4:0]               drain_group;
  logic [1:0]               drain_slice;
  logic [2:0]               drain_pass;
  logic [2:0]               drain_step;
  logic                     drain_last_token;
  logic [DRAIN_TO_READ:0]   drain_last_delay;

  logic [7:0]  switch_count;
  logic        switch_load;
  logic        switch_stop;
  logic        desp_counting;
  logic [5:0]  desp_timer;
  logic        desp_timer_done;

  logic        config_clk;
  logic        stage_clk;
  logic        ctl_clk;
  logic        switch_count_clk;
  logic        switch_cycles_clk;
  logic        status_clk;

  // configuration fields
  logic [7:0]  phase_count_m1;
  logic [4:0]  sym_windows_m1;

  assign phase_count_m1 = config_q[7:0];
  assign sym_windows_m1 = config_q[12:8];
  assign soft_shift = config_q[16:13];
  assign sym_windows = {1'b0, sym_windows_m1} + 6'd1;
  assign working_config = config_q;

  // events
  // A pending configuration is staged as soon as no carrier runs. No carrier
  // starts until the settle count has ended in an apply or a discard.
  assign config_stage_now = (state == IDLE) & config_pending & ~settling;
  assign settle_end = settling & (settle_count == SETTLE_LAST);
  assign config_apply = settle_end & config_pending & ~settle_fail;
  assign carrier_begin = (state == IDLE) & heads_ready & ~reload_wait & ~config_pending & ~settling;
  assign next_offset = config_apply ? config_stage[21:17] : config_q[21:17];
  assign next_phase_count_m1 = config_apply ? config_stage[7:0] : phase_count_m1;
  assign pass_end = pop & pop_last;
  assign acquire_end = (state == ACQUIRE) & pass_end;
  assign pass_reach = 10'({1'b0, pass} + 4'd1) * 10'(LANES);
  assign pass_final = pass_reach > {2'b00, phase_count_m1};
  assign next_pass = acquire_end & ~pass_final;
  assign last_acquire = acquire_end & pass_final;
  assign winner_ready = winner_valid | winner_held;
  assign despread_begin = (state == DRAIN) & winner_ready & ~decode_busy;
  assign carrier_end = (state == DESPREAD) & pass_end;
  assign start_now = carrier_begin | next_pass | despread_begin;
  assign despread_pass = state == DESPREAD;

  // decoder occupancy
  // The next despread pass waits until the decoders have returned the
  // previous carrier's result, so a short snapshot never cuts a frame off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_held <= 1'b0;
      decode_busy <= 1'b0;
    end else begin
      winner_held <= (state == DRAIN) & winner_ready & ~despread_begin;
      if (despread_begin) begin
        decode_busy <= 1'b1;
      end else if (decode_done) begin
        decode_busy <= 1'b0;
      end
    end
  end

  // carrier state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ctx <= 1'b1;
      pass <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (carrier_begin) begin
            state <= ACQUIRE;
          end
        end
        ACQUIRE: begin
          if (last_acquire) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (despread_begin) begin
            state <= DESPREAD;
          end
        end
        default: begin
          if (carrier_end) begin
            state <= IDLE;
          end
        end
      endcase

      // The first carrier after a core reset runs in context 0.
      if (carrier_begin) begin
        ctx <= ~ctx;
      end

      if (carrier_begin) begin
        pass <= '0;
      end else if (next_pass) begin
        pass <= pass + 3'd1;
      end
    end
  end

  // staging and settle check
  // The shadow may be cleared by a ring reset in the very edge of the copy,
  // so the copy only counts if the synchronized request stays up until the
  // reset could no longer have been missed.
  cid_clkgate u_stage_gate (
    .clk         (clk),
    .enable      (config_stage_now),
    .test_enable (scan_en),
    .clk_gated   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_stage <= CONFIG_RESET;
    end else begin
      config_stage <= shadow_config;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
      settle_fail <= 1'b0;
      settle_count <= '0;
      apply_count <= '0;
    end else begin
      if (config_stage_now) begin
        settling <= 1'b1;
      end else if (settle_end) begin
        settling <= 1'b0;
      end

      if (config_stage_now) begin
        settle_fail <= 1'b0;
      end else if (settling && !config_pending) begin
        settle_fail <= 1'b1;
      end

      if (config_stage_now) begin
        settle_count <= '0;
      end else if (settling) begin
        settle_count <= settle_count + 4'd1;
      end

      if (config_apply) begin
        apply_count <= apply_count + 2'd1;
      end
    end
  end

  // working configuration
  cid_clkgate u_config_gate (
    .clk         (clk),
    .enable      (config_apply),
    .test_enable (scan_en),
    .clk_gated   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CONFIG_RESET;
    end else begin
      config_q <= config_stage;
    end
  end

  // pass controls to the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      ctl_load <= 1'b0;
      ctl_apply <= 1'b0;
      carrier_start <= 1'b0;
      desp_start <= 1'b0;
      peak_clear <= 1'b0;
    end else begin
      ctl_start <= start_now;
      ctl_load <= config_stage_now;
      ctl_apply <= config_apply;
      carrier_start <= carrier_begin;
      desp_start <= despread_begin;
      peak_clear <= carrier_begin;
    end
  end

  cid_clkgate u_ctl_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .clk_gated   (ctl_clk)
  );

  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_pass <= '0;
      ctl_ctx <= 1'b0;
      ctl_despread <= 1'b0;
      ctl_offset <= '0;
      ctl_hyp_limit <= '0;
    end else begin
      if (carrier_begin) begin
        ctl_pass <= '0;
      end else if (next_pass) begin
        ctl_pass <= pass + 3'd1;
      end else begin
        ctl_pass <= pass_of_phase(winner_h[7:0]);
      end
      ctl_ctx <= carrier_begin ? ~ctx : ctx;
      ctl_despread <= despread_begin;
      ctl_offset <= next_offset;
      ctl_hyp_limit <= {1'b0, next_phase_count_m1} + 9'd1;
    end
  end

  // pass finality
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_delay <= '0;
      final_count <= '0;
    end else begin
      pass_end_delay <= {pass_end_delay[FINAL_DELAY-2:0], acquire_end};
      if (carrier_begin) begin
        final_count <= '0;
      end else if (pass_end_delay[FINAL_DELAY-1]) begin
        final_count <= final_count + 4'd1;
      end
    end
  end

  // drain pointer
  assign drain_ready = drain_active & ({1'b0, drain_pass} < final_count);
  assign drain_addr = {ctx, drain_slice, drain_group};
  assign drain_last_token = (drain_slice == 2'd3) & (drain_group == phase_count_m1[7:3]);

  for (genvar bank = 0; bank < 8; bank++) begin : g_exist
    assign drain_exist[bank] = {drain_group, 3'(bank)} <= phase_count_m1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_group <= '0;
      drain_slice <= '0;
      drain_pass <= '0;
      drain_step <= '0;
      drain_last_delay <= '0;
    end else begin
      if (carrier_begin) begin
        drain_active <= 1'b1;
        drain_group <= '0;
        drain_slice <= '0;
        drain_pass <= '0;
        drain_step <= '0;
      end else if (drain_take) begin
        drain_slice <= drain_slice + 2'd1;
        if (drain_slice == 2'd3) begin
          drain_group <= drain_group + 5'd1;
          if (drain_step == GROUP_STEP_LAST) begin
            drain_step <= '0;
            drain_pass <= drain_pass + 3'd1;
          end else begin
            drain_step <= drain_step + 3'd1;
          end
        end
        if (drain_last_token) begin
          drain_active <= 1'b0;
        end
      end

      drain_last_delay <= {drain_last_delay[DRAIN_TO_READ-1:0], drain_take & drain_last_token};
    end
  end

  assign drain_done = drain_last_delay[DRAIN_TO_READ];

  // switch cycles
  // The count restarts whenever all four links hold a last beat, so at the
  // first despread beat it runs from the last acquisition beat, even for a
  // one-beat pass taken before its carrier started.
  assign switch_load = links_took_last | (switch_count != 8'd255);
  assign switch_stop = links_took_despread;

  cid_clkgate u_switch_count_gate (
    .clk         (clk),
    .enable      (switch_load),
    .test_enable (scan_en),
    .clk_gated   (switch_count_clk)
  );

  always_ff @(posedge switch_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= '0;
    end else if (links_took_last) begin
      switch_count <= '0;
    end else if (switch_count != 8'd255) begin
      switch_count <= switch_count + 8'd1;
    end
  end

  cid_clkgate u_switch_cycles_gate (
    .clk         (clk),
    .enable      (switch_stop),
    .test_enable (scan_en),
    .clk_gated   (switch_cycles_clk)
  );

  always_ff @(posedge switch_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_cycles <= '0;
    end else if (switch_count == 8'd255) begin
      switch_cycles <= 8'd255;
    end else begin
      switch_cycles <= switch_count + 8'd1;
    end
  end

  // despread end
  assign desp_timer_done = desp_counting & (desp_timer == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_mode <= 1'b0;
      desp_counting <= 1'b0;
      desp_timer <= '0;
      desp_end <= 1'b0;
    end else begin
      if (despread_begin) begin
        despread_mode <= 1'b1;
      end else if (desp_timer_done) begin
        despread_mode <= 1'b0;
      end

      if (carrier_end) begin
        desp_counting <= 1'b1;
        desp_timer <= DESPREAD_END_START;
      end else if (desp_timer_done) begin
        desp_counting <= 1'b0;
      end else if (desp_counting) begin
        desp_timer <= desp_timer - 6'd1;
      end

      desp_end <= desp_timer_done;
    end
  end

  // carrier status
  cid_clkgate u_status_gate (
    .clk         (clk),
    .enable      (carrier_end),
    .test_enable (scan_en),
    .clk_gated   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_winner_h <= '0;
      status_winner_ctx <= 1'b0;
      carrier_count <= '0;
    end else begin
      status_winner_h <= winner_h;
      status_winner_ctx <= ctx;
      carrier_count <= carrier_count + 14'd1;
    end
  end

endmodule
