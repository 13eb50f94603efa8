// Monotonic 16-bit floating-point code of an unsigned 32-bit power.
module power_code (
  input  logic [31:0] value,
  output logic [15:0] code
);

  logic [4:0]  leading;   // position of the leading one, 11 to 31
  logic [4:0]  exponent;  // 1 to 21
  logic [10:0] mantissa;

  always_comb begin
    leading = 5'd11;
    for (int i = 12; i < 32; i++) begin
      if (value[i]) leading = 5'(i);
    end
  end

  assign exponent = leading - 5'd10;
  assign mantissa = 11'(value >> (leading - 5'd11));

  // Below 2048 the code is the value itself
  assign code = (value[31:11] == '0) ? {5'd0, value[10:0]} : {exponent, mantissa};

endmodule
