// Cross-domain cycle reconciler
// The top holds the clock roots with their test muxes, the reset synchronizers and reset status
// crossings, the grant capture register, the seven regional clock gates with their enable flops,
// and the wiring between ingress, the value pairs, the release, the register block and egress.
module reconciler
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 12
) (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [63:0] link0_flit,
  input  logic [63:0] link1_flit,
  input  logic [63:0] link2_flit,
  input  logic [63:0] link3_flit,
  input  logic        link0_valid,
  input  logic        link1_valid,
  input  logic        link2_valid,
  input  logic        link3_valid,
  output logic        link0_credit,
  output logic        link1_credit,
  output logic        link2_credit,
  output logic        link3_credit,

  output logic [63:0] fab0_data,
  output logic [3:0]  fab0_domain,
  output logic [2:0]  fab0_group,
  output logic        fab0_last,
  output logic        fab0_empty,
  output logic        fab0_valid,
  input  logic        fab0_ready,
  output logic [63:0] fab1_data,
  output logic [3:0]  fab1_domain,
  output logic [2:0]  fab1_group,
  output logic        fab1_last,
  output logic        fab1_empty,
  output logic        fab1_valid,
  input  logic        fab1_ready,

  input  logic [47:0] grant_time,
  input  logic        grant_valid,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // verilator lint_off UNUSEDSIGNAL
  // The scan flow connects these to the chains that it stitches after synthesis.
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // clock roots
  logic select_test_n;
  logic core_clk_root;
  logic link_clk_root;
  logic cfg_clk_root;

  assign select_test_n = ~test_mode;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .select_test_n  (select_test_n),
    .clk            (core_clk_root)
  );

  clock_mux u_link_clock_mux (
    .functional_clk (link_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .select_test_n  (select_test_n),
    .clk            (link_clk_root)
  );

  clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .select_test_n  (select_test_n),
    .clk            (cfg_clk_root)
  );

  // reset synchronizers
  // The pin is inverted ahead of its synchronizer, so every reset is active high straight from a flop.
  logic core_reset_pin;
  logic link_reset_pin;
  logic cfg_reset_pin;
  logic core_reset;
  logic link_reset;
  logic cfg_reset;

  assign core_reset_pin = ~core_rst_n;
  assign link_reset_pin = ~link_rst_n;
  assign cfg_reset_pin = ~cfg_rst_n;

  sync_cell u_core_reset_sync (
    .clk      (core_clk_root),
    .data_in  (core_reset_pin),
    .data_out (core_reset)
  );

  sync_cell u_link_reset_sync (
    .clk      (link_clk_root),
    .data_in  (link_reset_pin),
    .data_out (link_reset)
  );

  sync_cell u_cfg_reset_sync (
    .clk      (cfg_clk_root),
    .data_in  (cfg_reset_pin),
    .data_out (cfg_reset)
  );

  // reset status crossings
  logic link_core_reset;
  logic core_link_reset;
  logic cfg_core_reset;

  sync_cell u_core_reset_to_link (
    .clk      (link_clk_root),
    .data_in  (core_reset),
    .data_out (link_core_reset)
  );

  sync_cell u_link_reset_to_core (
    .clk      (core_clk_root),
    .data_in  (link_reset),
    .data_out (core_link_reset)
  );

  sync_cell u_core_reset_to_cfg (
    .clk      (cfg_clk_root),
    .data_in  (core_reset),
    .data_out (cfg_core_reset)
  );

  // grant capture
  // Two ungated stages, so that the first one can open the ingress gate for the second.
  logic        grant_pin_valid;
  logic [47:0] grant_pin_time;
  logic        grant_capture_valid;
  logic [47:0] grant_capture_time;

  always_ff @(posedge core_clk_root) begin
    if (core_reset) begin
      grant_pin_valid <= 1'b0;
      grant_capture_valid <= 1'b0;
    end else begin
      grant_pin_valid <= grant_valid;
      grant_capture_valid <= grant_pin_valid;
    end
  end

  always_ff @(posedge core_clk_root) begin
    if (grant_valid) begin
      grant_pin_time <= grant_time;
    end
    if (grant_pin_valid) begin
      grant_capture_time <= grant_pin_time;
    end
  end

  // unit signals
  logic [3:0][63:0]  link_flit;
  logic [3:0]        link_valid;
  logic [3:0]        link_credit;

  logic              cfg_run;
  logic              cfg_run_start;
  logic [3:0]        cfg_link_enable;
  logic [15:0]       cfg_domain_enable;
  logic [15:0][15:0] cfg_period;
  logic [15:0][47:0] cfg_first_edge;
  logic [47:0]       cfg_start_time;
  logic [10:0]       cfg_calendar_length;
  logic [3:0][6:0]   cfg_credit_limit;

  logic              cal_access_valid;
  logic              cal_access_write;
  logic [9:0]        cal_access_index;
  logic [31:0]       cal_access_wdata;
  logic              cal_access_done;
  logic [31:0]       cal_access_rdata;

  logic              access_valid;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;

  logic              advance_valid;
  logic [15:0]       advance_mask;

  logic [7:0]        xbar_write_valid;
  logic [7:0][7:0]   xbar_write_address;
  logic [7:0][63:0]  xbar_write_value;
  logic [7:0][1:0]   xbar_write_lane;
  logic [7:0]        xbar_write_valid_next;
  logic [7:0]        queue_credit;

  logic [7:0]        bank_write_valid;
  logic [7:0][7:0]   bank_write_address;
  logic [7:0][1:0]   bank_write_lane;

  logic [3:0]        lane_allow_valid;
  logic [3:0][47:0]  lane_allow_time;
  logic [3:0]        lane_edge_valid;
  logic [3:0][47:0]  lane_edge_time;
  logic [3:0]        lane_early_valid;
  logic [3:0][47:0]  lane_early_time;
  logic [3:0]        lane_order_error;
  logic [3:0]        lane_late_drop;
  logic [3:0]        lane_bad_domain_drop;
  logic [3:0]        duplicate_count;

  logic [1:0]        read_valid;
  logic [1:0][2:0]   read_bank;
  logic [1:0][7:0]   read_address;
  logic [1:0]        read_valid_next;

  logic [1:0]        beat_valid;
  logic [1:0][3:0]   beat_domain;
  logic [1:0][2:0]   beat_group;
  logic [1:0]        beat_last;
  logic [1:0]        beat_empty;
  logic [1:0]        beat_valid_next;
  logic [1:0]        egress_credit;

  logic [3:0][1:0]        pair_read_valid;
  logic [3:0][1:0][63:0]  pair_read_data;
  logic [1:0][3:0]        port_read_valid;
  logic [1:0][3:0][63:0]  port_read_data;

  logic              status_running;
  logic [9:0]        status_instant;
  logic              status_grant_seen;

  logic              ingress_work_next;
  logic              release_work_next;
  logic              config_work_next;
  logic              cfg_port_work_next;
  logic [3:0]        pair_work_next;
  logic [1:0]        egress_work_next;

  // regional gates
  // Each enable flop is on the ungated root and also samples the core reset, so that every
  // region is clocked through a reset. Pulses that cross regions without a next-cycle copy
  // (advance, queue credits, bank writes, lane events, run start) open the receiving region
  // through the sender's own work term.
  logic       ingress_enable;
  logic       release_enable;
  logic [3:0] pair_enable;
  logic       egress_enable;
  logic       ingress_clk;
  logic       release_clk;
  logic [3:0] pair_clk;
  logic       egress_clk;

  always_ff @(posedge core_clk_root) begin
    ingress_enable <= ingress_work_next
                    | grant_pin_valid
                    | release_work_next
                    | config_work_next
                    | (pair_work_next != 4'd0)
                    | core_reset;
    release_enable <= release_work_next
                    | config_work_next
                    | cfg_port_work_next
                    | ingress_work_next
                    | (pair_work_next != 4'd0)
                    | core_reset;
    egress_enable <= (egress_work_next != 2'd0)
                   | (beat_valid_next != 2'd0)
                   | (pair_read_valid != 8'd0)
                   | core_reset;
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_enable
    always_ff @(posedge core_clk_root) begin
      pair_enable[pair] <= pair_work_next[pair]
                         | (xbar_write_valid_next[2*pair+1:2*pair] != 2'd0)
                         | (read_valid_next != 2'd0)
                         | core_reset;
    end
  end

  clock_gate u_ingress_gate (
    .clk         (core_clk_root),
    .enable      (ingress_enable),
    .test_enable (test_mode),
    .gated_clk   (ingress_clk)
  );

  clock_gate u_release_gate (
    .clk         (core_clk_root),
    .enable      (release_enable),
    .test_enable (test_mode),
    .gated_clk   (release_clk)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_gate
    clock_gate u_pair_gate (
      .clk         (core_clk_root),
      .enable      (pair_enable[pair]),
      .test_enable (test_mode),
      .gated_clk   (pair_clk[pair])
    );
  end

  clock_gate u_egress_gate (
    .clk         (core_clk_root),
    .enable      (egress_enable),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  // links
  assign link_flit = {link3_flit, link2_flit, link1_flit, link0_flit};
  assign link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link0_credit = link_credit[0];
  assign link1_credit = link_credit[1];
  assign link2_credit = link_credit[2];
  assign link3_credit = link_credit[3];

  // ingress region
  ingress #(
    .DOMAINS (DOMAINS)
  ) u_ingress (
    .link_clk              (link_clk_root),
    .link_reset            (link_reset),
    .link_core_reset       (link_core_reset),
    .core_clk_free         (core_clk_root),
    .clk                   (ingress_clk),
    .reset                 (core_reset),
    .core_link_reset       (core_link_reset),
    .link_flit             (link_flit),
    .link_valid            (link_valid),
    .link_credit           (link_credit),
    .cfg_run               (cfg_run),
    .cfg_run_start         (cfg_run_start),
    .cfg_link_enable       (cfg_link_enable),
    .cfg_domain_enable     (cfg_domain_enable),
    .cfg_period            (cfg_period),
    .cfg_first_edge        (cfg_first_edge),
    .cfg_credit_limit      (cfg_credit_limit),
    .grant_capture_valid   (grant_capture_valid),
    .grant_capture_time    (grant_capture_time),
    .advance_valid         (advance_valid),
    .advance_mask          (advance_mask),
    .bank_write_valid      (bank_write_valid),
    .bank_write_lane       (bank_write_lane),
    .xbar_write_valid      (xbar_write_valid),
    .xbar_write_address    (xbar_write_address),
    .xbar_write_value      (xbar_write_value),
    .xbar_write_lane       (xbar_write_lane),
    .xbar_write_valid_next (xbar_write_valid_next),
    .queue_credit          (queue_credit),
    .lane_allow_valid      (lane_allow_valid),
    .lane_allow_time       (lane_allow_time),
    .lane_edge_valid       (lane_edge_valid),
    .lane_edge_time        (lane_edge_time),
    .lane_early_valid      (lane_early_valid),
    .lane_early_time       (lane_early_time),
    .lane_order_error      (lane_order_error),
    .lane_late_drop        (lane_late_drop),
    .lane_bad_domain_drop  (lane_bad_domain_drop),
    .work_next             (ingress_work_next)
  );

  // value pair regions
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    value_pair #(
      .PAIR (pair)
    ) u_value_pair (
      .clk                (pair_clk[pair]),
      .reset              (core_reset),
      .xbar_write_valid   (xbar_write_valid[2*pair+1:2*pair]),
      .xbar_write_address (xbar_write_address[2*pair+1:2*pair]),
      .xbar_write_value   (xbar_write_value[2*pair+1:2*pair]),
      .xbar_write_lane    (xbar_write_lane[2*pair+1:2*pair]),
      .queue_credit       (queue_credit[2*pair+1:2*pair]),
      .read_valid         (read_valid),
      .read_bank          (read_bank),
      .read_address       (read_address),
      .pair_read_valid    (pair_read_valid[pair]),
      .pair_read_data     (pair_read_data[pair]),
      .bank_write_valid   (bank_write_valid[2*pair+1:2*pair]),
      .bank_write_address (bank_write_address[2*pair+1:2*pair]),
      .bank_write_lane    (bank_write_lane[2*pair+1:2*pair]),
      .work_next          (pair_work_next[pair])
    );
  end

  // release region
  release_unit #(
    .DOMAINS (DOMAINS)
  ) u_release (
    .clk                 (release_clk),
    .reset               (core_reset),
    .cfg_run             (cfg_run),
    .cfg_run_start       (cfg_run_start),
    .cfg_domain_enable   (cfg_domain_enable),
    .cfg_calendar_length (cfg_calendar_length),
    .cfg_start_time      (cfg_start_time),
    .cal_access_valid    (cal_access_valid),
    .cal_access_write    (cal_access_write),
    .cal_access_index    (cal_access_index),
    .cal_access_wdata    (cal_access_wdata),
    .cal_access_done     (cal_access_done),
    .cal_access_rdata    (cal_access_rdata),
    .lane_allow_valid    (lane_allow_valid),
    .lane_allow_time     (lane_allow_time),
    .lane_edge_valid     (lane_edge_valid),
    .lane_edge_time      (lane_edge_time),
    .lane_early_valid    (lane_early_valid),
    .lane_early_time     (lane_early_time),
    .bank_write_valid    (bank_write_valid),
    .bank_write_address  (bank_write_address),
    .advance_valid       (advance_valid),
    .advance_mask        (advance_mask),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .read_valid_next     (read_valid_next),
    .beat_valid          (beat_valid),
    .beat_domain         (beat_domain),
    .beat_group          (beat_group),
    .beat_last           (beat_last),
    .beat_empty          (beat_empty),
    .beat_valid_next     (beat_valid_next),
    .egress_credit       (egress_credit),
    .duplicate_count     (duplicate_count),
    .status_running      (status_running),
    .status_instant      (status_instant),
    .status_grant_seen   (status_grant_seen),
    .work_next           (release_work_next)
  );

  config_registers #(
    .DOMAINS (DOMAINS)
  ) u_config_registers (
    .clk                  (release_clk),
    .reset                (core_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .cfg_run              (cfg_run),
    .cfg_run_start        (cfg_run_start),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_domain_enable    (cfg_domain_enable),
    .cfg_period           (cfg_period),
    .cfg_first_edge       (cfg_first_edge),
    .cfg_start_time       (cfg_start_time),
    .cfg_calendar_length  (cfg_calendar_length),
    .cfg_credit_limit     (cfg_credit_limit),
    .cal_access_valid     (cal_access_valid),
    .cal_access_write     (cal_access_write),
    .cal_access_index     (cal_access_index),
    .cal_access_wdata     (cal_access_wdata),
    .cal_access_done      (cal_access_done),
    .cal_access_rdata     (cal_access_rdata),
    .lane_order_error     (lane_order_error),
    .lane_late_drop       (lane_late_drop),
    .lane_bad_domain_drop (lane_bad_domain_drop),
    .duplicate_count      (duplicate_count),
    .status_running       (status_running),
    .status_instant       (status_instant),
    .status_grant_seen    (status_grant_seen),
    .work_next            (config_work_next)
  );

  // register port
  cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk_root),
    .cfg_reset      (cfg_reset),
    .cfg_core_reset (cfg_core_reset),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .core_clk       (core_clk_root),
    .core_reset     (core_reset),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .work_next      (cfg_port_work_next)
  );

  // egress region
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_port_read
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign port_read_valid[port][pair] = pair_read_valid[pair][port];
      assign port_read_data[port][pair] = pair_read_data[pair][port];
    end
  end

  egress_port #(
    .PORT (0)
  ) u_egress_port0 (
    .clk             (egress_clk),
    .reset           (core_reset),
    .beat_valid      (beat_valid[0]),
    .beat_domain     (beat_domain[0]),
    .beat_group      (beat_group[0]),
    .beat_last       (beat_last[0]),
    .beat_empty      (beat_empty[0]),
    .pair_read_valid (port_read_valid[0]),
    .pair_read_data  (port_read_data[0]),
    .egress_credit   (egress_credit[0]),
    .fab_data        (fab0_data),
    .fab_domain      (fab0_domain),
    .fab_group       (fab0_group),
    .fab_last        (fab0_last),
    .fab_empty       (fab0_empty),
    .fab_valid       (fab0_valid),
    .fab_ready       (fab0_ready),
    .work_next       (egress_work_next[0])
  );

  egress_port #(
    .PORT (1)
  ) u_egress_port1 (
    .clk             (egress_clk),
    .reset           (core_reset),
    .beat_valid      (beat_valid[1]),
    .beat_domain     (beat_domain[1]),
    .beat_group      (beat_group[1]),
    .beat_last       (beat_last[1]),
    .beat_empty      (beat_empty[1]),
    .pair_read_valid (port_read_valid[1]),
    .pair_read_data  (port_read_data[1]),
    .egress_credit   (egress_credit[1]),
    .fab_data        (fab1_data),
    .fab_domain      (fab1_domain),
    .fab_group       (fab1_group),
    .fab_last        (fab1_last),
    .fab_empty       (fab1_empty),
    .fab_valid       (fab1_valid),
    .fab_ready       (fab1_ready),
    .work_next       (egress_work_next[1])
  );

  // scan
  assign scan_out = 8'd0;

endmodule
