// Window shadows, serializer and dump output registers
//
// When a window closes, every lane's sums move into shadow registers along
// with the pass fields, and the lanes restart from zero. The serializer then
// reads two lanes per cycle for LANES/2 cycles, starting at pair slice_id so
// that the four slices never meet in one bank. Each dump is squared and
// rescaled in acquisition, or passed as it is in the despread pass, and a
// dump whose phase reaches the hypothesis limit leaves with valid low.
module slice_dump #(
  parameter int LANES = cid_pkg::LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     slice_id,

  input  logic                           z_valid,
  input  logic                           z_end,
  input  logic [2:0]                     pass_live,
  input  logic                           ctx_live,
  input  logic                           despread_live,
  input  logic [8:0]                     limit_live,
  input  logic [LANES-1:0][15:0]         sum_i,
  input  logic [LANES-1:0][15:0]         sum_q,
  output logic                           window_close,

  output logic                           dmp0_valid,
  output logic [10:0]                    dmp0_idx,
  output logic [15:0]                    dmp0_i,
  output logic [15:0]                    dmp0_q,
  output logic                           dmp1_valid,
  output logic [10:0]                    dmp1_idx,
  output logic [15:0]                    dmp1_i,
  output logic [15:0]                    dmp1_q
);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int PAIRS = LANES / 2;
  localparam int PAIR_BITS = index_width(PAIRS);
  localparam int SLOTS = 1 << PAIR_BITS;
  localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS - 1);

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value[18:15] != {4{value[18]}}) begin
      return value[18] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  logic [1:0][SLOTS-1:0][15:0] shadow_i;
  logic [1:0][SLOTS-1:0][15:0] shadow_q;
  logic                        info_clk;
  logic                        held_ctx;
  logic                        held_despread;
  logic [8:0]                  held_base;
  logic [8:0]                  held_limit;

  logic                 serial_run;
  logic [PAIR_BITS-1:0] serial_pair;
  logic [PAIR_BITS-1:0] serial_left;

  logic                 pick_run;
  logic                 pick_clk;
  logic [8:0]           pick_phase;
  logic [1:0][15:0]     pick_i;
  logic [1:0][15:0]     pick_q;

  logic [1:0]           mul_valid;
  logic                 mul_clk;
  logic [7:1]           mul_phase;
  logic [1:0][15:0]     raw_i;
  logic [1:0][15:0]     raw_q;
  logic [1:0][30:0]     square_i;
  logic [1:0][30:0]     square_q;
  logic [1:0][18:0]     cross_scaled;

  logic [1:0]           out_valid;
  logic [1:0][10:0]     out_idx;
  logic [1:0][15:0]     out_i;
  logic [1:0][15:0]     out_q;

  // window close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_close <= 1'b0;
    end else begin
      window_close <= z_valid & z_end;
    end
  end

  // lane shadows
  for (genvar lane = 0; lane < LANES; lane++) begin : g_shadow
    logic        shadow_clk;
    logic [15:0] held_i;
    logic [15:0] held_q;
    logic [15:0] sum_seen_i;
    logic [15:0] sum_seen_q;

    cid_clkgate u_gate (
      .clk         (clk),
      .enable      (window_close),
      .test_enable (scan_en),
      .clk_gated   (shadow_clk)
    );

    // The lane sums change on most cycles, and each change costs the held
    // registers' data pins more than the whole gated clock does. The sums
    // reach those pins only in the cycle that closes a window, the one cycle
    // in which the gated clock loads them.
    assign sum_seen_i = window_close ? sum_i[lane] : '0;
    assign sum_seen_q = window_close ? sum_q[lane] : '0;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_i <= '0;
        held_q <= '0;
      end else begin
        held_i <= sum_seen_i;
        held_q <= sum_seen_q;
      end
    end

    assign shadow_i[lane % 2][lane / 2] = held_i;
    assign shadow_q[lane % 2][lane / 2] = held_q;
  end

  // Unused pick slots read zero, so every pick index has a defined value.
  for (genvar slot = PAIRS; slot < SLOTS; slot++) begin : g_spare
    assign shadow_i[0][slot] = '0;
    assign shadow_i[1][slot] = '0;
    assign shadow_q[0][slot] = '0;
    assign shadow_q[1][slot] = '0;
  end

  // pass fields of the window
  cid_clkgate u_info_gate (
    .clk         (clk),
    .enable      (window_close),
    .test_enable (scan_en),
    .clk_gated   (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ctx <= 1'b0;
      held_despread <= 1'b0;
      held_base <= '0;
      held_limit <= '0;
    end else begin
      held_ctx <= ctx_live;
      held_despread <= despread_live;
      held_base <= 9'(pass_live) * 9'(LANES);
      held_limit <= limit_live;
    end
  end

  // serializer count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_run <= 1'b0;
      serial_pair <= '0;
      serial_left <= '0;
    end else if (window_close) begin
      serial_run <= 1'b1;
      serial_pair <= PAIR_BITS'(slice_id);
      serial_left <= LAST_PAIR;
    end else if (serial_run) begin
      serial_run <= serial_left != '0;
      serial_pair <= (serial_pair == LAST_PAIR) ? '0 : serial_pair + 1'b1;
      serial_left <= serial_left - 1'b1;
    end
  end

  window_after_serializer: assert property (
    @(posedge clk)
    window_close |-> (!serial_run || serial_left == '0)
  );

  // lane pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_run <= 1'b0;
    end else begin
      pick_run <= serial_run;
    end
  end

  // Loads only while the serializer runs, so between runs the pick holds the
  // last pair instead of the pair at slice_id. The product stage never takes
  // it, since pick_run is low by then.
  cid_clkgate u_pick_gate (
    .clk         (clk),
    .enable      (serial_run),
    .test_enable (scan_en),
    .clk_gated   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_phase <= '0;
      pick_i <= '0;
      pick_q <= '0;
    end else begin
      pick_phase <= held_base + 9'({serial_pair, 1'b0});
      pick_i[0] <= shadow_i[0][serial_pair];
      pick_q[0] <= shadow_q[0][serial_pair];
      pick_i[1] <= shadow_i[1][serial_pair];
      pick_q[1] <= shadow_q[1][serial_pair];
    end
  end

  // products and limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= '0;
    end else begin
      mul_valid[0] <= pick_run & (pick_phase < held_limit);
      mul_valid[1] <= pick_run & ({1'b0, pick_phase} + 10'd1 < {1'b0, held_limit});
    end
  end

  // Loads only behind a valid pick, so between runs the products hold the
  // last pair's values. The output stage then sees mul_valid low and clears.
  cid_clkgate u_mul_gate (
    .clk         (clk),
    .enable      (pick_run),
    .test_enable (scan_en),
    .clk_gated   (mul_clk)
  );

  always_ff @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_phase <= '0;
    end else begin
      mul_phase <= pick_phase[7:1];
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic signed [31:0] product;
    logic signed [31:0] difference;
    logic               out_load;
    logic               out_clk;

    assign value_i = pick_i[port];
    assign value_q = pick_q[port];
    assign product = value_i * value_q;

    always_ff @(posedge mul_clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_i[port] <= '0;
        raw_q[port] <= '0;
        square_i[port] <= '0;
        square_q[port] <= '0;
        cross_scaled[port] <= '0;
      end else begin
        raw_i[port] <= value_i;
        raw_q[port] <= value_q;
        square_i[port] <= value_i * value_i;
        square_q[port] <= value_q * value_q;
        cross_scaled[port] <= 19'(product >>> 13);
      end
    end

    // complex square or raw sum
    assign difference = 32'(square_i[port]) - 32'(square_q[port]);

    // Outputs change only when a dump loads or a valid one is cleared, and
    // with both flags low they already hold the cleared zeros.
    assign out_load = mul_valid[port] | out_valid[port];

    cid_clkgate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .clk_gated   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[port] <= 1'b0;
        out_idx[port] <= '0;
        out_i[port] <= '0;
        out_q[port] <= '0;
      end else if (!mul_valid[port]) begin
        out_valid[port] <= 1'b0;
        out_idx[port] <= '0;
        out_i[port] <= '0;
        out_q[port] <= '0;
      end else begin
        out_valid[port] <= 1'b1;
        out_idx[port] <= {held_ctx, slice_id, mul_phase, 1'(port)};
        out_i[port] <= held_despread ? raw_i[port] : sat16(19'(difference >>> 14));
        out_q[port] <= held_despread ? raw_q[port] : sat16(cross_scaled[port]);
      end
    end
  end

  assign dmp0_valid = out_valid[0];
  assign dmp0_idx = out_idx[0];
  assign dmp0_i = out_i[0];
  assign dmp0_q = out_q[0];
  assign dmp1_valid = out_valid[1];
  assign dmp1_idx = out_idx[1];
  assign dmp1_i = out_i[1];
  assign dmp1_q = out_q[1];

endmodule
