--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -109,12 +109,31 @@
   logic [LANES-1:0][6:0] limit_held;
   logic [LANES-1:0]      limit_toggle;
   logic                  limit_change;
+  logic [5:0]            reset_delay;
+  logic                  reset_late;
+  logic [2:0]            limit_quiet;
 
+  // The copy changes at most once in seven cycles and never within seven cycles of a link reset's end,
+  // so the link side always loads a still word. A core reset reaches the copy six cycles late, after
+  // the link side has loaded a write just ahead of it.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_delay <= {reset_delay[4:0], reset};
+  end
+
+  assign reset_late = reset_delay[5];
+
+  always_ff @(posedge clk) begin
+    if (reset || reset_late || core_link_reset || (limit_quiet == 3'd0 && limit_change))
+      limit_quiet <= 3'd6;
+    else if (limit_quiet != 3'd0)
+      limit_quiet <= limit_quiet - 3'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_late) begin
       limit_held <= {LANES{7'd64}};
       limit_toggle <= '0;
-    end else begin
+    end else if (!reset && limit_quiet == 3'd0) begin
       for (int n = 0; n < LANES; n++) begin
         if (cfg_credit_limit[n] != limit_held[n]) begin
           limit_held[n] <= cfg_credit_limit[n];
