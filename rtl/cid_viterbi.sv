// K=7 rate-1/2 Viterbi decoder for one 266-symbol frame.
// Each pair of soft values runs one trellis step on eight butterflies over four cycles, and the step's
// 64 decision bits go into the decision macro as one row. After step 132 the decoder picks end state
// 0 or 63 by the smaller metric, traces back one row per cycle and collects the 127 frame bits,
// complemented when the path ends in state 63.
module cid_viterbi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         soft_valid,
  input  logic [3:0]   soft_value,
  output logic         frame_valid,
  output logic [126:0] frame_bits
);

  localparam int LAST_STEP = cid_pkg::FRAME_STEPS - 1;

  // Control
  logic       accepting;
  logic       have_first;
  logic [3:0] soft_first;
  logic       acs_busy;
  logic [1:0] group;
  logic       write_row;
  logic       reading;
  logic       fetch;
  logic       fetch_last;
  logic       resolve;
  logic       resolve_last;
  logic       end_high;
  logic [5:0] trace_state;
  logic [7:0] address;

  logic       step_start;
  logic       last_group;
  logic       trace_start;
  logic       acs_enable;
  logic [7:0] step_index;

  assign last_group = acs_busy && group == 2'd3;
  assign step_start = accepting && soft_valid && have_first && (!acs_busy || last_group);
  assign step_index = address + 8'(acs_busy || write_row);
  assign trace_start = write_row && address == 8'(LAST_STEP);
  assign acs_enable = acs_busy && !frame_start;

  // Branch metrics
  logic [4:0] branch [0:3];
  logic [4:0] branch_next [0:3];
  logic signed [4:0] first_wide;
  logic signed [4:0] second_wide;

  assign first_wide = 5'(signed'(soft_first));
  assign second_wide = 5'(signed'(soft_value));

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [4:0] part0;
      logic [4:0] part1;
      part0 = e[1] ? 5'sd7 + first_wide : 5'sd7 - first_wide;
      part1 = e[0] ? 5'sd7 + second_wide : 5'sd7 - second_wide;
      branch_next[e] = part0 + part1;
    end
  end

  // Path metrics, one group of eight states per register bank
  logic [9:0] metric [0:63];
  logic [9:0] hold_a [0:7];
  logic [9:0] hold_b [0:7];

  // Butterfly inputs
  logic [9:0] old_metric [0:15];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      old_metric[i] = metric[{group, 4'(i)}];
    end
  end

  // Add, compare, select
  logic [9:0] new_low [0:7];
  logic [9:0] new_high [0:7];
  logic [7:0] decide_low;
  logic [7:0] decide_high;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] base;
      logic [9:0] low0;
      logic [9:0] low1;
      logic [9:0] high0;
      logic [9:0] high1;
      base[1] = group[1] ^ group[0] ^ k[2];
      base[0] = group[0] ^ k[2] ^ k[0];
      low0 = old_metric[2 * k] + 10'(branch[base]);
      low1 = old_metric[2 * k + 1] + 10'(branch[~base]);
      high0 = old_metric[2 * k] + 10'(branch[~base]);
      high1 = old_metric[2 * k + 1] + 10'(branch[base]);
      decide_low[k] = low1 - low0 >= 10'd512;
      decide_high[k] = high1 - high0 >= 10'd512;
      new_low[k] = decide_low[k] ? low1 : low0;
      new_high[k] = decide_high[k] ? high1 : high0;
    end
  end

  // Metric write schedule
  // The upper new states of groups 0 to 2 overwrite states that the later groups of the same step
  // still read, so they wait in hold_a and hold_b until their old values have been used.
  logic [7:0] bank_load;

  always_comb begin
    bank_load[0] = acs_enable && group == 2'd0;
    bank_load[1] = acs_enable && group == 2'd1;
    bank_load[2] = acs_enable && group == 2'd2;
    bank_load[3] = acs_enable && group == 2'd3;
    bank_load[4] = acs_enable && group == 2'd2;
    bank_load[5] = acs_enable && group == 2'd2;
    bank_load[6] = acs_enable && group == 2'd3;
    bank_load[7] = acs_enable && group == 2'd3;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic clock_bank;
    logic [9:0] bank_next [0:7];
    logic [9:0] bank_value [0:7];

    for (genvar k = 0; k < 8; k++) begin : g_state
      assign metric[8 * bank + k] = bank_value[k];
    end

    cid_clkgate u_gate (
      .clk         (clk),
      .enable      (bank_load[bank] || frame_start),
      .test_enable (scan_en),
      .clk_gated   (clock_bank)
    );

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (frame_start) begin
          bank_next[k] = (8 * bank + k == 0 || 8 * bank + k == 63) ? 10'd0 : 10'd128;
        end else if (bank < 4) begin
          bank_next[k] = new_low[k];
        end else if (bank == 5) begin
          bank_next[k] = hold_b[k];
        end else if (bank == 7) begin
          bank_next[k] = new_high[k];
        end else begin
          bank_next[k] = hold_a[k];
        end
      end
    end

    always_ff @(posedge clock_bank or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 8; k++) begin
          bank_value[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 8; k++) begin
          bank_value[k] <= bank_next[k];
        end
      end
    end
  end

  // Held upper states
  logic clock_hold_a;
  logic clock_hold_b;

  cid_clkgate u_gate_hold_a (
    .clk         (clk),
    .enable      (acs_enable && (group == 2'd0 || group == 2'd2)),
    .test_enable (scan_en),
    .clk_gated   (clock_hold_a)
  );

  cid_clkgate u_gate_hold_b (
    .clk         (clk),
    .enable      (acs_enable && group == 2'd1),
    .test_enable (scan_en),
    .clk_gated   (clock_hold_b)
  );

  always_ff @(posedge clock_hold_a or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        hold_a[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        hold_a[k] <= new_high[k];
      end
    end
  end

  always_ff @(posedge clock_hold_b or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        hold_b[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        hold_b[k] <= new_high[k];
      end
    end
  end

  // Branch metric registers
  logic clock_branch;

  cid_clkgate u_gate_branch (
    .clk         (clk),
    .enable      (step_start),
    .test_enable (scan_en),
    .clk_gated   (clock_branch)
  );

  always_ff @(posedge clock_branch or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        branch[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        branch[e] <= branch_next[e];
      end
    end
  end

  // Decision row and traceback row
  // In a step the row fills from the top of each half, eight bits per group. During traceback it takes
  // the macro output with only its load mux in front, because the read access uses about 5.4 ns.
  logic [63:0] row;
  logic [63:0] read_data;
  logic clock_row;

  cid_clkgate u_gate_row (
    .clk         (clk),
    .enable      (acs_enable || fetch),
    .test_enable (scan_en),
    .clk_gated   (clock_row)
  );

  always_ff @(posedge clock_row or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else if (fetch) begin
      row <= read_data;
    end else begin
      row <= {decide_high, row[63:40], decide_low, row[31:8]};
    end
  end

  // Decision macro
  logic sram_enable;

  assign sram_enable = write_row || reading;

  cid_sram_1p u_sram (
    .clk  (clk),
    .men  (sram_enable),
    .wen  (write_row),
    .addr (address),
    .din  (row),
    .dout (read_data)
  );

  // Step and trace sequencing
  // Soft values must arrive at least two cycles apart, so a step has reached its last group when the
  // next pair is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      have_first <= 1'b0;
      soft_first <= '0;
      acs_busy <= 1'b0;
      group <= '0;
      write_row <= 1'b0;
      reading <= 1'b0;
      fetch <= 1'b0;
      fetch_last <= 1'b0;
      resolve <= 1'b0;
      resolve_last <= 1'b0;
    end else if (frame_start) begin
      accepting <= 1'b1;
      have_first <= 1'b0;
      acs_busy <= 1'b0;
      group <= '0;
      write_row <= 1'b0;
      reading <= 1'b0;
      fetch <= 1'b0;
      fetch_last <= 1'b0;
      resolve <= 1'b0;
      resolve_last <= 1'b0;
    end else begin
      if (accepting && soft_valid) begin
        have_first <= !have_first;
      end
      if (accepting && soft_valid && !have_first) begin
        soft_first <= soft_value;
      end
      if (step_start && step_index == 8'(LAST_STEP)) begin
        accepting <= 1'b0;
      end

      if (step_start) begin
        acs_busy <= 1'b1;
      end else if (last_group) begin
        acs_busy <= 1'b0;
      end
      if (acs_busy) begin
        group <= group + 2'd1;
      end
      write_row <= last_group;

      if (trace_start) begin
        reading <= 1'b1;
      end else if (reading && address == 8'd0) begin
        reading <= 1'b0;
      end
      fetch <= reading;
      fetch_last <= reading && address == 8'd0;
      resolve <= fetch;
      resolve_last <= fetch_last;
    end
  end

  // Address counter
  logic clock_address;

  cid_clkgate u_gate_address (
    .clk         (clk),
    .enable      (frame_start || (write_row && !trace_start) || reading),
    .test_enable (scan_en),
    .clk_gated   (clock_address)
  );

  always_ff @(posedge clock_address or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (frame_start) begin
      address <= '0;
    end else if (reading) begin
      address <= address - 8'd1;
    end else begin
      address <= address + 8'd1;
    end
  end

  // End state and traceback
  logic end_less;

  assign end_less = metric[63] - metric[0] >= 10'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_high <= 1'b0;
      trace_state <= '0;
      frame_valid <= 1'b0;
    end else begin
      if (trace_start) begin
        end_high <= end_less;
        trace_state <= {6{end_less}};
      end else if (resolve) begin
        trace_state <= {trace_state[4:0], row[trace_state]};
      end
      frame_valid <= resolve_last && !frame_start;
    end
  end

  // Frame bits, last decoded bit first
  logic clock_frame;

  cid_clkgate u_gate_frame (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (scan_en),
    .clk_gated   (clock_frame)
  );

  always_ff @(posedge clock_frame or negedge rst_n) begin
    if (!rst_n) begin
      frame_bits <= '0;
    end else begin
      frame_bits <= {trace_state[5] ^ end_high, frame_bits[126:1]};
    end
  end

  // Pair spacing
  assert property (@(posedge clk) accepting && soft_valid && have_first |-> !acs_busy || last_group);

endmodule
