diff --git a/rtl/link_ctrl.sv b/rtl/link_ctrl.sv
index 5c5cfe6..eb2c32a 100644
--- a/rtl/link_ctrl.sv
+++ b/rtl/link_ctrl.sv
@@ -70,8 +70,13 @@ module link_ctrl
           state_next = STATE_INIT_WAIT;
         end
       end
+      // A refusal in the flit after the fifth link-response copy meets resync_done in one
+      // cycle, because the response takes one more register. The wait has ended with that
+      // copy, so the refusal is answered with another link-request.
       STATE_INIT_WAIT: begin
-        if (resync_done) begin
+        if (resync_done && not_accepted_received) begin
+          state_next = STATE_INIT_STATUS;
+        end else if (resync_done) begin
           state_next = STATE_UP;
         end else if (wait_expired) begin
           state_next = STATE_INIT_RESET;
@@ -92,7 +97,9 @@ module link_ctrl
         end
       end
       STATE_RECOVER_WAIT: begin
-        if (resync_done) begin
+        if (resync_done && not_accepted_received) begin
+          state_next = STATE_RECOVER_REQUEST;
+        end else if (resync_done) begin
           state_next = STATE_UP;
         end else if (wait_expired) begin
           state_next = STATE_RECOVER_REQUEST;
@@ -128,8 +135,11 @@ module link_ctrl
         link_up <= 1'b1;
       end
       send_enable <= state_next == STATE_UP;
-      await_response <= state_next == STATE_INIT_ECHO || state_next == STATE_INIT_WAIT
-                        || state_next == STATE_RECOVER_WAIT;
+      // replay takes no response in the last cycle of the wait, since the wait expires
+      // there before resync_done could end it
+      await_response <= (state_next == STATE_INIT_ECHO || state_next == STATE_INIT_WAIT
+                         || state_next == STATE_RECOVER_WAIT)
+                        && !(state_next == state && wait_left == 16'd1);
       sequence_request <= (state_next == STATE_INIT_RESET && pwr_active)
                         || state_next == STATE_INIT_STATUS
                         || state_next == STATE_RECOVER_REQUEST;
diff --git a/rtl/tx.sv b/rtl/tx.sv
index e7d4700..683e72d 100644
--- a/rtl/tx.sv
+++ b/rtl/tx.sv
@@ -220,16 +220,21 @@ module tx
   logic       accept_pending_next;
   logic [2:0] accept_count_next;
   logic       error_pending_next;
+  logic       error_held;
   logic       covered_next;
 
   // A link-response acknowledges every packet before its ackID, so it drops a waiting
   // acceptance, and answering a link-request drops a waiting retry or not-accepted. Sent
   // after the link-response, either would name a packet the die has freed.
+  // A refusal or retry raised after a link-request was answered waits until the
+  // link-response copies are planned, because the die ignores them while it waits for
+  // its link-response.
   assign consume = t2_normal | t2_read_header;
   assign accept_drop = consume | start_response;
   assign accept_pending_next = send_accept | (accept_pending & ~accept_drop);
+  assign error_held = response_pending | (sequence_active & ~sequence_is_request);
   assign error_pending_next = send_retry | send_not_accepted
-                            | (error_pending & ~consume & ~send_link_response);
+                            | (error_pending & ~(consume & ~error_held) & ~send_link_response);
 
   always_comb begin
     if (send_accept) begin
@@ -320,13 +325,13 @@ module tx
   // a packet-retry covers the acceptance waiting with it, which is dropped
   assign accept_live = accept_pending & ~(error_pending & ~error_refuse);
   assign accept_symbol = accept_live ? {accept_fields, accept_crc} : 24'd0;
-  assign error_symbol = error_pending ? {error_fields, error_crc} : 24'd0;
+  assign error_symbol = (error_pending & ~error_held) ? {error_fields, error_crc} : 24'd0;
 
   // in error-stopped the not-accepted stands in the status slot, unless slot 1 has it
   always_comb begin
-    if (!t2_status || (stopped && error_pending)) begin
+    if (!t2_status || (stopped && error_pending && !error_held)) begin
       status_symbol = 24'd0;
-    end else if (stopped) begin
+    end else if (stopped && !error_held) begin
       status_symbol = {error_fields, error_crc};
     end else begin
       status_symbol = {status_fields, status_crc};
