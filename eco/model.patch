--- a/model/ipf_model_pkg.sv
+++ b/model/ipf_model_pkg.sv
@@ -402,7 +402,7 @@
         table_ages[s] = '0;
       end
       table_ready = 0;
-      pf_enable = 1;
+      pf_enable = 0;
       learn_enable = 1;
       pf_latency = 6;
       dest_wait = 8;
