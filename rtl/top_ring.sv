// Top node of the configuration ring and its handshakes with the core
//
// A 128-bit shift register sits between ring_si and slice 0. An accepted
// update copies the configuration field into the shadow and raises a request
// level, which the core acknowledges once it has staged the shadow and
// applied it between carriers, and after a core reset a reload level raises
// the same request. A capture request is answered by a core snapshot of the status,
// which the ring loads into the shift register in the edge where the slices
// load their own nodes.
module top_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_en,
  input  logic         ring_upd,
  input  logic         ring_cap,
  output logic         slice_upd,
  output logic         slice_cap,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic [21:0]  shadow_config,
  output logic         config_pending,
  input  logic         config_apply,
  input  logic         core_ready,
  output logic         reload_wait,
  input  logic [59:0]  status_low,
  input  logic [1:0]   status_applies,
  input  logic [63:0]  status_latency
);

  localparam logic [21:0] CONFIG_RESET = {5'd0, 4'd8, 5'd0, 8'd255};

  // ring domain
  logic [127:0] shift_reg;
  logic [21:0]  shadow;
  logic         so_reg;
  logic         ring_live;
  logic         request;
  logic         upd_lost;
  logic         cap_request;
  logic         ack_seen;
  logic         cap_ack_seen;
  logic         reload_seen;
  logic         upd_busy;
  logic         cap_busy;
  logic         upd_accept;
  logic         reload_accept;
  logic         cap_accept;
  logic         cap_load;
  logic         shift_load;
  logic         shift_clk;
  logic         shadow_clk;

  // core domain
  logic         request_seen;
  logic         cap_request_seen;
  logic         ring_alive;
  logic         ack;
  logic         cap_ack;
  logic         reload;
  logic         snapshot_load;
  logic         snapshot_clk;
  logic [59:0]  snapshot_low;
  logic [1:0]   snapshot_applies;
  logic [63:0]  snapshot_latency;

  // ring-side handshake
  assign upd_busy = request | ack_seen;
  assign cap_busy = cap_request | cap_ack_seen;
  assign upd_accept = ring_upd & ~ring_en & ~upd_busy;
  assign reload_accept = reload_seen & ~upd_busy;
  assign cap_accept = ring_cap & ~ring_en & ~cap_busy;
  assign cap_load = cap_request & cap_ack_seen & ~ring_en;

  cid_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  cid_sync u_cap_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cap_ack),
    .q     (cap_ack_seen)
  );

  cid_sync u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload),
    .q     (reload_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_live <= 1'b0;
      request <= 1'b0;
      upd_lost <= 1'b0;
      cap_request <= 1'b0;
    end else begin
      ring_live <= 1'b1;

      if (request && ack_seen) begin
        request <= 1'b0;
      end else if (upd_accept || reload_accept) begin
        request <= 1'b1;
      end

      if (ring_upd && !ring_en && upd_busy) begin
        upd_lost <= 1'b1;
      end

      if (cap_load) begin
        cap_request <= 1'b0;
      end else if (cap_accept) begin
        cap_request <= 1'b1;
      end
    end
  end

  // shift register
  assign shift_load = ring_en | cap_load;

  cid_clkgate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .clk_gated   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg <= {106'd0, CONFIG_RESET};
    end else if (ring_en) begin
      shift_reg <= {ring_si, shift_reg[127:1]};
    end else begin
      shift_reg <= {snapshot_latency, snapshot_applies, upd_busy, upd_lost, snapshot_low};
    end
  end

  // update shadow
  cid_clkgate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (upd_accept),
    .test_enable (scan_en),
    .clk_gated   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow <= CONFIG_RESET;
    end else begin
      shadow <= shift_reg[21:0];
    end
  end

  // Bit 0 leaves on the falling edge, so the hop into slice 0 has half a
  // period of hold margin whatever the skew between the two trees.
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      so_reg <= 1'b0;
    end else begin
      so_reg <= shift_reg[0];
    end
  end

  assign ring_so = so_reg;
  assign slice_upd = upd_accept;
  assign slice_cap = cap_load;
  assign shadow_config = shadow;

  // core-side handshake
  cid_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  cid_sync u_cap_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_request),
    .q     (cap_request_seen)
  );

  cid_sync u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_live),
    .q     (ring_alive)
  );

  // The shadow may be changing while the ring is in reset, so no copy is
  // offered until the core has seen the ring reset released.
  assign config_pending = request_seen & ~ack & ring_alive & core_ready;

  // The reload level is high from the core reset until the ring raises its
  // request, so the next carrier takes the ring's shadow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      cap_ack <= 1'b0;
      reload <= 1'b1;
    end else begin
      if (!request_seen) begin
        ack <= 1'b0;
      end else if (config_apply) begin
        ack <= 1'b1;
      end

      cap_ack <= cap_request_seen & (cap_ack | core_ready);

      if (request_seen) begin
        reload <= 1'b0;
      end
    end
  end

  // A carrier may not start on the reset defaults while the ring still has
  // to answer the reload, unless the ring itself is held in reset.
  assign reload_wait = reload & ring_alive;

  // status snapshot
  // The core answers no capture until its reset clear is done, which is far
  // longer than the ring needs to see an acknowledge from before the reset.
  assign snapshot_load = cap_request_seen & ~cap_ack & core_ready;

  cid_clkgate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .clk_gated   (snapshot_clk)
  );

  // No reset here: a core reset must not change the snapshot while the ring
  // may be loading it.
  always_ff @(posedge snapshot_clk) begin
    snapshot_low <= status_low;
    snapshot_applies <= status_applies;
    snapshot_latency <= status_latency;
  end

endmodule
