// Ingress region: four links with their FIFOs and lanes, the mapper table and the write crossbar
module ingress
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 16
) (
  input  logic                                  link_clk,
  input  logic                                  link_reset,
  input  logic                                  link_core_reset,
  input  logic                                  core_clk_free,
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  core_link_reset,

  // link pins
  input  logic [LANES-1:0][63:0]                link_flit,
  input  logic [LANES-1:0]                      link_valid,
  output logic [LANES-1:0]                      link_credit,

  // configuration
  input  logic                                  cfg_run,
  input  logic                                  cfg_run_start,
  input  logic [LANES-1:0]                      cfg_link_enable,
  input  logic [DOMAINS_MAX-1:0]                cfg_domain_enable,
  input  logic [DOMAINS_MAX-1:0][15:0]          cfg_period,
  input  logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] cfg_first_edge,
  input  logic [LANES-1:0][6:0]                 cfg_credit_limit,

  // grant and release
  input  logic                                  grant_capture_valid,
  input  logic [TIME_BITS-1:0]                  grant_capture_time,
  input  logic                                  advance_valid,
  input  logic [DOMAINS_MAX-1:0]                advance_mask,

  // value pairs
  input  logic [BANKS-1:0]                      bank_write_valid,
  input  logic [BANKS-1:0][1:0]                 bank_write_lane,
  output logic [BANKS-1:0]                      xbar_write_valid,
  output logic [BANKS-1:0][7:0]                 xbar_write_address,
  output logic [BANKS-1:0][63:0]                xbar_write_value,
  output logic [BANKS-1:0][1:0]                 xbar_write_lane,
  output logic [BANKS-1:0]                      xbar_write_valid_next,
  input  logic [BANKS-1:0]                      queue_credit,

  output logic [LANES-1:0]                      lane_allow_valid,
  output logic [LANES-1:0][TIME_BITS-1:0]       lane_allow_time,
  output logic [LANES-1:0]                      lane_edge_valid,
  output logic [LANES-1:0][TIME_BITS-1:0]       lane_edge_time,
  output logic [LANES-1:0]                      lane_early_valid,
  output logic [LANES-1:0][TIME_BITS-1:0]       lane_early_time,
  output logic [LANES-1:0]                      lane_order_error,
  output logic [LANES-1:0]                      lane_late_drop,
  output logic [LANES-1:0]                      lane_bad_domain_drop,
  output logic                                  work_next
);

  // mapper table
  logic [DOMAINS_MAX-1:0][TIME_BITS-1:0] edge_time;
  logic [DOMAINS_MAX-1:0][15:0]          period;
  logic [DOMAINS_MAX-1:0][3:0]           edge_index;
  logic                                  table_ready;
  logic                                  table_change;
  logic [DOMAINS_MAX-1:0]                change_mask;
  logic                                  change_remap;
  logic                                  table_work;

  mapper_table #(
    .DOMAINS (DOMAINS)
  ) u_table (
    .clk            (clk),
    .reset          (reset),
    .cfg_run        (cfg_run),
    .cfg_run_start  (cfg_run_start),
    .cfg_period     (cfg_period),
    .cfg_first_edge (cfg_first_edge),
    .advance_valid  (advance_valid),
    .advance_mask   (advance_mask),
    .edge_time      (edge_time),
    .period         (period),
    .edge_index     (edge_index),
    .table_ready    (table_ready),
    .table_change   (table_change),
    .change_mask    (change_mask),
    .change_remap   (change_remap),
    .work_next      (table_work)
  );

  // grant and bank write registers, the far ends of their wires
  logic                        grant_valid;
  logic [TIME_BITS-1:0]        grant_time;
  logic [TIME_BITS-1:0]        newest_time;
  logic [BANKS-1:0]            written_valid;
  logic [BANKS-1:0][1:0]       written_lane;

  // The newest grant is the same for every lane, so one register holds it for all four.
  always_ff @(posedge clk) begin
    grant_time <= grant_capture_time;
    if (grant_valid)
      newest_time <= grant_time;
    written_lane <= bank_write_lane;
    if (reset) begin
      grant_valid <= 1'b0;
      written_valid <= '0;
    end else begin
      grant_valid <= grant_capture_valid;
      written_valid <= bank_write_valid;
    end
  end

  // credit limits for the link side
  // Each limit is copied here and a toggle flips with every new copy. The link side loads the
  // copy only after the synchronized toggle has moved, so it never samples bits in motion.
  logic [LANES-1:0][6:0] limit_held;
  logic [LANES-1:0]      limit_toggle;
  logic                  limit_change;
  logic [5:0]            reset_delay;
  logic                  reset_late;
  logic [2:0]            limit_quiet;

  // The copy changes at most once in seven cycles and never within seven cycles of a link reset's end,
  // so the link side always loads a still word. A core reset reaches the copy six cycles late, after
  // the link side has loaded a write just ahead of it.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[4:0], reset};
  end

  assign reset_late = reset_delay[5];

  always_ff @(posedge clk) begin
    if (reset || reset_late || core_link_reset || (limit_quiet == 3'd0 && limit_change))
      limit_quiet <= 3'd6;
    else if (limit_quiet != 3'd0)
      limit_quiet <= limit_quiet - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_late) begin
      limit_held <= {LANES{7'd64}};
      limit_toggle <= '0;
    end else if (!reset && limit_quiet == 3'd0) begin
      for (int n = 0; n < LANES; n++) begin
        if (cfg_credit_limit[n] != limit_held[n]) begin
          limit_held[n] <= cfg_credit_limit[n];
          limit_toggle[n] <= !limit_toggle[n];
        end
      end
    end
  end

  assign limit_change = cfg_credit_limit != limit_held;

  // links, FIFOs and lanes
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0][2:0]    lane_bank;
  logic [LANES-1:0][7:0]    lane_address;
  logic [LANES-1:0][63:0]   lane_value;
  logic [LANES-1:0]         lane_accept;
  logic [LANES-1:0]         lane_work;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic        write_valid;
    logic [63:0] write_data;
    logic        link_clear;
    logic [6:0]  link_used;
    logic        fifo_read;
    logic        fifo_scan_read;
    logic [5:0]  fifo_scan_address;
    logic [6:0]  fifo_read_pointer;
    logic [63:0] fifo_data;
    logic        fifo_ready;
    logic [6:0]  fifo_write_pointer;
    logic        fifo_clear;
    logic        flush_ack;
    logic [BANKS-1:0] bank_written;

    link_receiver u_receiver (
      .link_clk        (link_clk),
      .link_reset      (link_reset),
      .link_core_reset (link_core_reset),
      .flit            (link_flit[n]),
      .flit_valid      (link_valid[n]),
      .credit          (link_credit[n]),
      .credit_limit    (limit_held[n]),
      .limit_toggle    (limit_toggle[n]),
      .core_flush_ack  (flush_ack),
      .write_valid     (write_valid),
      .write_data      (write_data),
      .fifo_clear      (link_clear),
      .fifo_used       (link_used)
    );

    lane_fifo u_fifo (
      .link_clk      (link_clk),
      .link_clear    (link_clear),
      .write_valid   (write_valid),
      .write_data    (write_data),
      .link_used     (link_used),
      .core_clk_free (core_clk_free),
      .clk           (clk),
      .core_clear    (fifo_clear),
      .read_valid    (fifo_read),
      .scan_read     (fifo_scan_read),
      .scan_address  (fifo_scan_address),
      .read_data     (fifo_data),
      .read_pointer  (fifo_read_pointer),
      .read_ready    (fifo_ready),
      .write_pointer (fifo_write_pointer)
    );

    for (genvar b = 0; b < BANKS; b++) begin : g_written
      assign bank_written[b] = written_valid[b] && written_lane[b] == 2'(n);
    end

    lane #(
      .DOMAINS (DOMAINS)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .flush              (core_link_reset),
      .fifo_read          (fifo_read),
      .fifo_scan_read     (fifo_scan_read),
      .fifo_scan_address  (fifo_scan_address),
      .fifo_read_pointer  (fifo_read_pointer),
      .fifo_data          (fifo_data),
      .fifo_ready         (fifo_ready),
      .fifo_write_pointer (fifo_write_pointer),
      .fifo_clear         (fifo_clear),
      .flush_ack          (flush_ack),
      .table_ready        (table_ready),
      .edge_time          (edge_time),
      .period             (period),
      .edge_index         (edge_index),
      .table_change       (table_change),
      .change_mask        (change_mask),
      .change_remap       (change_remap),
      .link_enable        (cfg_link_enable[n]),
      .domain_enable      (cfg_domain_enable),
      .grant_valid        (grant_valid),
      .grant_time         (grant_time),
      .newest_time        (newest_time),
      .bank_written       (bank_written),
      .lane_valid         (lane_valid[n]),
      .lane_bank          (lane_bank[n]),
      .lane_address       (lane_address[n]),
      .lane_value         (lane_value[n]),
      .lane_accept        (lane_accept[n]),
      .allow_valid        (lane_allow_valid[n]),
      .allow_time         (lane_allow_time[n]),
      .allow_edge_valid   (lane_edge_valid[n]),
      .allow_edge_time    (lane_edge_time[n]),
      .early_valid        (lane_early_valid[n]),
      .early_time         (lane_early_time[n]),
      .order_error        (lane_order_error[n]),
      .late_drop          (lane_late_drop[n]),
      .bad_domain_drop    (lane_bad_domain_drop[n]),
      .work_next          (lane_work[n])
    );
  end

  // write crossbar
  logic crossbar_work;

  write_crossbar u_crossbar (
    .clk                   (clk),
    .reset                 (reset),
    .lane_valid            (lane_valid),
    .lane_bank             (lane_bank),
    .lane_address          (lane_address),
    .lane_value            (lane_value),
    .lane_accept           (lane_accept),
    .xbar_write_valid      (xbar_write_valid),
    .xbar_write_address    (xbar_write_address),
    .xbar_write_value      (xbar_write_value),
    .xbar_write_lane       (xbar_write_lane),
    .xbar_write_valid_next (xbar_write_valid_next),
    .queue_credit          (queue_credit),
    .work_next             (crossbar_work)
  );

  // Run keeps the region clocked, because the release's advances and the grant pulses
  // arrive without notice one cycle ahead.
  assign work_next = cfg_run || table_work || crossbar_work || (|lane_work)
                   || grant_capture_valid || grant_valid || advance_valid
                   || (|bank_write_valid) || (|written_valid) || core_link_reset
                   || limit_change;

endmodule
