// Reset synchronizer: asynchronous assert, synchronous release
module cid_rstsync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // In test mode the raw port drives the reset, because the two flops sit on
  // a scan chain and would otherwise reset the design with shifted data.
  assign rst_sync_n = test_mode ? rst_n : stable;

endmodule
