// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset directly from its pin. A mux cell, not gates, so the clear cannot
  // glitch while the select is steady.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (reset_in_n),
    .S  (scan_mode),
    .X  (reset_out_n)
  );

endmodule
