--- a/rtl/demap_lane.sv
+++ b/rtl/demap_lane.sv
@@ -319,7 +319,7 @@
     flip_6q <= flip_5q;
   end
 
-  // stage 7: shift and saturate, shared bits at the limits
+  // stage 7: shift and saturate to -31 and +31, shared bits at the limits
   logic [3:0][2:0][5:0]  value;
   logic [71:0]           llr_q;
 
@@ -334,8 +334,8 @@
 
       if (scaled > 17'sd31)
         limited = 6'd31;
-      else if (scaled < -17'sd32)
-        limited = 6'b100000;
+      else if (scaled < -17'sd31)
+        limited = 6'b100001;
       else
         limited = scaled[5:0];
 
@@ -343,7 +343,7 @@
         if (flip_6q[d] == 2'(j))
           value[d][j] = limited;
         else if (near_gray_6q[d][j])
-          value[d][j] = 6'b100000;
+          value[d][j] = 6'b100001;
         else
           value[d][j] = 6'd31;
       end
