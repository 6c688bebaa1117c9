--- a/rtl/csid_mac_lane.v
+++ b/rtl/csid_mac_lane.v
@@ -189,9 +189,11 @@
     cos_sin_pp <= coefficient[15:0];
   end
 
-  // This adder must keep 100 ps of setup slack at SS for the rounding row
-  // that goes in front of it later, so nothing else is added to the stage.
-  wire [23:0] amplitude_sum = {amp_pp_hi, 6'd0} + {6'd0, amp_pp_lo};
+  // Half an LSB of p (1024) is added to the low partial product ahead of
+  // the adder, which keeps two operands. The low partial product is at most
+  // 4095 * 63, so the rounded one still fits its 18 bits.
+  wire [17:0] rounded_pp_lo = amp_pp_lo + 18'd1024;
+  wire [23:0] amplitude_sum = {amp_pp_hi, 6'd0} + {6'd0, rounded_pp_lo};
 
   reg [11:0] scaled_amplitude;
   reg [15:0] cos_sin_p;
