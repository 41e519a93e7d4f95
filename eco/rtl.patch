--- a/rtl/cid_ingress.sv
+++ b/rtl/cid_ingress.sv
@@ -1,11 +1,13 @@
 // Sample link receivers and the join into the four slices
 //
 // Each link has a two-entry skid, drops beats until its own first beat of a
-// carrier, and stops taking beats after a pass's last beat until the next
-// pass is set up. A beat is released into all four release registers in one
-// cycle only when every link holds one, the pass's CODE_SETUP hold has run
-// out and, for a window-ending beat, WINDOW_SPACING cycles have passed since
-// the previous window-ending beat. Flags are taken from link 0.
+// carrier, and takes no beat of a pass before that pass is set up: after a
+// pass's last beat, and after the carrier's first beat, it waits for the
+// set-up of a pass whose last beat is not in its skid. A beat is released
+// into all four release registers in one cycle only when every link holds
+// one, the pass's CODE_SETUP hold has run out and, for a window-ending beat,
+// WINDOW_SPACING cycles have passed since the previous window-ending beat.
+// Flags are taken from link 0.
 module cid_ingress (
   input  logic             clk,
   input  logic             rst_n,
@@ -37,6 +39,9 @@
   output logic [3:0][9:0]  beat_hi,
   output logic [3:0][9:0]  beat_hq,
 
+  output logic             links_took_last,
+  output logic             links_took_despread,
+
   output logic             link_err,
   output logic             frame_err
 );
@@ -81,6 +86,10 @@
   logic            spacing_done;
   logic            reopen;
   logic            carrier_done;
+  logic [3:0]      link_held;
+  logic [3:0]      link_despread_wait;
+  logic            all_held_before;
+  logic            despread_wait_before;
 
   // join
   assign heads_ready = &head_present;
@@ -91,6 +100,22 @@
   assign reopen = pass_open & (setup_count == SETUP_REOPEN);
   assign carrier_done = pop & head_last[0] & despread_pass;
 
+  // switch events
+  // Both are seen one edge after the fourth link takes the beat, so the count
+  // between them is the count between the takes.
+  assign links_took_last = (&link_held) & ~all_held_before;
+  assign links_took_despread = despread_wait_before & (link_despread_wait == '0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      all_held_before <= 1'b0;
+      despread_wait_before <= 1'b0;
+    end else begin
+      all_held_before <= &link_held;
+      despread_wait_before <= link_despread_wait != '0;
+    end
+  end
+
   // pass control
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -155,6 +180,8 @@
   for (genvar link = 0; link < 4; link++) begin : g_link
     logic [1:0]  count;
     logic        held;
+    logic        last_inside;
+    logic        despread_wait;
     logic        discarding;
     logic        quiet;
     logic        accept;
@@ -183,9 +210,15 @@
     assign link_mismatch[link] = (head_first[link] != head_first[0]) | (head_last[link] != head_last[0]);
     assign link_frame_err[link] = accept & discarding & ~smp_first[link] & ~quiet;
 
-    // A link whose last flag disagrees with link 0's is reopened as soon as
-    // that beat leaves, so it can never wait for a pass that is not coming.
-    assign release_hold = reopen | carrier_done | (pop & head_last[link] & ~head_last[0]);
+    // A pass's set-up reopens a link only when the skid holds none of that
+    // pass's own last beat, which a pass of one or two beats can leave there
+    // from the carrier's start. A link whose last flag disagrees with link 0's
+    // is reopened as soon as that beat leaves, so it can never wait for a pass
+    // that is not coming.
+    assign last_inside = (count == 2'd2) ? tail[40] : ((count == 2'd1) & head[40]);
+    assign release_hold = (reopen & ~last_inside) | carrier_done | (pop & head_last[link] & ~head_last[0]);
+    assign link_held[link] = held;
+    assign link_despread_wait[link] = despread_wait;
 
     assign head_load = (keep & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
     assign tail_load = keep & (count == 2'd1) & ~pop;
@@ -195,11 +228,13 @@
       if (!rst_n) begin
         count <= '0;
         held <= 1'b0;
+        despread_wait <= 1'b0;
         discarding <= 1'b1;
         quiet <= 1'b1;
       end else begin
         count <= count + {1'b0, keep} - {1'b0, pop};
-        held <= (held & ~release_hold) | (keep & smp_last[link]);
+        held <= (held & ~release_hold) | (keep & (smp_last[link] | (smp_first[link] & ~pass_open)));
+        despread_wait <= (despread_wait & ~keep) | (reopen & despread_pass);
 
         // After a despread pass every link drops beats until the next
         // carrier's first beat. A beat dropped there is a framing error,
--- a/rtl/cid_seq.sv
+++ b/rtl/cid_seq.sv
@@ -20,6 +20,8 @@
   input  logic        heads_ready,
   input  logic        pop,
   input  logic        pop_last,
+  input  logic        links_took_last,
+  input  logic        links_took_despread,
   output logic        despread_pass,
   output logic        carrier_start,
 
@@ -148,7 +150,6 @@
   logic                     drain_last_token;
   logic [DRAIN_TO_READ:0]   drain_last_delay;
 
-  logic        switch_running;
   logic [7:0]  switch_count;
   logic        switch_load;
   logic        switch_stop;
@@ -430,18 +431,11 @@
   assign drain_done = drain_last_delay[DRAIN_TO_READ];
 
   // switch cycles
-  assign switch_load = last_acquire | switch_running;
-  assign switch_stop = switch_running & ~last_acquire & pop;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      switch_running <= 1'b0;
-    end else if (last_acquire) begin
-      switch_running <= 1'b1;
-    end else if (pop) begin
-      switch_running <= 1'b0;
-    end
-  end
+  // The count restarts whenever all four links hold a last beat, so at the
+  // first despread beat it runs from the last acquisition beat, even for a
+  // one-beat pass taken before its carrier started.
+  assign switch_load = links_took_last | (switch_count != 8'd255);
+  assign switch_stop = links_took_despread;
 
   cid_clkgate u_switch_count_gate (
     .clk         (clk),
@@ -453,7 +447,7 @@
   always_ff @(posedge switch_count_clk or negedge rst_n) begin
     if (!rst_n) begin
       switch_count <= '0;
-    end else if (last_acquire) begin
+    end else if (links_took_last) begin
       switch_count <= '0;
     end else if (switch_count != 8'd255) begin
       switch_count <= switch_count + 8'd1;
--- a/rtl/cid_top.sv
+++ b/rtl/cid_top.sv
@@ -75,6 +75,8 @@
   logic            pop;
   logic            pop_last;
   logic            link_err;
+  logic            links_took_last;
+  logic            links_took_despread;
   logic            frame_err;
 
   // pass control
@@ -226,6 +228,8 @@
     .beat_q        (beat_q),
     .beat_hi       (beat_hi),
     .beat_hq       (beat_hq),
+    .links_took_last     (links_took_last),
+    .links_took_despread (links_took_despread),
     .link_err      (link_err),
     .frame_err     (frame_err)
   );
@@ -243,6 +247,8 @@
     .heads_ready       (heads_ready),
     .pop               (pop),
     .pop_last          (pop_last),
+    .links_took_last   (links_took_last),
+    .links_took_despread (links_took_despread),
     .despread_pass     (despread_pass),
     .carrier_start     (carrier_start),
     .ctl_start         (ctl_start),
