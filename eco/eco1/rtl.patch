--- a/rtl/swc_reg_bank.sv
+++ b/rtl/swc_reg_bank.sv
@@ -40,7 +40,7 @@
   input  logic [NUM_PORTS-1:0][6:0] position_ty
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5357_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5357_4302;
 
   // Word indexes
   localparam logic [9:0] INDEX_ID           = 10'd0;
--- a/rtl/swc_scoreboard.sv
+++ b/rtl/swc_scoreboard.sv
@@ -153,7 +153,9 @@
   // port. The choice is registered as a candidate and granted in the next
   // cycle if its slot is still queued. No candidate is taken from a cycle
   // with a port event or a finished fetch, and no grant is made in one, so
-  // the candidate always reflects the current area order.
+  // the candidate always reflects the current area order. A port reset is
+  // an event only in the cycle before it takes effect, so that a port held
+  // in reset does not stop the refills of the others.
   logic [NUM_PORTS-1:0][SLOTS-1:0][2:0] area_slot;
   logic [NUM_PORTS-1:0][SLOTS-1:0]      queued_in_order;
   logic [NUM_PORTS-1:0][SLOTS-1:0]      queued;
@@ -204,7 +206,7 @@
   assign port_masked = port_queued & port_priority;
   assign port_choice = (port_masked != '0) ? (port_masked & (~port_masked + 1'b1))
                                            : (port_queued & (~port_queued + 1'b1));
-  assign quiet       = in_valid_b == '0 && in_reset_b == '0 && !fill_done;
+  assign quiet       = in_valid_b == '0 && (in_reset_a & ~in_reset_b) == '0 && !fill_done;
 
   always_comb begin
     choice_port = '0;
@@ -265,8 +267,10 @@
             // The refill path was reset under the fetch
             refilled = position_held[p] ? QUEUED : EMPTY;
           end
+          // A reset empties every column of the port, so that no tag of
+          // its last picture outlives the position that POSITION[N] shows
           if (in_reset_b[p]) begin
-            slot_state[p][c] <= (refilled == QUEUED) ? EMPTY : refilled;
+            slot_state[p][c] <= EMPTY;
           end else if (in_valid_b[p] && !new_keep[p][c]) begin
             slot_state[p][c] <= QUEUED;
           end else if (select && candidate[p][c]) begin
