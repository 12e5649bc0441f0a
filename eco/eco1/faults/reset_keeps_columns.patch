deliberate test bug: a port reset keeps the port's columns, as release 1.2 did

The scoreboard empties only the queued columns of a reset port, so VALID
columns keep the retired picture's tag and a FILLING column ends VALID.

--- a/build/eco1/src/rtl/swc_scoreboard.sv
+++ b/build/eco1/src/rtl/swc_scoreboard.sv
@@ -270,7 +270,7 @@
           // A reset empties every column of the port, so that no tag of
           // its last picture outlives the position that POSITION[N] shows
           if (in_reset_b[p]) begin
-            slot_state[p][c] <= EMPTY;
+            slot_state[p][c] <= (refilled == QUEUED) ? EMPTY : refilled;
           end else if (in_valid_b[p] && !new_keep[p][c]) begin
             slot_state[p][c] <= QUEUED;
           end else if (select && candidate[p][c]) begin
