--- a/rtl/lane/lane_loop.sv
+++ b/rtl/lane/lane_loop.sv
@@ -261,7 +261,10 @@
   assign early_truncated0 = ~context0.last_header
                           & (((key_width0 != 5'd0) & (signed'({2'b00, key_end0}) > signed'(remaining_bits0)))
                            | ((field_width0 != 4'd0) & (signed'({2'b00, field_end0}) > signed'(remaining_bits0))));
-  assign depth_error0 = (context0.step > context0.depth) | (context0.step > 5'd16);
+
+  // A depth limit of 0 leaves only the limit of 16 steps, because software
+  // writes 0 for a tenant that sets no limit of its own (release 1.2).
+  assign depth_error0 = ((context0.depth != 5'd0) & (context0.step > context0.depth)) | (context0.step > 5'd16);
 
   logic [543:0]                header1;
   logic [9:0]                  key_shift1;
