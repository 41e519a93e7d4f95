// Despreader: winner phase and soft symbols of the despread pass.
// At the pass start a CORDIC turns the winner's sums into the angle of twice the carrier phase, and
// the halved angle picks C and S from the oscillator's cosine and sine tables. The winner's dumps add
// up over each data symbol, and every symbol sum is rotated onto the real axis, scaled and clamped to
// one soft value. A frame is always 266 soft values, padded with zeros when the pass ends early.
module cid_despread (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desp_start,
  input  logic [31:0] win_i,
  input  logic [31:0] win_q,
  input  logic [5:0]  sym_windows,
  input  logic [3:0]  soft_shift,
  input  logic        desp_valid,
  input  logic [15:0] desp_i,
  input  logic [15:0] desp_q,
  input  logic        desp_end,
  output logic        soft_valid,
  output logic [3:0]  soft_value,
  output logic        frame_start
);

  localparam int SYMBOLS = cid_pkg::FRAME_SYMBOLS;

  // Quarter-wave cosine table, round(511 * cos(2 pi j / 256))
  function automatic logic [8:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 9'd511;
      7'd1: quarter_wave = 9'd511;
      7'd2: quarter_wave = 9'd510;
      7'd3: quarter_wave = 9'd510;
      7'd4: quarter_wave = 9'd509;
      7'd5: quarter_wave = 9'd507;
      7'd6: quarter_wave = 9'd505;
      7'd7: quarter_wave = 9'd503;
      7'd8: quarter_wave = 9'd501;
      7'd9: quarter_wave = 9'd499;
      7'd10: quarter_wave = 9'd496;
      7'd11: quarter_wave = 9'd492;
      7'd12: quarter_wave = 9'd489;
      7'd13: quarter_wave = 9'd485;
      7'd14: quarter_wave = 9'd481;
      7'd15: quarter_wave = 9'd477;
      7'd16: quarter_wave = 9'd472;
      7'd17: quarter_wave = 9'd467;
      7'd18: quarter_wave = 9'd462;
      7'd19: quarter_wave = 9'd456;
      7'd20: quarter_wave = 9'd451;
      7'd21: quarter_wave = 9'd445;
      7'd22: quarter_wave = 9'd438;
      7'd23: quarter_wave = 9'd432;
      7'd24: quarter_wave = 9'd425;
      7'd25: quarter_wave = 9'd418;
      7'd26: quarter_wave = 9'd410;
      7'd27: quarter_wave = 9'd403;
      7'd28: quarter_wave = 9'd395;
      7'd29: quarter_wave = 9'd387;
      7'd30: quarter_wave = 9'd379;
      7'd31: quarter_wave = 9'd370;
      7'd32: quarter_wave = 9'd361;
      7'd33: quarter_wave = 9'd352;
      7'd34: quarter_wave = 9'd343;
      7'd35: quarter_wave = 9'd334;
      7'd36: quarter_wave = 9'd324;
      7'd37: quarter_wave = 9'd314;
      7'd38: quarter_wave = 9'd304;
      7'd39: quarter_wave = 9'd294;
      7'd40: quarter_wave = 9'd284;
      7'd41: quarter_wave = 9'd273;
      7'd42: quarter_wave = 9'd263;
      7'd43: quarter_wave = 9'd252;
      7'd44: quarter_wave = 9'd241;
      7'd45: quarter_wave = 9'd230;
      7'd46: quarter_wave = 9'd218;
      7'd47: quarter_wave = 9'd207;
      7'd48: quarter_wave = 9'd196;
      7'd49: quarter_wave = 9'd184;
      7'd50: quarter_wave = 9'd172;
      7'd51: quarter_wave = 9'd160;
      7'd52: quarter_wave = 9'd148;
      7'd53: quarter_wave = 9'd136;
      7'd54: quarter_wave = 9'd124;
      7'd55: quarter_wave = 9'd112;
      7'd56: quarter_wave = 9'd100;
      7'd57: quarter_wave = 9'd87;
      7'd58: quarter_wave = 9'd75;
      7'd59: quarter_wave = 9'd63;
      7'd60: quarter_wave = 9'd50;
      7'd61: quarter_wave = 9'd38;
      7'd62: quarter_wave = 9'd25;
      7'd63: quarter_wave = 9'd13;
      7'd64: quarter_wave = 9'd0;
      default: quarter_wave = 9'd0;
    endcase
  endfunction

  // CORDIC step angles, round(65536 * atan(2^-i) / (2 pi))
  function automatic logic [15:0] step_angle(input logic [3:0] index);
    case (index)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      4'd11: step_angle = 16'd5;
      4'd12: step_angle = 16'd3;
      4'd13: step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  endfunction

  // Pass settings
  logic [5:0] symbol_windows;
  logic [3:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_windows <= 6'd1;
      shift <= '0;
    end else if (desp_start) begin
      symbol_windows <= sym_windows;
      shift <= soft_shift;
    end
  end

  // Normalization
  // A shift of k fits both sums into 15 bits when bits 31 down to 14 + k of each equal its sign bit.
  // The pass start applies the shift in whole multiples of 4 and the fold cycle the rest, which keeps
  // the input path short.
  logic [17:0] fits;
  logic [4:0]  normal_shift;
  logic [4:0]  coarse_shift;
  logic signed [17:0] coarse_i;
  logic signed [17:0] coarse_q;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      logic all_i;
      logic all_q;
      all_i = 1'b1;
      all_q = 1'b1;
      for (int b = 14 + k; b < 31; b++) begin
        all_i = all_i && win_i[b] == win_i[31];
        all_q = all_q && win_q[b] == win_q[31];
      end
      fits[k] = all_i && all_q;
    end
    normal_shift = 5'd17;
    for (int k = 16; k >= 0; k--) begin
      if (fits[k]) begin
        normal_shift = 5'(k);
      end
    end
  end

  assign coarse_shift = {normal_shift[4:2], 2'b00};
  assign coarse_i = 18'($signed(win_i) >>> coarse_shift);
  assign coarse_q = 18'($signed(win_q) >>> coarse_shift);

  // CORDIC
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FOLD,
    PHASE_ROTATE,
    PHASE_TABLE
  } phase_t;

  phase_t             phase;
  logic [3:0]         iteration;
  logic [1:0]         fine_shift;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic [15:0]        angle;
  logic               phase_ready;

  logic signed [17:0] step_x;
  logic signed [17:0] step_y;
  logic signed [17:0] normal_x;
  logic signed [17:0] normal_y;

  assign step_x = cordic_x >>> iteration;
  assign step_y = cordic_y >>> iteration;
  assign normal_x = cordic_x >>> fine_shift;
  assign normal_y = cordic_y >>> fine_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      iteration <= '0;
      fine_shift <= '0;
      phase_ready <= 1'b0;
    end else if (desp_start) begin
      phase <= PHASE_FOLD;
      iteration <= '0;
      fine_shift <= normal_shift[1:0];
      phase_ready <= 1'b0;
    end else begin
      case (phase)
        PHASE_FOLD: begin
          phase <= PHASE_ROTATE;
        end
        PHASE_ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd13) begin
            phase <= PHASE_TABLE;
          end
        end
        PHASE_TABLE: begin
          phase <= PHASE_IDLE;
          phase_ready <= 1'b1;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  logic clock_cordic;

  cid_clkgate u_gate_cordic (
    .clk         (clk),
    .enable      (desp_start || phase == PHASE_FOLD || phase == PHASE_ROTATE),
    .test_enable (scan_en),
    .clk_gated   (clock_cordic)
  );

  always_ff @(posedge clock_cordic or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x <= '0;
      cordic_y <= '0;
      angle <= '0;
    end else if (desp_start) begin
      cordic_x <= coarse_i;
      cordic_y <= coarse_q;
      angle <= '0;
    end else if (phase == PHASE_FOLD) begin
      if (normal_x < 0) begin
        cordic_x <= -normal_x;
        cordic_y <= -normal_y;
        angle <= 16'd32768;
      end else begin
        cordic_x <= normal_x;
        cordic_y <= normal_y;
      end
    end else if (cordic_y >= 0) begin
      cordic_x <= cordic_x + step_y;
      cordic_y <= cordic_y - step_x;
      angle <= angle + step_angle(iteration);
    end else begin
      cordic_x <= cordic_x - step_y;
      cordic_y <= cordic_y + step_x;
      angle <= angle - step_angle(iteration);
    end
  end

  // Carrier phase and its table values
  // The index is at most 128 (half a turn), so the cosine takes its sign from the half of that range
  // and the sine is always the cosine at the distance from 64.
  logic [7:0]        carrier_index;
  logic [6:0]        cosine_index;
  logic [6:0]        sine_index;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  assign carrier_index = {1'b0, angle[15:9]} + {7'd0, angle[8]};
  assign cosine_index = carrier_index <= 8'd64 ? carrier_index[6:0] : 7'(8'd128 - carrier_index);
  assign sine_index = carrier_index <= 8'd64 ? 7'(8'd64 - carrier_index) : 7'(carrier_index - 8'd64);

  logic clock_table;

  cid_clkgate u_gate_table (
    .clk         (clk),
    .enable      (phase == PHASE_TABLE),
    .test_enable (scan_en),
    .clk_gated   (clock_table)
  );

  always_ff @(posedge clock_table or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= carrier_index <= 8'd64 ? 10'(quarter_wave(cosine_index)) : -10'(quarter_wave(cosine_index));
      sine <= 10'(quarter_wave(sine_index));
    end
  end

  // Symbol sums
  logic               active;
  logic               filling;
  logic [5:0]         window_count;
  logic [8:0]         symbol_count;
  logic               symbol_ready;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] add_i;
  logic signed [20:0] add_q;
  logic               take_dump;
  logic               symbol_done;
  logic               take_symbol;
  logic               fill_now;

  assign take_dump = active && desp_valid && symbol_count != 9'(SYMBOLS);
  assign symbol_done = take_dump && window_count + 6'd1 == symbol_windows;
  assign add_i = (window_count == 6'd0 ? 21'sd0 : sum_i) + 21'(signed'(desp_i));
  assign add_q = (window_count == 6'd0 ? 21'sd0 : sum_q) + 21'(signed'(desp_q));

  logic clock_sum;

  cid_clkgate u_gate_sum (
    .clk         (clk),
    .enable      (take_dump),
    .test_enable (scan_en),
    .clk_gated   (clock_sum)
  );

  always_ff @(posedge clock_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= add_i;
      sum_q <= add_q;
    end
  end

  // Soft value pipeline
  // A finished sum waits in the sum registers until the phase is known. The phase is ready 17 cycles
  // after the pass start, and the next dump comes one window spacing (32 cycles) later at the earliest.
  logic               product_valid;
  logic               total_valid;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [31:0] total;
  logic signed [31:0] scaled;
  logic [1:0]         fill_wait;

  assign take_symbol = symbol_ready && phase_ready;
  assign fill_now = filling && symbol_count != 9'(SYMBOLS) && !symbol_ready && !product_valid && !total_valid
                    && fill_wait == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      filling <= 1'b0;
      window_count <= '0;
      symbol_count <= '0;
      symbol_ready <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      fill_wait <= '0;
      frame_start <= 1'b0;
    end else if (desp_start) begin
      active <= 1'b1;
      filling <= 1'b0;
      window_count <= '0;
      symbol_count <= '0;
      symbol_ready <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      fill_wait <= '0;
      frame_start <= 1'b1;
    end else begin
      frame_start <= 1'b0;
      if (desp_end && active) begin
        active <= 1'b0;
        filling <= 1'b1;
      end

      if (symbol_done) begin
        window_count <= '0;
      end else if (take_dump) begin
        window_count <= window_count + 6'd1;
      end

      if (symbol_done || fill_now) begin
        symbol_count <= symbol_count + 9'd1;
      end

      if (symbol_done) begin
        symbol_ready <= 1'b1;
      end else if (take_symbol) begin
        symbol_ready <= 1'b0;
      end

      product_valid <= take_symbol;
      total_valid <= product_valid;

      if (fill_now || total_valid) begin
        fill_wait <= 2'd3;
      end else if (fill_wait != 2'd0) begin
        fill_wait <= fill_wait - 2'd1;
      end
    end
  end

  // Rotation onto the real axis
  logic clock_product;
  logic clock_total;

  cid_clkgate u_gate_product (
    .clk         (clk),
    .enable      (take_symbol),
    .test_enable (scan_en),
    .clk_gated   (clock_product)
  );

  cid_clkgate u_gate_total (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .clk_gated   (clock_total)
  );

  always_ff @(posedge clock_product or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= sum_i * cosine;
      product_q <= sum_q * sine;
    end
  end

  always_ff @(posedge clock_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= 32'(product_i) + 32'(product_q);
    end
  end

  // Scale and clamp
  assign scaled = total >>> (5'd9 + 5'(shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_value <= '0;
    end else begin
      soft_valid <= !desp_start && (total_valid || fill_now);
      if (fill_now) begin
        soft_value <= '0;
      end else if (scaled > 32'sd7) begin
        soft_value <= 4'sd7;
      end else if (scaled < -32'sd7) begin
        soft_value <= -4'sd7;
      end else begin
        soft_value <= scaled[3:0];
      end
    end
  end

  // No dump over a waiting sum
  assert property (@(posedge clk) take_dump |-> !symbol_ready || take_symbol);

endmodule
