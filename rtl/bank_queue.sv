// Bank write queue: four entries written straight from the crossbar
// An arrival is written into the entry at the tail at the edge that ends its cycle on the
// crossbar wire, and the oldest entry is offered to the bank from the next cycle on. An arrival
// at an empty queue is offered to the bank in its own cycle, and it is kept only if the bank
// does not take it. The crossbar's credits keep the queue at four entries or fewer.
module bank_queue
  import reconciler_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        arrival_valid,
  input  logic [7:0]  arrival_address,
  input  logic [63:0] arrival_value,
  input  logic [1:0]  arrival_lane,

  output logic        offer_valid,
  output logic [7:0]  offer_address,
  output logic [63:0] offer_value,
  output logic [1:0]  offer_lane,
  input  logic        offer_taken,
  output logic        busy
);

  logic [QUEUE_DEPTH-1:0][7:0]  entry_address;
  logic [QUEUE_DEPTH-1:0][63:0] entry_value;
  logic [QUEUE_DEPTH-1:0][1:0]  entry_lane;
  logic [1:0]                   head;
  logic [1:0]                   tail;
  logic [2:0]                   count;
  logic                         pop;

  logic                         empty;

  assign empty = count == 3'd0;
  assign offer_valid = !empty || arrival_valid;
  assign pop = offer_taken && offer_valid;

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (arrival_valid && tail == 2'(e)) begin
        entry_address[e] <= arrival_address;
        entry_value[e] <= arrival_value;
        entry_lane[e] <= arrival_lane;
      end
    end
  end

  // oldest entry, selected as an AND-OR of the decoded head, or the arrival when empty
  always_comb begin
    offer_address = '0;
    offer_value = '0;
    offer_lane = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (head == 2'(e)) begin
        offer_address = offer_address | entry_address[e];
        offer_value = offer_value | entry_value[e];
        offer_lane = offer_lane | entry_lane[e];
      end
    end
    if (empty) begin
      offer_address = arrival_address;
      offer_value = arrival_value;
      offer_lane = arrival_lane;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (arrival_valid)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      if (arrival_valid && !pop)
        count <= count + 3'd1;
      else if (pop && !arrival_valid)
        count <= count - 3'd1;
    end
  end

  assign busy = offer_valid;

endmodule
