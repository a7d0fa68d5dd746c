// How many of the eight banks still hold due words, saturating at three
module bank_census (
  input  logic [7:0] nonzero,
  output logic       one_or_more,
  output logic       two_or_more,
  output logic       three_or_more
);

  logic [1:0] half_one;
  logic [1:0] half_two;
  logic [1:0] half_three;
  logic [1:0][3:0] bank;

  // Each half of four banks on its own
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      bank[q] = nonzero[4*q +: 4];
      half_one[q] = |bank[q];
      half_two[q] = (bank[q][0] & bank[q][1]) | (bank[q][0] & bank[q][2]) | (bank[q][0] & bank[q][3]) |
                    (bank[q][1] & bank[q][2]) | (bank[q][1] & bank[q][3]) | (bank[q][2] & bank[q][3]);
      half_three[q] = (bank[q][0] & bank[q][1] & bank[q][2]) | (bank[q][0] & bank[q][1] & bank[q][3]) |
                      (bank[q][0] & bank[q][2] & bank[q][3]) | (bank[q][1] & bank[q][2] & bank[q][3]);
    end
  end

  assign one_or_more = half_one[0] | half_one[1];
  assign two_or_more = half_two[0] | half_two[1] | (half_one[0] & half_one[1]);
  assign three_or_more = half_three[0] | half_three[1] | (half_two[0] & half_one[1]) | (half_one[0] & half_two[1]);

endmodule
