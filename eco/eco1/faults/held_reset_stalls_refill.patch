deliberate test bug: a port held in reset stops every refill, as in release 1.2

The refill grant waits in every cycle in which any port's reset is seen,
not only in the cycle before it takes effect.

--- a/build/eco1/src/rtl/swc_scoreboard.sv
+++ b/build/eco1/src/rtl/swc_scoreboard.sv
@@ -206,7 +206,7 @@
   assign port_masked = port_queued & port_priority;
   assign port_choice = (port_masked != '0) ? (port_masked & (~port_masked + 1'b1))
                                            : (port_queued & (~port_queued + 1'b1));
-  assign quiet       = in_valid_b == '0 && (in_reset_a & ~in_reset_b) == '0 && !fill_done;
+  assign quiet       = in_valid_b == '0 && in_reset_b == '0 && !fill_done;
 
   always_comb begin
     choice_port = '0;
