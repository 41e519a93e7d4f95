`timescale 1ns/1ps

// Shift through every scan chain of a placed netlist
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 50.0;
  localparam int STRIPE_BITS = 32;
  localparam int PATTERN_BITS = 64;
  localparam int LENGTH_MAX = 1 << 16;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) scan_clk = ~scan_clk;

  // shift mode, resets inactive, every other input low
`ifdef SCAN_TOP
  cid_top dut (
    .clk(1'b0), .rst_n(1'b1), .scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .smp0_valid(1'b0), .smp0_ready(), .smp0_first(1'b0), .smp0_last(1'b0),
    .smp0_i('0), .smp0_q('0), .smp0_hi('0), .smp0_hq('0),
    .smp1_valid(1'b0), .smp1_ready(), .smp1_first(1'b0), .smp1_last(1'b0),
    .smp1_i('0), .smp1_q('0), .smp1_hi('0), .smp1_hq('0),
    .smp2_valid(1'b0), .smp2_ready(), .smp2_first(1'b0), .smp2_last(1'b0),
    .smp2_i('0), .smp2_q('0), .smp2_hi('0), .smp2_hq('0),
    .smp3_valid(1'b0), .smp3_ready(), .smp3_first(1'b0), .smp3_last(1'b0),
    .smp3_i('0), .smp3_q('0), .smp3_hi('0), .smp3_hq('0),
    .res_valid(), .res_ready(1'b0), .res_data(), .res_fail(),
    .ring_clk(1'b0), .ring_rst_n(1'b1), .ring_si(1'b0), .ring_so(), .ring_en(1'b0),
    .ring_upd(1'b0), .ring_cap(1'b0)
  );
`else
  // Both slice clocks come from the top's clock muxes, so in shift mode both carry scan_clk.
  cid_slice dut (
    .clk(scan_clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out), .slice_id(2'd0),
    .smp_valid(1'b0), .smp_last(1'b0), .smp_i('0), .smp_q('0), .smp_hi('0), .smp_hq('0),
    .ctl_start(1'b0), .ctl_pass('0), .ctl_ctx(1'b0), .ctl_despread(1'b0), .ctl_offset('0),
    .ctl_hyp_limit('0), .ctl_load(1'b0),
    .dmp0_valid(), .dmp0_idx(), .dmp0_i(), .dmp0_q(),
    .dmp1_valid(), .dmp1_idx(), .dmp1_i(), .dmp1_q(),
    .ring_clk(scan_clk), .ring_rst_n(1'b1), .ring_si(1'b0), .ring_so(), .ring_en(1'b0),
    .ring_upd(1'b0), .ring_cap(1'b0)
  );
`endif

  // Stripes of 0011, then a single one whose place differs from chain to chain, so that a
  // swapped or merged chain shows as well as a wrong length.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    if (position < STRIPE_BITS) return position % 4 >= 2;
    return position - STRIPE_BITS == chain;
  endfunction

  int   length [CHAINS];
  int   longest = 0;
  logic seen [CHAINS][$];

  initial begin
    int cycles;
    int failed;
    string lengths;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > LENGTH_MAX) begin
        $display("SCAN FAIL chain %0d: no chain length given", chain);
        $error("chain length missing");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Bits are driven and sampled in the low phase of scan_clk. A chain that starts on
    // falling-edge flops then still takes exactly one clock per flop.
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // bit k of the pattern must leave exactly length clocks after it entered
    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN_BITS; position++) begin
        logic expected;
        logic got;
        expected = pattern_bit(chain, position);
        got = seen[chain][length[chain] + position];
        if (got !== expected) begin
          $display("SCAN FAIL chain %0d length %0d: pattern bit %0d expected %b got %b (clock %0d)",
                   chain, length[chain], position, expected, got, length[chain] + position);
          failed++;
          break;
        end
      end
      lengths = {lengths, $sformatf(" %0d:%0d", chain, length[chain])};
    end

    if (failed == 0) begin
      $display("SCAN PASS chains%s", lengths);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
