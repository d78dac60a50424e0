Release 1.1: each hold-table entry keeps the slice number of its allocation, and dispatch
builds disp_ingress from it, so a SLICE_ID write while descriptors are held can no longer
give a dispatch that names its own ingress port or two dispatches of one descriptor with
different ingress ports. Every unit's properties stand down while scan_en is 1 and until the
unit's reset has next been low on three edges in a row, since the chains load every flop in
shift mode, the registered resets included. Synthesis does not read them. Applied by make
(mk/eco.mk) to a copy of rtl/.

diff --git a/rtl/fe_dequeue.sv b/rtl/fe_dequeue.sv
index 91fbe24..05ea6fa 100644
--- a/rtl/fe_dequeue.sv
+++ b/rtl/fe_dequeue.sv
@@ -159,19 +159,43 @@ module fe_dequeue
   end
 
   // ASSERTIONS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   one_allocation_a_cycle: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     (read_grant & (read_grant - PORTS'(1))) == '0
   );
 
   no_allocation_while_held: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     allocate |-> !hold_q && !cfg_hold_ack
   );
 
   acknowledge_with_empty_pipeline: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     cfg_hold_ack |-> !allocate && !data_valid_q && !alloc_valid
   );
+`endif
 
 endmodule
diff --git a/rtl/fe_enqueue.sv b/rtl/fe_enqueue.sv
index d7dde6f..75dd9a0 100644
--- a/rtl/fe_enqueue.sv
+++ b/rtl/fe_enqueue.sv
@@ -95,14 +95,38 @@ module fe_enqueue
   end
 
   // ASSERTIONS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   one_write_a_cycle: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     (grant & (grant - PORTS'(1))) == '0
   );
 
   drain_only_full_stage: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     (grant & ~stage_full) == '0
   );
+`endif
 
 endmodule
diff --git a/rtl/fe_entry_alloc.sv b/rtl/fe_entry_alloc.sv
index b7c49a8..0ac513a 100644
--- a/rtl/fe_entry_alloc.sv
+++ b/rtl/fe_entry_alloc.sv
@@ -4,6 +4,7 @@ module fe_entry_alloc
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   // ALLOCATION
   input  logic                  allocate,
@@ -67,14 +68,38 @@ module fe_entry_alloc
   end
 
   // ASSERTIONS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   allocate_only_free_entry: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     allocate |-> available
   );
 
   free_only_allocated_entry: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     free_valid_q |-> (32'(free_entry_q) < ENTRIES) && !free_q[free_entry_q]
   );
+`endif
 
 endmodule
diff --git a/rtl/fe_flow_tail.sv b/rtl/fe_flow_tail.sv
index 871e4c8..1d880be 100644
--- a/rtl/fe_flow_tail.sv
+++ b/rtl/fe_flow_tail.sv
@@ -100,14 +100,38 @@ module fe_flow_tail
   end
 
   // ASSERTIONS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   one_tail_per_flow: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     alloc_valid |-> $onehot0(match)
   );
 
   new_entry_not_held: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     alloc_valid |-> (tail_q & written) == '0 && (returned & written) == '0
   );
+`endif
 
 endmodule
diff --git a/rtl/fe_grade.sv b/rtl/fe_grade.sv
index f30568f..880c041 100644
--- a/rtl/fe_grade.sv
+++ b/rtl/fe_grade.sv
@@ -4,6 +4,7 @@ module fe_grade
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             scan_en,
 
   // QUEUE EVENTS
   input  logic                             write_enable,
@@ -102,24 +103,48 @@ module fe_grade
     end
   endfunction
 
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   no_write_to_full_queue: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     (write_hit & queue_full) == '0
   );
 
   no_read_of_empty_queue: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     (read_grant & ~queue_ready) == '0
   );
 
   read_enable_matches_grant: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     read_enable == (|read_grant)
   );
 
   backlog_is_sum: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     backlog_q == depth_sum(depth_q)
   );
+`endif
 
 endmodule
diff --git a/rtl/fe_queue_ram.sv b/rtl/fe_queue_ram.sv
index e2db69d..c168451 100644
--- a/rtl/fe_queue_ram.sv
+++ b/rtl/fe_queue_ram.sv
@@ -8,6 +8,7 @@ module fe_queue_ram
 (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_en,
 
   // WRITE
   input  logic                    write_enable,
@@ -37,9 +38,33 @@ module fe_queue_ram
   );
 
   // ASSERTIONS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
   no_read_during_write: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (checks_off)
     !(write_enable && read_enable && write_address == read_address)
   );
+`endif
 
 endmodule
diff --git a/rtl/mcf_frontend.sv b/rtl/mcf_frontend.sv
index 935b1f4..5dddc93 100644
--- a/rtl/mcf_frontend.sv
+++ b/rtl/mcf_frontend.sv
@@ -115,6 +115,7 @@ module mcf_frontend
   fe_queue_ram u_queue_ram (
     .clk           (core_clk),
     .rst_n         (rst_n_q),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data),
@@ -127,6 +128,7 @@ module mcf_frontend
   fe_grade u_grade (
     .clk                 (core_clk),
     .rst_n               (rst_n_q),
+    .scan_en             (scan_en),
     .write_enable        (write_enable),
     .write_port          (write_address[ADDRESS_BITS-1:SLOT_BITS]),
     .read_enable         (allocate),
@@ -171,6 +173,7 @@ module mcf_frontend
   fe_entry_alloc u_entry_alloc (
     .clk        (core_clk),
     .rst_n      (rst_n_q),
+    .scan_en    (scan_en),
     .allocate   (allocate),
     .available  (entry_available),
     .entry      (entry_number),
diff --git a/rtl/mcf_quadrant.sv b/rtl/mcf_quadrant.sv
index e8330b8..c09643b 100644
--- a/rtl/mcf_quadrant.sv
+++ b/rtl/mcf_quadrant.sv
@@ -165,6 +165,7 @@ module mcf_quadrant
     qd_arbiter u_arbiter (
       .clk            (core_clk),
       .rst_n          (rst_n_q),
+      .scan_en        (scan_en),
       .reset_pin_n    (rst_n),
       .credit         (out_credit[o*VLS +: VLS]),
       .accept         (out_accept[o]),
@@ -180,11 +181,35 @@ module mcf_quadrant
     );
 
     // CHECKS
+`ifndef SYNTHESIS
+    // Scan shift loads every flop, the registered resets included, which can then pulse this
+    // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+    logic [2:0] reset_low;
+    logic       shifted;
+    logic       checks_off;
+
+    always_ff @(posedge core_clk) begin
+      if (scan_en)
+        reset_low <= '0;
+      else
+        reset_low <= {reset_low[1:0], !rst_n_q};
+    end
+
+    always_ff @(posedge core_clk) begin
+      if (scan_en)
+        shifted <= 1'b1;
+      else if (&reset_low)
+        shifted <= 1'b0;
+    end
+
+    assign checks_off = !rst_n_q || scan_en || shifted;
+
     // A holder whose release is not under way keeps its output held, and a held output has a holder.
-    holder_holds : assert property (@(posedge core_clk) disable iff (!rst_n_q)
+    holder_holds : assert property (@(posedge core_clk) disable iff (checks_off)
       |(column_accepted & ~released) |-> held[o]);
-    held_has_holder : assert property (@(posedge core_clk) disable iff (!rst_n_q)
+    held_has_holder : assert property (@(posedge core_clk) disable iff (checks_off)
       held[o] |-> |column_accepted);
+`endif
   end
 
   // STATUS
diff --git a/rtl/mcf_slice.sv b/rtl/mcf_slice.sv
index c531d24..2fc48d4 100644
--- a/rtl/mcf_slice.sv
+++ b/rtl/mcf_slice.sv
@@ -91,6 +91,7 @@ module mcf_slice
   logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle;
   logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length;
   logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port;
+  logic [ENTRIES-1:0][1:0]                   entry_slice;
 
   logic                                      cfg_enable;
   logic [1:0]                                cfg_slice_id;
@@ -334,6 +335,8 @@ module mcf_slice
     .entry_handle  (entry_handle),
     .entry_length  (entry_length),
     .entry_port    (entry_port),
+    .entry_slice   (entry_slice),
+    .cfg_slice_id  (cfg_slice_id),
     .cfg_hold_time (cfg_hold_time),
     .count_alloc   (count_alloc),
     .count_partial (count_partial)
@@ -343,6 +346,7 @@ module mcf_slice
   top_dispatch u_dispatch (
     .core_clk         (core_clk),
     .rst_n            (dispatch_rst_n),
+    .scan_en          (scan_en),
     .rel_fire         (rel_fire),
     .rel_last         (rel_last),
     .alloc_valid      (alloc_valid),
@@ -352,7 +356,7 @@ module mcf_slice
     .entry_handle     (entry_handle),
     .entry_length     (entry_length),
     .entry_port       (entry_port),
-    .cfg_slice_id     (cfg_slice_id),
+    .entry_slice      (entry_slice),
     .fire_valid       (fire_valid),
     .fire_entry       (fire_entry),
     .fire_mask        (fire_mask),
diff --git a/rtl/qd_arbiter.sv b/rtl/qd_arbiter.sv
index 07448bf..06fdb19 100644
--- a/rtl/qd_arbiter.sv
+++ b/rtl/qd_arbiter.sv
@@ -4,6 +4,7 @@ module qd_arbiter
 (
   input  logic                                 clk,
   input  logic                                 rst_n,            // registered partition reset
+  input  logic                                 scan_en,
   input  logic                                 reset_pin_n,      // partition reset pin, ahead of its register
 
   // OUTPUT LINK
@@ -182,15 +183,39 @@ module qd_arbiter
   assign held = held_q;
 
   // CHECKS
-  grant_one_hot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
-  grant_requested : assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);
-  grant_with_credit : assert property (@(posedge clk) disable iff (!rst_n) granted |-> credit_q[accept_vl_next]);
-  grant_found : assert property (@(posedge clk) disable iff (!rst_n) granted == wrap_any);
-  accept_from_grant : assert property (@(posedge clk) disable iff (!rst_n) accept_q |-> $past(granted));
-  grant_when_free : assert property (@(posedge clk) disable iff (!rst_n) granted |-> !held_q);
-  entry_of_grant : assert property (@(posedge clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  grant_one_hot : assert property (@(posedge clk) disable iff (checks_off) $onehot0(grant));
+  grant_requested : assert property (@(posedge clk) disable iff (checks_off) (grant & ~request) == '0);
+  grant_with_credit : assert property (@(posedge clk) disable iff (checks_off) granted |-> credit_q[accept_vl_next]);
+  grant_found : assert property (@(posedge clk) disable iff (checks_off) granted == wrap_any);
+  accept_from_grant : assert property (@(posedge clk) disable iff (checks_off) accept_q |-> $past(granted));
+  grant_when_free : assert property (@(posedge clk) disable iff (checks_off) granted |-> !held_q);
+  entry_of_grant : assert property (@(posedge clk) disable iff (checks_off)
     granted |-> grant[accept_entry_next]);
-  grant_not_spent : assert property (@(posedge clk) disable iff (!rst_n)
+  grant_not_spent : assert property (@(posedge clk) disable iff (checks_off)
     (granted && $past(accept_q)) |-> accept_vl_next != $past(accept_vl_q));
+`endif
 
 endmodule
diff --git a/rtl/qd_entry_table.sv b/rtl/qd_entry_table.sv
index a796053..ccafb13 100644
--- a/rtl/qd_entry_table.sv
+++ b/rtl/qd_entry_table.sv
@@ -98,6 +98,33 @@ module qd_entry_table
 
   assign write_waiting = write_pred_valid & busy[write_pred];
 
+  // CHECKS
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  last_with_fire : assert property (@(posedge clk) disable iff (checks_off) (rel_last & ~rel_fire) == '0);
+`endif
+
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
     logic                                 row_write;
     logic                                 row_clk;
@@ -159,21 +186,20 @@ module qd_entry_table
     end
 
     // CHECKS
-    lookup_into_empty_row : assert property (@(posedge clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+    lookup_into_empty_row : assert property (@(posedge clk) disable iff (checks_off)
       row_write |-> (pending[e] == '0) && (accepted[e] == '0));
-    last_release_done : assert property (@(posedge clk) disable iff (!rst_n)
+    last_release_done : assert property (@(posedge clk) disable iff (checks_off)
       ends[e] |-> pending[e] == '0);
-    no_grant_while_waiting : assert property (@(posedge clk) disable iff (!rst_n)
+    no_grant_while_waiting : assert property (@(posedge clk) disable iff (checks_off)
       |waiting[e] |-> grant_row[e] == '0);
-    wait_copies_equal : assert property (@(posedge clk) disable iff (!rst_n)
+    wait_copies_equal : assert property (@(posedge clk) disable iff (checks_off)
       waiting[e] == '0 || waiting[e] == '1);
-    follows_another : assert property (@(posedge clk) disable iff (!rst_n)
+    follows_another : assert property (@(posedge clk) disable iff (checks_off)
       row_write && write_pred_valid |-> write_pred != ENTRY_BITS'(e));
+`endif
   end
 
-  // CHECKS
-  last_with_fire : assert property (@(posedge clk) disable iff (!rst_n) (rel_last & ~rel_fire) == '0);
-
   for (genvar o = 0; o < QUAD_OUTPUTS; o++) begin : g_output_check
     logic [ENTRIES-1:0] holders;
 
@@ -183,7 +209,9 @@ module qd_entry_table
       end
     end
 
-    one_holder : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(holders));
+`ifndef SYNTHESIS
+    one_holder : assert property (@(posedge clk) disable iff (checks_off) $onehot0(holders));
+`endif
   end
 
 endmodule
diff --git a/rtl/qd_lookup.sv b/rtl/qd_lookup.sv
index 4e502bc..717bdaf 100644
--- a/rtl/qd_lookup.sv
+++ b/rtl/qd_lookup.sv
@@ -266,11 +266,35 @@ module qd_lookup
   assign cfg_tbl_rdata = rdata_q;
 
   // CHECKS
-  window_alone : assert property (@(posedge clk) disable iff (!rst_n) window_wait_q |-> !alloc_valid_q);
-  pred_with_lookup : assert property (@(posedge clk) disable iff (!rst_n) pred_valid_q |-> look_valid_q);
-  window_one_command : assert property (@(posedge clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  window_alone : assert property (@(posedge clk) disable iff (checks_off) window_wait_q |-> !alloc_valid_q);
+  pred_with_lookup : assert property (@(posedge clk) disable iff (checks_off) pred_valid_q |-> look_valid_q);
+  window_one_command : assert property (@(posedge clk) disable iff (checks_off)
     cfg_tbl_valid |-> !window_wait_q && !window_done_q);
-  window_without_allocation : assert property (@(posedge clk) disable iff (!rst_n)
+  window_without_allocation : assert property (@(posedge clk) disable iff (checks_off)
     (cfg_tbl_valid || window_wait_q || window_done_q || ack_q) |-> !alloc_valid);
+`endif
 
 endmodule
diff --git a/rtl/top_combine.sv b/rtl/top_combine.sv
index 5745004..4e68509 100644
--- a/rtl/top_combine.sv
+++ b/rtl/top_combine.sv
@@ -27,8 +27,10 @@ module top_combine
   output logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle,
   output logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length,
   output logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port,
+  output logic [ENTRIES-1:0][1:0]                   entry_slice,
 
   // CONFIGURATION AND COUNTS
+  input  logic [1:0]                                cfg_slice_id,
   input  logic [HOLD_BITS-1:0]                      cfg_hold_time,
   output logic                                      count_alloc,
   output logic [$clog2(ENTRIES+1)-1:0]              count_partial
@@ -42,6 +44,7 @@ module top_combine
   logic [ENTRY_BITS-1:0]                 alloc_entry_q;
   logic                                  alloc_phase_q;
   logic [PORT_BITS-1:0]                  alloc_port_q;
+  logic [1:0]                            alloc_slice_q;
   logic [HANDLE_BITS-1:0]                alloc_handle_q;
   logic [LENGTH_BITS-1:0]                alloc_length_q;
   logic [QUADRANTS-1:0][ENTRIES-1:0]     stat_done_q;
@@ -68,6 +71,9 @@ module top_combine
     alloc_entry_q <= alloc_entry;
     alloc_phase_q <= alloc_phase;
     alloc_port_q <= alloc_port;
+    // Taken on the same edge as each quadrant's own slice number (qd_lookup), so the ingress
+    // port that the quadrants remove and the one that dispatch names are always the same.
+    alloc_slice_q <= cfg_slice_id;
     alloc_handle_q <= alloc_handle;
     alloc_length_q <= alloc_length;
     stat_done_q <= stat_done;
@@ -90,6 +96,7 @@ module top_combine
     logic [HANDLE_BITS-1:0]    handle;
     logic [LENGTH_BITS-1:0]    length;
     logic [PORT_BITS-1:0]      port;
+    logic [1:0]                slice;
     logic [QUADRANTS-1:0]      quad_match;
     logic [QUADRANTS-1:0]      quad_done;
     logic [QUADRANTS-1:0]      quad_held;
@@ -115,11 +122,13 @@ module top_combine
       handle <= alloc_handle_q;
       length <= alloc_length_q;
       port <= alloc_port_q;
+      slice <= alloc_slice_q;
     end
 
     assign entry_handle[e] = handle;
     assign entry_length[e] = length;
     assign entry_port[e] = port;
+    assign entry_slice[e] = slice;
 
     // Status of this allocation
     for (genvar q = 0; q < QUADRANTS; q++) begin : g_quad
@@ -216,16 +225,40 @@ module top_combine
   assign count_alloc = alloc_valid_q;
 
   // ASSERTIONS
-  a_last_with_fire: assert property (@(posedge core_clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  a_last_with_fire: assert property (@(posedge core_clk) disable iff (checks_off)
     (rel_last & ~rel_fire) == '0);
 
-  a_alloc_in_range: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_alloc_in_range: assert property (@(posedge core_clk) disable iff (checks_off)
     alloc_valid_q |-> (32'(alloc_entry_q) < ENTRIES));
 
-  a_alloc_inactive: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_alloc_inactive: assert property (@(posedge core_clk) disable iff (checks_off)
     alloc_valid_q |-> !active[alloc_entry_q]);
 
-  a_partial_running: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_partial_running: assert property (@(posedge core_clk) disable iff (checks_off)
     (release_partial & ~running) == '0);
+`endif
 
 endmodule
diff --git a/rtl/top_csr.sv b/rtl/top_csr.sv
index 438770c..f067ae1 100644
--- a/rtl/top_csr.sv
+++ b/rtl/top_csr.sv
@@ -67,6 +67,7 @@ module top_csr
   top_csr_axi u_axi (
     .csr_clk      (csr_clk),
     .rst_n        (axi_rst_n),
+    .scan_en      (scan_en),
     .core_ready   (axi_core_ready),
     .axil_awvalid (axil_awvalid),
     .axil_awready (axil_awready),
diff --git a/rtl/top_csr_axi.sv b/rtl/top_csr_axi.sv
index 1b58177..5a16445 100644
--- a/rtl/top_csr_axi.sv
+++ b/rtl/top_csr_axi.sv
@@ -4,6 +4,7 @@ module top_csr_axi
 (
   input  logic                                      csr_clk,
   input  logic                                      rst_n,
+  input  logic                                      scan_en,
   input  logic                                      core_ready,
 
   // AXI4-LITE
@@ -138,10 +139,34 @@ module top_csr_axi
   assign axil_rdata = csr_wdata;
 
   // ASSERTIONS
-  a_one_transfer: assert property (@(posedge csr_clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge csr_clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge csr_clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  a_one_transfer: assert property (@(posedge csr_clk) disable iff (checks_off)
     $onehot0({write_ready, read_ready, csr_request, bvalid, rvalid}));
 
-  a_request_fields: assert property (@(posedge csr_clk) disable iff (!rst_n)
+  a_request_fields: assert property (@(posedge csr_clk) disable iff (checks_off)
     (csr_request && !complete && !abort) |=> ($stable(csr_address) && $stable(csr_write)));
+`endif
 
 endmodule
diff --git a/rtl/top_csr_regs.sv b/rtl/top_csr_regs.sv
index 798244d..e26c2a0 100644
--- a/rtl/top_csr_regs.sv
+++ b/rtl/top_csr_regs.sv
@@ -277,13 +277,37 @@ module top_csr_regs
   end
 
   // ASSERTIONS
-  a_tbl_valid_one: assert property (@(posedge core_clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  a_tbl_valid_one: assert property (@(posedge core_clk) disable iff (checks_off)
     $onehot0(cfg_tbl_valid));
 
-  a_tbl_valid_held: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_tbl_valid_held: assert property (@(posedge core_clk) disable iff (checks_off)
     (cfg_tbl_valid != '0) |-> (cfg_hold && cfg_hold_ack));
 
-  a_hold_ack_clear: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_hold_ack_clear: assert property (@(posedge core_clk) disable iff (checks_off)
     window_start |-> !cfg_hold_ack);
+`endif
 
 endmodule
diff --git a/rtl/top_dispatch.sv b/rtl/top_dispatch.sv
index eb20e91..a964053 100644
--- a/rtl/top_dispatch.sv
+++ b/rtl/top_dispatch.sv
@@ -4,6 +4,7 @@ module top_dispatch
 (
   input  logic                                      core_clk,
   input  logic                                      rst_n,
+  input  logic                                      scan_en,
 
   // RELEASE
   input  logic [ENTRIES-1:0]                        rel_fire,
@@ -19,7 +20,7 @@ module top_dispatch
   input  logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle,
   input  logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length,
   input  logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port,
-  input  logic [1:0]                                cfg_slice_id,
+  input  logic [ENTRIES-1:0][1:0]                   entry_slice,
 
   // FIRED MASK READOUT
   output logic                                      fire_valid,
@@ -92,6 +93,7 @@ module top_dispatch
   logic [HANDLE_BITS-1:0]                out_handle;
   logic [LENGTH_BITS-1:0]                out_length;
   logic [PORT_BITS-1:0]                  out_port;
+  logic [1:0]                            out_slice;
 
   // CHOICE
   // Releases registered on the last edge join the waiting entries at once, so the readout
@@ -337,11 +339,13 @@ module top_dispatch
     out_handle = '0;
     out_length = '0;
     out_port = '0;
+    out_slice = '0;
     for (int e = 0; e < ENTRIES; e++) begin
       if (out_entry == ENTRY_BITS'(e)) begin
         out_handle = entry_handle[e];
         out_length = entry_length[e];
         out_port = entry_port[e];
+        out_slice = entry_slice[e];
       end
     end
   end
@@ -349,7 +353,7 @@ module top_dispatch
   always_ff @(posedge core_clk) begin
     disp_handle <= out_handle;
     disp_length <= out_length;
-    disp_ingress <= {cfg_slice_id, out_port};
+    disp_ingress <= {out_slice, out_port};
     disp_entry <= out_entry;
     disp_mask <= fire_mask_q;
     free_entry <= out_entry;
@@ -361,37 +365,61 @@ module top_dispatch
   assign free_valid = disp_last_q;
 
   // ASSERTIONS
-  a_second_last: assert property (@(posedge core_clk) disable iff (!rst_n)
+`ifndef SYNTHESIS
+  // Scan shift loads every flop, the registered resets included, which can then pulse this
+  // unit's reset for up to two edges. The checks wait for three reset edges in a row.
+  logic [2:0] reset_low;
+  logic       shifted;
+  logic       checks_off;
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      reset_low <= '0;
+    else
+      reset_low <= {reset_low[1:0], !rst_n};
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (scan_en)
+      shifted <= 1'b1;
+    else if (&reset_low)
+      shifted <= 1'b0;
+  end
+
+  assign checks_off = !rst_n || scan_en || shifted;
+
+  a_second_last: assert property (@(posedge core_clk) disable iff (checks_off)
     (rel_last & pending_last) == '0);
 
-  a_release_in_flight: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_release_in_flight: assert property (@(posedge core_clk) disable iff (checks_off)
     (fire_valid && fire_last) |-> !rel_fire[fire_entry]);
 
-  a_release_waiting: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_release_waiting: assert property (@(posedge core_clk) disable iff (checks_off)
     (wait_valid && wait_last) |-> !rel_fire[wait_entry]);
 
-  a_release_masked: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_release_masked: assert property (@(posedge core_clk) disable iff (checks_off)
     (mask_valid && mask_last) |-> !rel_fire[mask_entry]);
 
-  a_release_leaving: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_release_leaving: assert property (@(posedge core_clk) disable iff (checks_off)
     (out_valid && out_last) |-> !rel_fire[out_entry]);
 
-  a_partial_not_empty: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_partial_not_empty: assert property (@(posedge core_clk) disable iff (checks_off)
     (disp_valid_q && !disp_last_q) |-> (disp_mask != '0));
 
-  a_not_own_predecessor: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_not_own_predecessor: assert property (@(posedge core_clk) disable iff (checks_off)
     (alloc_valid_q && alloc_pred_valid) |-> alloc_pred != alloc_entry_q);
 
-  a_one_follower: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_one_follower: assert property (@(posedge core_clk) disable iff (checks_off)
     (alloc_valid_q && keep_pred) |-> !follower_valid[alloc_pred]);
 
-  a_forced_waiting: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_forced_waiting: assert property (@(posedge core_clk) disable iff (checks_off)
     forced == (forced & waiting));
 
-  a_blocked_not_taken: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_blocked_not_taken: assert property (@(posedge core_clk) disable iff (checks_off)
     (choose_mask & blocked) == '0);
 
-  a_free_with_last: assert property (@(posedge core_clk) disable iff (!rst_n)
+  a_free_with_last: assert property (@(posedge core_clk) disable iff (checks_off)
     free_valid |-> disp_valid_q);
+`endif
 
 endmodule
