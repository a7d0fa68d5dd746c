// Effective grant, the least of the four lane allowances modulo 2^48
module g_eff (
  input  logic            clk,
  input  logic            reset,
  input  logic            clear,
  input  logic [3:0]      lane_allow_valid,
  input  logic [3:0][47:0] lane_allow_time,
  output logic            grant_valid,
  output logic [47:0]     grant_time
);

  // Lane registers
  // Each lane's last allowance is held, so a lane may send it once or every cycle.
  logic [3:0]       lane_seen;
  logic [3:0][47:0] lane_time;

  always_ff @(posedge clk) begin
    if (reset | clear)
      lane_seen <= 4'd0;
    else
      lane_seen <= lane_seen | lane_allow_valid;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (lane_allow_valid[n])
        lane_time[n] <= lane_allow_time[n];
    end
  end

  function automatic logic [47:0] least(input logic [47:0] first, input logic [47:0] second);
    return (signed'(48'(second - first)) < 48'sd0) ? second : first;
  endfunction

  // Pair minima
  logic [1:0]       pair_seen;
  logic [1:0][47:0] pair_time;


  always_ff @(posedge clk) begin
    if (reset | clear)
      pair_seen <= 2'd0;
    else begin
      pair_seen[0] <= &lane_seen[1:0];
      pair_seen[1] <= &lane_seen[3:2];
    end
  end

  always_ff @(posedge clk) begin
    pair_time[0] <= least(lane_time[0], lane_time[1]);
    pair_time[1] <= least(lane_time[2], lane_time[3]);
  end

  // Least of the pairs

  always_ff @(posedge clk) begin
    if (reset | clear)
      grant_valid <= 1'b0;
    else
      grant_valid <= &pair_seen;
  end

  always_ff @(posedge clk) begin
    grant_time <= least(pair_time[0], pair_time[1]);
  end

endmodule
