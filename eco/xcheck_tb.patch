--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -286,7 +286,7 @@
 
     // registers, with refused accesses
     rd(ID, data);
-    if (data !== 32'h5243_0100)
+    if (data !== 32'h5243_0101)
       fail($sformatf("ID %h", data));
     rd(16'h0030, data, 1'b1);
     wr(CFG_HS, 32'h0000_00F9, 1'b1);
