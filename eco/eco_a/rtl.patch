--- a/rtl/csid_mac_lane.v
+++ b/rtl/csid_mac_lane.v
@@ -189,9 +189,14 @@
     cos_sin_pp <= coefficient[15:0];
   end
 
-  // This adder must keep 100 ps of setup slack at SS for the rounding row
-  // that goes in front of it later, so nothing else is added to the stage.
-  wire [23:0] amplitude_sum = {amp_pp_hi, 6'd0} + {6'd0, amp_pp_lo};
+  // Half an LSB of p is added at bit 10 by one carry-save row ahead of the
+  // adder, a full adder at bit 10 and half adders up to bit 17, where the
+  // partial products stop overlapping. The adder keeps two operands.
+  wire [23:0] high_product = {amp_pp_hi, 6'd0};
+  wire [7:0]  row_sum = {high_product[17:11] ^ amp_pp_lo[17:11], ~(high_product[10] ^ amp_pp_lo[10])};
+  wire [7:0]  row_carry = {high_product[17:11] & amp_pp_lo[17:11], high_product[10] | amp_pp_lo[10]};
+  wire [23:0] amplitude_sum = {high_product[23:18], row_sum, high_product[9:6], amp_pp_lo[5:0]}
+                            + {5'd0, row_carry, 1'b0, amp_pp_lo[9:6], 6'd0};
 
   reg [11:0] scaled_amplitude;
   reg [15:0] cos_sin_p;
