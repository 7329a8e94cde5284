--- a/rtl/cie_base_call.sv
+++ b/rtl/cie_base_call.sv
@@ -108,7 +108,7 @@
 
   // beats[a][b]: channel a ranks above channel b, the lower index winning a tie.
   // A missing X(t-1) holds -32768 in every channel. It ranks as base 0 with
-  // v1 <= 0 and needs no case of its own.
+  // v1 <= 0 and needs no case of its own. A tie of v1 and v2 is a no-call.
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       corrected[c] = phased_corrected[16*c +: 16];
@@ -291,7 +291,7 @@
       scaled_carry[i]         <= {scaled_tree[i][SCALED_LEVELS][1][33:6], scaled_tree[i][SCALED_LEVELS][0][4] & scaled_tree[i][SCALED_LEVELS][1][4]};
       scaled_quality_entry[i] <= quality_entry[i];
     end
-    scaled_no_call   <= rank_largest[15] | (rank_largest == '0);
+    scaled_no_call   <= rank_largest[15] | (rank_largest == '0) | (rank_second == rank_largest);
     scaled_base      <= rank_base;
     scaled_observed  <= rank_observed;
     scaled_corrected <= rank_corrected;
