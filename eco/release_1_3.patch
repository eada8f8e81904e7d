Release 1.3's change to the RTL of release 1.2 (commit be1952a), written by 'make release-patch'.
The layout flow applies it in reverse to a copy of rtl/ to rebuild release 1.2's layout, the start of the ECO.

diff --git a/rtl/fw_lookup.sv b/rtl/fw_lookup.sv
index f237912..47fd331 100644
--- a/rtl/fw_lookup.sv
+++ b/rtl/fw_lookup.sv
@@ -87,6 +87,8 @@ module fw_lookup
   logic [23:0] tick_count;
   logic        tick;
   logic        allow_rule;
+  logic        session_given;
+  logic        session_unset;
   logic        allowed;
   logic [4:0]  reason;
   logic        effects;
@@ -180,13 +182,17 @@ module fw_lookup
   end
 
   // operation registers, m + 1 to m + 2 and m + 3 to m + 4
+  // session_given is 1 when the deciding operation's session ID is not 0x0000. It is found from
+  // the issued operation and taken with it, so that the decision reads one register for it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       issued <= '0;
       deciding <= '0;
+      session_given <= 1'b0;
     end else if (!odd) begin
       issued <= entering;
       deciding <= issued;
+      session_given <= issued.session != 16'd0;
     end
   end
 
@@ -256,7 +262,10 @@ module fw_lookup
   end
 
   // decision
+  // Session ID 0x0000 comes from a client without session handling. Its order cannot be checked,
+  // and taking it as a number would reopen old session IDs, so an allow rule denies it.
   always_comb begin
+    session_unset = ~session_given;
     allowed = 1'b1;
     reason = REASON_SCREENED;
     if (deciding.bad) begin
@@ -274,7 +283,7 @@ module fw_lookup
       allowed = 1'b0;
       reason = REASON_CLIENT_RANGE;
     end else if (policy_action == ACTION_ALLOW) begin
-      if ((deciding.request | deciding.no_return) & ~order_ok) begin
+      if ((deciding.request | deciding.no_return) & (~order_ok | session_unset)) begin
         allowed = 1'b0;
         reason = REASON_SESSION_ORDER;
       end else if (deciding.request & pending_full) begin
