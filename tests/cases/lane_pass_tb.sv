`timescale 1ps/1ps

// Lane-level bench of the look-ahead pass: one lane, its FIFO and a link writer, with scenario and seed plusargs
module lane_pass_tb;
  import reconciler_pkg::*;

  logic clk = 0;
  logic link_clk = 0;
  always #588 clk = ~clk;
  always #640 link_clk = ~link_clk;

  logic reset = 1;
  logic flush = 0;
  logic link_clear = 1;

  logic        write_valid = 0;
  logic [63:0] write_data = 0;
  logic [6:0]  link_used;
  logic        fifo_read;
  logic        fifo_scan_read;
  logic [5:0]  fifo_scan_address;
  logic [6:0]  rp;
  logic [6:0]  wp;
  logic [63:0] fifo_data;
  logic        fifo_ready;
  logic        fifo_clear;
  logic        flush_ack;

  lane_fifo u_fifo (
    .link_clk(link_clk), .link_clear(link_clear), .write_valid(write_valid), .write_data(write_data),
    .link_used(link_used), .core_clk_free(clk), .clk(clk), .core_clear(fifo_clear), .read_valid(fifo_read),
    .scan_read(fifo_scan_read), .scan_address(fifo_scan_address), .read_data(fifo_data), .read_pointer(rp),
    .read_ready(fifo_ready), .write_pointer(wp));

  logic table_ready = 0;
  logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] edge_time;
  logic [DOMAINS_MAX-1:0][15:0] period;
  logic [DOMAINS_MAX-1:0][3:0] edge_index;
  logic grant_valid = 0;
  logic [47:0] grant_time = 0;
  logic [47:0] newest_time = 0;
  logic [BANKS-1:0] bank_written = 0;
  logic lane_valid;
  logic [2:0] lane_bank;
  logic [7:0] lane_address;
  logic [63:0] lane_value;
  logic lane_accept;
  logic allow_valid, allow_edge_valid, early_valid, order_error, late_drop, bad_domain_drop, work_next;
  logic [47:0] allow_time, allow_edge_time, early_time;

  initial begin
    for (int d = 0; d < DOMAINS_MAX; d++) begin
      edge_time[d] = 48'd1000;
      period[d] = 16'd10;
      edge_index[d] = 4'd0;
    end
  end

  logic accept_random = 1;
  assign lane_accept = lane_valid && accept_random;
  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      bank_written[b] <= lane_accept && lane_bank == 3'(b);
  always_ff @(posedge clk)
    if (grant_valid) newest_time <= grant_time;

  lane #(.DOMAINS(16)) dut (
    .clk(clk), .reset(reset), .flush(flush),
    .fifo_read(fifo_read), .fifo_scan_read(fifo_scan_read), .fifo_scan_address(fifo_scan_address),
    .fifo_read_pointer(rp), .fifo_data(fifo_data), .fifo_ready(fifo_ready), .fifo_write_pointer(wp),
    .fifo_clear(fifo_clear), .flush_ack(flush_ack),
    .table_ready(table_ready), .edge_time(edge_time), .period(period), .edge_index(edge_index),
    .table_change(1'b0), .change_mask('0), .change_remap(1'b0), .link_enable(1'b1), .domain_enable('1),
    .grant_valid(grant_valid), .grant_time(grant_time), .newest_time(newest_time), .bank_written(bank_written),
    .lane_valid(lane_valid), .lane_bank(lane_bank), .lane_address(lane_address), .lane_value(lane_value),
    .lane_accept(lane_accept), .allow_valid(allow_valid), .allow_time(allow_time),
    .allow_edge_valid(allow_edge_valid), .allow_edge_time(allow_edge_time), .early_valid(early_valid),
    .early_time(early_time), .order_error(order_error), .late_drop(late_drop), .bad_domain_drop(bad_domain_drop),
    .work_next(work_next));

  // link writer
  logic [63:0] queue [$];
  int written_total = 0;
  int stop_at = 1 << 30;
  always @(posedge link_clk) begin
    write_valid <= 0;
    if (!link_clear && queue.size() > 0 && link_used < 7'd62 && written_total < stop_at) begin
      write_valid <= 1;
      write_data <= queue.pop_front();
      written_total++;
    end
  end

  task automatic update(input int domain, input longint t);
    queue.push_back({4'(domain), 3'd1, 9'd0, 48'(t)});
    queue.push_back(64'hA000_0000_0000_0000 | 64'(t));
  endtask

  int cycle = 0;
  always @(posedge clk) cycle++;

  task automatic grant(input longint t);
    @(posedge clk);
    grant_valid <= 1;
    grant_time <= 48'(t);
    @(posedge clk);
    grant_valid <= 0;
  endtask

  // monitor: each answer against min(pass lowest, grant - 1), sampled mid-cycle
  logic        check_pending = 0;
  logic [47:0] check_expect;
  logic        check_returned;
  int errors = 0;
  int deliveries = 0;
  always @(negedge clk) begin
    if (check_pending) begin
      if (dut.scan_result != check_expect) begin
        errors++;
        $display("FAULT cycle %0d: answer %0d, expected min(pass lowest, grant-1) = %0d (read returning in answer cycle: %0d)",
                 cycle, dut.scan_result, check_expect, check_returned);
      end
      check_pending = 0;
    end
    if (dut.scan_deliver) begin
      deliveries++;
      check_pending = 1;
      check_returned = dut.scan_returned;
      check_expect = (!dut.scan_low_valid || dut.pair_below < dut.scan_low) ? dut.pair_below : dut.scan_low;
      $display("cycle %0d deliver: pair_below %0d pair_pointer %0d rp %0d wp %0d scan_pointer %0d scan_low %0d(valid %0d) returned %0d fifo_data.t %0d",
               cycle, dut.pair_below, dut.pair_pointer, rp, wp, dut.scan_pointer, dut.scan_low, dut.scan_low_valid,
               dut.scan_returned, fifo_data[47:0]);
    end
  end


  // necessary condition: the answer is at or below every header still held in the read register, the macro
  // output and the FIFO below the pair's pointer
  function automatic logic [47:0] held_low(input logic [6:0] pointer);
    logic [47:0] low = dut.pair_below;
    logic [6:0] gap = pointer - rp;
    if (dut.flit_valid && dut.flit_is_header && dut.flit[47:0] < low) low = dut.flit[47:0];
    if (dut.macro_valid && dut.next_is_header && dut.macro_data[47:0] < low) low = dut.macro_data[47:0];
    if (gap <= 7'd64)
      for (int k = 0; k < gap; k++) begin
        logic [6:0] e = rp + 7'(k);
        if (!e[0] && u_fifo.u_store.u_macro.mem[e[5:0]][47:0] < low) low = u_fifo.u_store.u_macro.mem[e[5:0]][47:0];
      end
    return low;
  endfunction
  logic [47:0] held_expect;
  int held_errors = 0;
  always @(negedge clk) begin
    if (check_pending && dut.scan_result > held_expect) begin
      held_errors++;
      if (held_errors < 4) $display("UNSAFE cycle %0d: answer %0d above held header or grant-1 %0d", cycle, dut.scan_result, held_expect);
    end
    if (dut.scan_deliver) held_expect = held_low(dut.pair_pointer);
  end

  string scenario;
  int flit_cycles;
  bit scenario_ok = 1;
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "a";
    repeat (12) @(posedge clk);
    link_clear <= 0;
    reset <= 0;
    repeat (5) @(posedge clk);

    if (scenario == "a") begin
      // head beyond the window, 16 in-order updates behind it
      table_ready <= 1;
      update(0, 1250);
      for (int i = 0; i < 16; i++) update(1, 1260 + 2 * i);
      repeat (100) @(posedge clk);
      $display("cycle %0d: stalled, map2_wait %0d rp %0d wp %0d phase %0d", cycle, dut.map2_wait, rp, wp, dut.scan_phase);
      // more updates stream in while two grants settle
      for (int i = 0; i < 10; i++) update(1, 1300 + 2 * i);
      repeat (4) @(posedge clk);
      grant(1100);
      grant(1200);
      repeat (80) @(posedge clk);
      $display("held-header violations %0d", held_errors);
      $display("cycle %0d: scan_result %0d head_low %0d(valid %0d) allow %0d/%0d edge %0d/%0d B %0d",
               cycle, dut.scan_result, dut.head_low, dut.head_low_valid, allow_valid, allow_time,
               allow_edge_valid, allow_edge_time, dut.head_bound);
      scenario_ok = dut.scan_result == 48'd1199 && allow_edge_valid && allow_edge_time == 48'd1199;
    end else if (scenario == "b") begin
      // backlog in window, then a head beyond it with three updates behind
      for (int i = 0; i < 26; i++) update(1, 1000 + 2 * i);
      update(0, 1250);
      for (int i = 0; i < 3; i++) update(1, 1260 + 2 * i);
      repeat (90) @(posedge clk);
      $display("cycle %0d: preloaded rp %0d wp %0d phase %0d", cycle, rp, wp, dut.scan_phase);
      table_ready <= 1;
      flit_cycles = 0;
      repeat (100) begin
        @(negedge clk);
        if (dut.scan_restart) flit_cycles++;
      end
      $display("cycle %0d: restarts in FLIT %0d, map2_wait %0d, phase %0d, scan_low %0d valid %0d", cycle, flit_cycles,
               dut.map2_wait, dut.scan_phase, dut.scan_low, dut.scan_low_valid);
      grant(1300);
      repeat (30) @(posedge clk);
      $display("cycle %0d: scan_result %0d (headers behind the head: 1260, 1262, 1264) head_low %0d edge %0d/%0d B %0d",
               cycle, dut.scan_result, dut.head_low, allow_edge_valid, allow_edge_time, dut.head_bound);
      // The backlog read ahead of the head must not stay in the pass's lowest.
      scenario_ok = dut.scan_result == 48'd1260 && dut.head_low == 48'd1250;
    end else if (scenario == "r") begin
      int seed;
      longint g;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));
      g = 1000;
      table_ready <= 1;
      for (int step = 0; step < 20000; step++) begin
        @(posedge clk);
        if (queue.size() < 8)
          for (int i = 0; i < 4; i++) update($urandom_range(1, 7), 1000 + $urandom_range(0, 140));
        if ($urandom_range(0, 99) < 3) table_ready <= !table_ready;
        accept_random <= $urandom_range(0, 99) < 60;
        if ($urandom_range(0, 99) < 4) begin
          g = g + $urandom_range(0, 3);
          grant_valid <= 1;
          grant_time <= 48'(g);
        end else
          grant_valid <= 0;
      end
      $display("held-header violations %0d", held_errors);
    end else if (scenario == "c") begin
      // long in-window stream, a grant settles early in it, the lane then goes idle
      for (int i = 0; i < 30; i++) update(1, 1100);
      repeat (90) @(posedge clk);
      for (int i = 0; i < 120; i++) update(1, 1100);
      table_ready <= 1;
      repeat (20) @(posedge clk);
      grant(1100);
      @(negedge clk);
      while (!dut.pair_done) @(negedge clk);
      // stop the link 80 flits past the pair's pointer
      stop_at = written_total - ((written_total - int'(dut.fifo_write_pointer)) % 128) + 80; stop_at = stop_at + (stop_at % 2);
      $display("cycle %0d: pair pointer %0d, written %0d, stop at %0d, phase %0d", cycle, wp, written_total, stop_at,
               dut.scan_phase);
      repeat (400) @(posedge clk);
      $display("cycle %0d: rp %0d wp %0d pair_pointer %0d pair_ready %0d phase %0d scan_gap %0d pair_gap %0d work_next %0d lane idle: macro %0d flit %0d map2 %0d out %0d",
               cycle, rp, wp, dut.pair_pointer, dut.pair_ready, dut.scan_phase, dut.scan_gap, dut.pair_gap, work_next,
               dut.macro_valid, dut.flit_valid, dut.map2_valid, dut.out_valid);
      // An idle lane answers its pair and lets its clock gate close.
      scenario_ok = !dut.pair_ready && !work_next;
      repeat (2000) @(posedge clk);
      $display("cycle %0d: pair_ready %0d work_next %0d", cycle, dut.pair_ready, work_next);
      grant(1101);
      repeat (20) @(posedge clk);
      $display("cycle %0d: after a new grant pair_ready %0d work_next %0d", cycle, dut.pair_ready, work_next);
    end
    $display("deliveries %0d answer faults %0d", deliveries, errors);
    if (errors == 0 && held_errors == 0 && deliveries > 0 && scenario_ok)
      $display("LANE PASS scenario %s", scenario);
    else
      $display("LANE FAIL scenario %s: %0d answer faults, %0d unsafe answers, %0d answers, scenario check %0d", scenario,
               errors, held_errors, deliveries, scenario_ok);
    $finish;
  end
endmodule
