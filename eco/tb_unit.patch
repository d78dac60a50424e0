Release 1.1: the top's unit testbenches follow the ECO's ports. The combine bench checks that an
entry keeps the slice number of its allocation cycle, and the dispatch bench gives each entry its
own slice number and checks it on disp_ingress. The register bench reads HOLD_TIME's reset value
as 8, the value that the interface specification gives since the hold time was shortened; release
1.0's bench still expects 12 and fails there. Applied by make (mk/eco.mk) after eco/tb.patch.

diff --git a/tb/unit/top/tb_top_combine.sv b/tb/unit/top/tb_top_combine.sv
index f0b9c6c..38a437f 100644
--- a/tb/unit/top/tb_top_combine.sv
+++ b/tb/unit/top/tb_top_combine.sv
@@ -19,6 +19,8 @@ module tb_top_combine;
   logic [ENTRIES-1:0][HANDLE_BITS-1:0]   entry_handle;
   logic [ENTRIES-1:0][LENGTH_BITS-1:0]   entry_length;
   logic [ENTRIES-1:0][PORT_BITS-1:0]     entry_port;
+  logic [ENTRIES-1:0][1:0]               entry_slice;
+  logic [1:0]                            cfg_slice_id = 2'd2;
   logic [HOLD_BITS-1:0]                  cfg_hold_time = 8'd8;
   logic                                  count_alloc;
   logic [$clog2(ENTRIES+1)-1:0]          count_partial;
@@ -56,6 +58,8 @@ module tb_top_combine;
     .entry_handle  (entry_handle),
     .entry_length  (entry_length),
     .entry_port    (entry_port),
+    .entry_slice   (entry_slice),
+    .cfg_slice_id  (cfg_slice_id),
     .cfg_hold_time (cfg_hold_time),
     .count_alloc   (count_alloc),
     .count_partial (count_partial)
@@ -141,6 +145,28 @@ module tb_top_combine;
       errors++;
     end
 
+    // SLICE NUMBER
+    // An entry keeps the slice number of its allocation cycle; a write on the next edge, or
+    // while the entry is held, leaves it as it was.
+    if (entry_slice[3] !== 2'd2) begin
+      $display("ERROR slice number of entry 3: %0d, expected 2", entry_slice[3]);
+      errors++;
+    end
+    alloc_valid = 1'b1;
+    alloc_entry = ENTRY_BITS'(20);
+    alloc_phase = 1'b1;
+    alloc_port = PORT_BITS'(4);
+    cfg_slice_id = 2'd1;
+    step();
+    alloc_valid = 1'b0;
+    cfg_slice_id = 2'd3;
+    step(2);
+    if (entry_slice[20] !== 2'd1 || entry_slice[3] !== 2'd2) begin
+      $display("ERROR slice numbers of entries 20 and 3: %0d %0d, expected 1 and 2", entry_slice[20], entry_slice[3]);
+      errors++;
+    end
+    cfg_slice_id = 2'd2;
+
     // PHASE MISMATCH
     // Done from all quadrants, but for the previous allocation.
     for (int q = 0; q < QUADRANTS; q++) set_status(3, q, 1'b1, 1'b1, 1'b0);
diff --git a/tb/unit/top/tb_top_csr.sv b/tb/unit/top/tb_top_csr.sv
index bcd35c2..95f9166 100644
--- a/tb/unit/top/tb_top_csr.sv
+++ b/tb/unit/top/tb_top_csr.sv
@@ -346,7 +346,7 @@ module tb_top_csr;
     read_check(12'h000, info, OKAY);
     read_check(12'h004, 32'h0, OKAY);
     read_check(12'h008, 32'h0, OKAY);
-    read_check(12'h00C, 32'd12, OKAY);
+    read_check(12'h00C, 32'd8, OKAY);
     read_check(12'h010, 32'h0020_1006, OKAY);
     read_check(12'h020, 32'h0, OKAY);
     read_check(12'h024, 32'h0, OKAY);
@@ -485,7 +485,7 @@ module tb_top_csr;
     // First access after the core reset ends.
     read_check(12'h004, 32'h0, OKAY);
     read_check(12'h008, 32'h0, OKAY);
-    read_check(12'h00C, 32'd12, OKAY);
+    read_check(12'h00C, 32'd8, OKAY);
     read_check(12'h020, 32'h0, OKAY);
     if (cfg_hold !== 1'b0) begin
       $display("ERROR hold on after the core reset");
@@ -545,7 +545,7 @@ module tb_top_csr;
           core_rst_n = 1'b1;
         end
       join
-      read_check(12'h00C, 32'd12, OKAY);
+      read_check(12'h00C, 32'd8, OKAY);
     end
 
     for (int offset = 0; offset < 16; offset++) begin
@@ -563,7 +563,7 @@ module tb_top_csr;
           core_rst_n = 1'b1;
         end
       join
-      read_check(12'h00C, 32'd12, OKAY);
+      read_check(12'h00C, 32'd8, OKAY);
     end
 
     for (int offset = 0; offset < 16; offset++) begin
diff --git a/tb/unit/top/tb_top_dispatch.sv b/tb/unit/top/tb_top_dispatch.sv
index c4d41fe..8a329ae 100644
--- a/tb/unit/top/tb_top_dispatch.sv
+++ b/tb/unit/top/tb_top_dispatch.sv
@@ -16,7 +16,7 @@ module tb_top_dispatch;
   logic [ENTRIES-1:0][HANDLE_BITS-1:0]    entry_handle;
   logic [ENTRIES-1:0][LENGTH_BITS-1:0]    entry_length;
   logic [ENTRIES-1:0][PORT_BITS-1:0]      entry_port;
-  logic [1:0]                             cfg_slice_id = 2'd2;
+  logic [ENTRIES-1:0][1:0]                entry_slice;
   logic                                   fire_valid;
   logic [ENTRY_BITS-1:0]                  fire_entry;
   logic [QUADRANTS-1:0][QUAD_OUTPUTS-1:0] fire_mask;
@@ -39,12 +39,13 @@ module tb_top_dispatch;
   top_dispatch u_dut (
     .core_clk     (core_clk),
     .rst_n        (rst_n),
+    .scan_en      (1'b0),
     .rel_fire     (rel_fire),
     .rel_last     (rel_last),
     .entry_handle (entry_handle),
     .entry_length (entry_length),
     .entry_port   (entry_port),
-    .cfg_slice_id (cfg_slice_id),
+    .entry_slice  (entry_slice),
     .fire_valid   (fire_valid),
     .fire_entry   (fire_entry),
     .fire_mask    (fire_mask),
@@ -74,6 +75,7 @@ module tb_top_dispatch;
       entry_handle[e] = HANDLE_BITS'(16'hA000 + e);
       entry_length[e] = LENGTH_BITS'(100 + e);
       entry_port[e] = PORT_BITS'(e % 16);
+      entry_slice[e] = 2'((e / 3) % 4);
     end
   end
 
@@ -111,7 +113,7 @@ module tb_top_dispatch;
         want = expected.pop_front();
         if (disp_handle !== HANDLE_BITS'(16'hA000 + want.entry) || disp_last !== want.last ||
             disp_mask !== want.mask || disp_length !== LENGTH_BITS'(100 + want.entry) ||
-            disp_ingress !== INGRESS_BITS'(16 * 2 + (want.entry % 16))) begin
+            disp_ingress !== INGRESS_BITS'(16 * ((want.entry / 3) % 4) + (want.entry % 16))) begin
           $display("ERROR dispatch at cycle %0d: handle %h last %b mask %h ingress %0d, expected entry %0d last %b mask %h",
                    cycle, disp_handle, disp_last, disp_mask, disp_ingress, want.entry, want.last, want.mask);
           errors++;
