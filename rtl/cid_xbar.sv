// Dump capture, bank select and first transport stage of the update path
//
// The eight slice dump ports are captured beside the slices with a 4-bit
// timestamp (E1). Each bank then selects the one capture whose index falls in
// it, or a drain token in a cycle without any capture (E2), and the result
// moves one more stage toward the bank rows (E3). In the despread pass no
// bank is written, and the capture of the winner's hypothesis goes to the
// despreader instead. The data fields of each capture port, select stage and
// transport stage run on a gated clock that opens only for a dump or a drain.
module cid_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        dump_valid,
  input  logic [7:0][10:0]  dump_idx,
  input  logic [7:0][15:0]  dump_i,
  input  logic [7:0][15:0]  dump_q,

  input  logic              despread_mode,
  input  logic [9:0]        winner_h,

  input  logic              drain_ready,
  input  logic [7:0]        drain_addr,
  input  logic [7:0]        drain_exist,
  output logic              drain_take,

  output logic [3:0]        stamp,
  output logic [7:0]        bank_dump,
  output logic [7:0]        bank_drain,
  output logic [7:0][7:0]   bank_addr,
  output logic [7:0][15:0]  bank_operand_i,
  output logic [7:0][15:0]  bank_operand_q,
  output logic [7:0][3:0]   bank_stamp,

  output logic              desp_valid,
  output logic [15:0]       desp_i,
  output logic [15:0]       desp_q,

  output logic              xbar_conflict
);

  logic [7:0]       capture_valid;
  logic [7:0][10:0] capture_idx;
  logic [7:0][15:0] capture_i;
  logic [7:0][15:0] capture_q;
  logic [7:0][3:0]  capture_stamp;

  logic [7:0][7:0]  hits;
  logic [7:0]       bank_conflict;
  logic             any_capture;
  logic [7:0]       tap_match;
  logic [15:0]      tap_i;
  logic [15:0]      tap_q;

  // cycle stamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  // E1 capture
  for (genvar port = 0; port < 8; port++) begin : g_port
    logic capture_load;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid[port] <= 1'b0;
      end else begin
        capture_valid[port] <= dump_valid[port];
      end
    end

    // A slice drives zeros on an idle dump port, so the one load after the
    // last dump clears the fields as an ungated copy would. The stamp holds
    // while the gate is shut, and only a hit reads it.
    assign capture_load = dump_valid[port] | capture_valid[port];

    cid_clkgate u_capture_gate (
      .clk         (clk),
      .enable      (capture_load),
      .test_enable (scan_en),
      .clk_gated   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_idx[port] <= '0;
        capture_i[port] <= '0;
        capture_q[port] <= '0;
        capture_stamp[port] <= '0;
      end else begin
        capture_idx[port] <= dump_idx[port];
        capture_i[port] <= dump_i[port];
        capture_q[port] <= dump_q[port];
        capture_stamp[port] <= stamp;
      end
    end
  end

  assign any_capture = capture_valid != '0;
  assign drain_take = drain_ready & ~any_capture;

  // E2 bank select and E3 transport
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        select_dump;
    logic        select_drain;
    logic [7:0]  select_addr;
    logic [15:0] select_operand_i;
    logic [15:0] select_operand_q;
    logic [3:0]  select_stamp;
    logic        transport_dump;
    logic        transport_drain;
    logic [7:0]  transport_addr;
    logic [15:0] transport_operand_i;
    logic [15:0] transport_operand_q;
    logic [3:0]  transport_stamp;
    logic [2:0]  winner;
    logic        select_dump_next;
    logic        select_drain_next;
    logic        select_load;
    logic        select_clk;
    logic        transport_load;
    logic        transport_clk;

    for (genvar port = 0; port < 8; port++) begin : g_hit
      assign hits[bank][port] = capture_valid[port] & (capture_idx[port][2:0] == 3'(bank)) & ~despread_mode;
    end

    assign bank_conflict[bank] = (hits[bank] & (hits[bank] - 8'd1)) != '0;

    // lowest input wins
    always_comb begin
      winner = '0;
      for (int port = 7; port >= 0; port--) begin
        if (hits[bank][port]) begin
          winner = 3'(port);
        end
      end
    end

    // select flags
    assign select_dump_next = hits[bank] != '0;
    assign select_drain_next = drain_take & drain_exist[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_dump <= 1'b0;
        select_drain <= 1'b0;
      end else begin
        select_dump <= select_dump_next;
        select_drain <= select_drain_next;
      end
    end

    // select fields
    // They load only with a dump or a drain token and hold in between. The
    // banks read the address only under either flag, and the operands and
    // stamp only under the dump flag.
    assign select_load = select_dump_next | select_drain_next;

    cid_clkgate u_select_gate (
      .clk         (clk),
      .enable      (select_load),
      .test_enable (scan_en),
      .clk_gated   (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_addr <= '0;
        select_operand_i <= '0;
        select_operand_q <= '0;
        select_stamp <= '0;
      end else begin
        if (drain_take) begin
          select_addr <= drain_addr;
        end else begin
          select_addr <= {capture_idx[winner][10], capture_idx[winner][9:3]};
        end
        select_operand_i <= capture_i[winner];
        select_operand_q <= capture_q[winner];
        select_stamp <= capture_stamp[winner];
      end
    end

    // transport flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transport_dump <= 1'b0;
        transport_drain <= 1'b0;
      end else begin
        transport_dump <= select_dump;
        transport_drain <= select_drain;
      end
    end

    // transport fields
    // The select fields change only on an edge that also raises a select
    // flag, so this gate drops no change.
    assign transport_load = select_dump | select_drain;

    cid_clkgate u_transport_gate (
      .clk         (clk),
      .enable      (transport_load),
      .test_enable (scan_en),
      .clk_gated   (transport_clk)
    );

    always_ff @(posedge transport_clk or negedge rst_n) begin
      if (!rst_n) begin
        transport_addr <= '0;
        transport_operand_i <= '0;
        transport_operand_q <= '0;
        transport_stamp <= '0;
      end else begin
        transport_addr <= select_addr;
        transport_operand_i <= select_operand_i;
        transport_operand_q <= select_operand_q;
        transport_stamp <= select_stamp;
      end
    end

    assign bank_dump[bank] = transport_dump;
    assign bank_drain[bank] = transport_drain;
    assign bank_addr[bank] = transport_addr;
    assign bank_operand_i[bank] = transport_operand_i;
    assign bank_operand_q[bank] = transport_operand_q;
    assign bank_stamp[bank] = transport_stamp;
  end

  // conflict flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_conflict <= 1'b0;
    end else begin
      if (bank_conflict != '0) begin
        xbar_conflict <= 1'b1;
      end
      a_one_dump_per_bank : assert (bank_conflict == '0);
    end
  end

  // despread tap
  for (genvar port = 0; port < 8; port++) begin : g_tap
    assign tap_match[port] = capture_valid[port] & (capture_idx[port][9:0] == winner_h) & despread_mode;
  end

  always_comb begin
    tap_i = '0;
    tap_q = '0;
    for (int port = 7; port >= 0; port--) begin
      if (tap_match[port]) begin
        tap_i = capture_i[port];
        tap_q = capture_q[port];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desp_valid <= 1'b0;
      desp_i <= '0;
      desp_q <= '0;
    end else begin
      desp_valid <= tap_match != '0;
      desp_i <= tap_i;
      desp_q <= tap_q;
    end
  end

endmodule
