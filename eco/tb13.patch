--- a/tb/reconciler_tb.sv
+++ b/tb/reconciler_tb.sv
@@ -1081,8 +1081,8 @@
       write_register(address, data);
   endtask
 
-  // Stop any run, load the plan and start
-  task automatic program_plan();
+  // Stop any run, load the plan and start it unless told not to
+  task automatic program_plan(bit start = 1);
     logic [31:0] enable;
 
     // Grants are kept across a run restart, so a new run must start beyond the last one
@@ -1110,7 +1110,8 @@
     for (int d = 0; d < 16; d++)
       enable[d] = (stim.plan_period[d] != 0) && !stim.plan_disabled[d];
     write_if_changed(16'h0004, enable);
-    start_run();
+    if (start)
+      start_run();
   endtask
 
   task automatic start_run();
@@ -1590,18 +1591,26 @@
     check_group("latency: single updates released at their edge");
     $display("FIGURE latency_cycles %0d", worst);
     if (worst > LATENCY_LIMIT)
-      $display("NOTE  latency %0d is over the specification's %0d core cycles", worst, LATENCY_LIMIT);
+      fail($sformatf("latency %0d core cycles, over the specification's %0d", worst, LATENCY_LIMIT));
     drain_all(4000);
     check_counters("latency");
     check_credits("latency");
     check_group("latency: counters and credits");
   endtask
 
-  // A grant sampled fewer core edges than this before the value flit is outside the latency bound (Interface,
-  // Performance at the ports). The settled case samples its grant well before.
-  localparam int GRANT_SETTLE_CYCLES = 6;
+  // Rows of the table: offsets 0 to 8 and a settled grant, each with a grant of exactly the update's instant, then
+  // offset 0 with a grant of the instant after it. A grant beyond the update's instant that is sampled before the
+  // value flit reaches the pins breaks the rack master's promise, so that row has offset 0 only.
   localparam int GRANT_SETTLED_OFFSET = 40;
   localparam int GRANT_OFFSETS = 10;
+  localparam int GRANT_ROWS = GRANT_OFFSETS + 1;
+
+  // Then rows with the update 1 to 3 instants past the one after the frontier, at offsets 0 to 2 with a grant of
+  // exactly its instant. With every period at 64, delta lies 1 to 3 periods above E_d, so quotient bits 1 and 0 are
+  // 1 to 3 and the remainder reaches bit 7. These rows run last, so the rows above see the same stimulus as before.
+  localparam int CROSSED_MOST = 3;
+  localparam int CROSSED_OFFSETS = 3;
+  localparam int ALL_ROWS = GRANT_ROWS + CROSSED_MOST * CROSSED_OFFSETS;
 
   realtime grant_sample_ns = 0;
 
@@ -1609,12 +1618,12 @@
     if (grant_valid && grant_driven)
       grant_sample_ns = $realtime;
 
-  // Sends one update for the instant after the frontier and a grant into that instant, timed so that the grant is
-  // sampled the given number of core edges before the first core edge that sees the value flit at the pins. The header
-  // leaves at the link negedge after the call and the value at the next, so the call is placed at the link posedge
-  // 1.5 link periods ahead of the chosen value negedge. A negedge within 20 ps of a core edge is skipped, so the edge
-  // count is not left to the order of events.
-  task automatic send_behind_grant(int link, int offset, output int id);
+  // Sends one update for the instant after the frontier, or the given number of instants later, and a grant into
+  // that instant or later, timed so that the grant is sampled the given number of core edges before the first core
+  // edge that sees the value flit at the pins. The header leaves at the link negedge after the call and the value at
+  // the next, so the call is placed at the link posedge 1.5 link periods ahead of the chosen value negedge. A negedge
+  // within 20 ps of a core edge is skipped, so the edge count is not left to the order of events.
+  task automatic send_behind_grant(int link, int offset, int crossed, int beyond, output int id);
     realtime link_edge;
     realtime core_edge;
     realtime window_low;
@@ -1627,7 +1636,7 @@
     longint relative;
     longint step;
     bit found;
-    instant = model.frontier + 1;
+    instant = model.frontier + 1 + crossed;
     domain = stim.random_range(0, 0, stim.domains - 1);
     group = stim.random_range(0, 0, 7);
     relative = stim.time_for(instant, domain);
@@ -1656,7 +1665,7 @@
     fork
       begin
         #(post_ns - $realtime);
-        grant_request_time = stim.absolute(model.inst_time[instant]);
+        grant_request_time = stim.absolute(model.inst_time[instant + beyond]);
         grant_request = 1;
       end
       begin
@@ -1669,63 +1678,112 @@
       @(posedge core_clk);
   endtask
 
-  task automatic test_latency_grant();
-    int trials;
+  function automatic int grant_row_crossed(int row);
+    return (row < GRANT_ROWS) ? 0 : (row - GRANT_ROWS) / CROSSED_OFFSETS + 1;
+  endfunction
+
+  function automatic int grant_row_offset(int row);
+    if (row >= GRANT_ROWS)
+      return (row - GRANT_ROWS) % CROSSED_OFFSETS;
+    if (row == GRANT_OFFSETS - 1)
+      return GRANT_SETTLED_OFFSET;
+    return (row < GRANT_OFFSETS) ? row : 0;
+  endfunction
+
+  function automatic string grant_row_label(int row);
+    string label;
+    label = (grant_row_offset(row) == GRANT_SETTLED_OFFSET) ? "settled" : $sformatf("%0d", grant_row_offset(row));
+    if (row >= GRANT_ROWS)
+      return $sformatf("%s/cross%0d", label, grant_row_crossed(row));
+    return (row < GRANT_OFFSETS) ? label : {label, "/next"};
+  endfunction
+
+  // The release steps through the empty instants before the update's instant at one a cycle, so the bound is the
+  // specification's limit plus one cycle for every instant crossed.
+  function automatic int grant_row_bound(int row);
+    return LATENCY_LIMIT + grant_row_crossed(row);
+  endfunction
+
+  // One update behind a grant, for the given row of the table
+  task automatic grant_trial(int row, int round, output int latency);
     int offset;
     int id;
     int link;
     int reached;
-    longint latency;
+    int beyond;
     realtime lead_ns;
-    int fastest [GRANT_OFFSETS];
-    int slowest [GRANT_OFFSETS];
     string label;
+    offset = grant_row_offset(row);
+    label = grant_row_label(row);
+    beyond = (row >= GRANT_OFFSETS && row < GRANT_ROWS) ? 1 : 0;
+    link = (round + row) % 4;
+    latency = -1;
+    stand_at_frontier();
+    wait_credits_back(400);
+    send_behind_grant(link, offset, grant_row_crossed(row), beyond, id);
+    if (id < 0)
+      return;
+    wait_released(id, 1000);
+
+    // Edge count from the grant sample to the first core edge that sees the value flit
+    lead_ns = model.u_value_ns[id] - grant_sample_ns;
+    reached = int'($floor(lead_ns / core_period_ns)) + 1;
+    latency = int'(model.u_release_cycle[id] - arrival_cycle[id]);
+    $display("NOTE  latency grant offset %s round %0d: link %0d, value %0.3f ns after the grant, %0d core cycles",
+             label, round, link, lead_ns, latency);
+    if (reached != offset)
+      fail($sformatf("bench: grant sampled %0d core edges before the value flit, %0d intended", reached, offset));
+    if (grant_row_crossed(row) == 0 && latency > LATENCY_LIMIT)
+      fail($sformatf("latency %0d core cycles with the grant %s cycles ahead, over the specification's %0d",
+                     latency, label, LATENCY_LIMIT));
+    if (grant_row_crossed(row) > 0 && latency > grant_row_bound(row))
+      fail($sformatf("latency %0d core cycles in row %s, over the bound of %0d for %0d instants crossed",
+                     latency, label, grant_row_bound(row), grant_row_crossed(row)));
+  endtask
+
+  task automatic test_latency_grant();
+    int trials;
+    int latency;
+    int fastest [ALL_ROWS];
+    int slowest [ALL_ROWS];
     trials = 4;
     void'($value$plusargs("trials=%d", trials));
-    stim.plan_uniform(stim.domains, 64, 48'h0000_0300_0000 + 48'(stim.random_range(0, 0, 4095) * 64));
+    stim.plan_uniform(stim.domains, 112, 48'h0000_0300_0000 + 48'(stim.random_range(0, 0, 4095) * 112));
     program_plan();
-    for (int k = 0; k < GRANT_OFFSETS; k++) begin
+    for (int k = 0; k < ALL_ROWS; k++) begin
       fastest[k] = NEVER_CYCLE;
       slowest[k] = 0;
     end
 
     for (int round = 0; round < trials; round++)
-      for (int k = 0; k < GRANT_OFFSETS; k++) begin
-        offset = (k < GRANT_OFFSETS - 1) ? k : GRANT_SETTLED_OFFSET;
-        label = (k < GRANT_OFFSETS - 1) ? $sformatf("%0d", k) : "settled";
-        link = (round + k) % 4;
-        stand_at_frontier();
-        wait_credits_back(400);
-        send_behind_grant(link, offset, id);
-        if (id < 0)
+      for (int k = 0; k < GRANT_ROWS; k++) begin
+        grant_trial(k, round, latency);
+        if (latency < 0)
           continue;
-        wait_released(id, 1000);
+        if (latency < fastest[k])
+          fastest[k] = latency;
+        if (latency > slowest[k])
+          slowest[k] = latency;
+      end
 
-        // Edge count from the grant sample to the first core edge that sees the value flit
-        lead_ns = model.u_value_ns[id] - grant_sample_ns;
-        reached = int'($floor(lead_ns / core_period_ns)) + 1;
-        latency = model.u_release_cycle[id] - arrival_cycle[id];
-        $display("NOTE  latency grant offset %s round %0d: link %0d, value %0.3f ns after the grant, %0d core cycles",
-                 label, round, link, lead_ns, latency);
-        if (reached != offset)
-          fail($sformatf("bench: grant sampled %0d core edges before the value flit, %0d intended", reached, offset));
-        if (offset >= GRANT_SETTLE_CYCLES && latency > LATENCY_LIMIT)
-          fail($sformatf("latency %0d core cycles with the grant %s cycles ahead, over the specification's %0d",
-                         latency, label, LATENCY_LIMIT));
+    // instants to cross
+    for (int round = 0; round < trials; round++)
+      for (int k = GRANT_ROWS; k < ALL_ROWS; k++) begin
+        grant_trial(k, round, latency);
+        if (latency < 0)
+          continue;
         if (latency < fastest[k])
-          fastest[k] = int'(latency);
+          fastest[k] = latency;
         if (latency > slowest[k])
-          slowest[k] = int'(latency);
+          slowest[k] = latency;
       end
     grant_auto = 1;
     check_group("latency grant: single updates behind a late grant");
 
     $display("NOTE  grant offset  trials  min  max  bound");
-    for (int k = 0; k < GRANT_OFFSETS; k++) begin
-      label = (k < GRANT_OFFSETS - 1) ? $sformatf("%0d", k) : "settled";
-      $display("LATENCY grant %-7s %6d %4d %4d  %s", label, trials, fastest[k], slowest[k],
-               (k < GRANT_OFFSETS - 1 && k < GRANT_SETTLE_CYCLES) ? "none" : $sformatf("%0d", LATENCY_LIMIT));
-    end
+    for (int k = 0; k < ALL_ROWS; k++)
+      $display("LATENCY grant %-12s %6d %4d %4d  %0d", grant_row_label(k), trials, fastest[k], slowest[k],
+               grant_row_bound(k));
 
     drain_all(4000);
     check_counters("latency grant");
@@ -1733,6 +1791,78 @@
     check_group("latency grant: counters and credits");
   endtask
 
+  // The lane maps an update's header with run 1's table, and its value reaches the FIFO only after run is cleared.
+  // Run 2 maps it again, onto its own instant 0, while run 1's table put it on start + 140. The grant, sent while run
+  // is clear, is that old edge or above it, and it stays in force across the run start. The word must leave in instant
+  // 0 of run 2.
+  task automatic test_grant_restart();
+    int trials;
+    int link;
+    int domain;
+    int group;
+    int id;
+    longint relative;
+    logic [47:0] start;
+    logic [47:0] grant;
+    trials = 8;
+    void'($value$plusargs("trials=%d", trials));
+    start = 48'h0000_0900_0000 + 48'(stim.random_range(0, 0, 4095) * 1000);
+
+    for (int k = 0; k < trials; k++) begin
+      link = k % 4;
+      domain = stim.random_range(0, 0, stim.domains - 1);
+      group = stim.random_range(0, 0, 7);
+
+      // Run 1 with period 10, the release in instant 10
+      stim.plan_uniform(stim.domains, 10, start);
+      program_plan();
+      grant_to(10, 3000);
+      wait_quiet(20, 3000);
+
+      // The header alone. The update is completed only in the next run, so the model maps it there.
+      relative = 132 + stim.random_range(0, 0, 3);
+      header_seen[link] = 0;
+      id = model.add_update(link, domain, group, stim.absolute(relative), stim.new_value(), CLASS_RELEASE,
+                            model.epoch + 1);
+      stim.queue_update(id);
+      while (!header_seen[link])
+        @(header_driven or posedge core_clk);
+      link_hold[link] = 1;
+      wait_core(40);
+
+      // Run clear, then the value
+      write_register(16'h0000, {24'h0, model.r_link_enable, 4'h0});
+      wait_quiet(20, 4000);
+      link_hold[link] = 0;
+      wait_value_driven(id, 400);
+
+      // Run 2 with period 4 from start + 136, and the grant before its start
+      stim.plan_uniform(stim.domains, 4, start + 48'd136);
+      program_plan(0);
+      grant = start + ((k % 2 == 0) ? 48'd140 : 48'd200);
+      send_grant(grant);
+      wait_core(40);
+
+      // The grant lets the release enter run 2 at once, but the bench takes the run start at its cfg_ack, so the
+      // ports hold their beats until then.
+      set_ready(2, 0, 2, 0);
+      start_run();
+      set_ready(0, 100, 0, 100);
+      wait_closed(0, 3000);
+      if (model.u_released[id] == 0)
+        fail($sformatf("grant restart, trial %0d: update %0d on link %0d not released in instant 0 of the new run", k, id,
+                       link));
+      start = start + 48'd1000;
+    end
+    check_group("grant restart: header mapped before a run restart");
+
+    grant_auto = 1;
+    drain_all(4000);
+    check_counters("grant restart");
+    check_credits("grant restart");
+    check_group("grant restart: counters and credits");
+  endtask
+
   task automatic test_window();
     int id;
     int instant;
@@ -3421,8 +3551,11 @@
 
   initial begin : run_latency
     wait (started);
+    // The latency run also takes the grant offsets and the run restart, so that sign-off's runs have them.
     if (test_name == "latency") begin
       test_latency();
+      test_latency_grant();
+      test_grant_restart();
       finish_run();
     end
   end
@@ -3435,6 +3568,14 @@
     end
   end
 
+  initial begin : run_grant_restart
+    wait (started);
+    if (test_name == "grant_restart") begin
+      test_grant_restart();
+      finish_run();
+    end
+  end
+
   initial begin : run_resets
     wait (started);
     if (test_name == "resets") begin
@@ -3570,7 +3711,7 @@
     backlog_mode = test_name inside {"resets", "reset_min", "gates"};
     started = 1;
     if (!(test_name inside {"workload", "latency", "latency_grant", "resets", "reset_min", "window", "errors", "credits", "wrap", "stalls",
-                            "ratioed", "registers", "gates", "limit_reload",
+                            "ratioed", "registers", "gates", "limit_reload", "grant_restart",
                             "limit_reset_steps"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
