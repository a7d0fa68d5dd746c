// One fabric port: staging buffer, tag FIFO and output register
// A beat's tag is delayed by the read latency so that it meets its word from the pairs. Every beat then
// passes through a two-entry queue in front of the output register, either directly when the
// staging buffer is empty or later from a staging read. fab_ready drives only the output
// register's load enable, and a registered copy of that load retires the queue head one cycle late,
// so every queue and staging decision is made from flops.
module egress_port
  import reconciler_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  // The port number has no effect on the logic.
  parameter int PORT = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             beat_valid,
  input  logic [3:0]       beat_domain,
  input  logic [2:0]       beat_group,
  input  logic             beat_last,
  input  logic             beat_empty,
  input  logic [3:0]       pair_read_valid,
  input  logic [3:0][63:0] pair_read_data,
  output logic             egress_credit,
  output logic [63:0]      fab_data,
  output logic [3:0]       fab_domain,
  output logic [2:0]       fab_group,
  output logic             fab_last,
  output logic             fab_empty,
  output logic             fab_valid,
  input  logic             fab_ready,
  output logic             work_next
);

  localparam int TAG_BITS = $clog2(DOMAINS_MAX) + $clog2(GROUPS) + 2;
  localparam int ENTRY_BITS = TAG_BITS + 64;
  localparam int STAGING_DEPTH = 128;

  // tag pipeline to the pair read data
  logic [READ_LATENCY-1:0]               stage_valid;
  logic [READ_LATENCY-1:0][TAG_BITS-1:0] stage_tag;
  logic                                  arrived_valid;
  logic [TAG_BITS-1:0]                   arrived_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= beat_valid;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_tag[0] <= {beat_domain, beat_group, beat_last, beat_empty};
    end
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  assign arrived_valid = stage_valid[READ_LATENCY-1];
  assign arrived_tag = stage_tag[READ_LATENCY-1];

  // word from the pairs
  // An empty beat has no read, so its word is zero.
  logic [63:0] incoming_data;

  always_comb begin
    incoming_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair_read_valid[pair]) begin
        incoming_data = incoming_data | pair_read_data[pair];
      end
    end
  end

  // state shared by the decisions below
  logic [7:0]          staged_count;
  logic [6:0]          staging_write_address;
  logic [6:0]          staging_read_address;
  logic                read_arriving;
  logic [TAG_BITS-1:0] read_tag;
  logic [63:0]         read_data;

  logic [1:0][ENTRY_BITS-1:0] queue_entry;
  logic [1:0]          queue_write_pointer;
  logic [1:0]          queue_read_pointer;
  logic                head_taken;

  // queue occupancy after the last load
  logic [1:0] queue_head;
  logic [1:0] queue_count;
  logic       queue_room;

  assign queue_head = queue_read_pointer + {1'b0, head_taken};
  assign queue_count = queue_write_pointer - queue_head;
  assign queue_room = (queue_count == 2'd0) | ((queue_count == 2'd1) & ~read_arriving);

  // staging decisions
  logic staging_empty;
  logic bypass;
  logic staging_write;
  logic staging_read;

  assign staging_empty = (staged_count == 8'd0);
  assign bypass = arrived_valid & staging_empty & queue_room;
  assign staging_write = arrived_valid & ~bypass & ~reset;
  assign staging_read = ~staging_empty & queue_room & ~reset;

  // staging buffer and tag FIFO
  logic [TAG_BITS-1:0] tag_store [STAGING_DEPTH];

  sram_2p_128x64 u_staging (
    .clk           (clk),
    .write_enable  (staging_write),
    .write_address (staging_write_address),
    .write_data    (incoming_data),
    .read_enable   (staging_read),
    .read_address  (staging_read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (staging_write) begin
      tag_store[staging_write_address] <= arrived_tag;
    end
    if (staging_read) begin
      read_tag <= tag_store[staging_read_address];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_count <= 8'd0;
      staging_write_address <= 7'd0;
      staging_read_address <= 7'd0;
      read_arriving <= 1'b0;
    end else begin
      staged_count <= staged_count + {7'd0, staging_write} - {7'd0, staging_read};
      staging_write_address <= staging_write_address + {6'd0, staging_write};
      staging_read_address <= staging_read_address + {6'd0, staging_read};
      read_arriving <= staging_read;
    end
  end

  // queue writes
  // A staging read lands ahead of a bypassed beat when both arrive in one cycle.
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS-1:0] incoming_entry;
  logic [ENTRY_BITS-1:0] first_entry;
  logic                  first_write;
  logic                  second_write;

  assign read_entry = {read_tag, read_data};
  assign incoming_entry = {arrived_tag, incoming_data};
  assign first_entry = read_arriving ? read_entry : incoming_entry;
  assign first_write = read_arriving | bypass;
  assign second_write = read_arriving & bypass;

  always_ff @(posedge clk) begin
    if (first_write) begin
      queue_entry[queue_write_pointer[0]] <= first_entry;
    end
    if (second_write) begin
      queue_entry[~queue_write_pointer[0]] <= incoming_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {1'b0, first_write} + {1'b0, second_write};
      queue_read_pointer <= queue_head;
    end
  end

  // candidate for the output register
  logic                  candidate_valid;
  logic [ENTRY_BITS-1:0] candidate;

  assign candidate_valid = (queue_count != 2'd0) | first_write;

  always_comb begin
    if (queue_count != 2'd0) begin
      candidate = queue_entry[queue_head[0]];
    end else begin
      candidate = first_entry;
    end
  end

  // output register
  // fab_ready arrives late in the cycle, so it reaches only these load enables and the two
  // registered copies below.
  logic load_enable;
  logic data_load;

  assign load_enable = ~fab_valid | fab_ready;
  assign data_load = candidate_valid & load_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      fab_valid <= 1'b0;
    end else if (load_enable) begin
      fab_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fab_domain <= 4'd0;
      fab_group <= 3'd0;
      fab_last <= 1'b0;
      fab_empty <= 1'b0;
    end else if (data_load) begin
      {fab_domain, fab_group, fab_last, fab_empty} <= candidate[ENTRY_BITS-1:64];
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      fab_data <= candidate[63:0];
    end
  end

  // registered copies of the load and the transfer
  logic transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_taken <= 1'b0;
      transfer <= 1'b0;
    end else begin
      head_taken <= data_load;
      transfer <= fab_valid & fab_ready;
    end
  end

  assign egress_credit = transfer;

  // gate request
  // The terms stand for the next state of every control flop, taken without fab_ready.
  assign work_next = beat_valid
                   | (stage_valid != '0)
                   | ~staging_empty
                   | read_arriving
                   | (queue_count != 2'd0)
                   | fab_valid;

endmodule
