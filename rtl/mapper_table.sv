// Mapper table: each domain's next edge time and ring index, shared by the four lanes
// The table loads from the configuration when run is first seen set and then moves a domain
// by one period each time the release passes that domain's edge. The lanes get a one-cycle
// notice (table_change with its mask) of every change, so they can tell a stale mapping.
module mapper_table
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  cfg_run,
  input  logic                                  cfg_run_start,
  // Entries of untracked domains are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOMAINS_MAX-1:0][15:0]          cfg_period,
  input  logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] cfg_first_edge,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                                  advance_valid,
  input  logic [DOMAINS_MAX-1:0]                advance_mask,

  output logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] edge_time,
  output logic [DOMAINS_MAX-1:0][15:0]          period,
  output logic [DOMAINS_MAX-1:0][3:0]           edge_index,
  output logic                                  table_ready,
  output logic                                  table_change,
  output logic [DOMAINS_MAX-1:0]                change_mask,
  output logic                                  change_remap,
  output logic                                  work_next
);

  logic                   run_seen;
  logic                   reload;
  logic                   advance_registered;
  logic [DOMAINS_MAX-1:0] advance_mask_registered;

  // The run start pulse can fall on a cycle whose edge the regional gate holds back, so the
  // load also follows the level of run against its own registered copy.
  assign reload = (cfg_run || cfg_run_start) && !run_seen;

  always_ff @(posedge clk) begin
    advance_mask_registered <= advance_mask;
    if (reset) begin
      run_seen <= 1'b0;
      advance_registered <= 1'b0;
    end else begin
      run_seen <= cfg_run;
      advance_registered <= advance_valid;
    end
  end

  // per-domain entries
  for (genvar d = 0; d < DOMAINS_MAX; d++) begin : g_domain
    if (d < DOMAINS) begin : g_tracked
      logic        step;
      logic [15:0] step_period;
      logic [16:0] low_sum;
      logic [TIME_BITS-17:0] high_next;

      // The period register of the configuration is used as it stands, because a period can
      // be written only while run is clear and the lanes map nothing then.
      assign period[d] = cfg_period[d];

      // The sum keeps the entry when no advance is due, so no hold path is needed. Only the
      // low half sees the period. The high half is incremented from the register beside it and
      // chosen by the carry, since the advance reaches the carry late through its fanout.
      assign step = advance_registered && advance_mask_registered[d];
      assign step_period = step ? cfg_period[d] : 16'd0;
      assign low_sum = {1'b0, edge_time[d][15:0]} + {1'b0, step_period};
      assign high_next = edge_time[d][TIME_BITS-1:16] + 1'b1;

      always_ff @(posedge clk) begin
        if (reload) begin
          edge_time[d] <= cfg_first_edge[d];
          edge_index[d] <= 4'd0;
        end else begin
          edge_time[d] <= {low_sum[16] ? high_next : edge_time[d][TIME_BITS-1:16], low_sum[15:0]};
          edge_index[d] <= edge_index[d] + {3'd0, step};
        end
      end
    end else begin : g_untracked
      assign edge_time[d] = '0;
      assign period[d] = '0;
      assign edge_index[d] = '0;
    end
  end

  assign table_ready = run_seen;
  assign table_change = reload || advance_registered;
  assign change_mask = reload ? {DOMAINS_MAX{1'b1}} : advance_mask_registered;
  assign change_remap = reload;

  assign work_next = advance_registered || advance_valid || (cfg_run != run_seen) || cfg_run_start;

endmodule
