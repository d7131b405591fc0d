module normaliser
  import hist_pkg::*;
#(
  parameter int WIDTH = TRIALS_BITS,
  parameter int FRACTION_BITS = QUOTIENT_FRACTION
)
(
  input  logic [WIDTH-1:0] value,
  output logic [EXPONENT_BITS-1:0] exponent,
  output logic [FRACTION_BITS-1:0] fraction
);

  localparam int PADDED_BITS = 1 << EXPONENT_BITS;

  logic [EXPONENT_BITS-1:0] leading_zeros;
  logic [PADDED_BITS-1:0] shifted;

  // shift out leading zeros in halving steps
  always_comb begin
    shifted = {value, (PADDED_BITS - WIDTH)'(0)};
    leading_zeros = '0;
    for (int k = EXPONENT_BITS - 1; k >= 0; k--) begin
      if ((shifted >> (PADDED_BITS - (1 << k))) == '0) begin
        shifted = shifted << (1 << k);
        leading_zeros[k] = 1'b1;
      end
    end
  end

  assign exponent = EXPONENT_BITS'(WIDTH - 1) - leading_zeros;
  assign fraction = shifted[PADDED_BITS-2 -: FRACTION_BITS];

endmodule
