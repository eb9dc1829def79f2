--- a/tb/parser_model_pkg.sv
+++ b/tb/parser_model_pkg.sv
@@ -370,7 +370,7 @@
       rule = tables.length_rule[walk.rule];
 
       // depth
-      if (walk.step > walk.depth || walk.step > 16) begin
+      if ((walk.depth != 0 && walk.step > walk.depth) || walk.step > 16) begin
         status = MODEL_DEPTH;
         return 1'b1;
       end
