// Two-word pick and instant advance of the release unit
//
// We hold the current instant's occupancy (eight banks of 16 bits, {half, group}) with an exact
// word count per bank, and the next instant's vector beside it. Each cycle the two fullest banks
// are ranked from the registered counts while every bank finds its lowest word with a one-hot
// encoder, so the two searches run side by side. The counts step from count plus or minus one,
// and the zero test only asks whether each bank holds at most one word, so port assignment,
// credit check, clear, count update and advance sit a few gates behind the two picks.
module release_pick (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clear,
  input  logic                 pick_enable,
  input  logic                 advance_allowed,
  input  logic [1:0]           credit_ok,
  input  logic [7:0][15:0]     current_set,
  input  logic [7:0][15:0]     next_set,
  input  logic [7:0][15:0]     after_vector,
  output logic [1:0]           port_go,
  output logic [1:0][2:0]      port_bank,
  output logic [1:0][3:0]      port_index,
  output logic                 advance,
  output logic                 current_busy
);

  logic [7:0][15:0] current;
  logic [7:0][15:0] next;
  logic [7:0][4:0]  current_count;
  logic [7:0][4:0]  next_count;
  logic [7:0][15:0] released;
  logic [7:0][15:0] released_port;
  logic             advance_last;

  // Bank ranking
  logic [7:0][7:0] beats;
  logic [7:0]      first;
  logic [7:0]      second;
  logic [7:0]      nonzero;
  logic [7:0]      single;
  logic            valid_a;
  logic            valid_b;
  logic            three_or_more;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j)
          beats[i][j] = current_count[i] >= current_count[j];
        else if (i > j)
          beats[i][j] = current_count[i] > current_count[j];
        else
          beats[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      first[i] = &beats[i];
    end
    for (int i = 0; i < 8; i++) begin
      second[i] = ~first[i] & (&(beats[i] | first));
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nonzero[i] = current_count[i] != 5'd0;
      single[i] = current_count[i] == 5'd1;
    end
  end

  bank_census u_census (
    .nonzero       (nonzero),
    .one_or_more   (valid_a),
    .two_or_more   (valid_b),
    .three_or_more (three_or_more)
  );

  // Lowest word of each bank
  logic [7:0][15:0] lowest;
  logic [7:0]       repeat_word;
  logic [7:0]       repeat_port;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 16; k++) begin
        lowest[b][k] = current[b][k] & ~(|(current[b] & 16'((32'd1 << k) - 32'd1)));
      end
    end
  end

  // The table is cleared one cycle after the advance, so its lookup is masked in that cycle.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      repeat_word[b] = ~advance_last & (|(lowest[b] & released[b]));
      repeat_port[b] = |(lowest[b] & released_port[b]);
    end
  end

  // Port assignment
  logic require_a;
  logic require_b;
  logic port_need_a;
  logic port_need_b;
  logic a_to_0;
  logic a_to_1;
  logic b_to_0;
  logic b_to_1;
  logic straight;
  logic crossed;
  logic go_a;
  logic go_b;
  logic port_a;
  logic port_b;

  assign require_a = |(first & repeat_word);
  assign require_b = |(second & repeat_word);
  assign port_need_a = |(first & repeat_port);
  assign port_need_b = |(second & repeat_port);

  assign a_to_0 = pick_enable & valid_a & credit_ok[0] & ~(require_a & port_need_a);
  assign a_to_1 = pick_enable & valid_a & credit_ok[1] & ~(require_a & ~port_need_a);
  assign b_to_0 = pick_enable & valid_b & credit_ok[0] & ~(require_b & port_need_b);
  assign b_to_1 = pick_enable & valid_b & credit_ok[1] & ~(require_b & ~port_need_b);

  assign straight = a_to_0 & b_to_1;
  assign crossed = a_to_1 & b_to_0;
  assign go_a = a_to_0 | a_to_1;
  assign go_b = straight | crossed | (~go_a & (b_to_0 | b_to_1));
  assign port_a = ~straight & (crossed | ~a_to_0);
  assign port_b = straight | (~crossed & ~b_to_0);

  // Taken words
  logic [7:0]       taken;
  logic [7:0][15:0] taken_word;
  logic [7:0]       taken_port;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      taken[b] = (first[b] & go_a) | (second[b] & go_b);
      taken_word[b] = lowest[b] & {16{taken[b]}};
      taken_port[b] = first[b] ? port_a : port_b;
    end
  end

  // Port outputs
  logic [2:0]  bank_a;
  logic [2:0]  bank_b;
  logic [15:0] word_a;
  logic [15:0] word_b;
  logic [3:0]  index_a;
  logic [3:0]  index_b;

  always_comb begin
    bank_a = 3'd0;
    bank_b = 3'd0;
    word_a = 16'd0;
    word_b = 16'd0;
    for (int b = 0; b < 8; b++) begin
      bank_a = bank_a | ({3{first[b]}} & 3'(b));
      bank_b = bank_b | ({3{second[b]}} & 3'(b));
      word_a = word_a | ({16{first[b]}} & lowest[b]);
      word_b = word_b | ({16{second[b]}} & lowest[b]);
    end
    index_a = 4'd0;
    index_b = 4'd0;
    for (int k = 0; k < 16; k++) begin
      index_a = index_a | ({4{word_a[k]}} & 4'(k));
      index_b = index_b | ({4{word_b[k]}} & 4'(k));
    end
  end

  assign port_go[0] = (go_a & ~port_a) | (go_b & ~port_b);
  assign port_go[1] = (go_a & port_a) | (go_b & port_b);
  assign port_bank[0] = (go_a & ~port_a) ? bank_a : bank_b;
  assign port_bank[1] = (go_a & port_a) ? bank_a : bank_b;
  assign port_index[0] = (go_a & ~port_a) ? index_a : index_b;
  assign port_index[1] = (go_a & port_a) ? index_a : index_b;

  // Zero test
  logic all_zero;
  logic can_empty;
  logic empties;

  assign all_zero = ~valid_a;
  assign can_empty = ~three_or_more & (&(~nonzero | single));
  assign empties = all_zero | (can_empty & (go_a | ~valid_a) & (go_b | ~valid_b));
  assign advance = advance_allowed & empties;
  assign current_busy = valid_a;

  // Count steps
  logic [7:0]      current_increment;
  logic [7:0]      next_increment;
  logic [7:0][4:0] current_count_step;
  logic [7:0][4:0] next_count_step;
  logic [7:0][4:0] after_count;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      current_increment[b] = |(current_set[b] & ~current[b]);
      next_increment[b] = |(next_set[b] & ~next[b]);
      next_count_step[b] = next_count[b] + 5'(next_increment[b]);
      after_count[b] = 5'd0;
      for (int k = 0; k < 16; k++) begin
        after_count[b] = after_count[b] + 5'(after_vector[b][k]);
      end
      case ({current_increment[b], taken[b]})
        2'b10: current_count_step[b] = current_count[b] + 5'd1;
        2'b01: current_count_step[b] = current_count[b] - 5'd1;
        default: current_count_step[b] = current_count[b];
      endcase
    end
  end

  // Vector and count registers
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      current <= '0;
      next <= '0;
      current_count <= '0;
      next_count <= '0;
    end
    else if (advance) begin
      current <= next | next_set;
      next <= after_vector;
      current_count <= next_count_step;
      next_count <= after_count;
    end
    else begin
      current <= (current | current_set) & ~taken_word;
      next <= next | next_set;
      current_count <= current_count_step;
      next_count <= next_count_step;
    end
  end

  // Releasing port of each word of the instant
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      released <= '0;
      advance_last <= 1'b0;
    end
    else begin
      for (int b = 0; b < 8; b++) begin
        released[b] <= (released[b] & {16{~advance_last}}) | taken_word[b];
      end
      advance_last <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      released_port <= '0;
    else begin
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 16; k++) begin
          if (taken_word[b][k])
            released_port[b][k] <= taken_port[b];
        end
      end
    end
  end

endmodule
