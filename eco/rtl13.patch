--- a/rtl/g_eff.sv
+++ b/rtl/g_eff.sv
@@ -5,12 +5,15 @@
   input  logic            clear,
   input  logic [3:0]      lane_allow_valid,
   input  logic [3:0][47:0] lane_allow_time,
+  input  logic [3:0]      lane_early_valid,
+  input  logic [3:0][47:0] lane_early_time,
   output logic            grant_valid,
   output logic [47:0]     grant_time
 );
 
   // Lane registers
-  // Each lane's last allowance is held, so a lane may send it once or every cycle.
+  // Each lane's last allowance is held, so a lane may send it once or every cycle. An early
+  // allowance arrives a cycle before the lane's own register holds it.
   logic [3:0]       lane_seen;
   logic [3:0][47:0] lane_time;
 
@@ -18,12 +21,14 @@
     if (reset | clear)
       lane_seen <= 4'd0;
     else
-      lane_seen <= lane_seen | lane_allow_valid;
+      lane_seen <= lane_seen | lane_allow_valid | lane_early_valid;
   end
 
   always_ff @(posedge clk) begin
     for (int n = 0; n < 4; n++) begin
-      if (lane_allow_valid[n])
+      if (lane_early_valid[n])
+        lane_time[n] <= lane_early_time[n];
+      else if (lane_allow_valid[n])
         lane_time[n] <= lane_allow_time[n];
     end
   end
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -44,6 +44,8 @@
 
   output logic [LANES-1:0]                      lane_allow_valid,
   output logic [LANES-1:0][TIME_BITS-1:0]       lane_allow_time,
+  output logic [LANES-1:0]                      lane_early_valid,
+  output logic [LANES-1:0][TIME_BITS-1:0]       lane_early_time,
   output logic [LANES-1:0]                      lane_order_error,
   output logic [LANES-1:0]                      lane_late_drop,
   output logic [LANES-1:0]                      lane_bad_domain_drop,
@@ -231,8 +233,10 @@
       .lane_address       (lane_address[n]),
       .lane_value         (lane_value[n]),
       .lane_accept        (lane_accept[n]),
-      .allow_valid        (lane_allow_valid[n]),
+      .allow_valid_out    (lane_allow_valid[n]),
       .allow_time         (lane_allow_time[n]),
+      .early_valid        (lane_early_valid[n]),
+      .early_time         (lane_early_time[n]),
       .order_error        (lane_order_error[n]),
       .late_drop          (lane_late_drop[n]),
       .bad_domain_drop    (lane_bad_domain_drop[n]),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -46,8 +46,10 @@
   output logic [63:0]                           lane_value,
   input  logic                                  lane_accept,
 
-  output logic                                  allow_valid,
+  output logic                                  allow_valid_out,
   output logic [TIME_BITS-1:0]                  allow_time,
+  output logic                                  early_valid,
+  output logic [TIME_BITS-1:0]                  early_time,
   output logic                                  order_error,
   output logic                                  late_drop,
   output logic                                  bad_domain_drop,
@@ -533,11 +535,117 @@
   logic [TIME_BITS-1:0] head_lead;
 
   // allowance
+  logic                 allow_valid;
   logic                 candidate_valid;
   logic [TIME_BITS-1:0] candidate_time;
   logic [TIME_BITS-1:0] candidate_lead;
   logic [TIME_BITS-1:0] tracked_lead;
 
+  // landing edge of the update in the second mapping stage
+  logic [3:0][17:0]      multiple;
+  logic [4:0][21:0]      landing_sum;
+  logic [3:1][20:0]      short_sum;
+  logic [4:0]            pick;
+  logic [19:0]           landing_low;
+  logic [4:0]            carry;
+  logic                  early;
+  logic                  early_full;
+  logic                  early_part;
+  logic                  landing_at_grant;
+
+  // held for the cycle after the decision
+  logic                  early_held;
+  logic                  drop_held;
+  logic [4:0]            pick_held;
+  logic [4:0]            carry_held;
+  logic [19:0]           landing_low_held;
+  logic [TIME_BITS-21:0] time_high_held;
+  logic [TIME_BITS-21:0] time_high_next_held;
+  logic [TIME_BITS-1:0]  landing_held;
+  logic [TIME_BITS-1:0]  landing_gap;
+
+  // The edge lies (k + 1) periods above the timestamp less the remainder, where k is the quotient's
+  // last two bits. Every k gets its own sums, and k is found by compares of our own, so that the
+  // choice comes last and the slot's compares carry no extra load. A current-edge update always
+  // leaves the second stage with twelve periods taken off its negative remainder, so its edge lies
+  // 2^20 less that sum above the timestamp.
+  assign multiple[0] = {2'b00, map2_period};
+  assign multiple[1] = {1'b0, map2_period, 1'b0};
+  assign multiple[2] = map2_period3;
+  assign multiple[3] = {map2_period, 2'b00};
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      landing_sum[k] = {2'b00, map2_time[19:0]} + {4'h0, multiple[k]} - {2'b00, map2_remainder};
+    end
+    landing_sum[4] = {2'b01, map2_time[19:0]} - {2'b00, map2_remainder} - {2'b00, map2_period3, 2'b00};
+    for (int k = 0; k < 5; k++) begin
+      carry[k] = landing_sum[k][20];
+    end
+    for (int k = 1; k < 4; k++)
+      short_sum[k] = {3'b000, multiple[k - 1]} - {1'b0, map2_remainder} - 21'd1;
+  end
+
+  // one-hot choice: current edge, then k = 3, 2, 1 and 0
+  assign pick[4] = map2_current;
+  assign pick[3] = !map2_current && short_sum[3][20];
+  assign pick[2] = !map2_current && !short_sum[3][20] && short_sum[2][20];
+  assign pick[1] = !map2_current && !short_sum[3][20] && !short_sum[2][20] && short_sum[1][20];
+  assign pick[0] = !map2_current && !short_sum[3][20] && !short_sum[2][20] && !short_sum[1][20];
+
+  always_comb begin
+    landing_low = '0;
+    for (int k = 0; k < 5; k++)
+      landing_low = landing_low | (landing_sum[k][19:0] & {20{pick[k]}});
+  end
+
+  // The promise covers only edges below the grant, so an update that lands at or above it is not
+  // owed. When the last update of the snapshot is in the second stage with nothing ahead of it in
+  // flight, the lane allows the grant, or only the update's own edge when that lies below the grant,
+  // so that the release can enter the instant and wait there for the word. As for the pass, a
+  // snapshot one flit longer ends on a header whose value had not arrived. While run is clear or the
+  // table reloads, a mapping can be stale, so nothing is allowed early.
+  assign early = tracked_valid && !tracked_passed && distance[6:1] == 6'd1 && map2_valid && !map2_wait && !map2_retry_needed
+               && !out_valid && in_flight_settled && table_ready && !flush;
+
+  // The decision's parts are registered and joined in the next cycle, whose allowance goes to the
+  // effective grant beside the allowance register. That register takes it a cycle later, so the
+  // release sees it as soon as it would see an allowance register loaded in the decision cycle.
+  always_ff @(posedge clk) begin
+    drop_held <= drop;
+    pick_held <= pick;
+    carry_held <= carry;
+    landing_low_held <= landing_low;
+    time_high_held <= map2_time[TIME_BITS-1:20];
+    time_high_next_held <= map2_time[TIME_BITS-1:20] + 28'd1;
+    if (reset)
+      early_held <= 1'b0;
+    else
+      early_held <= early;
+  end
+
+  assign landing_gap = landing_held - tracked_time;
+  assign landing_at_grant = !landing_gap[TIME_BITS-1];
+  assign early_full = early_held && (drop_held || landing_at_grant);
+  assign early_part = early_held && !drop_held && !landing_at_grant;
+  assign landing_held = {|(carry_held & pick_held) ? time_high_next_held : time_high_held, landing_low_held};
+
+  assign early_valid = early_held;
+  assign early_time = early_part ? landing_held : tracked_time;
+
+  // The lane's own allowance takes the tracked grant only after the bank write, as before, so it is
+  // kept from the effective grant until then, which holds the early value meanwhile.
+  logic early_ahead;
+
+  always_ff @(posedge clk) begin
+    if (reset || full_allow)
+      early_ahead <= 1'b0;
+    else if (early_valid)
+      early_ahead <= 1'b1;
+  end
+
+  assign allow_valid_out = allow_valid && !early_ahead;
+
   // A settled grant also replaces the tracked one while the head waits on the window. The
   // tracked snapshot can hold the head itself, so it would never pass, and the allowance is
   // bounded by the head's timestamp whichever grant is tracked.
@@ -664,6 +772,6 @@
   assign work_next = flush || flush_ack || macro_valid || flit_valid || value_valid || lookup_valid || map1_valid || map2_valid
                    || out_valid
                    || (fifo_ready && table_ready) || settle_active || tracked_valid || candidate_valid
-                   || !in_flight_clear || !owed_clear || order_pulse || late_pulse || bad_pulse;
+                   || !in_flight_clear || !owed_clear || order_pulse || late_pulse || bad_pulse || early_valid;
 
 endmodule
--- a/rtl/reconciler.sv
+++ b/rtl/reconciler.sv
@@ -219,6 +219,8 @@
 
   logic [3:0]        lane_allow_valid;
   logic [3:0][47:0]  lane_allow_time;
+  logic [3:0]        lane_early_valid;
+  logic [3:0][47:0]  lane_early_time;
   logic [3:0]        lane_order_error;
   logic [3:0]        lane_late_drop;
   logic [3:0]        lane_bad_domain_drop;
@@ -368,6 +370,8 @@
     .queue_credit          (queue_credit),
     .lane_allow_valid      (lane_allow_valid),
     .lane_allow_time       (lane_allow_time),
+    .lane_early_valid      (lane_early_valid),
+    .lane_early_time       (lane_early_time),
     .lane_order_error      (lane_order_error),
     .lane_late_drop        (lane_late_drop),
     .lane_bad_domain_drop  (lane_bad_domain_drop),
@@ -417,6 +421,8 @@
     .cal_access_rdata    (cal_access_rdata),
     .lane_allow_valid    (lane_allow_valid),
     .lane_allow_time     (lane_allow_time),
+    .lane_early_valid    (lane_early_valid),
+    .lane_early_time     (lane_early_time),
     .bank_write_valid    (bank_write_valid),
     .bank_write_address  (bank_write_address),
     .advance_valid       (advance_valid),
--- a/rtl/release_unit.sv
+++ b/rtl/release_unit.sv
@@ -29,6 +29,8 @@
   output logic [31:0]           cal_access_rdata,
   input  logic [3:0]            lane_allow_valid,
   input  logic [3:0][47:0]      lane_allow_time,
+  input  logic [3:0]            lane_early_valid,
+  input  logic [3:0][47:0]      lane_early_time,
   input  logic [7:0]            bank_write_valid,
   input  logic [7:0][7:0]       bank_write_address,
   output logic                  advance_valid,
@@ -90,6 +92,8 @@
     .clear            (cfg_run_start),
     .lane_allow_valid (lane_allow_valid),
     .lane_allow_time  (lane_allow_time),
+    .lane_early_valid (lane_early_valid),
+    .lane_early_time  (lane_early_time),
     .grant_valid      (grant_valid),
     .grant_time       (grant_time)
   );
