`timescale 1ns/1ps
// Testbench wrapper that gives the credit-limit crossing the timing of a real one
module limit_crossing_tb;

  // Bits of the held limit reach the link flops at any time up to the crossing's max delay (one core period)
  localparam real SKEW_NS = 1.176;

  reconciler_tb bench ();

  // Ingress region clock held running on request
  // With the region idle its gate can skip the edge that would take a copy just before a core reset is seen, so the
  // steps also run with the gate held open.
  initial
    if ($test$plusargs("open_ingress"))
      force bench.dut.ingress_enable = 1'b1;

  // Core resets in the steps shorter than the specification's minimum
  // The bench cannot model such a reset, so only the held-copy monitors below judge the run.
  bit short_core_reset = 0;

  int bench_errors_aside = 0;

  initial
    short_core_reset = $test$plusargs("limit_core_reset_ns=");

  // Keep the bench from stopping at its error limit, so every step case runs
  always @(posedge bench.core_clk)
    if (short_core_reset && bench.model != null && bench.model.errors > 20) begin
      bench_errors_aside += bench.model.errors - 1;
      bench.model.errors = 1;
    end

  int mixed_loads = 0;
  int late_syncs = 0;

  // Extra link cycle on the core reset synchronizer
  // A first stage that samples a change may resolve to the old level, so half of the changes are taken one cycle late.
  logic reset_stage_before = 1'b0;
  bit reset_stage_late = 0;

  always @(posedge bench.link_clk) begin : reset_sync
    logic now_value;
    #0.01;
    now_value = bench.dut.u_core_reset_to_link.stage1;
    if (now_value !== reset_stage_before) begin
      if (!reset_stage_late && $urandom_range(1) == 1) begin
        bench.dut.u_core_reset_to_link.stage1 = reset_stage_before;
        reset_stage_late = 1;
        late_syncs++;
      end else begin
        reset_stage_before = now_value;
        reset_stage_late = 0;
      end
    end
  end

  // Capture of the held limit in each link receiver
  // Bits of the held copy reach the limit flops at any time within the skew after a change, so a load inside that
  // time takes each changed bit from the old or the new word. A load of 64 while the receiver sees the core reset is
  // left alone, since the limit may then come from its reset value rather than from the held copy.
  for (genvar n = 0; n < 4; n++) begin : g_link
    logic [6:0] held_old = 7'd64;
    logic [6:0] held_new = 7'd64;
    realtime changed_ns = -100.0;
    logic load_mid = 1'b0;
    logic reset_mid = 1'b0;
    logic core_reset_mid = 1'b0;

    always @(bench.dut.u_ingress.g_lane[n].u_receiver.credit_limit) begin
      held_old = held_new;
      held_new = bench.dut.u_ingress.g_lane[n].u_receiver.credit_limit;
      changed_ns = $realtime;
    end

    // These terms come from link_clk flops alone, so they are stable at the falling edge
    always @(negedge bench.link_clk) begin
      load_mid = bench.dut.u_ingress.g_lane[n].u_receiver.limit_load;
      reset_mid = bench.dut.u_ingress.g_lane[n].u_receiver.link_reset;
      core_reset_mid = bench.dut.u_ingress.g_lane[n].u_receiver.link_core_reset;
    end

    always @(posedge bench.link_clk) begin : capture
      realtime edge_ns;
      logic [6:0] taken;
      logic [6:0] mask;
      edge_ns = $realtime;
      #0.01;
      taken = bench.dut.u_ingress.g_lane[n].u_receiver.limit;
      if (load_mid && !reset_mid && !(core_reset_mid && taken == 7'd64) && edge_ns - changed_ns < SKEW_NS
          && held_old != held_new && taken === held_new) begin
        mask = 7'($urandom);
        taken = (held_old & mask) | (held_new & ~mask);
        bench.dut.u_ingress.g_lane[n].u_receiver.limit = taken;
        mixed_loads++;
        $display("NOTE  %0.3f ns: link %0d loads the limit %0.3f ns after it changed from %0d to %0d, takes %0d", edge_ns, n,
                 edge_ns - changed_ns, held_old, held_new, taken);
      end
    end
  end

  // Link side during the limit reset steps
  // While a step trial runs, each link must hold only the values the bench allows, and no load of the held copy may
  // fall within the skew of a change. The trial's write must also land at its planned offset from the core reset.
  int step_mixes [4];
  int step_outside [4];
  string step_trace [4];
  realtime step_written_ns = -1.0;
  realtime step_reset_rise_ns = -1.0;
  realtime step_reset_fall_ns = -1.0;
  string step_keys [$];
  int step_trials [string];
  int step_possible [string];
  int step_values [string];
  int step_missed [string];
  string step_first [string];

  for (genvar n = 0; n < 4; n++) begin : g_step
    logic [6:0] copy_before = 7'd64;
    logic [6:0] copy_now = 7'd64;
    realtime copy_changed_ns = -100.0;
    logic load_mid = 1'b0;
    logic reset_mid = 1'b0;
    logic core_reset_mid = 1'b0;
    logic core_reset_before = 1'b0;

    always @(bench.dut.u_ingress.g_lane[n].u_receiver.credit_limit) begin
      copy_before = copy_now;
      copy_now = bench.dut.u_ingress.g_lane[n].u_receiver.credit_limit;
      copy_changed_ns = $realtime;
    end

    always @(negedge bench.link_clk) begin
      core_reset_before = core_reset_mid;
      load_mid = bench.dut.u_ingress.g_lane[n].u_receiver.limit_load;
      reset_mid = bench.dut.u_ingress.g_lane[n].u_receiver.link_reset;
      core_reset_mid = bench.dut.u_ingress.g_lane[n].u_receiver.link_core_reset;
    end

    // A core reset level seen for the first cycle could have come a cycle later through its synchronizer, so only a
    // level already seen at the edge before counts as overriding the load.
    always @(posedge bench.link_clk) begin : step_load
      realtime edge_ns;
      logic [6:0] taken;
      edge_ns = $realtime;
      #0.02;
      taken = bench.dut.u_ingress.g_lane[n].u_receiver.limit;
      if (bench.limit_watch && load_mid && !reset_mid && !(core_reset_mid && core_reset_before && taken == 7'd64) &&
          edge_ns - copy_changed_ns < SKEW_NS && copy_before != copy_now) begin
        step_mixes[n]++;
        $display("NOTE  %0.3f ns: link %0d loads its limit %0.3f ns after the held copy changed from %0d to %0d, a possible mix",
                 edge_ns, n, edge_ns - copy_changed_ns, copy_before, copy_now);
      end
    end

    always @(bench.dut.u_ingress.g_lane[n].u_receiver.limit)
      if (bench.limit_watch) begin
        step_trace[n] = $sformatf("%s>%0d", step_trace[n], bench.dut.u_ingress.g_lane[n].u_receiver.limit);
        if (!bench.limit_allowed[n][bench.dut.u_ingress.g_lane[n].u_receiver.limit]) begin
          step_outside[n]++;
          $display("NOTE  %0.3f ns: link %0d holds the limit %0d, none of the values allowed", $realtime, n,
                   bench.dut.u_ingress.g_lane[n].u_receiver.limit);
        end
      end
  end

  function automatic int link_limit(int n);
    case (n)
      0: return int'(bench.dut.u_ingress.g_lane[0].u_receiver.limit);
      1: return int'(bench.dut.u_ingress.g_lane[1].u_receiver.limit);
      2: return int'(bench.dut.u_ingress.g_lane[2].u_receiver.limit);
      default: return int'(bench.dut.u_ingress.g_lane[3].u_receiver.limit);
    endcase
  endfunction

  always @(bench.dut.cfg_credit_limit)
    if (bench.limit_watch && step_written_ns < 0.0 && int'(bench.dut.cfg_credit_limit[bench.limit_lane]) == bench.limit_written)
      step_written_ns = $realtime;

  always @(posedge bench.dut.core_reset)
    step_reset_rise_ns = $realtime;

  always @(negedge bench.dut.core_reset)
    step_reset_fall_ns = $realtime;

  always @(bench.limit_trial_start) begin
    for (int n = 0; n < 4; n++) begin
      step_mixes[n] = 0;
      step_outside[n] = 0;
      step_trace[n] = $sformatf("%0d", link_limit(n));
    end
    step_written_ns = -1.0;
    step_reset_rise_ns = -1.0;
    step_reset_fall_ns = -1.0;
  end

  // Where the write landed against the reset, counted in core edges from the register load
  always @(bench.limit_trial_end) begin : step_judge
    string key;
    string where;
    int measured;
    int mixes;
    int outside;
    bit placed;
    key = $sformatf("%s %0d", bench.limit_case, bench.limit_offset);
    where = "";
    placed = step_written_ns >= 0.0 && step_written_ns - bench.limit_perform_ns < 0.01 &&
             bench.limit_perform_ns - step_written_ns < 0.01;
    if (bench.limit_case == "core_reset_first") begin
      measured = int'(bench.core_edge_index(step_reset_rise_ns) - bench.core_edge_index(bench.limit_perform_ns));
      placed = measured == bench.limit_offset && step_written_ns > step_reset_fall_ns && step_reset_fall_ns > 0.0;
      where = $sformatf(", written %0d core cycles after the reset ended",
                        bench.core_edge_index(step_written_ns) - bench.core_edge_index(step_reset_fall_ns));
    end else if (bench.limit_case inside {"core_reset", "core_in_link_reset", "two_lanes"}) begin
      measured = int'(bench.core_edge_index(step_reset_rise_ns) - bench.core_edge_index(step_written_ns));
      placed = placed && step_reset_rise_ns >= step_written_ns && measured == bench.limit_offset;
    end else if (bench.limit_case == "cfg_reset") begin
      placed = 1;
      where = (step_written_ns >= 0.0) ? ", performed" : ", not performed";
    end
    mixes = 0;
    outside = 0;
    for (int n = 0; n < 4; n++) begin
      mixes += step_mixes[n];
      outside += step_outside[n];
      if (link_limit(n) != bench.model.r_credit_limit[n]) begin
        outside++;
        $display("NOTE  %0.3f ns: link %0d holds the limit %0d after the trial, CREDIT_LIMIT[%0d] is %0d", $realtime, n,
                 link_limit(n), n, bench.model.r_credit_limit[n]);
      end
    end
    if (!step_trials.exists(key)) begin
      step_keys.push_back(key);
      step_trials[key] = 0;
      step_possible[key] = 0;
      step_values[key] = 0;
      step_missed[key] = 0;
      step_first[key] = {where, ", link", $sformatf(" %0d:%s", bench.limit_lane, step_trace[bench.limit_lane])};
    end
    step_trials[key]++;
    step_possible[key] += mixes;
    step_values[key] += outside;
    if (!placed) begin
      step_missed[key]++;
      bench.limit_placed = 0;
    end
    if (mixes + outside != 0 && !short_core_reset)
      bench.fail($sformatf("limit steps %s: %0d possible mixes, %0d values outside on the link side", key, mixes, outside));
  end

  // Held copy at the receivers' ports
  // Every change, over all four lanes, must come at least seven core cycles after the one before, and every limit the
  // link side takes must be 1, 64 or a value that the copy held. Both are counted from the end of the first core reset.
  localparam real COPY_SPACING_NS = 7.0 * 1.176;

  logic [3:0][6:0] copy_ports;
  bit copy_watch = 0;
  realtime copy_last_ns = -1000.0;
  realtime copy_closest_ns = 1.0e9;
  int copy_close = 0;
  int copy_changes = 0;
  int link_foreign = 0;

  // The reset's own change of the copy (all lanes to 64 in or just after a core reset), and its distance from the
  // change before. On the fixed design seven core cycles there means a copy was taken in the cycle before the reset
  // was seen.
  realtime core_reset_fall_ns = -1000.0;
  realtime reset_change_closest_ns = 1.0e9;
  int reset_change_tight = 0;

  realtime core_reset_rise_ns = -1000.0;
  int core_reset_shortest = 1000000;

  always @(posedge bench.dut.core_reset)
    core_reset_rise_ns = $realtime;

  always @(negedge bench.dut.core_reset) begin
    core_reset_fall_ns = $realtime;
    if (copy_watch && int'(($realtime - core_reset_rise_ns) / 1.176 + 0.5) < core_reset_shortest)
      core_reset_shortest = int'(($realtime - core_reset_rise_ns) / 1.176 + 0.5);
  end

  for (genvar n = 0; n < 4; n++) begin : g_port
    assign copy_ports[n] = bench.dut.u_ingress.g_lane[n].u_receiver.credit_limit;
  end

  always @(negedge bench.dut.core_reset)
    copy_watch = 1;

  // Lanes that change in the same time step count as one change
  always @(copy_ports) begin
    if (copy_watch && $realtime - copy_last_ns > 0.001) begin
      copy_changes++;
      if ($realtime - copy_last_ns < copy_closest_ns)
        copy_closest_ns = $realtime - copy_last_ns;
      if (copy_ports == {4{7'd64}} && (bench.dut.core_reset || $realtime - core_reset_fall_ns < COPY_SPACING_NS + 0.01)) begin
        if ($realtime - copy_last_ns < reset_change_closest_ns)
          reset_change_closest_ns = $realtime - copy_last_ns;
        if ($realtime - copy_last_ns < COPY_SPACING_NS + 0.01)
          reset_change_tight++;
      end
      if ($realtime - copy_last_ns < COPY_SPACING_NS - 0.01) begin
        copy_close++;
        if (copy_close <= 20)
          $display("NOTE  %0.3f ns: held copy changed %0.3f ns after its previous change, core_reset %0b", $realtime,
                   $realtime - copy_last_ns, bench.dut.core_reset);
      end
    end
    if ($realtime - copy_last_ns > 0.001)
      copy_last_ns = $realtime;
  end

  function automatic logic [6:0] clamp_limit(logic [6:0] value);
    if (value == 7'd0)
      return 7'd1;
    if (value > 7'd64)
      return 7'd64;
    return value;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_foreign
    logic [6:0] recent [3] = '{7'd64, 7'd64, 7'd64};

    always @(copy_ports[n]) begin
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = clamp_limit(copy_ports[n]);
    end

    always @(bench.dut.u_ingress.g_lane[n].u_receiver.limit) begin : judge
      logic [6:0] value;
      value = bench.dut.u_ingress.g_lane[n].u_receiver.limit;
      if (copy_watch && value != 7'd1 && value != 7'd64 && value != recent[0] && value != recent[1] && value != recent[2])
      begin
        link_foreign++;
        if (link_foreign <= 20)
          $display("NOTE  %0.3f ns: link %0d limit became %0d, a value the held copy never had", $realtime, n, value);
      end
    end
  end

  final begin
    $display("MONITOR held copy: %0d changes, %0d closer than 7 core cycles, closest %0.3f ns, %0d foreign link limits",
             copy_changes, copy_close, copy_closest_ns, link_foreign);
    $display("MONITOR reset change: closest %0.3f ns after the change before, %0d within 7 core cycles", reset_change_closest_ns,
             reset_change_tight);
    $display("MONITOR core reset: shortest %0d core cycles inside, %0d bench errors set aside", core_reset_shortest,
             bench_errors_aside);
    foreach (step_keys[i])
      $display("CROSSING STEP %s: %0d trials, %0d possible mixes, %0d values outside, %0d offsets missed%s  %s",
               step_keys[i], step_trials[step_keys[i]], step_possible[step_keys[i]], step_values[step_keys[i]],
               step_missed[step_keys[i]], step_first[step_keys[i]],
               (step_possible[step_keys[i]] + step_values[step_keys[i]] == 0) ? "PASS" : "FAIL");
    $display("NOTE  crossing model: %0d late reset synchronizer levels, %0d limit loads inside the skew", late_syncs,
             mixed_loads);
  end

endmodule
