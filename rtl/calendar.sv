// Edge calendar and the prefetch of the next two instants
//
// Instant i lives in bank i mod 4 at address i / 4, as {domain mask, time delta}. While running we
// read one instant a cycle ahead into a four-entry queue of raw entries, and turn the head into an
// absolute time for the queue of the next two instants (next and after) that the release steps
// through, one instant per advance. Register accesses use the banks only while run is clear.
module calendar
  import reconciler_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_run,
  input  logic        cfg_run_start,
  input  logic [10:0] cfg_calendar_length,
  input  logic [47:0] cfg_start_time,
  input  logic        cal_access_valid,
  input  logic        cal_access_write,
  input  logic [9:0]  cal_access_index,
  input  logic [31:0] cal_access_wdata,
  output logic        cal_access_done,
  output logic [31:0] cal_access_rdata,
  input  logic        advance,
  output logic        next_valid,
  output logic        next_virtual,
  output logic [47:0] next_time,
  output logic [15:0] next_mask,
  output logic [9:0]  next_index,
  output logic        after_valid,
  output logic        after_virtual,
  output logic [47:0] after_time,
  output logic [15:0] after_mask,
  output logic        busy
);

  logic [9:0] after_index;
  logic       fetching;

  assign fetching = cfg_run & ~cfg_run_start;

  // Last instant index
  logic [9:0] last_index;

  always_comb begin
    if (cfg_calendar_length == 11'd0)
      last_index = 10'd0;
    else if (cfg_calendar_length > 11'd1024)
      last_index = 10'd1023;
    else
      last_index = 10'(cfg_calendar_length - 11'd1);
  end

  // Raw entry queue
  logic [3:0][15:0] raw_delta;
  logic [3:0][15:0] raw_mask;
  logic [3:0][9:0]  raw_index;
  logic [1:0]       raw_head;
  logic [1:0]       raw_tail;
  logic [2:0]       raw_count;
  logic             raw_pop;

  // Fetch
  logic [9:0] fetch_index;
  logic       fetch_issue;
  logic       fetch_pending;
  logic [9:0] fetch_pending_index;

  assign fetch_issue = fetching & ((raw_count + 3'(fetch_pending)) < 3'd4);

  always_ff @(posedge clk) begin
    if (reset | cfg_run_start) begin
      fetch_index <= 10'd0;
      fetch_pending <= 1'b0;
    end
    else begin
      if (fetch_issue)
        fetch_index <= (fetch_index == last_index) ? 10'd0 : fetch_index + 10'd1;
      fetch_pending <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue)
      fetch_pending_index <= fetch_index;
  end

  // Register access
  logic       access_bank_use;
  logic       access_pending;
  logic       access_read_pending;
  logic [1:0] access_bank_pending;

  assign access_bank_use = cal_access_valid & ~cfg_run;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      access_read_pending <= 1'b0;
      cal_access_done <= 1'b0;
    end
    else begin
      access_pending <= cal_access_valid;
      access_read_pending <= access_bank_use & ~cal_access_write;
      cal_access_done <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_access_valid)
      access_bank_pending <= cal_access_index[1:0];
  end

  // Banks
  logic [3:0][31:0] bank_read_data;
  logic [31:0]      fetch_data;
  logic [31:0]      access_data;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;

    assign chip_enable = (fetch_issue & (fetch_index[1:0] == 2'(j))) |
                         (access_bank_use & (cal_access_index[1:0] == 2'(j)));
    assign write_enable = access_bank_use & cal_access_write;
    assign address = access_bank_use ? cal_access_index[9:2] : fetch_index[9:2];

    sram_1rw_256x32 u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (cal_access_wdata),
      .read_data    (bank_read_data[j])
    );
  end

  assign fetch_data = bank_read_data[fetch_pending_index[1:0]];
  assign access_data = bank_read_data[access_bank_pending];

  always_ff @(posedge clk) begin
    if (reset)
      cal_access_rdata <= 32'd0;
    else if (access_pending)
      cal_access_rdata <= access_read_pending ? access_data : 32'd0;
  end

  // Raw queue update
  always_ff @(posedge clk) begin
    if (reset | cfg_run_start) begin
      raw_head <= 2'd0;
      raw_tail <= 2'd0;
      raw_count <= 3'd0;
    end
    else begin
      if (fetch_pending)
        raw_tail <= raw_tail + 2'd1;
      if (raw_pop)
        raw_head <= raw_head + 2'd1;
      raw_count <= raw_count + 3'(fetch_pending) - 3'(raw_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      raw_delta[raw_tail] <= fetch_data[15:0];
      raw_mask[raw_tail] <= fetch_data[31:16];
      raw_index[raw_tail] <= fetch_pending_index;
    end
  end

  // Absolute times
  // The first instant after a run start sits at the start time, and its own delta is not used.
  logic        first_instant;
  logic [47:0] last_time;
  logic [47:0] new_time;
  logic        new_ready;
  logic        load_after;

  assign new_ready = raw_count != 3'd0;
  assign new_time = first_instant ? cfg_start_time : last_time + {32'd0, raw_delta[raw_head]};
  assign load_after = new_ready & (advance | ~after_valid);
  assign raw_pop = load_after;

  always_ff @(posedge clk) begin
    if (reset | cfg_run_start)
      first_instant <= 1'b1;
    else if (load_after)
      first_instant <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_after)
      last_time <= new_time;
  end

  // Next two instants
  // A run starts with two virtual instants of no domains ahead of instant 0, so the release
  // enters instant 0 by its ordinary advance and loads its vector like any other.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_virtual <= 1'b0;
      next_mask <= 16'd0;
      after_valid <= 1'b0;
      after_virtual <= 1'b0;
      after_mask <= 16'd0;
    end
    else if (cfg_run_start) begin
      next_valid <= 1'b1;
      next_virtual <= 1'b1;
      next_mask <= 16'd0;
      after_valid <= 1'b1;
      after_virtual <= 1'b1;
      after_mask <= 16'd0;
    end
    else begin
      if (advance) begin
        next_valid <= after_valid;
        next_virtual <= after_virtual;
        next_mask <= after_mask;
      end
      if (load_after) begin
        after_valid <= 1'b1;
        after_virtual <= 1'b0;
        after_mask <= raw_mask[raw_head];
      end
      else if (advance)
        after_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | cfg_run_start) begin
      next_index <= 10'd0;
      after_index <= 10'd0;
    end
    else begin
      if (advance)
        next_index <= after_index;
      if (load_after)
        after_index <= raw_index[raw_head];
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      next_time <= after_time;
    if (load_after)
      after_time <= new_time;
  end

  assign busy = fetch_pending | access_pending | cal_access_done;

endmodule
