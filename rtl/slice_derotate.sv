// Derotation of the host-corrected sample, one stage for the four products
// and one for the sums and the scaling
module slice_derotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               y_valid,
  input  logic               y_end,
  input  logic signed [10:0] y_i,
  input  logic signed [10:0] y_q,
  input  logic signed [9:0]  cos_val,
  input  logic signed [9:0]  sin_val,
  output logic               z_valid,
  output logic               z_end,
  output logic signed [10:0] z_i,
  output logic signed [10:0] z_q
);

  logic               prod_valid;
  logic               prod_end;
  logic signed [20:0] prod_ic;
  logic signed [20:0] prod_qs;
  logic signed [20:0] prod_qc;
  logic signed [20:0] prod_is;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_end <= 1'b0;
      prod_ic <= '0;
      prod_qs <= '0;
      prod_qc <= '0;
      prod_is <= '0;
    end else begin
      prod_valid <= y_valid;
      prod_end <= y_end;
      prod_ic <= y_i * cos_val;
      prod_qs <= y_q * sin_val;
      prod_qc <= y_q * cos_val;
      prod_is <= y_i * sin_val;
    end
  end

  // sums and scaling
  assign sum_i = 22'(prod_ic) + 22'(prod_qs);
  assign sum_q = 22'(prod_qc) - 22'(prod_is);

  // A cycle without a beat carries zero, because a lane that restarts its
  // sums in that cycle still adds z.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_end <= 1'b0;
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_valid <= prod_valid;
      z_end <= prod_end;
      z_i <= prod_valid ? 11'(sum_i >>> 10) : '0;
      z_q <= prod_valid ? 11'(sum_q >>> 10) : '0;
    end
  end

endmodule
