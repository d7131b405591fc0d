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

  localparam int PADDED_BITS = (FRACTION_BITS + 1 > WIDTH) ? FRACTION_BITS + 1 : WIDTH;

  logic [EXPONENT_BITS-1:0] leading_zeros;

  // position of the leading one
  always_comb begin
    exponent = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = EXPONENT_BITS'(i);
      end
    end
  end

  // fraction below the leading one, zero-padded
  assign leading_zeros = EXPONENT_BITS'(PADDED_BITS - 1) - exponent;
  assign fraction = FRACTION_BITS'((PADDED_BITS'(value) << leading_zeros) >> (PADDED_BITS - 1 - FRACTION_BITS));

endmodule
