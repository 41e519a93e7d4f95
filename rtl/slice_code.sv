// Gold code generator with a jump and a parallel tap load
//
// Two 10-bit Fibonacci registers give chip i of the 1,024-chip code, and the
// code position 1023 holds a zero chip without shifting. During the pass
// set-up a separate pair of jump registers is moved from the start values to
// chip ctl_pass * LANES by up to three constant matrix steps, and at the arm
// step all taps load from it at once, with the generator placed LANES chips
// ahead. Every beat that reaches the lanes then shifts the taps down by one.
module slice_code #(
  parameter int LANES = cid_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             jump_init,
  input  logic [2:0]       jump_step,
  input  logic [2:0]       start_pass,
  input  logic [9:0]       work_seed,
  input  logic             arm,
  input  logic             advance,
  output logic [LANES-1:0] chips
);

  // Bit j holds r[j+1], so r[10] is bit 9.
  localparam logic [9:0] G1_TAPS = 10'h204;
  localparam logic [9:0] G2_TAPS = 10'h3a6;
  localparam logic [9:0] ALL_ONES = 10'h3ff;
  localparam logic [9:0] LAST_CHIP = 10'd1023;

  function automatic logic [9:0] lfsr_shift(input logic [9:0] taps, input logic [9:0] state);
    return {state[8:0], ^(state & taps)};
  endfunction

  // columns of the matrix of count shifts
  function automatic logic [9:0][9:0] lfsr_power(input logic [9:0] taps, input int count);
    logic [9:0][9:0] columns;
    for (int j = 0; j < 10; j++) begin
      columns[j] = 10'(1) << j;
      for (int k = 0; k < count; k++) begin
        columns[j] = lfsr_shift(taps, columns[j]);
      end
    end
    return columns;
  endfunction

  function automatic logic [9:0] apply(input logic [9:0][9:0] columns, input logic [9:0] state);
    logic [9:0] result;
    result = '0;
    for (int j = 0; j < 10; j++) begin
      result = result ^ (columns[j] & {10{state[j]}});
    end
    return result;
  endfunction

  // state bits that make up the output after count shifts
  function automatic logic [9:0] output_mask(input logic [9:0] taps, input int count);
    logic [9:0][9:0] columns;
    logic [9:0] mask;
    columns = lfsr_power(taps, count);
    for (int j = 0; j < 10; j++) begin
      mask[j] = columns[j][9];
    end
    return mask;
  endfunction

  localparam logic [9:0][9:0] G1_JUMP0 = lfsr_power(G1_TAPS, LANES);
  localparam logic [9:0][9:0] G1_JUMP1 = lfsr_power(G1_TAPS, 2 * LANES);
  localparam logic [9:0][9:0] G1_JUMP2 = lfsr_power(G1_TAPS, 4 * LANES);
  localparam logic [9:0][9:0] G2_JUMP0 = lfsr_power(G2_TAPS, LANES);
  localparam logic [9:0][9:0] G2_JUMP1 = lfsr_power(G2_TAPS, 2 * LANES);
  localparam logic [9:0][9:0] G2_JUMP2 = lfsr_power(G2_TAPS, 4 * LANES);

  logic [9:0] jump_g1;
  logic [9:0] jump_g2;
  logic [9:0] gen_g1;
  logic [9:0] gen_g2;
  logic [9:0] gen_pos;
  logic [9:0] ahead_pos;
  logic       gen_chip;
  logic       gen_hold;
  logic [LANES-1:0] loaded;
  logic       jump_load;
  logic       run_load;
  logic       jump_clk;
  logic       run_clk;

  // jump to the pass's first chip
  assign jump_load = jump_init | (|jump_step);

  cid_clkgate u_jump_gate (
    .clk         (clk),
    .enable      (jump_load),
    .test_enable (scan_en),
    .clk_gated   (jump_clk)
  );

  always_ff @(posedge jump_clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_g1 <= ALL_ONES;
      jump_g2 <= ALL_ONES;
    end else if (jump_init) begin
      jump_g1 <= ALL_ONES;
      jump_g2 <= (work_seed == 10'd0) ? ALL_ONES : work_seed;
    end else if (jump_step[0]) begin
      jump_g1 <= start_pass[0] ? apply(G1_JUMP0, jump_g1) : jump_g1;
      jump_g2 <= start_pass[0] ? apply(G2_JUMP0, jump_g2) : jump_g2;
    end else if (jump_step[1]) begin
      jump_g1 <= start_pass[1] ? apply(G1_JUMP1, jump_g1) : jump_g1;
      jump_g2 <= start_pass[1] ? apply(G2_JUMP1, jump_g2) : jump_g2;
    end else begin
      jump_g1 <= start_pass[2] ? apply(G1_JUMP2, jump_g1) : jump_g1;
      jump_g2 <= start_pass[2] ? apply(G2_JUMP2, jump_g2) : jump_g2;
    end
  end

  // parallel tap values
  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    localparam logic [9:0] MASK1 = output_mask(G1_TAPS, lane);
    localparam logic [9:0] MASK2 = output_mask(G2_TAPS, lane);
    assign loaded[lane] = ^(jump_g1 & MASK1) ^ ^(jump_g2 & MASK2);
  end

  // running generator and taps
  // Passes start at chip 336 or below, so neither the jump nor the tap load
  // crosses the zero chip at position 1023.
  assign ahead_pos = 10'(start_pass) * 10'(LANES) + 10'(LANES);
  assign gen_hold = gen_pos == LAST_CHIP;
  assign gen_chip = ~gen_hold & (gen_g1[9] ^ gen_g2[9]);
  assign run_load = arm | advance;

  cid_clkgate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .clk_gated   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_g1 <= ALL_ONES;
      gen_g2 <= ALL_ONES;
      gen_pos <= '0;
      chips <= '0;
    end else if (arm) begin
      gen_g1 <= apply(G1_JUMP0, jump_g1);
      gen_g2 <= apply(G2_JUMP0, jump_g2);
      gen_pos <= ahead_pos;
      chips <= loaded;
    end else begin
      gen_g1 <= gen_hold ? gen_g1 : lfsr_shift(G1_TAPS, gen_g1);
      gen_g2 <= gen_hold ? gen_g2 : lfsr_shift(G2_TAPS, gen_g2);
      gen_pos <= gen_pos + 10'd1;
      chips <= {gen_chip, chips[LANES-1:1]};
    end
  end

endmodule
