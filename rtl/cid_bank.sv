// One accumulation bank: the update path from E4 to the E8 write
//
// A dump or drain token arrives from the crossbar (E4), requests its read on
// port B (E5), and the macros sample the address (E6). The read data is
// registered straight from the macro pins (E7), and port A writes the read
// data plus the sign-extended operand at E8. A drain token instead hands its
// read data to the peak search and writes zero to the same address. After a
// core reset the bank first writes zero to all 256 addresses.
module cid_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arrive_dump,
  input  logic        arrive_drain,
  input  logic [7:0]  arrive_addr,
  input  logic [15:0] arrive_operand_i,
  input  logic [15:0] arrive_operand_q,
  input  logic [3:0]  arrive_stamp,
  input  logic [3:0]  stamp,

  output logic        clearing,

  output logic        drain_valid,
  output logic [6:0]  drain_entry,
  output logic [31:0] drain_i,
  output logic [31:0] drain_q,

  output logic [3:0]  latency_min,
  output logic [3:0]  latency_max
);

  // E4 transport 2
  logic        transport_dump;
  logic        transport_drain;
  logic [7:0]  transport_addr;
  logic [15:0] transport_operand_i;
  logic [15:0] transport_operand_q;
  logic [3:0]  transport_stamp;

  // E5 read request
  logic        request_read;
  logic        request_dump;
  logic        request_drain;
  logic [7:0]  request_addr;
  logic [15:0] request_operand_i;
  logic [15:0] request_operand_q;
  logic [3:0]  request_stamp;

  // E6 macro access
  logic        access_dump;
  logic        access_drain;
  logic [7:0]  access_addr;
  logic [15:0] access_operand_i;
  logic [15:0] access_operand_q;
  logic [3:0]  access_stamp;

  // E7 read data
  logic        read_dump;
  logic        read_drain;
  logic [7:0]  read_addr;
  logic [15:0] read_operand_i;
  logic [15:0] read_operand_q;
  logic [3:0]  read_stamp;
  logic [31:0] read_data_i;
  logic [31:0] read_data_q;

  logic [31:0] macro_data_i;
  logic [31:0] macro_data_q;
  logic        read_clk;
  logic        access_write;
  logic        read_write;

  logic [7:0]  clear_addr;
  logic        clear_clk;

  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic [31:0] write_data_i;
  logic [31:0] write_data_q;
  logic [3:0]  latency;

  // E4 to E6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_dump <= 1'b0;
      transport_drain <= 1'b0;
      transport_addr <= '0;
      transport_operand_i <= '0;
      transport_operand_q <= '0;
      transport_stamp <= '0;
      request_read <= 1'b0;
      request_dump <= 1'b0;
      request_drain <= 1'b0;
      request_addr <= '0;
      request_operand_i <= '0;
      request_operand_q <= '0;
      request_stamp <= '0;
      access_dump <= 1'b0;
      access_drain <= 1'b0;
      access_addr <= '0;
      access_operand_i <= '0;
      access_operand_q <= '0;
      access_stamp <= '0;
    end else begin
      transport_dump <= arrive_dump;
      transport_drain <= arrive_drain;
      transport_addr <= arrive_addr;
      transport_operand_i <= arrive_operand_i;
      transport_operand_q <= arrive_operand_q;
      transport_stamp <= arrive_stamp;
      request_read <= transport_dump | transport_drain;
      request_dump <= transport_dump;
      request_drain <= transport_drain;
      request_addr <= transport_addr;
      request_operand_i <= transport_operand_i;
      request_operand_q <= transport_operand_q;
      request_stamp <= transport_stamp;
      access_dump <= request_dump;
      access_drain <= request_drain;
      access_addr <= request_addr;
      access_operand_i <= request_operand_i;
      access_operand_q <= request_operand_q;
      access_stamp <= request_stamp;

      // A read must never meet a write of its address still in flight, and
      // the reset clear runs alone on both ports.
      a_no_stale_read : assert (!(request_read && access_write && access_addr == request_addr));
      a_no_read_during_write : assert (!(request_read && read_write && read_addr == request_addr));
      a_clear_alone : assert (!(clearing && (request_read || read_write)));
    end
  end

  // E7 token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_dump <= 1'b0;
      read_drain <= 1'b0;
      read_addr <= '0;
      read_operand_i <= '0;
      read_operand_q <= '0;
      read_stamp <= '0;
    end else begin
      read_dump <= access_dump;
      read_drain <= access_drain;
      read_addr <= access_addr;
      read_operand_i <= access_operand_i;
      read_operand_q <= access_operand_q;
      read_stamp <= access_stamp;
    end
  end

  // E7 read data
  // The read access takes most of the cycle at the slow corner, so nothing
  // but wire may sit between the macro pins and these registers.
  cid_clkgate u_read_gate (
    .clk         (clk),
    .enable      (access_write),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_i <= '0;
      read_data_q <= '0;
    end else begin
      read_data_i <= macro_data_i;
      read_data_q <= macro_data_q;
    end
  end

  // reset clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clear_addr == 8'd255) begin
      clearing <= 1'b0;
    end
  end

  cid_clkgate u_clear_gate (
    .clk         (clk),
    .enable      (clearing),
    .test_enable (scan_en),
    .clk_gated   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // E8 add and write
  assign sum_i = read_data_i + {{16{read_operand_i[15]}}, read_operand_i};
  assign sum_q = read_data_q + {{16{read_operand_q[15]}}, read_operand_q};
  assign write_data_i = sum_i & {32{read_dump}};
  assign write_data_q = sum_q & {32{read_dump}};
  assign write_enable = read_write | clearing;
  assign write_addr = clearing ? clear_addr : read_addr;
  assign access_write = access_dump | access_drain;
  assign read_write = read_dump | read_drain;

  cid_sram_2p u_sram_i (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data_i),
    .read_enable  (request_read),
    .read_addr    (request_addr),
    .read_data    (macro_data_i)
  );

  cid_sram_2p u_sram_q (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data_q),
    .read_enable  (request_read),
    .read_addr    (request_addr),
    .read_data    (macro_data_q)
  );

  // update-path monitor
  assign latency = stamp - read_stamp + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_min <= 4'd15;
      latency_max <= 4'd0;
    end else if (read_dump) begin
      if (latency < latency_min) begin
        latency_min <= latency;
      end
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // drain read to the peak search
  assign drain_valid = read_drain;
  assign drain_entry = read_addr[6:0];
  assign drain_i = read_data_i;
  assign drain_q = read_data_q;

endmodule
