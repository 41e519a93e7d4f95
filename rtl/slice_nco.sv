// Phase accumulator and cosine and sine tables
//
// The 16-bit phase is cleared when a pass is armed and advances by the
// Doppler step after every beat, so beat n of a pass sees n times the step.
// The top eight phase bits address a quarter-wave table of
// round(511 * cos(2 pi k / 256)), and the other quadrants follow by symmetry.
module slice_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               arm,
  input  logic [15:0]        work_step,
  input  logic               beat_valid,
  output logic signed [9:0]  cos_val,
  output logic signed [9:0]  sin_val
);

  localparam logic [8:0] QUARTER [65] = '{
    9'd511, 9'd511, 9'd510, 9'd510, 9'd509, 9'd507, 9'd505, 9'd503,
    9'd501, 9'd499, 9'd496, 9'd492, 9'd489, 9'd485, 9'd481, 9'd477,
    9'd472, 9'd467, 9'd462, 9'd456, 9'd451, 9'd445, 9'd438, 9'd432,
    9'd425, 9'd418, 9'd410, 9'd403, 9'd395, 9'd387, 9'd379, 9'd370,
    9'd361, 9'd352, 9'd343, 9'd334, 9'd324, 9'd314, 9'd304, 9'd294,
    9'd284, 9'd273, 9'd263, 9'd252, 9'd241, 9'd230, 9'd218, 9'd207,
    9'd196, 9'd184, 9'd172, 9'd160, 9'd148, 9'd136, 9'd124, 9'd112,
    9'd100, 9'd87,  9'd75,  9'd63,  9'd50,  9'd38,  9'd25,  9'd13,
    9'd0
  };

  logic [15:0] step;
  logic [15:0] phase;
  logic        step_clk;
  logic        phase_clk;
  logic        phase_load;
  logic [7:0]  index;
  logic [6:0]  near;
  logic [6:0]  far;
  logic [8:0]  cos_mag;
  logic [8:0]  sin_mag;
  logic        cos_neg;
  logic        sin_neg;

  // step of the running pass
  cid_clkgate u_step_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .clk_gated   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= work_step;
    end
  end

  // phase accumulator
  assign phase_load = arm | beat_valid;

  cid_clkgate u_phase_gate (
    .clk         (clk),
    .enable      (phase_load),
    .test_enable (scan_en),
    .clk_gated   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (arm) begin
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  // quarter-wave lookup
  assign index = phase[15:8];
  assign near = {1'b0, index[5:0]};
  assign far = 7'd64 - near;
  assign cos_mag = index[6] ? QUARTER[far] : QUARTER[near];
  assign sin_mag = index[6] ? QUARTER[near] : QUARTER[far];
  assign cos_neg = index[7] ^ index[6];
  assign sin_neg = index[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_val <= '0;
      sin_val <= '0;
    end else begin
      cos_val <= cos_neg ? -10'(cos_mag) : 10'(cos_mag);
      sin_val <= sin_neg ? -10'(sin_mag) : 10'(sin_mag);
    end
  end

endmodule
