--- a/rtl/svu_spill.sv
+++ b/rtl/svu_spill.sv
@@ -304,17 +304,24 @@
     end
   end
 
-  // A page is held for a fill while a fill could start
+  // A page is held for a fill while a fill could start. A page is requested
+  // for a background fill only while the free count is above SPILL_LOW, so
+  // that the count is still at least SPILL_LOW once the page is taken. A
+  // waiting fill asks as before, and so does any fill at SPILL_LOW 0, where
+  // the count cannot fall below the threshold.
   logic fill_possible;
+  logic fill_request_allowed;
 
   assign fill_possible = |waiting_fill_candidates || (|fill_candidates && !below_low);
+  assign fill_request_allowed = |waiting_fill_candidates || (free_count != cfg_spill_low) || (cfg_spill_low == '0);
 
   always_ff @(posedge clk) begin
     if (reset) begin
       fill_page_request <= 1'b0;
       fill_page_first <= 1'b0;
     end else begin
-      fill_page_request <= fill_possible && !fill_page_held && !fill_page_grant && fill_slot_free;
+      fill_page_request <= fill_possible && !fill_page_held && !fill_page_grant && fill_slot_free &&
+                           fill_request_allowed;
       fill_page_first <= |waiting_fill_candidates;
     end
   end
