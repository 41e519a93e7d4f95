`timescale 1ns/1ps

// Control outputs of cid_top from time 0 through both resets and the bank clear, in four states
module reset_x_tb;

  localparam real CORE_PERIOD = 7.41;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam int  CORE_LOW_CYCLES = 10;
  localparam int  RING_LOW_CYCLES = 3;
  localparam int  RESET_SYNC = 2;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  RUN_CYCLES = 600;
  localparam int  CONTROLS = 19;
  localparam int  RING_SO = 18;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // every input known from time 0
  logic             rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic [3:0]       smp_valid = '0;
  logic [3:0]       smp_first = '0;
  logic [3:0]       smp_last = '0;
  logic [3:0][39:0] smp_beat = '0;
  wire  [3:0]       smp_ready;
  wire              res_valid;
  wire  [63:0]      res_data;
  wire              res_fail;
  wire              ring_so;
  wire  [11:0]      scan_out;

  cid_top dut (
    .clk(clk), .rst_n(rst_n), .scan_clk(scan_clk), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(12'h000), .scan_out(scan_out),
    .smp0_valid(smp_valid[0]), .smp0_ready(smp_ready[0]), .smp0_first(smp_first[0]),
    .smp0_last(smp_last[0]), .smp0_i(smp_beat[0][39:30]), .smp0_q(smp_beat[0][29:20]),
    .smp0_hi(smp_beat[0][19:10]), .smp0_hq(smp_beat[0][9:0]),
    .smp1_valid(smp_valid[1]), .smp1_ready(smp_ready[1]), .smp1_first(smp_first[1]),
    .smp1_last(smp_last[1]), .smp1_i(smp_beat[1][39:30]), .smp1_q(smp_beat[1][29:20]),
    .smp1_hi(smp_beat[1][19:10]), .smp1_hq(smp_beat[1][9:0]),
    .smp2_valid(smp_valid[2]), .smp2_ready(smp_ready[2]), .smp2_first(smp_first[2]),
    .smp2_last(smp_last[2]), .smp2_i(smp_beat[2][39:30]), .smp2_q(smp_beat[2][29:20]),
    .smp2_hi(smp_beat[2][19:10]), .smp2_hq(smp_beat[2][9:0]),
    .smp3_valid(smp_valid[3]), .smp3_ready(smp_ready[3]), .smp3_first(smp_first[3]),
    .smp3_last(smp_last[3]), .smp3_i(smp_beat[3][39:30]), .smp3_q(smp_beat[3][29:20]),
    .smp3_hi(smp_beat[3][19:10]), .smp3_hq(smp_beat[3][9:0]),
    .res_valid(res_valid), .res_ready(1'b0), .res_data(res_data), .res_fail(res_fail),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_si(1'b0), .ring_so(ring_so),
    .ring_en(1'b0), .ring_upd(1'b0), .ring_cap(1'b0)
  );

  // Both resets fall at time 0 rather than start low, so the asynchronous clears act before
  // the first clock edge.
  initial begin
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
  end

  // Each reset is released just after a rising edge of its own clock. Core cycle 0 is the one
  // in which rst_n rises, and the synchronized release starts in cycle 2.
  int core_cycle = 0;
  int ring_cycle = 0;

  initial begin
    repeat (CORE_LOW_CYCLES) @(posedge clk);
    #(CORE_PERIOD * 0.1);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_LOW_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD * 0.1);
    ring_rst_n = 1'b1;
  end

  always @(posedge clk) if (rst_n === 1'b1) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b1) ring_cycle <= ring_cycle + 1;

  // control outputs, sampled on the falling edge of clk
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {ring_so, scan_out, res_fail, res_valid, smp_ready};

  initial begin
    for (int port = 0; port < 4; port++) control_name[port] = $sformatf("smp%0d_ready", port);
    control_name[4] = "res_valid";
    control_name[5] = "res_fail";
    for (int chain = 0; chain < 12; chain++) control_name[6 + chain] = $sformatf("scan_out[%0d]", chain);
    control_name[RING_SO] = "ring_so";
  end

  int  bad_count [CONTROLS];
  int  first_bad [CONTROLS];
  int  last_bad [CONTROLS];
  int  ready_cycle = -1;
  int  sampled = 0;
  bit  done = 0;

  always @(negedge clk) begin
    if (!done && core_cycle >= RESET_SYNC) begin
      sampled++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        // ring_so belongs to the ring domain and counts from its own synchronized release
        if (bit_index == RING_SO && ring_cycle < RESET_SYNC) continue;
        if ($isunknown(control[bit_index])) begin
          if (bad_count[bit_index] == 0) first_bad[bit_index] = core_cycle;
          last_bad[bit_index] = core_cycle;
          bad_count[bit_index]++;
        end
      end
      if (ready_cycle < 0 && smp_ready === 4'hF) ready_cycle = core_cycle;
    end
  end

  initial begin
    int failed;

    wait (core_cycle == RUN_CYCLES);
    @(negedge clk);
    done = 1;

    failed = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (bad_count[bit_index] != 0) begin
        $display("%s unknown in %0d sampled cycles, cycles %0d to %0d%s", control_name[bit_index],
                 bad_count[bit_index], first_bad[bit_index], last_bad[bit_index],
                 last_bad[bit_index] >= RESET_SYNC + CLEAR_CYCLES ? " (after the clear)" : "");
        failed++;
      end
    end
    if (ready_cycle < 0) begin
      $display("links not ready by cycle %0d, so the bank clear was not seen to end", RUN_CYCLES);
      failed++;
    end

    if (failed == 0) begin
      $display("RESET-X PASS %0d control outputs known in %0d sampled cycles from cycle %0d, links ready in cycle %0d",
               CONTROLS, sampled, RESET_SYNC, ready_cycle);
    end else begin
      $display("RESET-X FAIL %0d findings", failed);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
