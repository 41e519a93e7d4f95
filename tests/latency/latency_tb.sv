`timescale 1ns/1ps

// Dump-to-write latency of every bank, probed beside the top-level testbench
module latency_probe;

  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int WINDOW = 15;
  localparam int REPORT_MAX = 10;

  typedef struct {
    int         port;
    logic [7:0] addr;
    int         launch;
    bit         despread;
    int         writes;
    int         first_edge;
  } dump_t;

  int    expected_edges = 8;
  int    launch_shift = 0;
  string log_name = "latency.log";

  int    edge_count = 0;
  dump_t pending [BANKS][$];

  int    dumps [BANKS];
  int    latency_min [BANKS];
  int    latency_max [BANKS];
  int    latency_count [BANKS][WINDOW+1];
  int    reset_clears [BANKS];
  int    drain_clears [BANKS];
  int    despread_dumps = 0;
  int    mismatches = 0;
  string reports [$];

  // E0: slice output registers
  logic [PORTS-1:0]       dump_valid;
  logic [PORTS-1:0][10:0] dump_idx;
  logic [PORTS-1:0]       dump_despread;

  assign dump_valid[0] = cid_tb.dut.u_slice0.dmp0_valid;
  assign dump_valid[1] = cid_tb.dut.u_slice0.dmp1_valid;
  assign dump_valid[2] = cid_tb.dut.u_slice1.dmp0_valid;
  assign dump_valid[3] = cid_tb.dut.u_slice1.dmp1_valid;
  assign dump_valid[4] = cid_tb.dut.u_slice2.dmp0_valid;
  assign dump_valid[5] = cid_tb.dut.u_slice2.dmp1_valid;
  assign dump_valid[6] = cid_tb.dut.u_slice3.dmp0_valid;
  assign dump_valid[7] = cid_tb.dut.u_slice3.dmp1_valid;

  assign dump_idx[0] = cid_tb.dut.u_slice0.dmp0_idx;
  assign dump_idx[1] = cid_tb.dut.u_slice0.dmp1_idx;
  assign dump_idx[2] = cid_tb.dut.u_slice1.dmp0_idx;
  assign dump_idx[3] = cid_tb.dut.u_slice1.dmp1_idx;
  assign dump_idx[4] = cid_tb.dut.u_slice2.dmp0_idx;
  assign dump_idx[5] = cid_tb.dut.u_slice2.dmp1_idx;
  assign dump_idx[6] = cid_tb.dut.u_slice3.dmp0_idx;
  assign dump_idx[7] = cid_tb.dut.u_slice3.dmp1_idx;

  // The despread pass writes no bank, so its dumps are told apart by the flag that the
  // slice holds with the window's shadows. It is stable while the window is serialized.
  assign dump_despread[1:0] = {2{cid_tb.dut.u_slice0.u_dump.held_despread}};
  assign dump_despread[3:2] = {2{cid_tb.dut.u_slice1.u_dump.held_despread}};
  assign dump_despread[5:4] = {2{cid_tb.dut.u_slice2.u_dump.held_despread}};
  assign dump_despread[7:6] = {2{cid_tb.dut.u_slice3.u_dump.held_despread}};

  // E8: port A at the macro pins
  logic [BANKS-1:0]      write_i;
  logic [BANKS-1:0]      write_q;
  logic [BANKS-1:0][7:0] write_addr_i;
  logic [BANKS-1:0][7:0] write_addr_q;
  logic [BANKS-1:0]      write_zero;
  logic [BANKS-1:0]      bank_clearing;

`define CID_PORT_A(bank) \
  assign write_i[bank] = cid_tb.dut.u_bank``bank.u_sram_i.u_macro.A_MEN & cid_tb.dut.u_bank``bank.u_sram_i.u_macro.A_WEN; \
  assign write_q[bank] = cid_tb.dut.u_bank``bank.u_sram_q.u_macro.A_MEN & cid_tb.dut.u_bank``bank.u_sram_q.u_macro.A_WEN; \
  assign write_addr_i[bank] = cid_tb.dut.u_bank``bank.u_sram_i.u_macro.A_ADDR; \
  assign write_addr_q[bank] = cid_tb.dut.u_bank``bank.u_sram_q.u_macro.A_ADDR; \
  assign write_zero[bank] = cid_tb.dut.u_bank``bank.u_sram_i.u_macro.A_DIN === '0 && \
                            cid_tb.dut.u_bank``bank.u_sram_q.u_macro.A_DIN === '0; \
  assign bank_clearing[bank] = cid_tb.dut.u_bank``bank.clearing;

  `CID_PORT_A(0)
  `CID_PORT_A(1)
  `CID_PORT_A(2)
  `CID_PORT_A(3)
  `CID_PORT_A(4)
  `CID_PORT_A(5)
  `CID_PORT_A(6)
  `CID_PORT_A(7)

`undef CID_PORT_A

  function automatic void mismatch(string text);
    mismatches++;
    if (reports.size() < REPORT_MAX) reports.push_back(text);
  endfunction

  function automatic void settle(int bank, dump_t dump);
    if (dump.despread) begin
      despread_dumps++;
      if (dump.writes != 0) begin
        mismatch($sformatf("bank %0d addr %02h: despread dump of port %0d launched at edge %0d written %0d times",
                           bank, dump.addr, dump.port, dump.launch, dump.writes));
      end
      return;
    end

    dumps[bank]++;
    if (dump.writes == 0) begin
      mismatch($sformatf("bank %0d addr %02h: dump of port %0d launched at edge %0d never written",
                         bank, dump.addr, dump.port, dump.launch));
      return;
    end
    if (dump.first_edge < latency_min[bank]) latency_min[bank] = dump.first_edge;
    if (dump.first_edge > latency_max[bank]) latency_max[bank] = dump.first_edge;
    if (dump.first_edge >= 0 && dump.first_edge <= WINDOW) latency_count[bank][dump.first_edge]++;
    if (dump.writes != 1 || dump.first_edge != expected_edges) begin
      mismatch($sformatf("bank %0d addr %02h: dump of port %0d launched at edge %0d written %0d times, first after %0d edges",
                         bank, dump.addr, dump.port, dump.launch, dump.writes, dump.first_edge));
    end
  endfunction

  initial begin
    void'($value$plusargs("latency_edges=%d", expected_edges));
    void'($value$plusargs("latency_launch_shift=%d", launch_shift));
    void'($value$plusargs("latency_log=%s", log_name));
    for (int bank = 0; bank < BANKS; bank++) begin
      latency_min[bank] = 1 << 30;
      latency_max[bank] = 0;
    end
  end

  always @(posedge cid_tb.dut.core_clk) edge_count <= edge_count + 1;

  // Sampled mid-cycle: the dumps left at the last rising edge, and port A takes its inputs at
  // the next one. A dump owns every write to its bank and address within WINDOW edges, because
  // a hypothesis takes at most one dump per 32-cycle window.
  // The log starts at the first core reset: before it the bench holds test_mode high, which passes the
  // reset port around the synchronizer, and the registers are still unknown.
  bit reset_seen = 0;
  int start_edge = -1;
  realtime start_time;

  always @(negedge cid_tb.dut.core_clk) begin
    int write_edge;
    write_edge = edge_count + 1;

    if (cid_tb.dut.core_rst_n === 1'b0) reset_seen = 1;

    if (reset_seen && cid_tb.dut.core_rst_n === 1'b1) begin
      if (start_edge < 0) begin
        start_edge = edge_count;
        start_time = $realtime;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (write_i[bank] !== write_q[bank] || (write_i[bank] === 1'b1 && write_addr_i[bank] !== write_addr_q[bank])) begin
          mismatch($sformatf("bank %0d: I and Q macros disagree at edge %0d (write %b %b, addr %h %h)",
                             bank, write_edge, write_i[bank], write_q[bank], write_addr_i[bank], write_addr_q[bank]));
        end

        if (write_i[bank] === 1'b1) begin
          bit matched;
          matched = 0;
          foreach (pending[bank][entry]) begin
            if (pending[bank][entry].addr === write_addr_i[bank]) begin
              if (pending[bank][entry].writes == 0) begin
                pending[bank][entry].first_edge = write_edge - pending[bank][entry].launch;
              end
              pending[bank][entry].writes++;
              matched = 1;
            end
          end
          // A write that no dump claims is a clear: the reset clear while the bank says so, else the
          // clear after a drain read. Both write zero.
          if (!matched) begin
            if (bank_clearing[bank] === 1'b1) reset_clears[bank]++;
            else drain_clears[bank]++;
            if (write_zero[bank] !== 1'b1) begin
              mismatch($sformatf("bank %0d addr %02h: write at edge %0d that no dump claims is not zero",
                                 bank, write_addr_i[bank], write_edge));
            end
          end
        end

        while (pending[bank].size() > 0 && write_edge - pending[bank][0].launch >= WINDOW) begin
          settle(bank, pending[bank].pop_front());
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        if (dump_valid[port] === 1'b1) begin
          dump_t dump;
          dump.port = port;
          dump.addr = {dump_idx[port][10], dump_idx[port][9:3]};
          dump.launch = edge_count + launch_shift;
          dump.despread = dump_despread[port];
          dump.writes = 0;
          dump.first_edge = 0;
          pending[dump_idx[port][2:0]].push_back(dump);
        end else if (dump_valid[port] !== 1'b0) begin
          mismatch($sformatf("port %0d: dump valid is %b at edge %0d", port, dump_valid[port], edge_count));
        end
      end
    end
  end

  int log_file;

  function automatic void emit(string line);
    $display("%s", line);
    if (log_file != 0) $fdisplay(log_file, "%s", line);
  endfunction

  final begin
    bit quiet_bank;

    for (int bank = 0; bank < BANKS; bank++) begin
      while (pending[bank].size() > 0) begin
        settle(bank, pending[bank].pop_front());
      end
    end

    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("LATENCY FAIL: cannot write %s", log_name);
      $error("latency log not written");
    end

    emit($sformatf("probe start edge %0d (%0.2f ns), the release of the first core reset", start_edge, start_time));
    emit($sformatf("probe launch shift %0d edges", launch_shift));

    quiet_bank = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dumps[bank] == 0) begin
        emit($sformatf("bank %0d dumps 0 latency min - max -", bank));
        quiet_bank = 1;
      end else begin
        emit($sformatf("bank %0d dumps %0d latency min %0d max %0d", bank, dumps[bank], latency_min[bank],
                       latency_max[bank]));
      end
      for (int edges = 0; edges <= WINDOW; edges++) begin
        if (latency_count[bank][edges] > 0) begin
          emit($sformatf("bank %0d latency %0d dumps %0d", bank, edges, latency_count[bank][edges]));
        end
      end
      emit($sformatf("bank %0d clears reset %0d drain %0d", bank, reset_clears[bank], drain_clears[bank]));
    end

    emit($sformatf("expected %0d edges, %0d despread dumps, %0d other writes (clears)", expected_edges,
                   despread_dumps, reset_clears.sum() + drain_clears.sum()));

    if (mismatches == 0 && !quiet_bank && log_file != 0) begin
      emit("LATENCY PASS");
    end else begin
      if (quiet_bank) reports.push_front("a bank saw no dump");
      foreach (reports[entry]) emit(reports[entry]);
      emit($sformatf("LATENCY FAIL (%0d mismatches)", mismatches));
      $error("update-path latency check failed");
    end
    if (log_file != 0) $fclose(log_file);
  end

endmodule
