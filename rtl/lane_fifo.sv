// Lane FIFO, 64 flits from link_clk to core_clk with Gray pointers in both directions
module lane_fifo (
  // link side
  input  logic        link_clk,
  input  logic        link_clear,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [6:0]  link_used,

  // core side
  input  logic        core_clk_free,
  input  logic        clk,
  input  logic        core_clear,
  input  logic        read_valid,
  input  logic        scan_read,
  input  logic [5:0]  scan_address,
  output logic [63:0] read_data,
  output logic [6:0]  read_pointer,
  output logic        read_ready,
  output logic [6:0]  write_pointer
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic [6:0] write_binary_next;
  logic [6:0] read_gray_link;
  logic [6:0] read_binary_link;

  logic [6:0] write_gray_core;
  logic [6:0] read_binary;
  logic [6:0] read_gray;
  logic [6:0] read_binary_next;

  // write pointer
  assign write_binary_next = write_binary + 7'd1;

  always_ff @(posedge link_clk) begin
    if (link_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  // read pointer seen on the link side
  for (genvar i = 0; i < 7; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (link_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_link[i])
    );
  end

  always_ff @(posedge link_clk) begin
    if (link_clear)
      read_binary_link <= '0;
    else
      read_binary_link <= from_gray(read_gray_link);
  end

  // Entries the link side still counts as taken. The read pointer copy lags, so freed
  // entries show up late and never early.
  assign link_used = write_binary - read_binary_link;

  // write pointer seen on the core side
  for (genvar i = 0; i < 7; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (core_clk_free),
      .data_in  (write_gray[i]),
      .data_out (write_gray_core[i])
    );
  end

  // The second synchronizer stage feeds the read side directly. A clear from either side has
  // emptied the link pointer well before the core clear ends, so no copy is cleared with it.
  assign write_pointer = from_gray(write_gray_core);

  // read pointer
  assign read_binary_next = read_binary + 7'd1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

  assign read_ready = write_pointer != read_binary;
  assign read_pointer = read_binary;

  sram_2clk_64x64 u_store (
    .write_clk     (link_clk),
    .write_enable  (write_valid),
    .write_address (write_binary[5:0]),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_valid || scan_read),
    .read_address  (scan_read ? scan_address : read_binary[5:0]),
    .read_data     (read_data)
  );

endmodule
