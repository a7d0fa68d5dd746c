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
  input  logic [3:0]       lane_edge_valid,
  input  logic [3:0][47:0] lane_edge_time,
  input  logic [3:0]       lane_early_valid,
  input  logic [3:0][47:0] lane_early_time,
  input  logic [47:0]      current_time,
  input  logic             current_virtual,
  input  logic [47:0]      next_time,
  input  logic             next_virtual,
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

  // Edge bounds: a lane whose head waits on the window lets the release leave only instants at
  // or below its bound. They follow the lanes' own registers a cycle later, at the same edge as
  // the allowance registers, so that a lane can lower its allowance and clear its bound at once.
  logic [3:0]       edge_seen;
  logic [3:0][47:0] edge_time;

  always_ff @(posedge clk) begin
    if (reset | clear)
      edge_seen <= 4'd0;
    else
      edge_seen <= lane_edge_valid;
    edge_time <= lane_edge_time;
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

  // Leaving the current instant needs the next one within the allowance and, under an edge
  // bound, the current one at or below the edge; a virtual instant is never held by an edge.
  logic [3:0] next_free;
  logic [3:0] after_free;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      next_free[n] = !edge_seen[n] || current_virtual;
      after_free[n] = !edge_seen[n] || next_virtual;
      next_within[n] = covers(next_time, lane_time[n]) && (next_free[n] || covers(current_time, edge_time[n]));
      after_within[n] = covers(after_time, lane_time[n]) && (after_free[n] || covers(next_time, edge_time[n]));
    end
  end

  assign grant_valid = &lane_seen;
  assign next_granted = grant_valid & (&next_within);
  assign after_granted = grant_valid & (&after_within);

endmodule
