deliberate test bug: the error clamp of the ECO copy goes back to -8 to 7,
as releases 1.0 to 1.2 had it, and the ECO bench must fail on it.

--- a/build/eco1/src/rtl/error_unit.sv
+++ b/build/eco1/src/rtl/error_unit.sv
@@ -87,17 +87,14 @@
         shifted[a][part] <= SHIFTED'(scale(code_ring, value_ring[a][part], distance[a], offset[a][part]) >> 12);
   end
 
-  // Saturate to 4 bits, -7 to 7, edge 8
-  // The clamp is symmetric, so -8 reads -7 like any value below it.
+  // Saturate to 4 bits, -8 to 7, edge 8
   always_ff @(posedge stage_clk[7]) begin
     for (int a = 0; a < 2; a++)
       for (int part = 0; part < 2; part++) begin
-        if (shifted[a][part][SHIFTED-1:3] == '0)
-          error[a][part] <= shifted[a][part][3:0];
-        else if (shifted[a][part][SHIFTED-1:3] == '1 && shifted[a][part][2:0] != '0)
+        if (shifted[a][part][SHIFTED-1:3] == '0 || shifted[a][part][SHIFTED-1:3] == '1)
           error[a][part] <= shifted[a][part][3:0];
         else
-          error[a][part] <= shifted[a][part][SHIFTED-1] ? 4'h9 : 4'h7;
+          error[a][part] <= shifted[a][part][SHIFTED-1] ? 4'h8 : 4'h7;
       end
   end
 
