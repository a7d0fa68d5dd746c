// Write crossbar from the four lanes to the eight bank write queues
// Each bank takes at most one lane a cycle, round-robin among the lanes that ask for it,
// and only while it holds a credit for its queue. The chosen update is registered here and
// again at the pair, since the path crosses the block.
module write_crossbar
  import reconciler_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][2:0]       lane_bank,
  input  logic [LANES-1:0][7:0]       lane_address,
  input  logic [LANES-1:0][63:0]      lane_value,
  output logic [LANES-1:0]            lane_accept,

  output logic [BANKS-1:0]            xbar_write_valid,
  output logic [BANKS-1:0][7:0]       xbar_write_address,
  output logic [BANKS-1:0][63:0]      xbar_write_value,
  output logic [BANKS-1:0][1:0]       xbar_write_lane,
  output logic [BANKS-1:0]            xbar_write_valid_next,
  input  logic [BANKS-1:0]            queue_credit,
  output logic                        work_next
);

  localparam logic [2:0] CREDITS = 3'(QUEUE_DEPTH);

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] choose;
  logic [BANKS-1:0][1:0]       winner;
  logic [BANKS-1:0][1:0]       last;
  logic [BANKS-1:0][2:0]       credit;
  logic [BANKS-1:0]            credit_returned;
  logic                        credit_missing;

  // requests and round-robin choice per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < LANES; n++)
        request[b][n] = lane_valid[n] && lane_bank[n] == 3'(b);
      choose[b] = '0;
      winner[b] = '0;
      for (int k = LANES; k >= 1; k--) begin
        if (request[b][2'(last[b] + 2'(k))] && credit[b] != 3'd0) begin
          choose[b] = '0;
          choose[b][2'(last[b] + 2'(k))] = 1'b1;
          winner[b] = 2'(last[b] + 2'(k));
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_accept[n] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (choose[b][n])
          lane_accept[n] = 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]  chosen_address;
    logic [63:0] chosen_value;

    // The choice is one-hot, so the data is an AND-OR of the lanes rather than a binary mux.
    always_comb begin
      chosen_address = '0;
      chosen_value = '0;
      for (int n = 0; n < LANES; n++) begin
        chosen_address = chosen_address | (lane_address[n] & {8{choose[b][n]}});
        chosen_value = chosen_value | (lane_value[n] & {64{choose[b][n]}});
      end
    end

    assign xbar_write_valid_next[b] = |choose[b];

    always_ff @(posedge clk) begin
      xbar_write_address[b] <= chosen_address;
      xbar_write_value[b] <= chosen_value;
      xbar_write_lane[b] <= winner[b];
      if (reset) begin
        xbar_write_valid[b] <= 1'b0;
        last[b] <= 2'd3;
        credit[b] <= CREDITS;
        credit_returned[b] <= 1'b0;
      end else begin
        xbar_write_valid[b] <= |choose[b];
        credit_returned[b] <= queue_credit[b];
        if (|choose[b])
          last[b] <= winner[b];
        if (|choose[b] && !credit_returned[b])
          credit[b] <= credit[b] - 3'd1;
        else if (!(|choose[b]) && credit_returned[b])
          credit[b] <= credit[b] + 3'd1;
      end
    end
  end

  always_comb begin
    credit_missing = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (credit[b] != CREDITS)
        credit_missing = 1'b1;
  end

  assign work_next = (|xbar_write_valid) || (|credit_returned) || credit_missing;

endmodule
