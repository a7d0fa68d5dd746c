// Register port handshake and its crossings between cfg_clk and core_clk
// The cfg side registers the pins, holds the access and raises an internal request level, which
// the core side synchronizes, performs once and acknowledges with a level that it drops after the
// request falls. The pins see cfg_ack only after that internal acknowledge, and a new request is
// raised only once the core side is idle again, so a reset on either side leaves both idle.
// A core reset holds back the rise of cfg_ack but never drops it, so each access is acknowledged once.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_core_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        core_clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        work_next
);

  // pin registers
  logic        request_pin;
  logic        write_pin;
  logic [15:0] address_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge cfg_clk) begin
    request_pin <= cfg_req;
    write_pin <= cfg_write;
    address_pin <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // cfg side
  logic        request_level;
  logic        request_stale;
  logic        acknowledge_sync;
  logic        answered;
  logic        issue;
  logic        complete;
  logic        answered_next;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;

  assign issue = request_pin & ~request_stale & ~request_level & ~answered & ~acknowledge_sync & ~cfg_core_reset;
  assign complete = request_level & acknowledge_sync;
  assign answered_next = complete | (answered & request_pin);

  // A request held through a cfg reset belongs to the access that the reset abandoned, so it must
  // fall before the next request is taken. Only the request seen in the first reset cycle is marked,
  // because the internal reset outlasts the pin by two cycles and a request raised after the pin
  // rises is a new access.
  logic reset_previous;

  always_ff @(posedge cfg_clk) begin
    reset_previous <= cfg_reset;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset & ~reset_previous) begin
      request_stale <= request_pin;
    end else begin
      request_stale <= request_stale & request_pin;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_level <= 1'b0;
      answered <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (issue) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      answered <= answered_next;
      cfg_ack <= answered_next & (cfg_ack | ~cfg_core_reset);
    end
  end

  // The held access is not reset, so a cfg reset cannot change it under a core access in progress.
  always_ff @(posedge cfg_clk) begin
    if (issue) begin
      hold_write <= write_pin;
      hold_address <= address_pin;
      hold_wdata <= wdata_pin;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= 32'd0;
    end else if (complete) begin
      cfg_rdata <= access_rdata;
    end
  end

  // core side
  // These few flops run on the ungated core clock with the synchronizer, so that the gate of the
  // register block can be opened a cycle before the access reaches it.
  logic request_sync;
  logic busy;
  logic acknowledge_level;
  logic start;

  sync_cell u_request_sync (
    .clk      (core_clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  assign start = request_sync & ~busy & ~acknowledge_level;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (busy & access_done) begin
        acknowledge_level <= 1'b1;
      end else if (~request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_wdata;
  assign work_next = start;

  sync_cell u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

endmodule
