deliberate test bug: the ID register keeps the value of release 1.2

Software then cannot tell the changed block from release 1.2.

--- a/build/eco1/src/rtl/swc_reg_bank.sv
+++ b/build/eco1/src/rtl/swc_reg_bank.sv
@@ -40,7 +40,7 @@
   input  logic [NUM_PORTS-1:0][6:0] position_ty
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5357_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5357_4301;
 
   // Word indexes
   localparam logic [9:0] INDEX_ID           = 10'd0;
