// BCH(127,64) decoder with t = 10 over GF(2^7), field polynomial x^7 + x^3 + 1.
// The received word is rotated through one register: a first rotation forms the odd syndromes
// by Horner's rule, Berlekamp-Massey then finds the error locator in ten serial passes, and a second
// rotation runs the root search from position 126 down to 0. A frame fails when the locator degree
// passes 10 or the root count differs from it, and the ID then goes out uncorrected.
module cid_bch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_valid,
  input  logic [126:0] frame_bits,
  output logic         dec_valid,
  output logic [63:0]  dec_id,
  output logic         dec_fail
);

  // Field arithmetic
  function automatic logic [6:0] field_multiply(input logic [6:0] a, input logic [6:0] b);
    logic [12:0] product;
    product = '0;
    for (int i = 0; i < 7; i++) begin
      if (b[i]) begin
        product = product ^ (13'(a) << i);
      end
    end
    for (int k = 12; k >= 7; k--) begin
      if (product[k]) begin
        product = product ^ (13'h089 << (k - 7));
      end
    end
    return product[6:0];
  endfunction

  function automatic logic [6:0] field_square(input logic [6:0] a);
    logic [12:0] spread;
    spread = '0;
    for (int i = 0; i < 7; i++) begin
      spread[2 * i] = a[i];
    end
    for (int k = 12; k >= 7; k--) begin
      if (spread[k]) begin
        spread = spread ^ (13'h089 << (k - 7));
      end
    end
    return spread[6:0];
  endfunction

  function automatic logic [6:0] alpha_power(input int power);
    logic [6:0] value;
    value = 7'd1;
    for (int i = 0; i < power; i++) begin
      value = field_multiply(value, 7'd2);
    end
    return value;
  endfunction

  // Phases
  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    LOCATOR,
    SEARCH,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [6:0] count;
  logic [4:0] pass;

  logic syndrome_last;
  logic search_last;
  logic pass_shift;
  logic pass_end;
  logic locator_last;

  assign syndrome_last = phase == SYNDROME && count == 7'd126;
  assign search_last = phase == SEARCH && count == 7'd126;
  assign pass_shift = phase == LOCATOR && count <= 7'd10;
  assign pass_end = phase == LOCATOR && count == 7'd11;
  assign locator_last = pass_end && pass == 5'd18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      pass <= '0;
    end else if (frame_valid) begin
      phase <= SYNDROME;
      count <= '0;
      pass <= '0;
    end else begin
      case (phase)
        SYNDROME: begin
          count <= syndrome_last ? 7'd0 : count + 7'd1;
          if (syndrome_last) begin
            phase <= LOCATOR;
          end
        end
        LOCATOR: begin
          count <= pass_end ? 7'd0 : count + 7'd1;
          if (pass_end) begin
            pass <= pass + 5'd2;
          end
          if (locator_last) begin
            phase <= SEARCH;
          end
        end
        SEARCH: begin
          count <= search_last ? 7'd0 : count + 7'd1;
          if (search_last) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Received word, rotated once per syndrome cycle and once per search cycle
  logic [126:0] word;
  logic clock_word;

  cid_clkgate u_gate_word (
    .clk         (clk),
    .enable      (frame_valid || phase == SYNDROME || phase == SEARCH),
    .test_enable (scan_en),
    .clk_gated   (clock_word)
  );

  always_ff @(posedge clock_word or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (frame_valid) begin
      word <= frame_bits;
    end else begin
      word <= {word[125:0], word[126]};
    end
  end

  // Odd syndromes, highest coefficient first
  // Only S1, S3 to S19 are formed. An even syndrome of a binary word is the square of S(j/2).
  logic [6:0] syndrome_odd [0:9];
  logic [6:0] syndrome_next [0:9];
  logic [6:0] syndrome [1:20];
  logic clock_syndrome;

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      syndrome_next[m] = field_multiply(syndrome_odd[m], alpha_power(2 * m + 1)) ^ {6'd0, word[126]};
    end
  end

  always_comb begin
    for (int j = 1; j <= 20; j++) begin
      if (j % 2 == 1) begin
        syndrome[j] = syndrome_odd[j / 2];
      end else begin
        syndrome[j] = field_square(syndrome[j / 2]);
      end
    end
  end

  cid_clkgate u_gate_syndrome (
    .clk         (clk),
    .enable      (frame_valid || phase == SYNDROME),
    .test_enable (scan_en),
    .clk_gated   (clock_syndrome)
  );

  always_ff @(posedge clock_syndrome or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 10; m++) begin
        syndrome_odd[m] <= '0;
      end
    end else if (frame_valid) begin
      for (int m = 0; m < 10; m++) begin
        syndrome_odd[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 10; m++) begin
        syndrome_odd[m] <= syndrome_next[m];
      end
    end
  end

  // Berlekamp-Massey, inversionless and binary
  // Each pass covers two steps of the textbook form, since every odd step of a binary code has a
  // zero discrepancy. The coefficients stream through the locator and correction registers lowest
  // first, and the discrepancy of the next pass builds up one cycle behind the new coefficients.
  logic [6:0] locator [0:10];
  logic [6:0] correction [0:10];
  logic [6:0] gamma;
  logic [6:0] delta;
  logic [6:0] delta_next;
  logic [6:0] locator_previous;
  logic [6:0] correction_previous;
  logic [6:0] correction_older;
  logic [4:0] degree;
  logic       degree_over;

  logic       update;
  logic [6:0] locator_new;
  logic [6:0] correction_new;
  logic [5:0] syndrome_index;
  logic [6:0] syndrome_pick;
  logic [6:0] syndrome_term;
  logic [6:0] delta_sum;
  logic [4:0] degree_new;

  assign update = delta != 7'd0 && {degree, 1'b0} <= {1'b0, pass};
  assign locator_new = field_multiply(gamma, locator[0]) ^ field_multiply(delta, correction_previous);
  assign correction_new = update ? locator_previous : correction_older;
  assign syndrome_index = {1'b0, pass} + 6'd3 - 6'(count);

  always_comb begin
    syndrome_pick = '0;
    for (int j = 1; j <= 20; j++) begin
      if (syndrome_index == 6'(j)) begin
        syndrome_pick = syndrome[j];
      end
    end
  end
  assign delta_sum = delta_next ^ field_multiply(locator[10], syndrome_term);
  assign degree_new = pass + 5'd1 - degree;

  // Root search terms
  logic [6:0] search_next [0:10];
  logic [6:0] search_sum;
  logic       root;

  always_comb begin
    search_sum = '0;
    for (int i = 0; i <= 10; i++) begin
      search_next[i] = field_multiply(locator[i], alpha_power(i));
      search_sum = search_sum ^ search_next[i];
    end
  end

  assign root = search_sum == 7'd0;

  // Locator and correction polynomials
  logic clock_locator;
  logic clock_correction;

  cid_clkgate u_gate_locator (
    .clk         (clk),
    .enable      (syndrome_last || pass_shift || phase == SEARCH),
    .test_enable (scan_en),
    .clk_gated   (clock_locator)
  );

  cid_clkgate u_gate_correction (
    .clk         (clk),
    .enable      (syndrome_last || pass_shift),
    .test_enable (scan_en),
    .clk_gated   (clock_correction)
  );

  always_ff @(posedge clock_locator or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= 10; i++) begin
        locator[i] <= '0;
      end
    end else if (syndrome_last) begin
      locator[0] <= 7'd1;
      for (int i = 1; i <= 10; i++) begin
        locator[i] <= '0;
      end
    end else if (phase == SEARCH) begin
      for (int i = 0; i <= 10; i++) begin
        locator[i] <= search_next[i];
      end
    end else begin
      for (int i = 0; i < 10; i++) begin
        locator[i] <= locator[i + 1];
      end
      locator[10] <= locator_new;
    end
  end

  always_ff @(posedge clock_correction or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= 10; i++) begin
        correction[i] <= '0;
      end
    end else if (syndrome_last) begin
      correction[0] <= 7'd1;
      for (int i = 1; i <= 10; i++) begin
        correction[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 10; i++) begin
        correction[i] <= correction[i + 1];
      end
      correction[10] <= correction_new;
    end
  end

  // Pass state
  // The syndrome for the next cycle's product is picked a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_term <= '0;
    end else if (pass_shift) begin
      syndrome_term <= syndrome_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= '0;
      delta <= '0;
      delta_next <= '0;
      locator_previous <= '0;
      correction_previous <= '0;
      correction_older <= '0;
      degree <= '0;
      degree_over <= 1'b0;
    end else if (syndrome_last) begin
      gamma <= 7'd1;
      delta <= syndrome_next[0];
      delta_next <= '0;
      locator_previous <= '0;
      correction_previous <= '0;
      correction_older <= '0;
      degree <= '0;
      degree_over <= 1'b0;
    end else if (pass_shift) begin
      locator_previous <= locator[0];
      correction_previous <= correction[0];
      correction_older <= correction_previous;
      if (count != 7'd0) begin
        delta_next <= delta_sum;
      end
    end else if (pass_end) begin
      locator_previous <= '0;
      correction_previous <= '0;
      correction_older <= '0;
      delta <= delta_sum;
      delta_next <= '0;
      if (update) begin
        gamma <= delta;
        degree <= degree_new;
      end
      if (update && degree_new > 5'd10) begin
        degree_over <= 1'b1;
      end
    end
  end

  // Roots and error mask of the ID positions
  logic [6:0]  root_count;
  logic [63:0] error_mask;
  logic clock_mask;

  cid_clkgate u_gate_mask (
    .clk         (clk),
    .enable      (phase == SEARCH && count < 7'd64),
    .test_enable (scan_en),
    .clk_gated   (clock_mask)
  );

  always_ff @(posedge clock_mask or negedge rst_n) begin
    if (!rst_n) begin
      error_mask <= '0;
    end else begin
      error_mask <= {error_mask[62:0], root};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
    end else if (syndrome_last) begin
      root_count <= '0;
    end else if (phase == SEARCH && root) begin
      root_count <= root_count + 7'd1;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_fail <= 1'b0;
    end else begin
      dec_valid <= phase == FINISH && !frame_valid;
      if (phase == FINISH) begin
        dec_fail <= degree_over || root_count != 7'(degree);
      end
    end
  end

  assign dec_id = word[126:63] ^ (dec_fail ? 64'd0 : error_mask);

endmodule
