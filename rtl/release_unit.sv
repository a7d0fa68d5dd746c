// Release unit: occupancy, instant advance, effective grant and the two fabric picks
//
// Bank writes set occupancy bits in the ring and, when their (domain, slot) is that of the current
// or the next instant, in the pick's vectors in the same cycle. The pick sends up to two words a
// cycle to the ports and moves to the next instant in the cycle that empties the current one,
// once the calendar's time for it is within the effective grant. The advance costs no cycle,
// because the next vector is already held and the one after it is read from the ring meanwhile.
module release_unit
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  cfg_run,
  input  logic                  cfg_run_start,
  // Words already stored must still leave at their edges after a domain is disabled, so the
  // release follows the calendar masks alone and leaves the enable bits to the lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           cfg_domain_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]           cfg_calendar_length,
  input  logic [47:0]           cfg_start_time,
  input  logic                  cal_access_valid,
  input  logic                  cal_access_write,
  input  logic [9:0]            cal_access_index,
  input  logic [31:0]           cal_access_wdata,
  output logic                  cal_access_done,
  output logic [31:0]           cal_access_rdata,
  input  logic [3:0]            lane_allow_valid,
  input  logic [3:0][47:0]      lane_allow_time,
  input  logic [3:0]            lane_edge_valid,
  input  logic [3:0][47:0]      lane_edge_time,
  input  logic [3:0]            lane_early_valid,
  input  logic [3:0][47:0]      lane_early_time,
  input  logic [7:0]            bank_write_valid,
  input  logic [7:0][7:0]       bank_write_address,
  output logic                  advance_valid,
  output logic [15:0]           advance_mask,
  output logic [1:0]            read_valid,
  output logic [1:0][2:0]       read_bank,
  output logic [1:0][7:0]       read_address,
  output logic [1:0]            read_valid_next,
  output logic [1:0]            beat_valid,
  output logic [1:0][3:0]       beat_domain,
  output logic [1:0][2:0]       beat_group,
  output logic [1:0]            beat_last,
  output logic [1:0]            beat_empty,
  output logic [1:0]            beat_valid_next,
  input  logic [1:0]            egress_credit,
  output logic [3:0]            duplicate_count,
  output logic                  status_running,
  output logic [9:0]            status_instant,
  output logic                  status_grant_seen,
  output logic                  work_next
);

  logic running;

  assign running = cfg_run & ~cfg_run_start;

  logic [15:0] present;

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      present[d] = d < DOMAINS;
    end
  end

  // Bank write register
  // bank_write_valid must be high in the cycle whose closing edge writes the macro. The duplicate
  // and repeat handling below counts on that order against the pick's reads.
  logic [7:0]      write_valid;
  logic [7:0][7:0] write_address;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 8'd0;
    else
      write_valid <= bank_write_valid;
  end

  always_ff @(posedge clk) begin
    write_address <= bank_write_address;
  end

  // Calendar
  logic        advance;
  logic        next_valid;
  logic        next_virtual;
  logic [47:0] next_time;
  logic [15:0] next_mask;
  logic [9:0]  next_index;
  logic        after_valid;
  logic        after_virtual;
  logic [47:0] after_time;
  logic [15:0] after_mask;
  logic        calendar_busy;

  // Current instant's virtual flag and time, read by the effective grant
  logic        current_virtual;
  logic [47:0] current_time;

  // Effective grant
  logic grant_valid;
  logic next_granted;
  logic after_granted;

  g_eff u_g_eff (
    .clk              (clk),
    .reset            (reset),
    .clear            (cfg_run_start),
    .lane_allow_valid (lane_allow_valid),
    .lane_allow_time  (lane_allow_time),
    .lane_edge_valid  (lane_edge_valid),
    .lane_edge_time   (lane_edge_time),
    .current_time     (current_time),
    .current_virtual  (current_virtual),
    .next_virtual     (next_virtual),
    .lane_early_valid (lane_early_valid),
    .lane_early_time  (lane_early_time),
    .next_time        (next_time),
    .after_time       (after_time),
    .grant_valid      (grant_valid),
    .next_granted     (next_granted),
    .after_granted    (after_granted)
  );

  calendar u_calendar (
    .clk                 (clk),
    .reset               (reset),
    .cfg_run             (cfg_run),
    .cfg_run_start       (cfg_run_start),
    .cfg_calendar_length (cfg_calendar_length),
    .cfg_start_time      (cfg_start_time),
    .cal_access_valid    (cal_access_valid),
    .cal_access_write    (cal_access_write),
    .cal_access_index    (cal_access_index),
    .cal_access_wdata    (cal_access_wdata),
    .cal_access_done     (cal_access_done),
    .cal_access_rdata    (cal_access_rdata),
    .advance             (advance),
    .next_valid          (next_valid),
    .next_virtual        (next_virtual),
    .next_time           (next_time),
    .next_mask           (next_mask),
    .next_index          (next_index),
    .after_valid         (after_valid),
    .after_virtual       (after_virtual),
    .after_time          (after_time),
    .after_mask          (after_mask),
    .busy                (calendar_busy)
  );

  // Current instant
  logic [15:0]      current_mask;
  logic [9:0]       current_index;
  logic [15:0][3:0] slot;
  logic [15:0]      mask_next;
  logic [15:0]      mask_after;
  logic [15:0][3:0] slot_next;
  logic [15:0][3:0] slot_after;

  assign mask_next = next_mask & present & {16{next_valid}};
  assign mask_after = after_mask & present & {16{after_valid}};

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      slot_next[d] = slot[d] + 4'(current_mask[d]);
    end
  end

  // The slot of the instant after next selects the ring read, so it is kept in its own register
  // and stepped by that instant's mask at each advance, instead of being added up in the cycle.
  always_ff @(posedge clk) begin
    if (reset | cfg_run_start)
      slot_after <= '0;
    else if (advance) begin
      for (int d = 0; d < 16; d++) begin
        slot_after[d] <= slot_after[d] + 4'(mask_after[d]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | cfg_run_start) begin
      current_mask <= 16'd0;
      current_index <= 10'd0;
      current_virtual <= 1'b1;
      slot <= '0;
    end
    else if (advance) begin
      current_mask <= mask_next;
      current_index <= next_index;
      current_virtual <= next_virtual;
      slot <= slot_next;
    end
  end

  // The current instant's time, for the lanes' edge bounds. A virtual instant has none.
  always_ff @(posedge clk) begin
    if (advance)
      current_time <= next_time;
  end

  // Bank write hits
  // A write that matches last cycle's pick was read by it (the bank wrote first), so it sets no
  // bit in the current vector. Any other hit on the current instant holds the advance for a cycle.
  logic [7:0]       previous_pick;
  logic [7:0]       hit_current;
  logic [7:0]       hit_next;
  logic [7:0]       hit_after;
  logic [7:0][15:0] current_set;
  logic [7:0][15:0] next_set;
  logic [7:0][15:0] after_set;
  logic             write_into_current;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] domain;
      logic [3:0] write_slot;
      logic [15:0] word;

      domain = {write_address[b][7], 3'(b)};
      write_slot = write_address[b][6:3];
      word = 16'd1 << {write_address[b][7], write_address[b][2:0]};
      previous_pick[b] = (read_valid[0] & (read_bank[0] == 3'(b)) & (read_address[0] == write_address[b])) |
                         (read_valid[1] & (read_bank[1] == 3'(b)) & (read_address[1] == write_address[b]));
      hit_current[b] = write_valid[b] & current_mask[domain] & (write_slot == slot[domain]) & ~previous_pick[b];
      hit_next[b] = write_valid[b] & mask_next[domain] & (write_slot == slot_next[domain]);
      hit_after[b] = write_valid[b] & mask_after[domain] & (write_slot == slot_after[domain]);
      current_set[b] = word & {16{hit_current[b]}};
      next_set[b] = word & {16{hit_next[b]}};
      after_set[b] = word & {16{hit_after[b]}};
    end
  end

  assign write_into_current = |hit_current;

  // Occupancy ring
  logic [7:0][15:0] after_word;
  logic [7:0][15:0] after_vector;
  logic [7:0]       duplicate;

  occupancy_ring #(
    .DOMAINS (DOMAINS)
  ) u_ring (
    .clk           (clk),
    .reset         (reset),
    .clear         (cfg_run_start),
    .write_valid   (write_valid),
    .write_address (write_address),
    .clear_valid   (read_valid),
    .clear_bank    (read_bank),
    .clear_address (read_address),
    .after_slot    (slot_after),
    .after_mask    (mask_after),
    .after_word    (after_word),
    .duplicate     (duplicate)
  );

  assign after_vector = after_word | after_set;

  // Next instant against the grant
  logic ready;
  logic next_ok;
  logic after_ok;

  assign next_ok = next_valid & (next_virtual | next_granted);
  assign after_ok = after_valid & (after_virtual | after_granted);

  always_ff @(posedge clk) begin
    if (reset | cfg_run_start)
      ready <= 1'b0;
    else
      ready <= advance ? after_ok : next_ok;
  end

  // Port credits
  logic [1:0][7:0] credit;
  logic [1:0]      credit_ok;
  logic [1:0]      beat_valid_d;
  logic            credits_out;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset)
        credit[p] <= 8'(EGRESS_CAPACITY);
      else if (beat_valid_d[p])
        credit[p] <= credit[p] + 8'(egress_credit[p]) - 8'd1;
      else
        credit[p] <= credit[p] + 8'(egress_credit[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      credit_ok[p] = credit[p] != 8'd0;
    end
  end

  assign credits_out = (credit[0] != 8'(EGRESS_CAPACITY)) | (credit[1] != 8'(EGRESS_CAPACITY));

  // Pick
  logic            advance_allowed;
  logic [1:0]      port_go;
  logic [1:0][2:0] port_bank;
  logic [1:0][3:0] port_index;
  logic            current_busy;

  assign advance_allowed = running & next_valid & after_valid & ready & ~write_into_current &
                           (current_virtual | (&credit_ok));

  release_pick u_pick (
    .clk             (clk),
    .reset           (reset),
    .clear           (cfg_run_start),
    .pick_enable     (running),
    .advance_allowed (advance_allowed),
    .credit_ok       (credit_ok),
    .current_set     (current_set),
    .next_set        (next_set),
    .after_vector    (after_vector),
    .port_go         (port_go),
    .port_bank       (port_bank),
    .port_index      (port_index),
    .advance         (advance),
    .current_busy    (current_busy)
  );

  // Beats and reads
  // Every port closes a real instant in its advance cycle, with the word it sends there or with
  // an empty beat, so the fabric sees exactly one last beat per instant on each port.
  logic closing;

  assign closing = advance & ~current_virtual;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beat_valid_d[p] = port_go[p] | closing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 2'd0;
      read_bank <= '0;
      read_address <= '0;
      beat_valid <= 2'd0;
      beat_domain <= '0;
      beat_group <= '0;
      beat_last <= 2'd0;
      beat_empty <= 2'd0;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        logic [3:0] domain;

        domain = {port_index[p][3], port_bank[p]};
        read_valid[p] <= port_go[p];
        read_bank[p] <= port_bank[p];
        read_address[p] <= {port_index[p][3], slot[domain], port_index[p][2:0]};
        beat_valid[p] <= beat_valid_d[p];
        beat_domain[p] <= port_go[p] ? domain : 4'd0;
        beat_group[p] <= port_go[p] ? port_index[p][2:0] : 3'd0;
        beat_last[p] <= closing;
        beat_empty[p] <= closing & ~port_go[p];
      end
    end
  end

  // Gate terms from registers only, a superset of the pick's own decision
  assign read_valid_next = {2{running & current_busy}};
  assign beat_valid_next = {2{running & (current_busy | advance_allowed)}};

  // Advance event to the mapper table
  always_ff @(posedge clk) begin
    if (reset) begin
      advance_valid <= 1'b0;
      advance_mask <= 16'd0;
    end
    else begin
      advance_valid <= closing;
      advance_mask <= current_mask;
    end
  end

  // Duplicates
  logic [3:0] duplicate_sum;

  always_comb begin
    duplicate_sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      duplicate_sum = duplicate_sum + 4'(duplicate[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      duplicate_count <= 4'd0;
    else
      duplicate_count <= duplicate_sum;
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      status_running <= 1'b0;
      status_grant_seen <= 1'b0;
    end
    else begin
      status_running <= cfg_run;
      if (cfg_run_start)
        status_grant_seen <= 1'b0;
      else if (grant_valid)
        status_grant_seen <= 1'b1;
    end
  end

  assign status_instant = current_index;

  // Gate term
  // Lane allowances are levels that can rise while run is clear and nothing else clocks the
  // region, so a full set not yet seen in STATUS keeps the gate open until it is.
  assign work_next = cfg_run | cfg_run_start | cal_access_valid | calendar_busy | credits_out |
                     (|write_valid) | (|read_valid) | (|beat_valid) | advance_valid |
                     (duplicate_count != 4'd0) |
                     ((&lane_allow_valid) & ~status_grant_seen);

endmodule
