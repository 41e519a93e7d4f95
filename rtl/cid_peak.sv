// Peak search over the drained entries of one carrier
//
// Each drained entry is registered beside the tree and reduced to
// mag = max(|I|, |Q|) + min(|I|, |Q|) / 2 in the next stage. Each bank then
// keeps its best entry, the one with the larger mag or, on equal mag, the
// smaller hypothesis. Once the last drain read has passed, a three-level
// compare tree by the same rule picks the winner, whose sums are taken from
// the best register of its bank.
module cid_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             clear,
  input  logic [7:0]       drain_valid,
  input  logic [7:0][6:0]  drain_entry,
  input  logic [7:0][31:0] drain_i,
  input  logic [7:0][31:0] drain_q,
  input  logic             drain_done,

  output logic             winner_valid,
  output logic [9:0]       winner_h,
  output logic [31:0]      winner_i,
  output logic [31:0]      winner_q
);

  // per-bank best, as read by the tree
  logic [7:0]        best_valid;
  logic [7:0][32:0]  best_mag;
  logic [7:0][6:0]   best_entry;
  logic [7:0][31:0]  best_i;
  logic [7:0][31:0]  best_q;

  // tree
  logic [3:0]        level1_valid;
  logic [3:0][32:0]  level1_mag;
  logic [3:0][9:0]   level1_h;
  logic [1:0]        level2_valid;
  logic [1:0][32:0]  level2_mag;
  logic [1:0][9:0]   level2_h;

  logic              best_moved;
  logic              level1_moved;
  logic              level1_clk;
  logic              level2_clk;
  logic [7:0]        bank_better;
  logic [4:0]        done_delay;
  logic              winner_pick_high;
  logic [1:0][31:0]  candidate_i;
  logic [1:0][31:0]  candidate_q;
  logic              winner_clk;

  // a beats b: larger mag, or equal mag and smaller hypothesis
  function automatic logic beats(input logic a_valid, input logic [32:0] a_mag, input logic [9:0] a_h,
                                 input logic b_valid, input logic [32:0] b_mag, input logic [9:0] b_h);
    if (!a_valid) begin
      return 1'b0;
    end
    if (!b_valid) begin
      return 1'b1;
    end
    return (a_mag > b_mag) || (a_mag == b_mag && a_h < b_h);
  endfunction

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        drained_valid;
    logic [6:0]  drained_entry;
    logic [31:0] drained_i;
    logic [31:0] drained_q;
    logic [31:0] abs_i;
    logic [31:0] abs_q;
    logic [32:0] i_major;
    logic [32:0] q_major;
    logic        mag_valid;
    logic [6:0]  mag_entry;
    logic [32:0] mag;
    logic [31:0] mag_i;
    logic [31:0] mag_q;
    logic        better;
    logic        keep_valid;
    logic [32:0] keep_mag;
    logic [6:0]  keep_entry;
    logic [31:0] keep_i;
    logic [31:0] keep_q;
    logic        drained_clk;
    logic        mag_clk;
    logic        keep_clk;

    // The far banks' read data registers sit across the bank columns, so the
    // drained entry arrives over a stage of wire alone. The data registers of
    // this stage and the next load only beside a valid, since nothing reads
    // them otherwise; the peak search idles outside a drain.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drained_valid <= 1'b0;
      end else begin
        drained_valid <= drain_valid[bank];
      end
    end

    cid_clkgate u_drained_gate (
      .clk         (clk),
      .enable      (drain_valid[bank]),
      .test_enable (scan_en),
      .clk_gated   (drained_clk)
    );

    always_ff @(posedge drained_clk or negedge rst_n) begin
      if (!rst_n) begin
        drained_entry <= '0;
        drained_i <= '0;
        drained_q <= '0;
      end else begin
        drained_entry <= drain_entry[bank];
        drained_i <= drain_i[bank];
        drained_q <= drain_q[bank];
      end
    end

    // The absolute values, both candidate sums and the compare are formed
    // side by side, so the stage holds one carry chain behind the
    // incrementers and a multiplexer.
    assign abs_i = (drained_i ^ {32{drained_i[31]}}) + {31'd0, drained_i[31]};
    assign abs_q = (drained_q ^ {32{drained_q[31]}}) + {31'd0, drained_q[31]};
    assign i_major = {1'b0, abs_i} + {2'b00, abs_q[31:1]};
    assign q_major = {1'b0, abs_q} + {2'b00, abs_i[31:1]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mag_valid <= 1'b0;
      end else begin
        mag_valid <= drained_valid;
      end
    end

    cid_clkgate u_mag_gate (
      .clk         (clk),
      .enable      (drained_valid),
      .test_enable (scan_en),
      .clk_gated   (mag_clk)
    );

    always_ff @(posedge mag_clk or negedge rst_n) begin
      if (!rst_n) begin
        mag_entry <= '0;
        mag <= '0;
        mag_i <= '0;
        mag_q <= '0;
      end else begin
        mag_entry <= drained_entry;
        mag <= (abs_i >= abs_q) ? i_major : q_major;
        mag_i <= drained_i;
        mag_q <= drained_q;
      end
    end

    // bank best
    assign better = beats(mag_valid, mag, {mag_entry, 3'(bank)},
                          best_valid[bank], best_mag[bank], {best_entry[bank], 3'(bank)});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        keep_valid <= 1'b0;
      end else if (clear) begin
        keep_valid <= 1'b0;
      end else if (better) begin
        keep_valid <= 1'b1;
      end
    end

    // The compare ends late in the cycle, too late for a gate, whose clock runs
    // ahead of the registers by the gated branch's insertion delay. The gate
    // takes mag_valid, which better implies, and better stays a plain enable.
    cid_clkgate u_keep_gate (
      .clk         (clk),
      .enable      (mag_valid),
      .test_enable (scan_en),
      .clk_gated   (keep_clk)
    );

    always_ff @(posedge keep_clk or negedge rst_n) begin
      if (!rst_n) begin
        keep_mag <= '0;
        keep_entry <= '0;
        keep_i <= '0;
        keep_q <= '0;
      end else if (better) begin
        keep_mag <= mag;
        keep_entry <= mag_entry;
        keep_i <= mag_i;
        keep_q <= mag_q;
      end
    end

    assign bank_better[bank] = better;
    assign best_valid[bank] = keep_valid;
    assign best_mag[bank] = keep_mag;
    assign best_entry[bank] = keep_entry;
    assign best_i[bank] = keep_i;
    assign best_q[bank] = keep_q;
  end

  // The tree's registers follow the best registers, which change only on a
  // better entry or a clear, so each level loads only in the cycle after its
  // inputs may have moved. Both flags start set, so the first edge after a
  // reset loads the tree as a free-running clock would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_moved <= 1'b1;
      level1_moved <= 1'b1;
    end else begin
      best_moved <= clear | (bank_better != '0);
      level1_moved <= best_moved;
    end
  end

  cid_clkgate u_level1_gate (
    .clk         (clk),
    .enable      (best_moved),
    .test_enable (scan_en),
    .clk_gated   (level1_clk)
  );

  cid_clkgate u_level2_gate (
    .clk         (clk),
    .enable      (level1_moved),
    .test_enable (scan_en),
    .clk_gated   (level2_clk)
  );

  // tree level 1
  for (genvar pair = 0; pair < 4; pair++) begin : g_level1
    logic       pick_high;
    logic [9:0] low_h;
    logic [9:0] high_h;

    assign low_h = {best_entry[2 * pair], 3'(2 * pair)};
    assign high_h = {best_entry[2 * pair + 1], 3'(2 * pair + 1)};
    assign pick_high = beats(best_valid[2 * pair + 1], best_mag[2 * pair + 1], high_h,
                             best_valid[2 * pair], best_mag[2 * pair], low_h);

    always_ff @(posedge level1_clk or negedge rst_n) begin
      if (!rst_n) begin
        level1_valid[pair] <= 1'b0;
        level1_mag[pair] <= '0;
        level1_h[pair] <= '0;
      end else begin
        level1_valid[pair] <= best_valid[2 * pair] | best_valid[2 * pair + 1];
        level1_mag[pair] <= pick_high ? best_mag[2 * pair + 1] : best_mag[2 * pair];
        level1_h[pair] <= pick_high ? high_h : low_h;
      end
    end
  end

  // tree level 2
  for (genvar pair = 0; pair < 2; pair++) begin : g_level2
    logic pick_high;

    assign pick_high = beats(level1_valid[2 * pair + 1], level1_mag[2 * pair + 1], level1_h[2 * pair + 1],
                             level1_valid[2 * pair], level1_mag[2 * pair], level1_h[2 * pair]);

    always_ff @(posedge level2_clk or negedge rst_n) begin
      if (!rst_n) begin
        level2_valid[pair] <= 1'b0;
        level2_mag[pair] <= '0;
        level2_h[pair] <= '0;
      end else begin
        level2_valid[pair] <= level1_valid[2 * pair] | level1_valid[2 * pair + 1];
        level2_mag[pair] <= pick_high ? level1_mag[2 * pair + 1] : level1_mag[2 * pair];
        level2_h[pair] <= pick_high ? level1_h[2 * pair + 1] : level1_h[2 * pair];
      end
    end

    // Each candidate's sums come from the best register of its bank, so the
    // sums need not travel through the tree.
    assign candidate_i[pair] = best_i[level2_h[pair][2:0]];
    assign candidate_q[pair] = best_q[level2_h[pair][2:0]];
  end

  // The done marker follows the last drain read through the input,
  // magnitude, best, level 1 and level 2 registers, and the winner register
  // loads right behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      winner_valid <= 1'b0;
    end else begin
      done_delay <= {done_delay[3:0], drain_done};
      winner_valid <= done_delay[4];
    end
  end

  // tree level 3 and winner register
  assign winner_pick_high = beats(level2_valid[1], level2_mag[1], level2_h[1],
                                  level2_valid[0], level2_mag[0], level2_h[0]);

  cid_clkgate u_winner_gate (
    .clk         (clk),
    .enable      (done_delay[4]),
    .test_enable (scan_en),
    .clk_gated   (winner_clk)
  );

  always_ff @(posedge winner_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_h <= '0;
      winner_i <= '0;
      winner_q <= '0;
    end else begin
      winner_h <= winner_pick_high ? level2_h[1] : level2_h[0];
      winner_i <= winner_pick_high ? candidate_i[1] : candidate_i[0];
      winner_q <= winner_pick_high ? candidate_q[1] : candidate_q[0];
    end
  end

endmodule
