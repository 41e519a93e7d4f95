// Sample link receivers and the join into the four slices
//
// Each link has a two-entry skid, drops beats until its own first beat of a
// carrier, and takes no beat of a pass before that pass is set up: after a
// pass's last beat, and after the carrier's first beat, it waits for the
// set-up of a pass whose last beat is not in its skid. The release of link
// 0's last beat of a despread pass ends the carrier on every link, and each
// link then drops what it holds or takes up to its own next first beat. A
// beat is released into all four release registers in one cycle only when
// every link holds one, the pass's CODE_SETUP hold has run out and, for a
// window-ending beat, WINDOW_SPACING cycles have passed since the previous
// window-ending beat. Flags are taken from link 0.
module cid_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       smp_valid,
  output logic [3:0]       smp_ready,
  input  logic [3:0]       smp_first,
  input  logic [3:0]       smp_last,
  input  logic [3:0][9:0]  smp_i,
  input  logic [3:0][9:0]  smp_q,
  input  logic [3:0][9:0]  smp_hi,
  input  logic [3:0][9:0]  smp_hq,

  input  logic             links_enable,
  input  logic             pass_start,
  input  logic             carrier_start,
  input  logic [4:0]       window_offset,
  input  logic             despread_pass,

  output logic             heads_ready,
  output logic             pop,
  output logic             pop_last,

  output logic [3:0]       beat_valid,
  output logic [3:0]       beat_last,
  output logic [3:0][9:0]  beat_i,
  output logic [3:0][9:0]  beat_q,
  output logic [3:0][9:0]  beat_hi,
  output logic [3:0][9:0]  beat_hq,

  output logic             links_took_last,
  output logic             links_took_despread,

  output logic             link_err,
  output logic             frame_err
);

  function automatic int bits_for(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int SPACING_LAST = cid_pkg::WINDOW_SPACING - 1;
  localparam int SPACING_BITS = bits_for(SPACING_LAST);
  localparam int SETUP_BITS = bits_for(cid_pkg::CODE_SETUP);

  // The setup count starts one edge after ctl_start leaves the sequencer and
  // the release register loads one edge after the count reaches zero, so the
  // first beat is released exactly CODE_SETUP edges after ctl_start.
  localparam logic [SETUP_BITS-1:0] SETUP_START = SETUP_BITS'(cid_pkg::CODE_SETUP - 2);

  // A held link is reopened while two setup cycles remain: its next beat
  // needs one edge into the skid and one more into the release register.
  localparam logic [SETUP_BITS-1:0] SETUP_REOPEN = SETUP_BITS'(2);

  localparam logic [SPACING_BITS-1:0] SPACING_DONE = SPACING_BITS'(SPACING_LAST);

  logic                    links_on;
  logic                    pass_open;
  logic [SETUP_BITS-1:0]   setup_count;
  logic [4:0]              window_position;
  logic [SPACING_BITS-1:0] spacing_count;
  logic                    first_due;

  logic [3:0]      head_present;
  logic [3:0]      head_first;
  logic [3:0]      head_last;
  logic [3:0]      link_frame_err;
  logic [3:0]      link_mismatch;
  logic            window_end;
  logic            spacing_done;
  logic            reopen;
  logic            carrier_done;
  logic [3:0]      link_held;
  logic [3:0]      link_despread_wait;
  logic            all_held_before;
  logic            despread_wait_before;

  // join
  assign heads_ready = &head_present;
  assign window_end = head_last[0] | (window_position == 5'd31);
  assign spacing_done = spacing_count == SPACING_DONE;
  assign pop = heads_ready & pass_open & (setup_count == '0) & (spacing_done | ~window_end);
  assign pop_last = head_last[0];
  assign reopen = pass_open & (setup_count == SETUP_REOPEN);
  assign carrier_done = pop & head_last[0] & despread_pass;

  // switch events
  // Both are seen one edge after the fourth link takes the beat, so the count
  // between them is the count between the takes.
  assign links_took_last = (&link_held) & ~all_held_before;
  assign links_took_despread = despread_wait_before & (link_despread_wait == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_held_before <= 1'b0;
      despread_wait_before <= 1'b0;
    end else begin
      all_held_before <= &link_held;
      despread_wait_before <= link_despread_wait != '0;
    end
  end

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      links_on <= 1'b0;
      pass_open <= 1'b0;
      setup_count <= '0;
      window_position <= '0;
      spacing_count <= SPACING_DONE;
      first_due <= 1'b0;
    end else begin
      links_on <= links_enable;

      if (pass_start) begin
        pass_open <= 1'b1;
      end else if (pop && head_last[0]) begin
        pass_open <= 1'b0;
      end

      if (pass_start) begin
        setup_count <= SETUP_START;
      end else if (setup_count != '0) begin
        setup_count <= setup_count - 1'b1;
      end

      if (pass_start) begin
        window_position <= window_offset;
      end else if (pop) begin
        window_position <= window_position + 5'd1;
      end

      if (pop && window_end) begin
        spacing_count <= '0;
      end else if (!spacing_done) begin
        spacing_count <= spacing_count + 1'b1;
      end

      if (carrier_start) begin
        first_due <= 1'b1;
      end else if (pop) begin
        first_due <= 1'b0;
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_err <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      if (pop && link_mismatch != '0) begin
        link_err <= 1'b1;
      end

      if (link_frame_err != '0 || (pop && head_first[0] && !first_due)) begin
        frame_err <= 1'b1;
      end
    end
  end

  // link receivers
  for (genvar link = 0; link < 4; link++) begin : g_link
    logic [1:0]  count;
    logic        held;
    logic        last_inside;
    logic        despread_wait;
    logic        discarding;
    logic        quiet;
    logic        accept;
    logic        keep;
    logic        head_load;
    logic        tail_load;
    logic        head_clk;
    logic        tail_clk;
    logic        beat_clk;
    logic [41:0] incoming;
    logic [41:0] head;
    logic [41:0] tail;
    logic        release_hold;
    logic        release_valid;
    logic        release_last;
    logic [39:0] release_sample;

    logic        drop_tail;
    logic        drop_incoming;
    logic        first_remains;

    assign smp_ready[link] = links_on & ~held & (count != 2'd2);
    assign accept = smp_valid[link] & smp_ready[link];
    assign keep = accept & (~discarding | smp_first[link]) & ~drop_incoming;
    assign incoming = {smp_first[link], smp_last[link], smp_i[link], smp_q[link], smp_hi[link], smp_hq[link]};

    assign head_present[link] = count != 2'd0;
    assign head_first[link] = head[41];
    assign head_last[link] = head[40];
    assign link_mismatch[link] = (head_first[link] != head_first[0]) | (head_last[link] != head_last[0]);
    assign link_frame_err[link] = (accept & discarding & ~smp_first[link] & ~quiet) | drop_tail | drop_incoming;

    // The despread pass ends at link 0's last beat. A beat that a link holds
    // behind it or takes with it belongs to no carrier unless it is a first
    // beat, so it is dropped, as the discard state would drop it.
    assign drop_tail = carrier_done & (count == 2'd2) & ~tail[41];
    assign drop_incoming = carrier_done & accept & ~smp_first[link];
    assign first_remains = ((count == 2'd2) & tail[41]) | (accept & smp_first[link]);

    // A pass's set-up reopens a link only when the skid holds none of that
    // pass's own last beat, which a pass of one or two beats can leave there
    // from the carrier's start. A link whose last flag disagrees with link 0's
    // is reopened as soon as that beat leaves, so it can never wait for a pass
    // that is not coming.
    assign last_inside = (count == 2'd2) ? tail[40] : ((count == 2'd1) & head[40]);
    assign release_hold = (reopen & ~last_inside) | carrier_done | (pop & head_last[link] & ~head_last[0]);
    assign link_held[link] = held;
    assign link_despread_wait[link] = despread_wait;

    assign head_load = (keep & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2) & ~drop_tail);
    assign tail_load = keep & (count == 2'd1) & ~pop;

    // receiver state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        held <= 1'b0;
        despread_wait <= 1'b0;
        discarding <= 1'b1;
        quiet <= 1'b1;
      end else begin
        count <= count + {1'b0, keep} - {1'b0, pop} - {1'b0, drop_tail};
        // A first beat kept at the release stops the link until pass 0's set-up, as one taken while no
        // pass is open does.
        held <= (held & ~release_hold) | (keep & (smp_last[link] | (smp_first[link] & ~pass_open))) | (carrier_done & first_remains);
        despread_wait <= (despread_wait & ~keep) | (reopen & despread_pass);

        // After a despread pass every link drops beats until the next
        // carrier's first beat. A beat dropped there is a framing error,
        // unlike one dropped after a core reset.
        if (carrier_done && !first_remains) begin
          discarding <= 1'b1;
          quiet <= 1'b0;
        end else if (keep) begin
          discarding <= 1'b0;
        end
      end
    end

    // skid head
    cid_clkgate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .clk_gated   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
      end else if (pop && count == 2'd2) begin
        head <= tail;
      end else begin
        head <= incoming;
      end
    end

    // skid tail
    cid_clkgate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .clk_gated   (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else begin
        tail <= incoming;
      end
    end

    // release register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_valid <= 1'b0;
        release_last <= 1'b0;
      end else begin
        release_valid <= pop;
        release_last <= pop & head_last[0];
      end
    end

    cid_clkgate u_beat_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .clk_gated   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        release_sample <= '0;
      end else begin
        release_sample <= head[39:0];
      end
    end

    assign beat_valid[link] = release_valid;
    assign beat_last[link] = release_last;
    assign beat_i[link] = release_sample[39:30];
    assign beat_q[link] = release_sample[29:20];
    assign beat_hi[link] = release_sample[19:10];
    assign beat_hq[link] = release_sample[9:0];
  end

endmodule
