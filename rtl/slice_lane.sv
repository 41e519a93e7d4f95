// One correlator lane: signed accumulation of z against its chip
module slice_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               restart,
  input  logic               chip,
  input  logic signed [10:0] z_i,
  input  logic signed [10:0] z_q,
  output logic signed [15:0] sum_i,
  output logic signed [15:0] sum_q
);

  logic              sum_clk;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  // conditional negate and add
  // A chip of 1 takes -z as the complement plus a carry in.
  assign base_i = restart ? 16'sd0 : sum_i;
  assign base_q = restart ? 16'sd0 : sum_q;
  assign term_i = 17'(z_i) ^ {17{chip}};
  assign term_q = 17'(z_q) ^ {17{chip}};
  assign total_i = 17'(base_i) + term_i + 17'(chip);
  assign total_q = 17'(base_q) + term_q + 17'(chip);

  cid_clkgate u_sum_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sat16(total_i);
      sum_q <= sat16(total_q);
    end
  end

endmodule
