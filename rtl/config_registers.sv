// Core-side register map, calendar access and event counters
// An access from the register port is captured, decoded and answered one cycle later, or, for
// the calendar, once the calendar has answered. Registers that shape the timeline accept writes
// only while run is clear; such a write while running is dropped, flagged and counted.
module config_registers
  import reconciler_pkg::*;
#(
  parameter int DOMAINS = 16
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              access_valid,
  input  logic              access_write,
  // verilator lint_off UNUSEDSIGNAL
  // Registers are word aligned, so the byte offset is ignored.
  input  logic [15:0]       access_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  output logic              cfg_run,
  output logic              cfg_run_start,
  output logic [3:0]        cfg_link_enable,
  output logic [15:0]       cfg_domain_enable,
  output logic [15:0][15:0] cfg_period,
  output logic [15:0][47:0] cfg_first_edge,
  output logic [47:0]       cfg_start_time,
  output logic [10:0]       cfg_calendar_length,
  output logic [3:0][6:0]   cfg_credit_limit,

  output logic              cal_access_valid,
  output logic              cal_access_write,
  output logic [9:0]        cal_access_index,
  output logic [31:0]       cal_access_wdata,
  input  logic              cal_access_done,
  input  logic [31:0]       cal_access_rdata,

  input  logic [3:0]        lane_order_error,
  input  logic [3:0]        lane_late_drop,
  input  logic [3:0]        lane_bad_domain_drop,
  input  logic [3:0]        duplicate_count,

  input  logic              status_running,
  input  logic [9:0]        status_instant,
  input  logic              status_grant_seen,

  output logic              work_next
);

  localparam int COUNTERS = 5;
  localparam int COUNT_ORDER = 0;
  localparam int COUNT_LATE = 1;
  localparam int COUNT_BAD_DOMAIN = 2;
  localparam int COUNT_DUPLICATE = 3;
  localparam int COUNT_IGNORED_WRITE = 4;

  // captured request
  logic        request_valid;
  logic        request_write;
  logic [13:0] word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      request_write <= access_write;
      word <= access_address[15:2];
      request_wdata <= access_wdata;
    end
  end

  // address decode
  logic        select_control;
  logic        select_domain_enable;
  logic        select_calendar_length;
  logic        select_start_low;
  logic        select_start_high;
  logic        select_status;
  logic        select_error;
  logic        select_credit;
  logic        select_period;
  logic        select_first_edge;
  logic        select_counter;
  logic        select_calendar;
  logic [1:0]  credit_index;
  logic [3:0]  period_index;
  logic [3:0]  edge_index;
  logic        edge_high;
  logic [2:0]  counter_index;
  logic        domain_exists_period;
  logic        domain_exists_edge;

  assign select_control = (word == 14'h0000);
  assign select_domain_enable = (word == 14'h0001);
  assign select_calendar_length = (word == 14'h0002);
  assign select_start_low = (word == 14'h0003);
  assign select_start_high = (word == 14'h0004);
  assign select_status = (word == 14'h0005);
  assign select_error = (word == 14'h0006);
  assign credit_index = word[1:0];
  assign select_credit = (word[13:2] == 12'h002);
  assign period_index = word[3:0];
  assign domain_exists_period = (32'(period_index) < DOMAINS);
  assign select_period = (word[13:4] == 10'h001) & domain_exists_period;
  assign edge_index = word[4:1];
  assign edge_high = word[0];
  assign domain_exists_edge = (32'(edge_index) < DOMAINS);
  assign select_first_edge = (word[13:5] == 9'h001) & domain_exists_edge;
  assign counter_index = word[2:0];
  assign select_counter = (word[13:3] == 11'h008) & (counter_index < 3'(COUNTERS));
  assign select_calendar = (word[13:10] == 4'h1);

  // writes that run locks out
  logic run;
  logic locked_target;
  logic write_now;
  logic ignored_write;

  assign locked_target = select_calendar_length
                       | select_start_low
                       | select_start_high
                       | select_period
                       | select_first_edge
                       | select_calendar;
  assign write_now = request_valid & request_write & ~(locked_target & run);
  assign ignored_write = request_valid & request_write & locked_target & run;

  // write values with their limits
  logic [10:0] length_value;
  logic [6:0]  credit_value;
  logic [15:0] domain_exists;
  logic [15:0] period_nonzero;

  always_comb begin
    length_value = request_wdata[10:0];
    if (length_value == 11'd0) begin
      length_value = 11'd1;
    end else if (length_value > 11'd1024) begin
      length_value = 11'd1024;
    end
  end

  always_comb begin
    credit_value = request_wdata[6:0];
    if (credit_value == 7'd0) begin
      credit_value = 7'd1;
    end else if (credit_value > 7'd64) begin
      credit_value = 7'd64;
    end
  end

  always_comb begin
    for (int domain = 0; domain < DOMAINS_MAX; domain++) begin
      domain_exists[domain] = (domain < DOMAINS);
      period_nonzero[domain] = (cfg_period[domain] != 16'd0);
    end
  end

  // control and timeline registers
  logic [3:0]  link_enable;
  logic [15:0] domain_enable;
  logic [10:0] calendar_length;
  logic [47:0] start_time;
  logic [3:0][6:0]   credit_limit;
  logic [15:0][15:0] period;
  logic [15:0][47:0] first_edge;
  logic        run_start;
  logic [47:0] edge_word;
  logic [47:0] edge_write_value;

  // Each half of an edge time is written into the word read back, so both halves have one write port.
  assign edge_word = first_edge[edge_index];
  assign edge_write_value = edge_high ? {request_wdata[15:0], edge_word[31:0]} : {edge_word[47:32], request_wdata};

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      run_start <= 1'b0;
      link_enable <= 4'd0;
      domain_enable <= 16'd0;
      calendar_length <= 11'd1;
      start_time <= 48'd0;
      credit_limit <= {4{7'd64}};
      period <= '0;
      first_edge <= '0;
    end else begin
      run_start <= write_now & select_control & request_wdata[0] & ~run;
      if (write_now & select_control) begin
        run <= request_wdata[0];
        link_enable <= request_wdata[7:4];
      end
      if (write_now & select_domain_enable) begin
        domain_enable <= request_wdata[15:0] & period_nonzero & domain_exists;
      end
      if (write_now & select_calendar_length) begin
        calendar_length <= length_value;
      end
      if (write_now & select_start_low) begin
        start_time[31:0] <= request_wdata;
      end
      if (write_now & select_start_high) begin
        start_time[47:32] <= request_wdata[15:0];
      end
      if (write_now & select_credit) begin
        credit_limit[credit_index] <= credit_value;
      end
      // A period of zero also clears the domain's enable, which that period could not have set.
      if (write_now & select_period) begin
        period[period_index] <= request_wdata[15:0];
        if (request_wdata[15:0] == 16'd0) begin
          domain_enable[period_index] <= 1'b0;
        end
      end
      if (write_now & select_first_edge) begin
        first_edge[edge_index] <= edge_write_value;
      end
    end
  end

  assign cfg_run = run;
  assign cfg_run_start = run_start;
  assign cfg_link_enable = link_enable;
  assign cfg_domain_enable = domain_enable;
  assign cfg_calendar_length = calendar_length;
  assign cfg_start_time = start_time;
  assign cfg_credit_limit = credit_limit;
  assign cfg_period = period;
  assign cfg_first_edge = first_edge;

  // event inputs, registered once
  logic [3:0] order_event;
  logic [3:0] late_event;
  logic [3:0] bad_domain_event;
  logic [3:0] duplicate_event;
  logic       ignored_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_event <= 4'd0;
      late_event <= 4'd0;
      bad_domain_event <= 4'd0;
      duplicate_event <= 4'd0;
      ignored_event <= 1'b0;
    end else begin
      order_event <= lane_order_error;
      late_event <= lane_late_drop;
      bad_domain_event <= lane_bad_domain_drop;
      duplicate_event <= duplicate_count;
      ignored_event <= ignored_write;
    end
  end

  // error bits and counters
  // The sums are formed from flops alone and the clearing write selects after them, which keeps
  // the address decode off the adders. An event in the cycle of a clear is counted after it.
  logic [4:0]  error;
  logic [4:0]  error_raise;
  logic [4:0]  error_clear;
  logic [COUNTERS-1:0][3:0]  counter_increment;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0]       counter_carry;
  logic [COUNTERS-1:0][15:0] counter_sum;
  logic [COUNTERS-1:0][15:0] counter_next;
  logic [COUNTERS-1:0]       counter_clear;

  assign counter_increment[COUNT_ORDER] = 4'(order_event[0]) + 4'(order_event[1]) + 4'(order_event[2]) + 4'(order_event[3]);
  assign counter_increment[COUNT_LATE] = 4'(late_event[0]) + 4'(late_event[1]) + 4'(late_event[2]) + 4'(late_event[3]);
  assign counter_increment[COUNT_BAD_DOMAIN] = 4'(bad_domain_event[0]) + 4'(bad_domain_event[1]) + 4'(bad_domain_event[2]) + 4'(bad_domain_event[3]);
  assign counter_increment[COUNT_DUPLICATE] = duplicate_event;
  assign counter_increment[COUNT_IGNORED_WRITE] = 4'(ignored_event);

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      error_raise[index] = (counter_increment[index] != 4'd0);
      counter_clear[index] = write_now & select_counter & (counter_index == 3'(index));
      {counter_carry[index], counter_sum[index]} = {1'b0, counter[index]} + {13'd0, counter_increment[index]};
      if (counter_clear[index]) begin
        counter_next[index] = {12'd0, counter_increment[index]};
      end else if (counter_carry[index]) begin
        counter_next[index] = 16'hffff;
      end else begin
        counter_next[index] = counter_sum[index];
      end
    end
  end

  assign error_clear = (write_now & select_error) ? request_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 5'd0;
      counter <= '0;
    end else begin
      error <= (error & ~error_clear) | error_raise;
      counter <= counter_next;
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  assign read_value = ({32{select_control}} & {24'd0, link_enable, 3'd0, run})
                    | ({32{select_domain_enable}} & {16'd0, domain_enable})
                    | ({32{select_calendar_length}} & {21'd0, calendar_length})
                    | ({32{select_start_low}} & start_time[31:0])
                    | ({32{select_start_high}} & {16'd0, start_time[47:32]})
                    | ({32{select_status}} & {status_grant_seen, 9'd0, status_instant, 11'd0, status_running})
                    | ({32{select_error}} & {27'd0, error})
                    | ({32{select_credit}} & {25'd0, credit_limit[credit_index]})
                    | ({32{select_period}} & {16'd0, period[period_index]})
                    | ({32{select_first_edge & ~edge_high}} & edge_word[31:0])
                    | ({32{select_first_edge & edge_high}} & {16'd0, edge_word[47:32]})
                    | ({32{select_counter}} & {16'd0, counter[counter_index]});

  // calendar access
  // While running the calendar belongs to the release, so a read returns zero without an access.
  logic calendar_start;
  logic calendar_pending;

  assign calendar_start = request_valid & select_calendar & ~run;

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_access_valid <= 1'b0;
      calendar_pending <= 1'b0;
    end else begin
      cal_access_valid <= calendar_start;
      if (calendar_start) begin
        calendar_pending <= 1'b1;
      end else if (cal_access_done) begin
        calendar_pending <= 1'b0;
      end
    end
  end

  assign cal_access_write = request_write;
  assign cal_access_index = word[9:0];
  assign cal_access_wdata = request_wdata;

  // answer
  logic register_answer;
  logic calendar_answer;

  assign register_answer = request_valid & ~calendar_start;
  assign calendar_answer = calendar_pending & cal_access_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_answer | calendar_answer;
    end
  end

  // The answer is not reset, so a core reset never changes data that the register port may be sampling.
  always_ff @(posedge clk) begin
    if (calendar_answer) begin
      access_rdata <= request_write ? 32'd0 : cal_access_rdata;
    end else if (register_answer) begin
      access_rdata <= request_write ? 32'd0 : read_value;
    end
  end

  // gate request
  assign work_next = access_valid
                   | request_valid
                   | calendar_pending
                   | cal_access_valid
                   | access_done
                   | run_start
                   | (lane_order_error != 4'd0)
                   | (lane_late_drop != 4'd0)
                   | (lane_bad_domain_drop != 4'd0)
                   | (duplicate_count != 4'd0)
                   | (order_event != 4'd0)
                   | (late_event != 4'd0)
                   | (bad_domain_event != 4'd0)
                   | (duplicate_event != 4'd0)
                   | ignored_event;

endmodule
