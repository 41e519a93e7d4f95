// Slice node of the configuration ring
//
// A 28-bit shift register moves one bit per ring_clk edge while ring_en is
// high, and its bit 0 leaves on the falling edge toward the next node. The
// top node's update edge copies the register into the shadow, and its
// capture edge loads the register with the shadow and the slice id. The
// shadow feeds the core only while the handshake holds it stable.
module slice_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_en,
  input  logic        ring_upd,
  input  logic        ring_cap,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,
  output logic [15:0] doppler_step,
  output logic [9:0]  code_seed
);

  localparam logic [15:0] STEP_RESET = 16'd0;
  localparam logic [9:0]  SEED_RESET = 10'd1023;

  logic [27:0] shift_reg;
  logic [25:0] shadow;
  logic        shift_load;
  logic        shadow_load;
  logic        shift_clk;
  logic        shadow_clk;
  logic        so_reg;

  assign shift_load = ring_en | ring_cap;
  assign shadow_load = ring_upd & ~ring_en;

  // shift and capture
  cid_clkgate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .clk_gated   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg <= {2'b00, SEED_RESET, STEP_RESET};
    end else if (ring_en) begin
      shift_reg <= {ring_si, shift_reg[27:1]};
    end else begin
      shift_reg <= {slice_id, shadow};
    end
  end

  // update shadow
  cid_clkgate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .clk_gated   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= {SEED_RESET, STEP_RESET};
    end else begin
      shadow <= shift_reg[25:0];
    end
  end

  // The next node samples on the rising edge, so bit 0 leaves on the
  // falling edge to give every hop half a period of hold margin.
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      so_reg <= 1'b0;
    end else begin
      so_reg <= shift_reg[0];
    end
  end

  assign ring_so = so_reg;
  assign doppler_step = shadow[15:0];
  assign code_seed = shadow[25:16];

endmodule
