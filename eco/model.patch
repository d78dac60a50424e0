Release 1.1: the reference model gives each descriptor the slice number of its lookup, where
release 1.0's took SLICE_ID at each dispatch. A descriptor held while SLICE_ID is written may have
either value until an accept, a dispatch or a DESC_COUNT read shows that its lookup came earlier.
Every dispatch of one descriptor must carry the same disp_ingress, and its slice number must be
one that the lookup could have taken. Applied by make (mk/eco.mk) to a copy of model/.

diff --git a/model/mcf_ref_model.sv b/model/mcf_ref_model.sv
--- a/model/mcf_ref_model.sv
+++ b/model/mcf_ref_model.sv
@@ -33,6 +33,10 @@
     bit          accept_sure [OUTPUTS];
     int          accept_vl [OUTPUTS];
     int          entry;                      // -1 until a dispatch names it
+    longint      slice_from [4];             // earliest sample its lookup could take each SLICE_ID, -1 never
+    longint      looked_up_by;               // latest sample its lookup can have come after
+    int          slice;                      // SLICE_ID of its first dispatch, -1 until then
+    bit          slice_reported;
   } record_t;
 
   typedef struct {
@@ -45,6 +49,7 @@
 
   // CONFIGURATION
   int unsigned slice_id;
+  int          slice_pending;                 // SLICE_ID of a write in flight, -1 if none
   int unsigned hold_time;
   int unsigned hold_floor;
 
@@ -90,6 +95,7 @@
 
   function new();
     slice_id = 0;
+    slice_pending = -1;
     hold_time = 8;
     hold_floor = 8;
     errors = 0;
@@ -132,8 +138,29 @@
   endfunction
 
   // CONFIGURATION
-  function void set_slice_id(int unsigned value);
-    slice_id = value;
+  // A lookup may take the old or the new SLICE_ID while a write is in flight, so every
+  // descriptor held then keeps both until a dispatch shows which.
+  function void slice_write_begin(int unsigned value, longint now);
+    slice_pending = value;
+    foreach (live[handle])
+      if (records[live[handle]].slice_from[value] < 0)
+        records[live[handle]].slice_from[value] = now;
+  endfunction
+
+  function void slice_write_end(bit done_ok);
+    if (done_ok && slice_pending >= 0)
+      slice_id = slice_pending;
+    slice_pending = -1;
+  endfunction
+
+  // A DESC_COUNT read equal to the descriptors taken shows that every held one has been
+  // allocated, and so looked up, before the read returned.
+  function void allocations_counted(logic [31:0] count, longint now);
+    if (count != 32'(taken_count))
+      return;
+    foreach (live[handle])
+      if (records[live[handle]].looked_up_by > now)
+        records[live[handle]].looked_up_by = now;
   endfunction
 
   function void set_hold(int unsigned value);
@@ -201,8 +228,7 @@
       output_id = 4 * group + j;
       vl = vl_word[4 * ((group % 4) * 4 + j) +: 4];
       vls[j] = vl;
-      if (in_range(records[index].mlid) && mask_word[4 * nibble + j] && vl < 8 &&
-          output_id != 16 * slice_id + records[index].port)
+      if (in_range(records[index].mlid) && mask_word[4 * nibble + j] && vl < 8)
         mask[j] = 1'b1;
     end
   endfunction
@@ -289,6 +315,14 @@
       entry.accept_vl[o] = -1;
     end
     entry.entry = -1;
+    for (int v = 0; v < 4; v++)
+      entry.slice_from[v] = -1;
+    entry.slice_from[slice_id] = now;
+    if (slice_pending >= 0)
+      entry.slice_from[slice_pending] = now;
+    entry.looked_up_by = longint'(1) << 62;
+    entry.slice = -1;
+    entry.slice_reported = 1'b0;
     for (int g = 0; g < GROUPS; g++)
       entry.alt_count[g] = 0;
     records.push_back(entry);
@@ -332,6 +366,28 @@
       end
   endfunction
 
+  // INGRESS PORT
+  // The alternatives hold the table's outputs with the ingress port's own output still in. Each
+  // lookup removes it with the SLICE_ID that it takes, which only a dispatch shows once a write
+  // has overlapped the lookup.
+  function logic [3:0] lookup_slices(int index);
+    logic [3:0] slices;
+    for (int v = 0; v < 4; v++)
+      slices[v] = records[index].slice_from[v] >= 0 && records[index].slice_from[v] < records[index].looked_up_by;
+    return slices;
+  endfunction
+
+  function logic [63:0] ingress_outputs(int index);
+    logic [3:0] slices;
+    logic [63:0] outputs;
+    slices = records[index].slice >= 0 ? 4'(1 << records[index].slice) : lookup_slices(index);
+    outputs = '0;
+    for (int v = 0; v < 4; v++)
+      if (slices[v])
+        outputs[16 * v + records[index].port] = 1'b1;
+    return outputs;
+  endfunction
+
   function logic [63:0] predicted(int index, int alternative);
     logic [63:0] mask;
     mask = '0;
@@ -340,12 +396,14 @@
       a = alternative < records[index].alt_count[g] ? alternative : 0;
       mask[4 * g +: 4] = records[index].alt_mask[g][a];
     end
-    return mask;
+    return mask & ~ingress_outputs(index);
   endfunction
 
   function bit may_want(int index, int output_id, int vl);
     int g;
     int j;
+    if (ingress_outputs(index) == 64'(1) << output_id)
+      return 1'b0;
     g = output_id / 4;
     j = output_id % 4;
     for (int a = 0; a < records[index].alt_count[g]; a++)
@@ -473,7 +531,7 @@
   function bit surely_wants(int index, int output_id);
     int g;
     g = output_id / 4;
-    if (records[index].alt_count[g] == 0)
+    if (records[index].alt_count[g] == 0 || ingress_outputs(index)[output_id])
       return 1'b0;
     for (int a = 0; a < records[index].alt_count[g]; a++)
       if (!records[index].alt_mask[g][a][output_id % 4])
@@ -482,11 +540,13 @@
   endfunction
 
   function bit surely_in_quadrant(int index, int quadrant);
+    logic [63:0] ingress;
+    ingress = ingress_outputs(index);
     for (int g = 4 * quadrant; g < 4 * quadrant + 4; g++) begin
       bit every;
       every = records[index].alt_count[g] > 0;
       for (int a = 0; a < records[index].alt_count[g]; a++)
-        if (records[index].alt_mask[g][a] == 4'b0)
+        if ((records[index].alt_mask[g][a] & ~ingress[4 * g +: 4]) == 4'b0)
           every = 1'b0;
       if (every)
         return 1'b1;
@@ -530,6 +590,7 @@
                          logic [63:0] mask, longint now);
     int index;
     logic [63:0] expected;
+    logic [63:0] removed;
     string kind;
 
     for (int o = 0; o < OUTPUTS; o++)
@@ -540,14 +601,23 @@
       return;
     end
     index = live[handle];
+
+    // Ingress port, the same on every dispatch of the descriptor
+    if (ingress[3:0] != records[index].port)
+      fail($sformatf("t=%0d handle %h: ingress %0d, expected one of link %0d's ports", now, handle, ingress,
+                     records[index].port));
+    if (records[index].slice < 0)
+      records[index].slice = ingress[5:4];
+    else begin
+      ingress_kept : assert (ingress[5:4] == records[index].slice)
+      else fail($sformatf("t=%0d handle %h: %s dispatch with ingress %0d after one with ingress %0d, so not every dispatch names the ingress port of its lookup",
+                          now, handle, kind, ingress, 16 * records[index].slice + records[index].port));
+    end
     expected = predicted(index, 0);
 
     if (length != records[index].length)
       fail($sformatf("t=%0d handle %h: length %0d, expected %0d", now, handle, length,
                      records[index].length));
-    if (ingress != 16 * slice_id + records[index].port)
-      fail($sformatf("t=%0d handle %h: ingress %0d, expected %0d", now, handle, ingress,
-                     16 * slice_id + records[index].port));
     dr8_partial_not_empty : assert (last || mask != '0)
     else fail($sformatf("t=%0d handle %h: partial dispatch with an empty mask", now, handle));
     if ((mask & records[index].fired) != '0)
@@ -593,6 +663,8 @@
       accept_log[o][slot].sure = 1'b1;
       records[index].accept_at[o] = paired.at;
       records[index].accept_sure[o] = 1'b1;
+      if (records[index].looked_up_by > paired.at)
+        records[index].looked_up_by = paired.at;
       records[index].accept_vl[o] = paired.vl;
       check_dispatch_wait(index, o, paired.at, now);
       narrow(index, o, paired.vl);
@@ -600,15 +672,21 @@
       check_flow_dispatch(index, o, now);
     end
     records[index].fired |= mask;
+    if (records[index].looked_up_by > now)
+      records[index].looked_up_by = now;
+    check_lookup_slice(index, kind, ingress, now);
 
+    removed = ingress_outputs(index);
     for (int g = 0; g < GROUPS; g++) begin
       logic [3:0] fired;
+      logic [3:0] ingress_group;
       int kept;
       fired = records[index].fired[4 * g +: 4];
+      ingress_group = removed[4 * g +: 4];
       kept = 0;
       for (int a = 0; a < records[index].alt_count[g]; a++)
-        if ((fired & ~records[index].alt_mask[g][a]) == 4'b0 &&
-            (!last || fired == records[index].alt_mask[g][a])) begin
+        if ((fired & ~(records[index].alt_mask[g][a] & ~ingress_group)) == 4'b0 &&
+            (!last || fired == (records[index].alt_mask[g][a] & ~ingress_group))) begin
           records[index].alt_mask[g][kept] = records[index].alt_mask[g][a];
           records[index].alt_vl[g][kept] = records[index].alt_vl[g][a];
           kept++;
@@ -646,6 +724,28 @@
     end
   endfunction
 
+  // The SLICE_ID of the first dispatch must be one that the lookup can have taken: one in force
+  // at some sample from the descriptor's transfer to the earliest of its accepts, its dispatches
+  // and a DESC_COUNT read that counts it.
+  function void check_lookup_slice(int index, string kind, logic [5:0] ingress, longint now);
+    logic [3:0] slices;
+    string text;
+    if (records[index].slice_reported)
+      return;
+    slices = lookup_slices(index);
+    ingress_of_lookup : assert (slices[records[index].slice])
+    else begin
+      text = "";
+      for (int v = 0; v < 4; v++)
+        if (slices[v])
+          text = {text, $sformatf(" %0d", 16 * v + records[index].port)};
+      fail($sformatf("t=%0d handle %h: %s dispatch with ingress %0d, but its lookup between t=%0d and t=%0d gives ingress%s, so not every dispatch names the ingress port of its lookup",
+                     now, records[index].handle, kind, ingress, records[index].taken, records[index].looked_up_by,
+                     text));
+      records[index].slice_reported = 1'b1;
+    end
+  endfunction
+
   // ACCEPT TO DISPATCH
   // The bound of the interface specification, section "Dispatch": the latest
   // partial release that fires an output, then the wait for the dispatch.
@@ -676,6 +776,7 @@
     last_count = 0;
     partial_count = 0;
     slice_id = 0;
+    slice_pending = -1;
     hold_time = 8;
     if (hold_floor > 8)
       hold_floor = 8;
