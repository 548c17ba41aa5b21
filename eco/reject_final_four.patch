--- a/rtl/correction_unit.sv
+++ b/rtl/correction_unit.sv
@@ -79,6 +79,10 @@
   assign in_token = in_tag;
 
   // DECISION
+  // Pass 4, the window's final pass, rejects a decode that locates more than
+  // three errors. It is selected by the pass number, which the tag carries
+  // through every stage, because the frozen layout no longer holds the
+  // unread final-pass bit. The two agree on every token (checked below).
   logic          decide_q;
   logic          busy_q;
   token_tag_t    token_q;
@@ -93,7 +97,8 @@
   always_ff @(posedge clk) begin
     if (in_valid) begin
       token_q <= in_token;
-      apply_q <= ~in_token.marker & ~in_token.zero & (in_degree != 3'd0) & (in_roots == in_degree);
+      apply_q <= ~in_token.marker & ~in_token.zero & (in_degree != 3'd0) & (in_roots == in_degree)
+                 & ~((in_token.pass == 2'd3) & (in_degree > 3'd3));
       final_q <= in_token.final_pass;
       count_q <= in_degree;
       for (int entry = 0; entry < 4; entry++)
@@ -297,6 +302,8 @@
         else $error("syndrome queue overflow");
       assert (!(own_push && own_count == 3'(OWN_DEPTH) && !own_grant))
         else $error("own update queue overflow");
+      assert (!in_valid || in_token.final_pass == (in_token.pass == 2'd3))
+        else $error("final-pass flag and pass number disagree");
     end
   end
 `endif
