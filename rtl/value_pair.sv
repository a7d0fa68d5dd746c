// Value pair: two value banks with their write queues and the read path to both ports
// A release read from either port wins its bank for the cycle and the queue's write waits.
// The macro captures the read at the next edge and the pair's read register one edge later,
// so the word is at pair_read_data READ_LATENCY cycles after read_valid. The release sends
// the two ports of one cycle to different banks.
module value_pair
  import reconciler_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [1:0]             xbar_write_valid,
  input  logic [1:0][7:0]        xbar_write_address,
  input  logic [1:0][63:0]       xbar_write_value,
  input  logic [1:0][1:0]        xbar_write_lane,
  output logic [1:0]             queue_credit,

  input  logic [PORTS-1:0]       read_valid,
  input  logic [PORTS-1:0][2:0]  read_bank,
  input  logic [PORTS-1:0][7:0]  read_address,
  output logic [PORTS-1:0]       pair_read_valid,
  output logic [PORTS-1:0][63:0] pair_read_data,

  output logic [1:0]             bank_write_valid,
  output logic [1:0][7:0]        bank_write_address,
  output logic [1:0][1:0]        bank_write_lane,
  output logic                   work_next
);

  logic [1:0]                   offer_valid;
  logic [1:0][7:0]              offer_address;
  logic [1:0][63:0]             offer_value;
  logic [1:0][1:0]              offer_lane;
  logic [1:0]                   queue_busy;
  logic [1:0]                   write_go;
  logic [PORTS-1:0][1:0]        hit;
  logic [1:0]                   read_hit;
  logic [1:0][63:0]             bank_data;
  logic [PORTS-1:0]             port_hit;
  logic [PORTS-1:0]             port_registered;
  logic [PORTS-1:0]             port_bank;

  for (genvar i = 0; i < 2; i++) begin : g_bank
    localparam logic [2:0] BANK = 3'(2 * PAIR + i);

    bank_queue u_queue (
      .clk             (clk),
      .reset           (reset),
      .arrival_valid   (xbar_write_valid[i]),
      .arrival_address (xbar_write_address[i]),
      .arrival_value   (xbar_write_value[i]),
      .arrival_lane    (xbar_write_lane[i]),
      .offer_valid     (offer_valid[i]),
      .offer_address   (offer_address[i]),
      .offer_value     (offer_value[i]),
      .offer_lane      (offer_lane[i]),
      .offer_taken     (write_go[i]),
      .busy            (queue_busy[i])
    );

    // read wins the bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign hit[p][i] = read_valid[p] && read_bank[p] == BANK;
    end

    assign read_hit[i] = hit[0][i] || hit[1][i];
    assign write_go[i] = offer_valid[i] && !read_hit[i] && !reset;

    sram_1rw_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (read_hit[i] || write_go[i]),
      .write_enable (write_go[i]),
      .address      (hit[0][i] ? read_address[0] : (hit[1][i] ? read_address[1] : offer_address[i])),
      .write_data   (offer_value[i]),
      .read_data    (bank_data[i])
    );

    assign bank_write_valid[i] = write_go[i];
    assign bank_write_address[i] = offer_address[i];
    assign bank_write_lane[i] = offer_lane[i];

    always_ff @(posedge clk) begin
      if (reset)
        queue_credit[i] <= 1'b0;
      else
        queue_credit[i] <= write_go[i];
    end
  end

  // read registers per port
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    assign port_hit[p] = read_valid[p] && read_bank[p][2:1] == 2'(PAIR);

    always_ff @(posedge clk) begin
      port_bank[p] <= read_bank[p][0];
      pair_read_data[p] <= port_bank[p] ? bank_data[1] : bank_data[0];
      if (reset) begin
        port_registered[p] <= 1'b0;
        pair_read_valid[p] <= 1'b0;
      end else begin
        port_registered[p] <= port_hit[p];
        pair_read_valid[p] <= port_registered[p];
      end
    end
  end

  assign work_next = (|xbar_write_valid) || (|queue_busy) || (|queue_credit) || (|port_hit) || (|port_registered) || (|pair_read_valid);

endmodule
