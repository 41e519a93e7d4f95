`timescale 1ns/1ps

// Dump window of the power runs, beside the top-level testbench
module power_probe;

  string dump_file = "power.vcd";
  real   end_ns = 660000.0;
  real   period_ns = 7.41;
  real   start_ns = -1.0;
  int    edges = 0;
  bit    open = 1'b0;
  bit    told = 1'b0;

  always @(posedge cid_tb.clk) if (open) edges++;

  initial begin
    real measured;
    void'($value$plusargs("power_vcd=%s", dump_file));
    void'($value$plusargs("power_end_ns=%f", end_ns));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Start at the first window close of slice 0
    wait (cid_tb.dut.u_slice0.dmp0_valid === 1'b1);
    start_ns = $realtime;
    if (start_ns >= end_ns) begin
      $display("POWER FAIL: the first window closed at %0.1f ns, after the window's end at %0.1f ns",
               start_ns, end_ns);
      told = 1'b1;
      $finish;
    end
    $dumpfile(dump_file);
    $dumpvars(1, `POWER_SCOPE);
    open = 1'b1;

    // End at a fixed time
    #(end_ns - start_ns);
    $dumpflush;
    open = 1'b0;
    told = 1'b1;
    measured = (end_ns - start_ns) / edges;
    $display("POWER WINDOW %0.3f %0.3f ns, %0d edges of clk, %0.4f ns a cycle", start_ns, end_ns, edges,
             measured);
    if (measured < 0.99 * period_ns || measured > 1.01 * period_ns)
      $display("POWER FAIL: clk ran at %0.4f ns, not at %0.4f ns", measured, period_ns);
    else
      $display("POWER PASS");
    $finish;
  end

  final begin
    if (!told && start_ns < 0.0)
      $display("POWER FAIL: the bench ended at %0.1f ns before slice 0 closed a window", $realtime);
    else if (!told)
      $display("POWER FAIL: the bench ended at %0.1f ns, before the window's end at %0.1f ns", $realtime, end_ns);
  end

endmodule
