--- a/rtl/csid_ahb_regs.v
+++ b/rtl/csid_ahb_regs.v
@@ -30,7 +30,7 @@
 );
 
   localparam [7:0]  LANE_COUNT = LANES;
-  localparam [31:0] ID_VALUE = {16'hC51D, 8'h01, LANE_COUNT};
+  localparam [31:0] ID_VALUE = {16'hC51D, 8'h02, LANE_COUNT};
 
   // address phase
   wire       access = ahb_hsel & ahb_hready & ahb_htrans[1];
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
