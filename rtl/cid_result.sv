// Two-entry result buffer in front of the result port
//
// The port is driven straight from the head entry, so the result stays
// stable while the host holds res_ready low. A result that arrives with
// both entries taken and no pop in that cycle is dropped.
module cid_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dec_valid,
  input  logic [63:0] dec_id,
  input  logic        dec_fail,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_fail,

  output logic        res_overflow,
  output logic        last_fail
);

  logic        head_valid;
  logic [63:0] head_id;
  logic        head_fail;
  logic        tail_valid;
  logic [63:0] tail_id;
  logic        tail_fail;

  logic        pop;
  logic        room;
  logic        push;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign pop = head_valid & res_ready;
  assign room = ~tail_valid | pop;
  assign push = dec_valid & room;
  assign head_load = (push & (~head_valid | (pop & ~tail_valid))) | (pop & tail_valid);
  assign tail_load = push & head_valid & (tail_valid | ~pop);

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      res_overflow <= 1'b0;
      last_fail <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~pop) | tail_valid | push;
      tail_valid <= tail_load | (tail_valid & ~pop);

      if (dec_valid && !room) begin
        res_overflow <= 1'b1;
      end

      if (dec_valid) begin
        last_fail <= dec_fail;
      end
    end
  end

  // head entry
  cid_clkgate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_gated   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_id <= '0;
      head_fail <= 1'b0;
    end else if (pop && tail_valid) begin
      head_id <= tail_id;
      head_fail <= tail_fail;
    end else begin
      head_id <= dec_id;
      head_fail <= dec_fail;
    end
  end

  // tail entry
  cid_clkgate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .clk_gated   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_id <= '0;
      tail_fail <= 1'b0;
    end else begin
      tail_id <= dec_id;
      tail_fail <= dec_fail;
    end
  end

  assign res_valid = head_valid;
  assign res_data = head_id;
  assign res_fail = head_fail;

endmodule
