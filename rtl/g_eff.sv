// Effective grant: the next and the following instant against each lane's allowance
// The release needs only to know whether an instant is within the least allowance, so each lane's
// register is compared with the instant's time on its own and the four results are ANDed. That
// takes the same one compare that a least-of-four tree would take after two more registers.
module g_eff (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [3:0]       lane_allow_valid,
  input  logic [3:0][47:0] lane_allow_time,
  input  logic [3:0]       lane_early_valid,
  input  logic [3:0][47:0] lane_early_time,
  input  logic [47:0]      next_time,
  input  logic [47:0]      after_time,
  output logic             grant_valid,
  output logic             next_granted,
  output logic             after_granted
);

  // Lane registers
  // Each lane's last allowance is held, so a lane may send it once or every cycle. An early
  // allowance is taken here at the edge at which the lane's own register takes it.
  logic [3:0]       lane_seen;
  logic [3:0][47:0] lane_time;

  always_ff @(posedge clk) begin
    if (reset | clear)
      lane_seen <= 4'd0;
    else
      lane_seen <= lane_seen | lane_allow_valid | lane_early_valid;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (lane_early_valid[n])
        lane_time[n] <= lane_early_time[n];
      else if (lane_allow_valid[n])
        lane_time[n] <= lane_allow_time[n];
    end
  end

  // Instant times against the lanes, modulo 2^48
  function automatic logic covers(input logic [47:0] instant, input logic [47:0] allowance);
    return signed'(48'(allowance - instant)) >= 48'sd0;
  endfunction

  logic [3:0] next_within;
  logic [3:0] after_within;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      next_within[n] = covers(next_time, lane_time[n]);
      after_within[n] = covers(after_time, lane_time[n]);
    end
  end

  assign grant_valid = &lane_seen;
  assign next_granted = grant_valid & (&next_within);
  assign after_granted = grant_valid & (&after_within);

endmodule
