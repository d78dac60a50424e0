Release 1.1: each hold-table entry keeps the slice number of its allocation, and dispatch
builds disp_ingress from it, so a SLICE_ID write while descriptors are held can no longer
give a dispatch that names its own ingress port or two dispatches of one descriptor with
different ingress ports. Applied by make (mk/eco.mk) to a copy of rtl/.

diff --git a/rtl/mcf_slice.sv b/rtl/mcf_slice.sv
index c531d24..ee2d95c 100644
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
@@ -352,7 +355,7 @@ module mcf_slice
     .entry_handle     (entry_handle),
     .entry_length     (entry_length),
     .entry_port       (entry_port),
-    .cfg_slice_id     (cfg_slice_id),
+    .entry_slice      (entry_slice),
     .fire_valid       (fire_valid),
     .fire_entry       (fire_entry),
     .fire_mask        (fire_mask),
diff --git a/rtl/top_combine.sv b/rtl/top_combine.sv
index 5745004..d0c4cd2 100644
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
diff --git a/rtl/top_dispatch.sv b/rtl/top_dispatch.sv
index eb20e91..df92a28 100644
--- a/rtl/top_dispatch.sv
+++ b/rtl/top_dispatch.sv
@@ -19,7 +19,7 @@ module top_dispatch
   input  logic [ENTRIES-1:0][HANDLE_BITS-1:0]       entry_handle,
   input  logic [ENTRIES-1:0][LENGTH_BITS-1:0]       entry_length,
   input  logic [ENTRIES-1:0][PORT_BITS-1:0]         entry_port,
-  input  logic [1:0]                                cfg_slice_id,
+  input  logic [ENTRIES-1:0][1:0]                   entry_slice,
 
   // FIRED MASK READOUT
   output logic                                      fire_valid,
@@ -92,6 +92,7 @@ module top_dispatch
   logic [HANDLE_BITS-1:0]                out_handle;
   logic [LENGTH_BITS-1:0]                out_length;
   logic [PORT_BITS-1:0]                  out_port;
+  logic [1:0]                            out_slice;
 
   // CHOICE
   // Releases registered on the last edge join the waiting entries at once, so the readout
@@ -337,11 +338,13 @@ module top_dispatch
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
@@ -349,7 +352,7 @@ module top_dispatch
   always_ff @(posedge core_clk) begin
     disp_handle <= out_handle;
     disp_length <= out_length;
-    disp_ingress <= {cfg_slice_id, out_port};
+    disp_ingress <= {out_slice, out_port};
     disp_entry <= out_entry;
     disp_mask <= fire_mask_q;
     free_entry <= out_entry;
