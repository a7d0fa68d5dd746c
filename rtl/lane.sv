// Lane: pairs each header with its value, maps it to a ring slot and keeps the lane's grant allowance
// A header leaves the read register into a lookup stage that registers its domain's table entry,
// then three mapping stages: the difference to that entry's edge, then two quotient bits per
// stage, each pair found by comparing against 4, 8 and 12 periods (then 1, 2 and 3) in parallel.
// Its value waits beside it in a two-entry queue, and both leave through the output register to
// the write crossbar. A head whose quotient reaches 15 waits in the second mapping stage and goes
// back through the lookup whenever its domain's table entry has moved.
module lane
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  flush,

  // lane FIFO
  output logic                                  fifo_read,
  output logic                                  fifo_scan_read,
  output logic [5:0]                            fifo_scan_address,
  input  logic [6:0]                            fifo_read_pointer,
  input  logic [63:0]                           fifo_data,
  input  logic                                  fifo_ready,
  input  logic [6:0]                            fifo_write_pointer,
  output logic                                  fifo_clear,
  output logic                                  flush_ack,

  // mapper table and configuration
  input  logic                                  table_ready,
  input  logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] edge_time,
  input  logic [DOMAINS_MAX-1:0][15:0]          period,
  input  logic [DOMAINS_MAX-1:0][3:0]           edge_index,
  input  logic                                  table_change,
  input  logic [DOMAINS_MAX-1:0]                change_mask,
  input  logic                                  change_remap,
  input  logic                                  link_enable,
  input  logic [DOMAINS_MAX-1:0]                domain_enable,

  // grant and this lane's bank writes
  input  logic                                  grant_valid,
  input  logic [TIME_BITS-1:0]                  grant_time,
  input  logic [TIME_BITS-1:0]                  newest_time,
  input  logic [BANKS-1:0]                      bank_written,

  // write crossbar
  output logic                                  lane_valid,
  output logic [2:0]                            lane_bank,
  output logic [7:0]                            lane_address,
  output logic [63:0]                           lane_value,
  input  logic                                  lane_accept,

  output logic                                  allow_valid,
  output logic [TIME_BITS-1:0]                  allow_time,
  output logic                                  allow_edge_valid,
  output logic [TIME_BITS-1:0]                  allow_edge_time,
  output logic                                  early_valid,
  output logic [TIME_BITS-1:0]                  early_time,
  output logic                                  order_error,
  output logic                                  late_drop,
  output logic                                  bad_domain_drop,
  output logic                                  work_next
);

  // The snapshot register loads six core edges after the edge that samples grant_valid, from
  // the pointer that the synchronizer held after the fifth. A flit at the pins by that edge
  // changes the Gray pointer within 2.6 ns (pin register and FIFO write, two link cycles), so
  // the first synchronizer stage has it by the third edge and the second by the fourth. The
  // grant takes three edges to reach the count (pin, capture and the ingress register).
  localparam logic [2:0] SETTLE_CYCLES = 3'd2;

  // read register
  logic        macro_valid;
  logic        flit_valid;
  logic [63:0] flit;
  logic        flit_is_header;
  logic        next_is_header;
  logic        macro_to_flit;
  logic        flit_to_map;
  logic        flit_to_value;
  logic        flit_leaves;

  // values waiting for their headers
  logic             value_valid;
  logic             value_full;
  logic             value_write_entry;
  logic             value_read_entry;
  logic [1:0][63:0] value_entry;
  logic [63:0]      value;

  // lookup stage
  logic                 lookup_valid;
  logic [TIME_BITS-1:0] lookup_time;
  logic [3:0]           lookup_domain;
  logic [2:0]           lookup_group;
  logic [TIME_BITS-1:0] lookup_edge;
  logic [15:0]          lookup_period;
  logic [3:0]           lookup_index;
  logic                 lookup_enabled;
  logic                 lookup_link_off;
  logic                 lookup_stale;
  logic                 lookup_remap;
  logic                 lookup_keep;
  logic                 lookup_load;
  logic                 lookup_to_map1;

  // first mapping stage
  logic                 map1_valid;
  logic [TIME_BITS-1:0] map1_time;
  logic [3:0]           map1_domain;
  logic [2:0]           map1_group;
  logic                 map1_negative;
  logic                 map1_near;
  logic [19:0]          map1_remainder;
  logic [15:0]          map1_period;
  logic [17:0]          map1_period3;
  logic [3:0]           map1_index;
  logic                 map1_bad;
  logic                 map1_link_off;
  logic                 map1_stale;
  logic                 map1_remap;
  logic                 map1_keep;
  logic                 map1_wait;
  logic                 map1_to_map2;

  // second mapping stage
  logic                 map2_valid;
  logic [TIME_BITS-1:0] map2_time;
  logic [3:0]           map2_domain;
  logic [2:0]           map2_group;
  logic [15:0]          map2_period;
  logic [17:0]          map2_period3;
  logic [19:0]          map2_remainder;
  logic [1:0]           map2_quotient;
  logic [3:0]           map2_index;
  logic                 map2_current;
  logic                 map2_late;
  logic                 map2_wait;
  logic                 map2_bad;
  logic                 map2_link_off;
  logic                 map2_stale;
  logic                 map2_remap;
  logic                 map2_retry_needed;
  logic                 map2_to_out;
  logic                 retry;
  logic                 retry_source;

  // output register
  logic        out_valid;
  logic        out_drop;
  logic [3:0]  out_domain;
  logic [3:0]  out_slot;
  logic [2:0]  out_group;
  logic [63:0] out_value;
  logic        out_leaves;
  logic        late_pulse;
  logic        bad_pulse;

  // read control

  // A mapping made before the table moved keeps its slot as long as the quotient is not
  // negative, because the index and the quotient move together. So only a waiting head is
  // mapped again, and after a run start every header still in the stages.
  assign map2_retry_needed = map2_valid && ((map2_wait && map2_stale) || map2_remap);
  assign retry = map2_retry_needed && !lookup_valid && !map1_valid && !flush;

  // The source select leaves out the flush, which clears the lookup stage anyway. That keeps the
  // synchronized link reset off the table read.
  assign retry_source = map2_retry_needed && !lookup_valid && !map1_valid;

  // A header enters the lookup stage only when it is empty and never behind a head that waits,
  // or will wait once it reaches the second stage. So a head that has to be mapped again always
  // finds the lookup and the first stage free.
  assign flit_to_map = flit_valid && flit_is_header && !lookup_valid && !(map1_valid && map1_wait) && !(map2_valid && map2_wait)
                     && !map2_retry_needed && !flush;
  assign flit_to_value = flit_valid && !flit_is_header && !value_full && !flush;
  assign flit_leaves = flit_to_map || flit_to_value;
  assign macro_to_flit = macro_valid && (!flit_valid || flit_leaves) && !flush;
  assign fifo_read = table_ready && fifo_ready && (!macro_valid || macro_to_flit) && !flush && !reset;
  assign fifo_clear = reset || flush;

  // A look-ahead read overwrites the macro output, so the flit waiting there is kept aside first.
  logic        macro_held;
  logic [63:0] macro_hold;
  logic [63:0] macro_data;

  assign macro_data = macro_held ? macro_hold : fifo_data;

  always_ff @(posedge clk) begin
    if (macro_to_flit) begin
      flit <= macro_data;
      flit_is_header <= next_is_header;
    end
    if (reset || flush) begin
      macro_valid <= 1'b0;
      flit_valid <= 1'b0;
      next_is_header <= 1'b1;
    end else begin
      macro_valid <= fifo_read || (macro_valid && !macro_to_flit);
      flit_valid <= macro_to_flit || (flit_valid && !flit_leaves);
      if (macro_to_flit)
        next_is_header <= !next_is_header;
    end
  end

  // value queue
  // A value is held until its header leaves the second mapping stage, and the next value can
  // arrive in that same cycle. It goes into the second entry, because with one entry a lane
  // would take only two updates every five cycles. Both flags are registers, which keeps the
  // output handshake off the FIFO read enable.
  always_ff @(posedge clk) begin
    if (flit_to_value)
      value_entry[value_write_entry] <= flit;
    if (reset || flush) begin
      value_valid <= 1'b0;
      value_full <= 1'b0;
      value_write_entry <= 1'b0;
      value_read_entry <= 1'b0;
    end else begin
      if (flit_to_value && !map2_to_out) begin
        value_valid <= 1'b1;
        value_full <= value_valid;
      end else if (map2_to_out && !flit_to_value) begin
        value_valid <= value_full;
        value_full <= 1'b0;
      end
      if (flit_to_value)
        value_write_entry <= !value_write_entry;
      if (map2_to_out)
        value_read_entry <= !value_read_entry;
    end
  end

  assign value = value_entry[value_read_entry];

  // lookup stage: table read
  logic [TIME_BITS-1:0]   source_time;
  logic [3:0]             source_domain;
  logic [2:0]             source_group;
  logic [DOMAINS_MAX-1:0] source_select;
  logic [TIME_BITS-1:0]   source_edge;
  logic [15:0]            source_period;
  logic [3:0]             source_index;
  logic                   source_enabled;
  logic                   source_changed;

  assign source_time = retry_source ? map2_time : flit[TIME_BITS-1:0];
  assign source_domain = retry_source ? map2_domain : flit[63:60];
  assign source_group = retry_source ? map2_group : flit[59:57];

  // The table is read as an AND-OR of the decoded domain, which is shallower and smaller
  // than a binary mux of sixteen entries. Untracked domains select nothing and read zero.
  always_comb begin
    source_edge = '0;
    source_period = '0;
    source_index = '0;
    source_enabled = 1'b0;
    source_changed = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      source_select[d] = source_domain == 4'(d);
      source_edge = source_edge | (edge_time[d] & {TIME_BITS{source_select[d]}});
      source_period = source_period | (period[d] & {16{source_select[d]}});
      source_index = source_index | (edge_index[d] & {4{source_select[d]}});
      source_enabled = source_enabled | (domain_enable[d] && source_select[d]);
      source_changed = source_changed | (change_mask[d] && source_select[d]);
    end
    for (int d = DOMAINS; d < DOMAINS_MAX; d++)
      source_select[d] = 1'b0;
  end

  assign lookup_load = flit_to_map || retry;
  assign lookup_to_map1 = lookup_valid && !map1_valid && !flush;

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_time <= source_time;
      lookup_domain <= source_domain;
      lookup_group <= source_group;
      lookup_edge <= source_edge;
      lookup_period <= source_period;
      lookup_index <= source_index;
      lookup_enabled <= source_enabled;
      lookup_link_off <= !link_enable;
    end
    if (reset || flush)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= lookup_load || (lookup_valid && !lookup_to_map1);
  end

  // The table moves at the edge after table_change, so a lookup made in that cycle is stale.
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_stale <= table_change && source_changed;
      lookup_remap <= table_change && change_remap;
      lookup_keep <= retry && !map2_remap;
    end else begin
      lookup_stale <= lookup_stale || (table_change && change_mask[lookup_domain]);
      lookup_remap <= lookup_remap || (table_change && change_remap);
    end
  end

  // first stage: delta and the wait test
  logic [TIME_BITS-1:0] delta;
  logic [TIME_BITS-1:0] wait_lead;
  logic                 lookup_bad;

  assign delta = lookup_time - lookup_edge;

  // The wait test (delta >= 15 P) is made in this stage, because no header may enter the lookup
  // stage behind a head that will wait. It is written with its own operands rather than from
  // delta, so that synthesis builds it beside the subtraction and not behind it.
  assign wait_lead = lookup_time + {32'd0, lookup_period} - lookup_edge - {28'd0, lookup_period, 4'b0000};
  assign lookup_bad = !lookup_enabled || (lookup_period == 16'd0);

  always_ff @(posedge clk) begin
    if (lookup_to_map1) begin
      map1_time <= lookup_time;
      map1_domain <= lookup_domain;
      map1_group <= lookup_group;
      // delta is kept only as its sign, a range flag, the wait test and the bits the division uses
      map1_negative <= delta[TIME_BITS-1];
      map1_near <= &delta[TIME_BITS-1:17];
      map1_wait <= !lookup_bad && !lookup_link_off && !delta[TIME_BITS-1] && !wait_lead[TIME_BITS-1];
      map1_remainder <= delta[19:0];
      map1_period <= lookup_period;
      map1_period3 <= {1'b0, lookup_period, 1'b0} + {2'b00, lookup_period};
      map1_index <= lookup_index;
      map1_bad <= lookup_bad;
      map1_link_off <= lookup_link_off;
    end
    if (reset || flush)
      map1_valid <= 1'b0;
    else
      map1_valid <= lookup_to_map1 || (map1_valid && !map1_to_map2);
  end

  always_ff @(posedge clk) begin
    if (lookup_to_map1) begin
      map1_stale <= lookup_stale || (table_change && change_mask[lookup_domain]);
      map1_remap <= lookup_remap || (table_change && change_remap);
      map1_keep <= lookup_keep;
    end else begin
      map1_stale <= map1_stale || (table_change && change_mask[map1_domain]);
      map1_remap <= map1_remap || (table_change && change_remap);
    end
  end

  assign map1_to_map2 = map1_valid && !map2_valid && !flush;

  // second stage: window checks and quotient bits 3 and 2
  logic        negative;
  logic        current;
  logic [19:0] remainder;
  logic [20:0] less4;
  logic [20:0] less8;
  logic [20:0] less12;

  assign negative = map1_negative;
  assign remainder = map1_remainder;
  // -P <= delta < 0, with delta known to be within 2^17 below zero
  assign current = negative && map1_near && (({1'b0, remainder[17:0]} + {3'b000, map1_period}) >= 19'h40000);
  assign less4 = {1'b0, remainder} - {3'b000, map1_period, 2'b00};
  assign less8 = {1'b0, remainder} - {2'b00, map1_period, 3'b000};
  assign less12 = {1'b0, remainder} - {1'b0, map1_period3, 2'b00};

  always_ff @(posedge clk) begin
    if (map1_to_map2) begin
      map2_time <= map1_time;
      map2_domain <= map1_domain;
      map2_group <= map1_group;
      map2_period <= map1_period;
      map2_period3 <= map1_period3;
      map2_index <= map1_index;
      map2_current <= current;
      map2_late <= negative && !current;
      map2_wait <= map1_wait;
      map2_bad <= map1_bad;
      map2_link_off <= map1_link_off;
      if (!less12[20]) begin
        map2_quotient <= 2'd3;
        map2_remainder <= less12[19:0];
      end else if (!less8[20]) begin
        map2_quotient <= 2'd2;
        map2_remainder <= less8[19:0];
      end else if (!less4[20]) begin
        map2_quotient <= 2'd1;
        map2_remainder <= less4[19:0];
      end else begin
        map2_quotient <= 2'd0;
        map2_remainder <= remainder;
      end
    end
    if (reset || flush)
      map2_valid <= 1'b0;
    else
      map2_valid <= map1_to_map2 || (map2_valid && !map2_to_out && !retry);
  end

  always_ff @(posedge clk) begin
    if (map1_to_map2) begin
      map2_stale <= map1_stale || (table_change && change_mask[map1_domain]);
      map2_remap <= map1_remap || (table_change && change_remap);
    end else begin
      map2_stale <= map2_stale || (table_change && change_mask[map2_domain]);
      map2_remap <= map2_remap || (table_change && change_remap);
    end
  end

  // third stage: quotient bits 1 and 0 and the slot
  logic        above1;
  logic        above2;
  logic        above3;
  logic [3:0]  slot_base;
  logic [3:0]  slot_future;
  logic [3:0]  slot;
  logic        drop;

  assign above1 = map2_remainder >= {4'h0, map2_period};
  assign above2 = map2_remainder >= {3'b000, map2_period, 1'b0};
  assign above3 = map2_remainder >= {2'b00, map2_period3};

  // slot = index + 1 + quotient, with the last two quotient bits chosen at the end
  assign slot_base = map2_index + {map2_quotient, 2'b01};

  always_comb begin
    if (above3)
      slot_future = slot_base + 4'd3;
    else if (above2)
      slot_future = slot_base + 4'd2;
    else if (above1)
      slot_future = slot_base + 4'd1;
    else
      slot_future = slot_base;
  end

  assign slot = map2_current ? map2_index : slot_future;
  assign drop = map2_bad || map2_link_off || map2_late;

  assign out_leaves = out_valid && (out_drop || lane_accept);
  assign map2_to_out = map2_valid && !map2_wait && !map2_retry_needed && value_valid && (!out_valid || out_leaves) && !flush;

  always_ff @(posedge clk) begin
    if (map2_to_out) begin
      out_drop <= drop;
      out_domain <= map2_domain;
      out_slot <= slot;
      out_group <= map2_group;
      out_value <= value;
    end
    if (reset || flush) begin
      out_valid <= 1'b0;
      late_pulse <= 1'b0;
      bad_pulse <= 1'b0;
    end else begin
      out_valid <= map2_to_out || (out_valid && !out_leaves);
      late_pulse <= map2_to_out && map2_late && !map2_bad && !map2_link_off;
      bad_pulse <= map2_to_out && map2_bad && !map2_link_off;
    end
  end

  assign lane_valid = out_valid && !out_drop;
  assign lane_bank = out_domain[2:0];
  assign lane_address = {out_domain[3], out_slot, out_group};
  assign lane_value = out_value;
  assign late_drop = late_pulse;
  assign bad_domain_drop = bad_pulse;

  // order check
  // A header of a disabled link is dropped before the order check, so it neither counts an
  // order error nor becomes the timestamp that the next header is compared with.
  logic                 previous_valid;
  logic [TIME_BITS-1:0] previous_time;
  logic [TIME_BITS-1:0] order_lead;
  logic                 order_pulse;
  logic                 order_check;

  assign order_check = flit_to_map && link_enable;
  assign order_lead = flit[TIME_BITS-1:0] - previous_time;

  always_ff @(posedge clk) begin
    if (order_check)
      previous_time <= flit[TIME_BITS-1:0];
    if (reset || flush) begin
      previous_valid <= 1'b0;
      order_pulse <= 1'b0;
    end else begin
      order_pulse <= order_check && previous_valid && order_lead[TIME_BITS-1];
      if (change_remap)
        previous_valid <= 1'b0;
      else if (order_check)
        previous_valid <= 1'b1;
    end
  end

  assign order_error = order_pulse;

  // Every update leaves the output register in FIFO order, two flits each, so the count of
  // retired flits tells how far the lane has come against a write pointer snapshot.
  logic [6:0] retired;

  always_ff @(posedge clk) begin
    if (reset || flush)
      retired <= '0;
    else if (out_leaves)
      retired <= retired + 7'd2;
  end

  // updates of this lane between the crossbar and their bank write, per bank
  logic [BANKS-1:0][2:0] in_flight;
  logic [BANKS-1:0][2:0] owed;
  logic                  in_flight_clear;
  logic                  owed_clear;
  logic                  in_flight_settled;
  logic                  owed_settled;

  // settled: clear once this cycle's bank writes are counted
  always_comb begin
    in_flight_clear = 1'b1;
    owed_clear = 1'b1;
    in_flight_settled = 1'b1;
    owed_settled = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (in_flight[b] != 3'd0)
        in_flight_clear = 1'b0;
      if (owed[b] != 3'd0)
        owed_clear = 1'b0;
      if (in_flight[b] != 3'd0 && !(in_flight[b] == 3'd1 && bank_written[b]))
        in_flight_settled = 1'b0;
      if (owed[b] != 3'd0 && !(owed[b] == 3'd1 && bank_written[b]))
        owed_settled = 1'b0;
    end
  end

  // grant settling
  logic                 settle_active;
  logic [2:0]           settle_count;
  logic [TIME_BITS-1:0] settle_time;
  logic                 newest_valid;
  logic                 settle_done;
  logic                 settle_take;
  logic                 settle_known;
  logic [TIME_BITS-1:0] settle_gap;

  // grant tracked against its snapshot
  logic                 tracked_valid;
  logic [TIME_BITS-1:0] tracked_time;
  logic [6:0]           tracked_pointer;
  logic                 tracked_passed;
  logic [6:0]           distance;
  logic                 pass;
  logic                 full_allow;
  logic                 head_allow;
  logic                 take_snapshot;

  // allowance
  logic                 candidate_valid;
  logic [TIME_BITS-1:0] candidate_time;
  logic [TIME_BITS-1:0] candidate_edge;
  logic [TIME_BITS-1:0] candidate_lead;
  logic                 candidate_take;
  logic [TIME_BITS-1:0] tracked_lead;

  // landing edge of the update in the second mapping stage
  logic [3:0][17:0]      multiple;
  logic [4:0][21:0]      landing_sum;
  logic [3:1][20:0]      short_sum;
  logic [4:0]            pick;
  logic [19:0]           landing_low;
  logic [4:0]            carry;
  logic                  early;
  logic                  early_part;
  logic                  landing_at_grant;

  // held for the cycle after the decision
  logic                  early_held;
  logic                  drop_held;
  logic [4:0]            pick_held;
  logic [4:0]            carry_held;
  logic [19:0]           landing_low_held;
  logic [TIME_BITS-21:0] time_high_held;
  logic [TIME_BITS-21:0] time_high_next_held;
  logic [TIME_BITS-1:0]  landing_held;
  logic [TIME_BITS-1:0]  landing_gap;

  // The edge lies (k + 1) periods above the timestamp less the remainder, where k is the quotient's
  // last two bits. Every k gets its own sums, and k is found by compares of our own, so that the
  // choice comes last and the slot's compares carry no extra load. A current-edge update always
  // leaves the second stage with twelve periods taken off its negative remainder, so its edge lies
  // 2^20 less that sum above the timestamp.
  assign multiple[0] = {2'b00, map2_period};
  assign multiple[1] = {1'b0, map2_period, 1'b0};
  assign multiple[2] = map2_period3;
  assign multiple[3] = {map2_period, 2'b00};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      landing_sum[k] = {2'b00, map2_time[19:0]} + {4'h0, multiple[k]} - {2'b00, map2_remainder};
    end
    landing_sum[4] = {2'b01, map2_time[19:0]} - {2'b00, map2_remainder} - {2'b00, map2_period3, 2'b00};
    for (int k = 0; k < 5; k++) begin
      carry[k] = landing_sum[k][20];
    end
    for (int k = 1; k < 4; k++)
      short_sum[k] = {3'b000, multiple[k - 1]} - {1'b0, map2_remainder} - 21'd1;
  end

  // one-hot choice: current edge, then k = 3, 2, 1 and 0
  assign pick[4] = map2_current;
  assign pick[3] = !map2_current && short_sum[3][20];
  assign pick[2] = !map2_current && !short_sum[3][20] && short_sum[2][20];
  assign pick[1] = !map2_current && !short_sum[3][20] && !short_sum[2][20] && short_sum[1][20];
  assign pick[0] = !map2_current && !short_sum[3][20] && !short_sum[2][20] && !short_sum[1][20];

  always_comb begin
    landing_low = '0;
    for (int k = 0; k < 5; k++)
      landing_low = landing_low | (landing_sum[k][19:0] & {20{pick[k]}});
  end

  // The promise covers only edges below the grant, so an update that lands at or above it is not
  // owed. When the last update of the snapshot is in the second stage with nothing ahead of it in
  // flight, the lane allows the grant, or only the update's own edge when that lies below the grant,
  // so that the release can enter the instant and wait there for the word. As for the pass, a
  // snapshot one flit longer ends on a header whose value had not arrived. While run is clear or the
  // table reloads, a mapping can be stale, so nothing is allowed early.
  assign early = tracked_valid && !tracked_passed && distance[6:1] == 6'd1 && map2_valid && !map2_wait && !map2_retry_needed
               && !out_valid && in_flight_settled && table_ready && !flush;

  // The decision's parts are registered and joined in the next cycle, whose allowance goes to the
  // effective grant beside the allowance register. That register takes it a cycle later, so the
  // release sees it as soon as it would see an allowance register loaded in the decision cycle.
  always_ff @(posedge clk) begin
    drop_held <= drop;
    pick_held <= pick;
    carry_held <= carry;
    landing_low_held <= landing_low;
    time_high_held <= map2_time[TIME_BITS-1:20];
    time_high_next_held <= map2_time[TIME_BITS-1:20] + 28'd1;
    if (reset)
      early_held <= 1'b0;
    else
      early_held <= early;
  end

  assign landing_gap = landing_held - tracked_time;
  assign landing_at_grant = !landing_gap[TIME_BITS-1];

  // Updates on their way to a bank that land below the tracked grant
  // The landing edge of each update is known in the cycle after it leaves the second stage, and
  // the flag takes it a cycle later still. Every update already on its way when a snapshot is
  // taken counts as below the new grant.
  logic issue_held;
  logic below;
  logic below_now;

  assign below_now = below || (issue_held && !drop_held && !landing_at_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_held <= 1'b0;
      below <= 1'b0;
    end else begin
      issue_held <= map2_to_out;
      if (take_snapshot)
        below <= !in_flight_clear || out_valid;
      else if (below_now)
        below <= 1'b1;
      if (!take_snapshot && in_flight_clear && !out_valid && !issue_held)
        below <= 1'b0;
    end
  end
  assign early_part = early_held && !drop_held && !landing_at_grant;
  assign landing_held = {|(carry_held & pick_held) ? time_high_next_held : time_high_held, landing_low_held};

  // While the same update is still in the lookup or the first stage, its timestamp is already a
  // safe allowance, since it lands on a later edge. The release can then cross the empty instants
  // below it one or two cycles before the landing edge is known.
  logic                 stamp_early;
  logic                 stamp_held;
  logic [TIME_BITS-1:0] stamp_time_held;
  logic [TIME_BITS-1:0] stamp_source;
  logic [TIME_BITS-1:0] stamp_lead;
  logic [TIME_BITS-1:0] stamp_rise;
  logic                 stamp_below;
  logic                 stamp_raises;

  assign stamp_source = map1_valid ? map1_time : lookup_time;
  assign stamp_lead = stamp_source - tracked_time;
  assign stamp_rise = stamp_source - allow_time;
  assign stamp_below = stamp_lead[TIME_BITS-1];
  // A timestamp at or above the tracked grant gives the tracked grant, which is always safe, so
  // only one below it needs the check.
  assign stamp_raises = !allow_valid || !stamp_below || !stamp_rise[TIME_BITS-1];
  assign stamp_early = tracked_valid && !tracked_passed && distance[6:1] == 6'd1 && (lookup_valid || map1_valid) && !map2_valid
                     && !out_valid && in_flight_settled && stamp_raises && !flush;

  always_ff @(posedge clk) begin
    stamp_time_held <= stamp_below ? stamp_source : tracked_time;
    if (reset)
      stamp_held <= 1'b0;
    else
      stamp_held <= stamp_early;
  end

  assign early_valid = early_held || stamp_held;
  assign early_time = !early_held ? stamp_time_held : (early_part ? landing_held : tracked_time);


  // A tracked grant whose snapshot holds a waiting head stays tracked, so that it is allowed in
  // full as soon as the few updates behind the head in that snapshot are written.
  assign settle_done = settle_active && settle_count == 3'd0;
  assign settle_take = settle_done && (!tracked_valid || full_allow);

  // A master may repeat a grant. One that the lane has already allowed outside an edge bound needs no
  // snapshot, and tracking it would only hold the newest grant back behind a waiting head.
  assign settle_gap = allow_time - settle_time;
  assign settle_known = allow_valid && !allow_edge_valid && !settle_gap[TIME_BITS-1];
  assign take_snapshot = settle_take && !settle_known;
  assign distance = tracked_pointer - retired;

  // A write pointer snapshot may end on a header whose value had not arrived, so one flit
  // short of it is far enough.
  assign pass = tracked_valid && !tracked_passed && (flush || distance <= 7'd1);

  // The grant is allowed in the cycle whose bank writes settle the last update it waits for,
  // or in the passing cycle itself when nothing of the snapshot is still in flight. Under a head's
  // edge bound it is also allowed once the snapshot has passed with every update still on its way
  // landing at or above it, since the allowance itself keeps the release from leaving those edges.
  // A bank busy with the release's reads of the same instant would otherwise hold the writes, and
  // with them the release, until that instant's reads are done.
  assign full_allow = tracked_valid && ((tracked_passed && owed_settled) || (pass && in_flight_settled)
                                        || (allow_edge_valid && (tracked_passed || pass) && !below && !issue_held));

  // While the head waits on the window and everything older has reached its bank, the lane allows
  // the newest grant with an edge bound, so the release can bring the head into the window. The
  // updates behind the head are not read yet and need not follow it in time (a run start restarts
  // the order check, and an order error is mapped by its own timestamp), so the bound lets the
  // release leave only the head domain's edges that it must leave, and any instant below the last
  // grant allowed in full. The bound holds until the tracked grant is allowed in full.
  assign head_allow = tracked_valid && map2_valid && map2_wait && !map2_remap && !out_valid && in_flight_clear;

  // Look-ahead pairs
  // Each grant, settled as for a snapshot, gives its time less one. Every update that reached the pins before the
  // pair settled and lands below the grant lies in the FIFO below the write pointer of that cycle, and every later one
  // lands at or above the grant. A grant that comes while one settles is settled next, as the newest. A pair with the
  // grant of the last result is dropped, since a master may repeat a grant.
  logic                 pair_active;
  logic [2:0]           pair_count;
  logic [TIME_BITS-1:0] pair_time;
  logic                 pair_newer;
  logic                 pair_ready;
  logic                 pair_same;
  logic [TIME_BITS-1:0] pair_below;
  logic [6:0]           pair_pointer;
  logic                 pair_passed;
  logic                 pair_last_read;
  logic                 pair_done;
  logic                 pair_drop;
  logic                 scan_deliver;

  localparam logic [1:0] SCAN_FLIT = 2'd0;
  localparam logic [1:0] SCAN_MACRO = 2'd1;
  localparam logic [1:0] SCAN_FIFO = 2'd2;

  logic [1:0]           scan_phase;

  assign pair_done = pair_active && pair_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      pair_active <= 1'b0;
      pair_count <= '0;
      pair_newer <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      if (!pair_active || pair_done) begin
        pair_active <= grant_valid || (pair_done && pair_newer);
        pair_count <= SETTLE_CYCLES;
        pair_newer <= 1'b0;
      end else begin
        pair_count <= pair_count - 3'd1;
        if (grant_valid)
          pair_newer <= 1'b1;
      end
      if (pair_done)
        pair_ready <= 1'b1;
      else if (scan_deliver || pair_drop)
        pair_ready <= 1'b0;
    end
    if (!pair_active || pair_done)
      pair_time <= grant_valid ? grant_time : newest_time;
    if (pair_done) begin
      pair_below <= pair_time - 48'd1;
      pair_pointer <= fifo_write_pointer;
    end
    if (reset || flush || pair_done)
      pair_passed <= 1'b0;
    else if (pair_last_read)
      pair_passed <= 1'b1;
  end

  // Look-ahead pass
  // The pass takes the lowest timestamp of the headers in the read register and at the macro output, and then of every
  // header in the FIFO from the read pointer on, read one a cycle through the idle read port. A header that the lane
  // itself reads at the pass's pointer is taken from that read, so the pass never falls behind the lane, and it keeps
  // reading headers as they are written. A pair is answered once the pass has caught up with the write pointer, with
  // the lower of the pass's lowest and the pair's grant less one. Each update lands above its own timestamp, so a
  // waiting head's bound may rise to that time. The pass starts afresh after each answer and whenever it comes within
  // a header of the write pointer after the lane read on, so that its lowest stays recent. It runs before any grant comes, so a late first grant is
  // answered within a few cycles. Headers lie at even FIFO entries, since every update is two flits.
  logic                 scan_seen;
  logic [TIME_BITS-1:0] scan_below;
  logic [6:0]           scan_pointer;
  logic [6:0]           scan_start;
  logic [6:0]           scan_left;
  logic [6:0]           scan_gap;
  logic [6:0]           pair_gap;
  logic                 scan_covers;
  logic                 scan_near;
  logic                 scan_fresh;
  logic                 scan_moved;
  logic                 scan_restart;
  logic                 scan_issue;
  logic                 scan_fold;
  logic                 scan_returned;
  logic                 scan_caught_up;
  logic                 scan_idle;
  logic                 scan_source_valid;
  logic [TIME_BITS-1:0] scan_source;
  logic [TIME_BITS-1:0] scan_lead;
  logic                 scan_low_valid;
  logic [TIME_BITS-1:0] scan_low;
  logic                 scan_result_valid;
  logic [TIME_BITS-1:0] scan_result;

  assign scan_left = fifo_write_pointer - scan_pointer;
  assign scan_caught_up = scan_phase == SCAN_FIFO && !scan_returned && (scan_left == 7'd0 || scan_left == 7'h7f);
  assign scan_moved = fifo_read_pointer != scan_start;
  assign scan_near = scan_phase == SCAN_FIFO && (scan_left == 7'd0 || scan_left == 7'd1 || scan_left == 7'h7f);

  // The pass covers a pair once it has read every header below the pair's pointer, or the lane has read past that
  // pointer. The first is counted from the read pointer. The second is a flag, because a lane that streams for a
  // whole FIFO's length past the pointer would wrap the count.
  assign scan_gap = scan_pointer - fifo_read_pointer;
  assign pair_gap = pair_pointer - fifo_read_pointer;
  assign scan_covers = scan_phase == SCAN_FIFO && !scan_returned && (pair_passed || pair_gap <= scan_gap);

  assign pair_same = scan_seen && pair_below == scan_below;
  assign scan_deliver = pair_ready && !pair_same && scan_covers && !flush;
  assign pair_drop = pair_ready && pair_same;
  assign scan_fresh = scan_deliver || (scan_near && scan_moved && !pair_ready);

  // A flit that moves from the macro output into the read register while the register is read would be missed, so
  // the pass starts again. The flit that leaves the register has gone into the stages, ahead of the new start.
  assign pair_last_read = pair_ready && fifo_read && fifo_read_pointer + 7'd1 == pair_pointer;
  assign scan_restart = scan_phase == SCAN_FLIT && macro_to_flit;
  assign scan_issue = scan_phase == SCAN_FIFO && scan_left != 7'd0 && scan_left != 7'h7f && !fifo_read && !flush;
  assign scan_fold = fifo_read && ((scan_phase == SCAN_MACRO && !fifo_read_pointer[0])
                                   || (scan_phase == SCAN_FIFO && fifo_read_pointer == scan_pointer));
  assign scan_idle = scan_caught_up && !scan_moved && !pair_ready;
  assign fifo_scan_read = scan_issue;
  assign fifo_scan_address = scan_pointer[5:0];

  always_comb begin
    case (scan_phase)
      SCAN_FLIT: begin
        scan_source = flit[TIME_BITS-1:0];
        scan_source_valid = flit_valid && flit_is_header;
      end
      SCAN_MACRO: begin
        scan_source = macro_data[TIME_BITS-1:0];
        scan_source_valid = macro_valid && next_is_header;
      end
      default: begin
        scan_source = scan_returned ? fifo_data[TIME_BITS-1:0] : pair_below;
        scan_source_valid = scan_returned;
      end
    endcase
  end

  // An answer waits for a cycle in which no read returns, so the compare is free for the pair's grant less one.
  assign scan_lead = scan_source - scan_low;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      scan_phase <= SCAN_FLIT;
      scan_seen <= 1'b0;
      scan_returned <= 1'b0;
      scan_low_valid <= 1'b0;
      scan_result_valid <= 1'b0;
    end else begin
      scan_returned <= scan_issue || scan_fold;
      if (scan_deliver) begin
        scan_seen <= 1'b1;
        scan_result_valid <= 1'b1;
      end
      if (scan_fresh || scan_restart) begin
        scan_phase <= SCAN_FLIT;
        scan_low_valid <= 1'b0;
      end else begin
        if (scan_phase == SCAN_FLIT && !scan_restart)
          scan_phase <= SCAN_MACRO;
        else if (scan_phase == SCAN_MACRO)
          scan_phase <= SCAN_FIFO;
        if (scan_source_valid)
          scan_low_valid <= 1'b1;
      end
    end
    if (scan_source_valid && !scan_restart && (!scan_low_valid || scan_lead[TIME_BITS-1]))
      scan_low <= scan_source;
    if (scan_deliver) begin
      scan_below <= pair_below;
      scan_result <= (!scan_low_valid || scan_lead[TIME_BITS-1]) ? pair_below : scan_low;
    end
    if (scan_phase == SCAN_MACRO) begin
      scan_start <= fifo_read_pointer;
      scan_pointer <= fifo_read_pointer + {6'd0, fifo_read_pointer[0]} + {5'd0, scan_fold, 1'b0};
    end else if (scan_issue || scan_fold) begin
      scan_pointer <= scan_pointer + 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_issue && macro_valid && !macro_held)
      macro_hold <= fifo_data;
    if (reset || flush || macro_to_flit)
      macro_held <= 1'b0;
    else if (scan_issue && macro_valid)
      macro_held <= 1'b1;
  end

  // Lowest timestamp behind the waiting head, the head's own included. It is taken from the update
  // that stays in the second stage, so it always belongs to the head that the candidate sees.
  logic                 head_low_valid;
  logic [TIME_BITS-1:0] head_low;
  logic [TIME_BITS-1:0] head_low_lead;

  assign head_low_lead = map2_time - scan_result;

  always_ff @(posedge clk) begin
    head_low <= head_low_lead[TIME_BITS-1] ? map2_time : scan_result;
    if (reset)
      head_low_valid <= 1'b0;
    else
      head_low_valid <= scan_result_valid && !map1_to_map2;
  end

  // Head bound
  // The last edge of the head's domain that the release must leave is the one 16 periods below
  // the head's own edge. The bound starts at the edge that the head's first lookup read and steps
  // one period a cycle towards it, so it keeps ahead of a release that passes one edge a cycle. The
  // step works from its own copy of the head, because a head looked up again after every advance
  // is in the second stage only one cycle in three. A lookup repeated because the table moved
  // keeps the bound, and one after a run start restarts it.
  logic                 head_start;
  logic [TIME_BITS-1:0] head_bound;
  logic [TIME_BITS-1:0] head_target;
  logic [15:0]          head_period;
  logic [TIME_BITS-1:0] head_step_lead;

  assign head_start = map1_to_map2 && map1_wait && (!map1_keep || map1_remap);
  assign head_step_lead = head_target - head_bound;

  always_ff @(posedge clk) begin
    if (head_start) begin
      head_bound <= lookup_edge;
      head_target <= map1_time - {28'd0, map1_period, 4'b0000};
      head_period <= map1_period;
    end else if (!head_step_lead[TIME_BITS-1]) begin
      head_bound <= head_bound + {32'd0, head_period};
    end
  end

  // last grant allowed in full, less one
  logic                 full_seen;
  logic [TIME_BITS-1:0] full_bound;
  logic [TIME_BITS-1:0] tracked_below;
  logic [TIME_BITS-1:0] bound_gap;
  logic                 full_raise;

  assign tracked_below = tracked_time - 48'd1;
  assign full_raise = full_allow && (!allow_valid || !tracked_lead[TIME_BITS-1] || allow_edge_valid);
  assign bound_gap = head_bound - full_bound;

  // The bound is the largest of B, F - 1 and the lowest timestamp behind the head. The last is
  // compared with both others at once, which keeps a single compare ahead of the register.
  logic                 bound_head;
  logic [TIME_BITS-1:0] low_over_head;
  logic [TIME_BITS-1:0] low_over_full;
  logic                 low_wins;

  assign bound_head = !full_seen || !bound_gap[TIME_BITS-1];
  assign low_over_head = head_bound - head_low;
  assign low_over_full = full_bound - head_low;
  assign low_wins = head_low_valid && (bound_head ? low_over_head[TIME_BITS-1] : low_over_full[TIME_BITS-1]);

  always_ff @(posedge clk) begin
    if (reset)
      full_seen <= 1'b0;
    else if (full_raise)
      full_seen <= 1'b1;
    if (full_raise)
      full_bound <= tracked_below;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_active <= 1'b0;
      settle_count <= '0;
      newest_valid <= 1'b0;
    end else if (settle_take) begin
      settle_active <= grant_valid || newest_valid;
      settle_count <= SETTLE_CYCLES;
      newest_valid <= 1'b0;
    end else if (!settle_active) begin
      settle_active <= grant_valid;
      settle_count <= SETTLE_CYCLES;
    end else begin
      if (settle_count != 3'd0)
        settle_count <= settle_count - 3'd1;
      if (grant_valid)
        newest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (settle_take)
      settle_time <= grant_valid ? grant_time : newest_time;
    else if (!settle_active)
      settle_time <= grant_time;
  end

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      tracked_time <= settle_time;
      tracked_pointer <= flush ? 7'd0 : fifo_write_pointer;
    end
    if (reset) begin
      tracked_valid <= 1'b0;
      tracked_passed <= 1'b0;
    end else if (take_snapshot) begin
      tracked_valid <= 1'b1;
      tracked_passed <= 1'b0;
    end else if (full_allow) begin
      tracked_valid <= 1'b0;
    end else if (pass) begin
      tracked_passed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        in_flight[b] <= '0;
        owed[b] <= '0;
      end else begin
        if (lane_accept && out_domain[2:0] == 3'(b) && !bank_written[b])
          in_flight[b] <= in_flight[b] + 3'd1;
        else if (!(lane_accept && out_domain[2:0] == 3'(b)) && bank_written[b])
          in_flight[b] <= in_flight[b] - 3'd1;
        if (pass)
          owed[b] <= in_flight[b] - {2'b00, bank_written[b]};
        else if (bank_written[b] && owed[b] != 3'd0)
          owed[b] <= owed[b] - 3'd1;
      end
    end
  end

  // head candidate, then the allowance
  // A full allowance goes straight to the allowance register, since its time is a register.
  logic run_start;

  assign run_start = table_change && change_remap;

  always_ff @(posedge clk) begin
    candidate_time <= newest_time;
    candidate_edge <= low_wins ? head_low : (bound_head ? head_bound : full_bound);
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= head_allow && !full_allow && !run_start;
  end

  assign tracked_lead = tracked_time - allow_time;
  assign candidate_lead = candidate_time - allow_time;
  assign candidate_take = !full_allow && !early_valid && !run_start && candidate_valid && (!allow_valid || !candidate_lead[TIME_BITS-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      allow_valid <= 1'b0;
      allow_time <= '0;
    end else if (full_allow) begin
      if (full_raise) begin
        allow_valid <= 1'b1;
        allow_time <= tracked_time;
      end
    end else if (run_start && allow_edge_valid) begin
      // The head's bound belongs to the old plan, and the head is looked up again. Until then the lane allows
      // only what it allowed in full, less one, or nothing if it never did.
      allow_valid <= full_seen;
      allow_time <= full_bound;
    end else if (early_valid) begin
      allow_valid <= 1'b1;
      allow_time <= early_time;
    end else if (candidate_take) begin
      allow_valid <= 1'b1;
      allow_time <= candidate_time;
    end
  end

  // The edge bound holds until the tracked grant is allowed in full, which also ends the newest
  // grant's allowance, so it restrains the early allowances of the updates behind the head too.
  always_ff @(posedge clk) begin
    if (reset || full_allow || run_start)
      allow_edge_valid <= 1'b0;
    else if (candidate_take)
      allow_edge_valid <= 1'b1;
    if (candidate_take)
      allow_edge_time <= candidate_edge;
  end

  // link reset confirmation, high through a core reset as well
  always_ff @(posedge clk) begin
    if (reset)
      flush_ack <= 1'b1;
    else
      flush_ack <= flush;
  end

  assign work_next = flush || flush_ack || macro_valid || flit_valid || value_valid || lookup_valid || map1_valid || map2_valid
                   || out_valid
                   || (fifo_ready && table_ready) || settle_active || tracked_valid || candidate_valid
                   || !in_flight_clear || !owed_clear || order_pulse || late_pulse || bad_pulse || early_valid
                   || pair_active || pair_ready || !scan_idle;

endmodule
