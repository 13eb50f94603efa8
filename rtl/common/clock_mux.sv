// Clock multiplexer at a clock root, selecting the scan clock in test mode.
module clock_mux (
  input  logic clock_in,
  input  logic test_clock,
  input  logic select,
  output logic clock_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clock_in),
    .A1 (test_clock),
    .S  (select),
    .X  (clock_out)
  );

endmodule
