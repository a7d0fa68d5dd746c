--- a/tb/reconciler_tb.sv
+++ b/tb/reconciler_tb.sv
@@ -30,8 +30,10 @@
   localparam int LINK_CREDIT_LINK_CYCLES = 8;
   localparam int LINK_CREDIT_CORE_CYCLES = 4;
 
-  // A new credit limit is in use this many link cycles after the cfg_ack of its write
+  // A new credit limit is in use this many link cycles after the cfg_ack of its write, or after link_rst_n rises when
+  // the write meets a link reset
   localparam int CREDIT_LIMIT_LINK_CYCLES = 40;
+  localparam int CREDIT_LIMIT_RISE_LINK_CYCLES = 20;
 
   // Updates per link that take COUNT_ORDER and COUNT_BAD_DOMAIN past 0xFFFF with some to spare
   localparam int SATURATING_UPDATES = 16420;
@@ -278,6 +280,7 @@
   int credit_cap [4] = '{64, 64, 64, 64};
   int credit_cap_next [4] = '{64, 64, 64, 64};
   realtime credit_cap_until [4] = '{0.0, 0.0, 0.0, 0.0};
+  bit credit_cap_to_rise [4] = '{0, 0, 0, 0};
   int credit_ramp_count [4] = '{0, 0, 0, 0};
   int credit_ramp_target [4] = '{64, 64, 64, 64};
   longint credit_ramp_last [4] = '{0, 0, 0, 0};
@@ -341,7 +344,7 @@
   end
 
   function automatic int credit_limit_now(int n);
-    if ($realtime < credit_cap_until[n])
+    if ($realtime < credit_cap_until[n] || credit_cap_to_rise[n])
       return credit_cap[n];
     credit_cap[n] = credit_cap_next[n];
     return credit_cap[n];
@@ -353,12 +356,21 @@
       credit_cap[n] = limit;
       credit_cap_next[n] = limit;
       credit_cap_until[n] = 0;
+      credit_cap_to_rise[n] = 0;
     end else begin
       credit_cap_next[n] = limit;
       credit_cap_until[n] = acknowledged + CREDIT_LIMIT_LINK_CYCLES * LINK_PERIOD_NS + LINK_PERIOD_NS;
     end
   endfunction
 
+  // A lowered limit written while link_rst_n is low may leave the old one in force until 20 link cycles after the pin
+  // rises. The bench takes a write acknowledged during a link reset as performed during it, and one whose reset ended
+  // before cfg_ack is covered by the bound after cfg_ack.
+  function automatic void hold_credit_cap_to_rise(int n);
+    if (!link_rst_n && credit_cap_next[n] < credit_cap[n])
+      credit_cap_to_rise[n] = 1;
+  endfunction
+
   // First credit after a link reset alone, with the core out of reset throughout
   bit link_credit_awaited [4] = '{0, 0, 0, 0};
   realtime link_credit_due_ns = 0;
@@ -678,8 +690,10 @@
     if (model.verbose)
       $display("TRACE %0.3f ns: register %s %h data %h", $realtime, write ? "write" : "read", address,
                write ? data : read_data);
-    if (write && ((int'(address) & 'hfffc) >= 'h20) && ((int'(address) & 'hfffc) < 'h30))
+    if (write && ((int'(address) & 'hfffc) >= 'h20) && ((int'(address) & 'hfffc) < 'h30)) begin
       set_credit_cap((int'(address) & 'hc) / 4, model.r_credit_limit[(int'(address) & 'hc) / 4], ack_rise_ns);
+      hold_credit_cap_to_rise((int'(address) & 'hc) / 4);
+    end
 
     // A run start restarts the timestamp order on every link and moves the edges
     if (model.epoch != epoch_before) begin
@@ -983,6 +997,12 @@
       credit_ramp_gaps[n] = 0;
       credit_ramp_target[n] = model.r_credit_limit[n];
     end
+    for (int n = 0; n < 4; n++)
+      if (credit_cap_to_rise[n]) begin
+        credit_cap_to_rise[n] = 0;
+        if (link_rise_ns + (CREDIT_LIMIT_RISE_LINK_CYCLES + 1) * LINK_PERIOD_NS > credit_cap_until[n])
+          credit_cap_until[n] = link_rise_ns + (CREDIT_LIMIT_RISE_LINK_CYCLES + 1) * LINK_PERIOD_NS;
+      end
   endtask
 
   task automatic cfg_reset_fall();
@@ -1577,6 +1597,142 @@
     check_group("latency: counters and credits");
   endtask
 
+  // A grant sampled fewer core edges than this before the value flit is outside the latency bound (Interface,
+  // Performance at the ports). The settled case samples its grant well before.
+  localparam int GRANT_SETTLE_CYCLES = 6;
+  localparam int GRANT_SETTLED_OFFSET = 40;
+  localparam int GRANT_OFFSETS = 10;
+
+  realtime grant_sample_ns = 0;
+
+  always @(posedge core_clk)
+    if (grant_valid && grant_driven)
+      grant_sample_ns = $realtime;
+
+  // Sends one update for the instant after the frontier and a grant into that instant, timed so that the grant is
+  // sampled the given number of core edges before the first core edge that sees the value flit at the pins. The header
+  // leaves at the link negedge after the call and the value at the next, so the call is placed at the link posedge
+  // 1.5 link periods ahead of the chosen value negedge. A negedge within 20 ps of a core edge is skipped, so the edge
+  // count is not left to the order of events.
+  task automatic send_behind_grant(int link, int offset, output int id);
+    realtime link_edge;
+    realtime core_edge;
+    realtime window_low;
+    realtime value_ns;
+    realtime send_ns;
+    realtime post_ns;
+    int instant;
+    int domain;
+    int group;
+    longint relative;
+    longint step;
+    bit found;
+    instant = model.frontier + 1;
+    domain = stim.random_range(0, 0, stim.domains - 1);
+    group = stim.random_range(0, 0, 7);
+    relative = stim.time_for(instant, domain);
+    @(posedge link_clk);
+    link_edge = $realtime;
+    @(posedge core_clk);
+    core_edge = $realtime;
+    found = 0;
+    for (int lead = 3; lead < 12 && !found; lead++) begin
+      window_low = core_edge + real'(lead + offset - 1) * core_period_ns;
+      step = longint'($ceil((window_low - link_edge) / LINK_PERIOD_NS - 0.5));
+      value_ns = link_edge + (real'(step) + 0.5) * LINK_PERIOD_NS;
+      if (value_ns > window_low + 0.02 && value_ns < window_low + core_period_ns - 0.02) begin
+        found = 1;
+        send_ns = value_ns - 1.5 * LINK_PERIOD_NS;
+        post_ns = window_low - real'(offset) * core_period_ns + 0.25 * core_period_ns;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("bench: no link edge for a grant %0d core cycles ahead", offset));
+      id = -1;
+      return;
+    end
+
+    // Grant posted in the high phase before the core edge that samples it
+    fork
+      begin
+        #(post_ns - $realtime);
+        grant_request_time = stim.absolute(model.inst_time[instant]);
+        grant_request = 1;
+      end
+      begin
+        #(send_ns - $realtime);
+        id = stim.send_now(link, domain, group, relative, CLASS_RELEASE);
+      end
+    join
+    wait_value_driven(id, 400);
+    while (grant_request)
+      @(posedge core_clk);
+  endtask
+
+  task automatic test_latency_grant();
+    int trials;
+    int offset;
+    int id;
+    int link;
+    int reached;
+    longint latency;
+    realtime lead_ns;
+    int fastest [GRANT_OFFSETS];
+    int slowest [GRANT_OFFSETS];
+    string label;
+    trials = 4;
+    void'($value$plusargs("trials=%d", trials));
+    stim.plan_uniform(stim.domains, 64, 48'h0000_0300_0000 + 48'(stim.random_range(0, 0, 4095) * 64));
+    program_plan();
+    for (int k = 0; k < GRANT_OFFSETS; k++) begin
+      fastest[k] = NEVER_CYCLE;
+      slowest[k] = 0;
+    end
+
+    for (int round = 0; round < trials; round++)
+      for (int k = 0; k < GRANT_OFFSETS; k++) begin
+        offset = (k < GRANT_OFFSETS - 1) ? k : GRANT_SETTLED_OFFSET;
+        label = (k < GRANT_OFFSETS - 1) ? $sformatf("%0d", k) : "settled";
+        link = (round + k) % 4;
+        stand_at_frontier();
+        wait_credits_back(400);
+        send_behind_grant(link, offset, id);
+        if (id < 0)
+          continue;
+        wait_released(id, 1000);
+
+        // Edge count from the grant sample to the first core edge that sees the value flit
+        lead_ns = model.u_value_ns[id] - grant_sample_ns;
+        reached = int'($floor(lead_ns / core_period_ns)) + 1;
+        latency = model.u_release_cycle[id] - arrival_cycle[id];
+        $display("NOTE  latency grant offset %s round %0d: link %0d, value %0.3f ns after the grant, %0d core cycles",
+                 label, round, link, lead_ns, latency);
+        if (reached != offset)
+          fail($sformatf("bench: grant sampled %0d core edges before the value flit, %0d intended", reached, offset));
+        if (offset >= GRANT_SETTLE_CYCLES && latency > LATENCY_LIMIT)
+          fail($sformatf("latency %0d core cycles with the grant %s cycles ahead, over the specification's %0d",
+                         latency, label, LATENCY_LIMIT));
+        if (latency < fastest[k])
+          fastest[k] = int'(latency);
+        if (latency > slowest[k])
+          slowest[k] = int'(latency);
+      end
+    grant_auto = 1;
+    check_group("latency grant: single updates behind a late grant");
+
+    $display("NOTE  grant offset  trials  min  max  bound");
+    for (int k = 0; k < GRANT_OFFSETS; k++) begin
+      label = (k < GRANT_OFFSETS - 1) ? $sformatf("%0d", k) : "settled";
+      $display("LATENCY grant %-7s %6d %4d %4d  %s", label, trials, fastest[k], slowest[k],
+               (k < GRANT_OFFSETS - 1 && k < GRANT_SETTLE_CYCLES) ? "none" : $sformatf("%0d", LATENCY_LIMIT));
+    end
+
+    drain_all(4000);
+    check_counters("latency grant");
+    check_credits("latency grant");
+    check_group("latency grant: counters and credits");
+  endtask
+
   task automatic test_window();
     int id;
     int instant;
@@ -2956,6 +3112,281 @@
     check_group("limit reload: traffic after the resets");
   endtask
 
+  // Credit limit around resets: a CREDIT_LIMIT write placed at each core cycle of a reset's start
+
+  localparam int LIMIT_NEW [4] = '{19, 22, 63, 3};
+
+  // Pairs for the link reset, each with a mix above both values, so a mixed reload can overrun the sender's credits
+  localparam int LIMIT_PAIR_OLD [4] = '{3, 22, 19, 40};
+  localparam int LIMIT_PAIR_NEW [4] = '{60, 19, 44, 23};
+
+  // Core edges from the cfg edge that raises the request level to the edge at which a register loads (two for the
+  // request synchronizer, three for the access). The crossing model checks every placement against the design.
+  localparam int LIMIT_WRITE_EDGES = 5;
+
+  // Trial state, which the crossing model reads to judge the link side
+  bit limit_watch = 0;
+  bit [127:0] limit_allowed [4];
+  string limit_case = "";
+  int limit_offset = 0;
+  int limit_lane = 0;
+  int limit_written = 0;
+  realtime limit_perform_ns = -1.0;
+  bit limit_placed = 1;
+  real limit_core_reset_ns = CORE_RESET_MIN_NS;
+  event limit_trial_start;
+  event limit_trial_end;
+
+  realtime core_edge_zero_ns = -1.0;
+
+  always @(posedge core_clk)
+    if (core_edge_zero_ns < 0.0)
+      core_edge_zero_ns = $realtime;
+
+  function automatic longint core_edge_index(realtime at_ns);
+    return longint'($floor((at_ns - core_edge_zero_ns) / core_period_ns + 0.001));
+  endfunction
+
+  function automatic realtime core_edge_time(longint index);
+    return core_edge_zero_ns + real'(index) * core_period_ns;
+  endfunction
+
+  task automatic settle_limit();
+    repeat (CREDIT_LIMIT_LINK_CYCLES + 8)
+      @(posedge link_clk);
+  endtask
+
+  // One write with one reset placed around it
+  task automatic limit_step_trial(string name, int offset, int lane, int round, output bit placed, output int value_read,
+                                  output bit done);
+    int second;
+    int old_value [4];
+    int new_value [4];
+    bit core;
+    bit link;
+    bit cfg;
+    logic [31:0] value;
+    realtime raised_ns;
+    realtime core_fall_at;
+    realtime link_fall_at;
+    realtime cfg_fall_at;
+    int pick;
+
+    second = (name == "two_lanes") ? (lane + 1) % 4 : lane;
+    core = name inside {"core_reset", "core_reset_first", "core_in_link_reset", "two_lanes"};
+    link = name inside {"link_reset", "core_in_link_reset"};
+    cfg = name == "cfg_reset";
+    pick = (lane + offset + round + 16) % 4;
+    for (int n = 0; n < 4; n++) begin
+      old_value[n] = model.r_credit_limit[n];
+      new_value[n] = old_value[n];
+    end
+    if (name == "link_reset") begin
+      old_value[lane] = LIMIT_PAIR_OLD[pick];
+      new_value[lane] = LIMIT_PAIR_NEW[pick];
+    end else begin
+      old_value[lane] = ((offset + round + 16) % 2 == 1) ? 40 : 64;
+      new_value[lane] = LIMIT_NEW[pick];
+      if (second != lane) begin
+        old_value[second] = 64;
+        new_value[second] = LIMIT_NEW[(pick + 1) % 4];
+      end
+    end
+
+    // Old values in place and in use on the link side
+    if (model.r_credit_limit[lane] != old_value[lane] || model.r_credit_limit[second] != old_value[second]) begin
+      write_register(16'h0020 + 16'(4 * lane), old_value[lane]);
+      write_register(16'h0020 + 16'(4 * second), old_value[second]);
+      settle_limit();
+    end
+    #(real'(stim.random_range(0, 0, 999)) / 100.0);
+
+    for (int n = 0; n < 4; n++) begin
+      limit_allowed[n] = '0;
+      limit_allowed[n][old_value[n]] = 1'b1;
+      limit_allowed[n][new_value[n]] = 1'b1;
+      if (core)
+        limit_allowed[n][64] = 1'b1;
+      if (link)
+        limit_allowed[n][1] = 1'b1;
+    end
+    limit_case = name;
+    limit_offset = offset;
+    limit_lane = second;
+    limit_written = new_value[second];
+    limit_perform_ns = -1.0;
+    limit_placed = 1;
+    limit_watch = 1;
+    -> limit_trial_start;
+
+    fork
+      begin
+        if (second != lane)
+          write_register(16'h0020 + 16'(4 * lane), new_value[lane]);
+        cfg_access(1, 16'h0020 + 16'(4 * second), new_value[second], value, done);
+
+        // A write undone by the reset leaves 64 in force, whatever the acknowledge says
+        if (core)
+          set_credit_cap(second, 64, $realtime);
+      end
+
+      // Resets placed from the core edge at which the register should load
+      begin
+        if (second != lane) begin
+          wait (cfg_req === 1'b1);
+          wait (cfg_req === 1'b0);
+        end
+        wait (cfg_req === 1'b1);
+        raised_ns = $realtime;
+        limit_perform_ns = core_edge_time(core_edge_index(raised_ns + CFG_PERIOD_NS * 1.5) + LIMIT_WRITE_EDGES);
+        core_fall_at = limit_perform_ns + (offset - 2) * core_period_ns + core_period_ns / 4.0;
+        link_fall_at = limit_perform_ns + (offset - 4) * core_period_ns + core_period_ns / 4.0 - LINK_RESET_MIN_NS;
+        if (name == "core_in_link_reset")
+          link_fall_at = core_fall_at - 5.0;
+        cfg_fall_at = raised_ns + 1.0 + 4.0 * offset;
+        if ((core && core_fall_at < $realtime) || (link && link_fall_at < $realtime) || (cfg && cfg_fall_at < $realtime))
+          fail($sformatf("limit steps %s offset %0d: the reset would start before the request", name, offset));
+        fork
+          if (core) begin
+            #(core_fall_at - $realtime);
+            pulse_core_reset(limit_core_reset_ns);
+          end
+          if (link) begin
+            #(link_fall_at - $realtime);
+            pulse_link_reset(LINK_RESET_MIN_NS);
+          end
+          if (cfg) begin
+            #(cfg_fall_at - $realtime);
+            pulse_cfg_reset(CFG_RESET_MIN_NS);
+          end
+        join
+      end
+    join
+    settle_limit();
+
+    // A write cut by a core reset is performed before it, after it or both, and one cut by a register port reset
+    // may not be performed at all
+    value_read = 0;
+    for (int n = 0; n < 4; n++) begin
+      if (n != lane && n != second)
+        continue;
+      read_register(16'h0020 + 16'(4 * n), value);
+      if (!(int'(value) == new_value[n] || (core && int'(value) == 64) || (cfg && int'(value) == old_value[n])))
+        fail($sformatf("limit steps %s offset %0d: CREDIT_LIMIT[%0d] reads %0d after the write of %0d", name, offset, n,
+                       value, new_value[n]));
+      model.r_credit_limit[n] = int'(value);
+      set_credit_cap(n, int'(value), $realtime);
+      if (n == second)
+        value_read = int'(value);
+    end
+    -> limit_trial_end;
+    @(posedge core_clk);
+    limit_watch = 0;
+    placed = limit_placed;
+  endtask
+
+  task automatic test_limit_reset_steps();
+    string names [6];
+    int rounds;
+    int trials;
+    int offset;
+    int errors_before;
+    int value_read;
+    bit placed;
+    bit done;
+    bit [127:0] values_read;
+    int cut_off;
+    string values;
+    names = '{"core_reset", "core_reset_first", "cfg_reset", "link_reset", "core_in_link_reset", "two_lanes"};
+    rounds = 1;
+    void'($value$plusargs("rounds=%d", rounds));
+    watchdog_us = 400.0 + 150.0 * rounds;
+
+    // A shorter core reset than the minimum is only for robustness runs of the crossing model
+    void'($value$plusargs("limit_core_reset_ns=%f", limit_core_reset_ns));
+
+    foreach (names[c]) begin
+      for (int step = 0; step < 9; step++) begin
+        offset = (names[c] == "core_reset_first") ? -1 - step : step;
+        trials = 0;
+        cut_off = 0;
+        values_read = '0;
+        errors_before = model.errors;
+        for (int round = 0; round < rounds; round++)
+          for (int lane = 0; lane < 4; lane++)
+            for (int attempt = 0; attempt < 3; attempt++) begin
+              limit_step_trial(names[c], offset, lane, round, placed, value_read, done);
+              trials++;
+              values_read[value_read] = 1'b1;
+              if (!done)
+                cut_off++;
+              if (placed)
+                break;
+              note($sformatf("limit steps %s offset %0d lane %0d: the write was not where planned, again", names[c],
+                             offset, lane));
+              if (attempt == 2)
+                fail($sformatf("limit steps %s offset %0d lane %0d: the write never landed at its offset", names[c],
+                               offset, lane));
+            end
+        values = "";
+        for (int v = 0; v < 128; v++)
+          if (values_read[v])
+            values = {values, $sformatf(" %0d", v)};
+        $display("STEP %-18s offset %0d: %0d trials, %0d cut off, CREDIT_LIMIT read%s, %0d errors  %s", names[c], offset,
+                 trials, cut_off, values, model.errors - errors_before, (model.errors == errors_before) ? "PASS" : "FAIL");
+      end
+      check_group($sformatf("limit steps: %s", names[c]));
+    end
+
+    // Credits still flow at the restored limits
+    recover_and_probe("limit steps");
+    check_group("limit steps: traffic after the resets");
+  endtask
+
+  // Credit limit lowered inside a link reset that outlasts the write's cfg_ack by more than the usual bound
+  localparam int LIMIT_LOWERED [4] = '{4, 9, 2, 6};
+
+  task automatic test_limit_link_reset();
+    int most;
+    realtime acknowledged;
+    for (int n = 0; n < 4; n++)
+      if (model.r_credit_limit[n] != 64)
+        write_register(16'h0020 + 16'(4 * n), 64);
+    settle_limit();
+    wait_credits_back(400);
+
+    for (int lane = 0; lane < 4; lane++) begin
+      link_reset_fall();
+      #(20.0);
+      write_register(16'h0020 + 16'(4 * lane), LIMIT_LOWERED[lane]);
+      acknowledged = ack_rise_ns;
+      repeat (CREDIT_LIMIT_LINK_CYCLES + 5)
+        @(posedge link_clk);
+      if (link_rst_n)
+        fail("limit link reset: the link reset ended before the bound after cfg_ack");
+      link_reset_rise();
+
+      // Senders start from nothing, and the lowered link takes credits against 64 or its new limit
+      most = 0;
+      repeat (CREDIT_LIMIT_RISE_LINK_CYCLES + 80) begin
+        @(posedge link_clk);
+        if (link_credits[lane] > most)
+          most = link_credits[lane];
+      end
+      note($sformatf("limit link reset: link %0d lowered to %0d, link_rst_n rose %0.1f link cycles after cfg_ack, %0d credits taken",
+                     lane, LIMIT_LOWERED[lane], (link_rise_ns - acknowledged) / LINK_PERIOD_NS, most));
+      for (int n = 0; n < 4; n++)
+        if (n != lane && link_credits[n] != model.r_credit_limit[n])
+          fail($sformatf("limit link reset: link %0d sender holds %0d credits, expected the limit %0d", n, link_credits[n],
+                         model.r_credit_limit[n]));
+      write_register(16'h0020 + 16'(4 * lane), 64);
+      settle_limit();
+      wait_credits_back(400);
+    end
+    check_group("limit link reset: limits lowered during long link resets");
+    check_credits("limit link reset");
+  endtask
+
   // DOMAINS is not visible at the pins: PERIOD[d] of an untracked domain is unmapped and reads 0
   task automatic find_domains();
     logic [31:0] value;
@@ -2996,6 +3427,14 @@
     end
   end
 
+  initial begin : run_latency_grant
+    wait (started);
+    if (test_name == "latency_grant") begin
+      test_latency_grant();
+      finish_run();
+    end
+  end
+
   initial begin : run_resets
     wait (started);
     if (test_name == "resets") begin
@@ -3033,6 +3472,8 @@
     if (test_name == "credits") begin
       test_credits();
       test_limit_reload();
+      test_limit_reset_steps();
+      test_limit_link_reset();
       finish_run();
     end
   end
@@ -3086,6 +3527,15 @@
     end
   end
 
+  initial begin : run_limit_reset_steps
+    wait (started);
+    if (test_name == "limit_reset_steps") begin
+      stim.plan_uniform(stim.domains, 32, 48'h0000_0500_0000);
+      test_limit_reset_steps();
+      finish_run();
+    end
+  end
+
   initial begin : main
     real core_ns;
     real link_ns;
@@ -3119,8 +3569,9 @@
     pace_window = !(test_name inside {"workload", "window", "credits"});
     backlog_mode = test_name inside {"resets", "reset_min", "gates"};
     started = 1;
-    if (!(test_name inside {"workload", "latency", "resets", "reset_min", "window", "errors", "credits", "wrap", "stalls",
-                            "ratioed", "registers", "gates", "limit_reload"})) begin
+    if (!(test_name inside {"workload", "latency", "latency_grant", "resets", "reset_min", "window", "errors", "credits", "wrap", "stalls",
+                            "ratioed", "registers", "gates", "limit_reload",
+                            "limit_reset_steps"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
