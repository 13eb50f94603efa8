// Clock gate as a box for the unit proof, which gives its registers the gate's enable.
(* blackbox *)
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);
endmodule
