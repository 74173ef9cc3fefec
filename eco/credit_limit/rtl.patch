# ----------------------------------------------------------------------------
# rtl.patch
# Credit-limit protection in the configuration unit
# ----------------------------------------------------------------------------

--- a/rtl/banff_config.sv
+++ b/rtl/banff_config.sv
@@ -122,9 +122,14 @@
   logic [3:0] limit_q [8];
   logic [7:0] port_enable_q;
   logic       write_access;
+  logic       limit_refused;
 
   assign write_access = access_q & write_q;
 
+  // A CREDIT_LIMIT write to an enabled output is refused, because its credit
+  // counters would keep the old limit
+  assign limit_refused = write_q & |(hit_limit & port_enable_q);
+
   always_comb begin
     for (int q = 0; q < 8; q++) begin
       write_port[q] = (data_q[2:0] == 3'(q));
@@ -157,7 +162,7 @@
         end
       end
       for (int p = 0; p < 8; p++) begin
-        if (hit_limit[p]) begin
+        if (hit_limit[p] & ~limit_refused) begin
           limit_q[p] <= data_q[3:0];
         end
       end
@@ -177,7 +182,7 @@
     end
     for (int p = 0; p < 8; p++) begin
       credit_limit[4*p +: 4] = limit_q[p];
-      credit_limit_next[4*p +: 4] = (write_access & hit_limit[p]) ? data_q[3:0] : limit_q[p];
+      credit_limit_next[4*p +: 4] = (write_access & hit_limit[p] & ~limit_refused) ? data_q[3:0] : limit_q[p];
     end
     port_enable = port_enable_q;
   end
@@ -216,7 +221,7 @@
     if (hit_port_idle) begin
       current = port_idle;
     end
-    value = (write_q & ~hit_port_idle) ? (data_q & mask) : current;
+    value = (write_q & ~hit_port_idle & ~limit_refused) ? (data_q & mask) : current;
   end
 
   // Bytes 3 to 7 of the response word are always 0, so tiles 3 to 7 get
@@ -230,7 +235,7 @@
       end
     end else if (access_q) begin
       response_byte_q[0] <= address_q;
-      response_byte_q[1] <= {1'b1, ~known, 5'b0, write_q};
+      response_byte_q[1] <= {1'b1, ~known, limit_refused, 4'b0, write_q};
       response_byte_q[2] <= value;
     end
   end
