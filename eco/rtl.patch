diff -ru a/rtl/lfe_slice.sv b/rtl/lfe_slice.sv
--- a/rtl/lfe_slice.sv
+++ b/rtl/lfe_slice.sv
@@ -396,6 +396,7 @@
     .bank_rdata (bank_rdata),
     .deq_new    (deq_p_new),
     .deq_cell   (deq_p_cell),
+    .deq_mask   (deq_p_mask),
     .r_valid    (r_valid),
     .r_stale    (r_stale),
     .r_sweep    (r_sweep),
diff -ru a/rtl/lfe_slice_read.sv b/rtl/lfe_slice_read.sv
--- a/rtl/lfe_slice_read.sv
+++ b/rtl/lfe_slice_read.sv
@@ -12,6 +12,7 @@
 
   input  logic                               deq_new,
   input  logic [CELL_W-1:0]                  deq_cell,
+  input  logic [NUM_DEST-1:0]                deq_mask,
 
   output logic                               r_valid,
   output logic                               r_stale,
@@ -41,11 +42,14 @@
     .gclk        (r_gclk)
   );
 
+  // The read is kept and loses the dequeue's destinations on its way into R, so no read is
+  // stale. r_stale stays a register held low, which leaves the sweep and list logic behind it
+  // as the base placed it.
   always_ff @(posedge r_gclk) begin
     r_cell <= sw_cell;
     r_sweep <= sw_sweep;
-    r_stale <= stale;
-    r_mask <= bank_rdata[sw_cell[1:0]];
+    r_stale <= 1'b0;
+    r_mask <= bank_rdata[sw_cell[1:0]] & ~(deq_mask & {NUM_DEST{stale}});
   end
 
 endmodule
