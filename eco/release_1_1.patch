Release 1.1's change to the RTL of release 1.0 (commit 0778611), written by 'make release-patch'.
'make bench-release-1.0' applies it in reverse to a copy of rtl/, to run the tcp run on release 1.0's RTL.

diff --git a/rtl/fw_flow_ctx.sv b/rtl/fw_flow_ctx.sv
index d28e0a1..ada4c01 100644
--- a/rtl/fw_flow_ctx.sv
+++ b/rtl/fw_flow_ctx.sv
@@ -831,12 +831,17 @@ module fw_flow_ctx
     end
   end
 
-  // the frame in the outcome register during a renaming commit is that syn, which is never marked
-  assign outcome_blocked = blocked_flag | (block.valid & (block.flow_index == outcome_index));
-
-  // A syn of a live entry that is blocked while the syn is in the front end is dropped as blocked,
-  // not with its own reason, because the parser lets a drop outcome win over the mark.
-  assign outcome_reason = (syn_live & outcome_blocked) ? REASON_TCP_BLOCKED : decided_reason;
+  // An outcome of the segment's own entry, found live and not blocked at the lookup: every one
+  // that can be marked, TCP_AHEAD, and a syn of a live entry (TCP_SYN_LIVE, a repeated syn and a
+  // syn with payload). Only such a segment is dropped as blocked when its entry is blocked while
+  // it is in the front end. A syn that opens an entry, TCP_UNKNOWN and TCP_TABLE_FULL found none.
+  // The frame in the outcome register during a renaming commit is that syn, which is never marked.
+  logic outcome_found;
+
+  assign outcome_found = outcome_markable | (decided_reason == REASON_TCP_AHEAD)
+                       | (syn_live & (decided_reason != REASON_TCP_BLOCKED));
+  assign outcome_blocked = outcome_found & (blocked_flag | (block.valid & (block.flow_index == outcome_index)));
+  assign outcome_reason = decided_reason;
 
   // occupancy and requests at the frame end; a block for an entry that a syn reopens is stale
   assign block_stale = end_commit & (outcome_kind == WRITE_OPEN)
diff --git a/rtl/fw_parser.sv b/rtl/fw_parser.sv
index eae4c58..0f8e4ad 100644
--- a/rtl/fw_parser.sv
+++ b/rtl/fw_parser.sv
@@ -518,15 +518,18 @@ module fw_parser
     frame_drop = late_drop;
     frame_reason = late_reason;
     if (late_tcp) begin
-      if (outcome_drop) begin
+      // A segment whose entry is blocked while it is in the front end ranks behind the TCP
+      // checksum and ahead of every lookup outcome. A drop at the lookup ranks ahead of the
+      // checksum.
+      if (outcome_blocked) begin
+        frame_drop = 1'b1;
+        frame_reason = late_checksum_bad ? REASON_CHECKSUM : REASON_TCP_BLOCKED;
+      end else if (outcome_drop) begin
         frame_drop = 1'b1;
         frame_reason = outcome_reason;
       end else if (late_checksum_bad) begin
         frame_drop = 1'b1;
         frame_reason = REASON_CHECKSUM;
-      end else if (outcome_markable && outcome_blocked) begin
-        frame_drop = 1'b1;
-        frame_reason = REASON_TCP_BLOCKED;
       end else begin
         frame_drop = 1'b0;
         frame_reason = outcome_reason;
