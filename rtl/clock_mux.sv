// Test clock select at a domain root
// The kit has no mux cell, so one AO22 takes the select and its complement.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  input  logic select_test_n,
  output logic clk
);

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_test_n),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk)
  );

endmodule
