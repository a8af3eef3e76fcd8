diff --git a/model/dgu_model.sv b/model/dgu_model.sv
index e7f7f56..ee3e48a 100644
--- a/model/dgu_model.sv
+++ b/model/dgu_model.sv
@@ -213,7 +213,8 @@ package dgu_model;
 
     // arbitration
 
-    // retries of one group, with no load reservations
+    // arbitration cycles of one group that leave a lane pending, with no load
+    // reservations
     function int group_retries(const ref int codes[$], input int first, input int size);
       bit pending [LANES];
       bit served [LANES];
@@ -264,7 +265,9 @@ package dgu_model;
             left--;
           end
         end
-        retries += left;
+        if (left > 0) begin
+          retries++;
+        end
       end
       return retries;
     endfunction
diff --git a/rtl/dgu_arbiter.v b/rtl/dgu_arbiter.v
index e53f888..5be0eac 100644
--- a/rtl/dgu_arbiter.v
+++ b/rtl/dgu_arbiter.v
@@ -223,15 +223,9 @@ module dgu_arbiter #(
   end
 
   // retries are counted a cycle late, off the arbitration loop
+  // a cycle counts once however many lanes were left pending
   reg [LANES-1:0] retry_lanes;
-  reg [3:0]       retry_count;
-
-  always @* begin
-    retry_count = 4'd0;
-    for (k = 0; k < LANES; k = k + 1) begin
-      retry_count = retry_count + {3'd0, retry_lanes[k]};
-    end
-  end
+  wire [3:0]      retry_count = {3'd0, |retry_lanes};
 
   // group control
   always @(posedge clk) begin
