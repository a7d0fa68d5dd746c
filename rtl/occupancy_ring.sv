// Occupancy bit of every (domain, slot, group), addressed like the value banks
module occupancy_ring #(
  parameter int DOMAINS = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clear,
  input  logic [7:0]           write_valid,
  input  logic [7:0][7:0]      write_address,
  input  logic [1:0]           clear_valid,
  input  logic [1:0][2:0]      clear_bank,
  input  logic [1:0][7:0]      clear_address,
  input  logic [15:0][3:0]     after_slot,
  input  logic [15:0]          after_mask,
  output logic [7:0][15:0]     after_word,
  output logic [7:0]           duplicate
);

  logic [7:0][255:0] ring;

  // Address predecode, by nibble
  logic [7:0][15:0]      write_row;
  logic [7:0][15:0]      write_column;
  logic [1:0][7:0][15:0] drop_row;
  logic [1:0][15:0]      drop_column;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_row[b] = {15'd0, write_valid[b]} << write_address[b][7:4];
      write_column[b] = 16'd1 << write_address[b][3:0];
    end
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        drop_row[p][b] = {15'd0, clear_valid[p] & (clear_bank[p] == 3'(b))} << clear_address[p][7:4];
      end
      drop_column[p] = 16'd1 << clear_address[p][3:0];
    end
  end

  // Bit update
  // A pick clears its bit one cycle late, from the registered read request. A bank write that
  // lands in that cycle was read by the pick, so the clear wins and the write counts as a duplicate.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar a = 0; a < 256; a++) begin : g_word
      if ((a / 128) * 8 + b < DOMAINS) begin : g_present
        logic set;
        logic drop;

        assign set = write_row[b][a / 16] & write_column[b][a % 16];
        assign drop = (drop_row[0][b][a / 16] & drop_column[0][a % 16]) | (drop_row[1][b][a / 16] & drop_column[1][a % 16]);

        always_ff @(posedge clk) begin
          if (reset | clear)
            ring[b][a] <= 1'b0;
          else
            ring[b][a] <= (ring[b][a] | set) & ~drop;
        end
      end
      else begin : g_absent
        assign ring[b][a] = 1'b0;
      end
    end
  end

  // Duplicate test
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      duplicate[b] = write_valid[b] & ring[b][write_address[b]];
    end
  end

  // Slots of the instant after next
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < 8; g++) begin
          after_word[b][8*h+g] = after_mask[8*h+b] & ring[b][{1'(h), after_slot[8*h+b], 3'(g)}];
        end
      end
    end
  end

endmodule
