module level_merge
  import hist_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic in_last,
  input  logic [BIN_BITS-1:0] in_bin,
  input  logic [NUM_LEVELS*RATE_BITS-1:0] in_rate,
  input  logic [NUM_LEVELS*WEIGHT_BITS-1:0] in_weight,
  input  logic [NUM_LEVELS*2-1:0] in_state,
  output logic out_valid,
  output logic out_last,
  output logic [BIN_BITS-1:0] out_bin,
  output logic [RATE_BITS-1:0] out_rate,
  output logic out_sat,
  output logic [NUM_LEVELS-1:0] out_level_sat
);

  localparam int MANTISSA_BITS = MERGE_MANTISSA_BITS;
  localparam int PRODUCT_BITS = 2 * MANTISSA_BITS;
  localparam int SUM_BITS = EXPONENT_BITS + 1;
  localparam int TOTAL_BITS = WEIGHT_BITS + $clog2(NUM_LEVELS);
  localparam int NUMERATOR_BITS = RATE_BITS + MERGE_GUARD_BITS + 1;
  localparam int RECIP_KEY_BITS = RECIP_INDEX_BITS + RECIP_INTERP_BITS;
  localparam int RECIP_STEP_BITS = RECIP_FRACTION + RECIP_INTERP_BITS;
  localparam int MEAN_BITS = NUMERATOR_BITS + MERGE_RECIP_BITS;
  localparam int MEAN_SHIFT = MERGE_RECIP_BITS + MERGE_GUARD_BITS;
  localparam int ALIGN_OFFSET = 2 * (MANTISSA_BITS - 1) - MERGE_GUARD_BITS;

  // level flags and weight sum
  logic [NUM_LEVELS-1:0] normal;
  logic [NUM_LEVELS-1:0] saturated;
  logic [TOTAL_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int l = 0; l < NUM_LEVELS; l++) begin
      normal[l] = (level_state_t'(in_state[2*l +: 2]) == STATE_NORMAL);
      saturated[l] = (level_state_t'(in_state[2*l +: 2]) == STATE_SATURATED);
      total = total + TOTAL_BITS'(in_weight[WEIGHT_BITS*l +: WEIGHT_BITS]);
    end
  end

  logic [EXPONENT_BITS-1:0] total_exponent;
  logic [RECIP_KEY_BITS-1:0] total_key;

  normaliser #(
    .WIDTH(TOTAL_BITS),
    .FRACTION_BITS(RECIP_KEY_BITS)
  ) u_total_normaliser (
    .value(total),
    .exponent(total_exponent),
    .fraction(total_key)
  );

  // products of the leading bits of weight and rate
  logic [NUM_LEVELS-1:0][EXPONENT_BITS-1:0] weight_exponent;
  logic [NUM_LEVELS-1:0][MANTISSA_BITS-2:0] weight_fraction;
  logic [NUM_LEVELS-1:0][EXPONENT_BITS-1:0] rate_exponent;
  logic [NUM_LEVELS-1:0][MANTISSA_BITS-2:0] rate_fraction;
  logic [NUM_LEVELS-1:0][PRODUCT_BITS-1:0] product;
  logic [NUM_LEVELS-1:0][SUM_BITS-1:0] exponent_sum;

  for (genvar l = 0; l < NUM_LEVELS; l++) begin : g_level
    logic [WEIGHT_BITS-1:0] weight;
    logic [RATE_BITS-1:0] rate;
    logic [MANTISSA_BITS-1:0] weight_mantissa;
    logic [MANTISSA_BITS-1:0] rate_mantissa;

    assign weight = in_weight[WEIGHT_BITS*l +: WEIGHT_BITS];
    assign rate = in_rate[RATE_BITS*l +: RATE_BITS];

    normaliser #(
      .WIDTH(WEIGHT_BITS),
      .FRACTION_BITS(MANTISSA_BITS - 1)
    ) u_weight_normaliser (
      .value(weight),
      .exponent(weight_exponent[l]),
      .fraction(weight_fraction[l])
    );

    normaliser #(
      .WIDTH(RATE_BITS),
      .FRACTION_BITS(MANTISSA_BITS - 1)
    ) u_rate_normaliser (
      .value(rate),
      .exponent(rate_exponent[l]),
      .fraction(rate_fraction[l])
    );

    assign weight_mantissa = (weight == '0) ? '0 : {1'b1, weight_fraction[l]};
    assign rate_mantissa = (rate == '0) ? '0 : {1'b1, rate_fraction[l]};
    assign product[l] = PRODUCT_BITS'(weight_mantissa) * PRODUCT_BITS'(rate_mantissa);
    assign exponent_sum[l] = SUM_BITS'(weight_exponent[l]) + SUM_BITS'(rate_exponent[l]);
  end

  logic a_valid;
  logic a_last;
  logic [BIN_BITS-1:0] a_bin;
  logic a_any_normal;
  logic [NUM_LEVELS-1:0] a_saturated;
  logic [NUM_LEVELS-1:0][PRODUCT_BITS-1:0] a_product;
  logic [NUM_LEVELS-1:0][SUM_BITS-1:0] a_exponent_sum;
  logic [EXPONENT_BITS-1:0] a_total_exponent;
  logic [RECIP_KEY_BITS-1:0] a_total_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    a_bin <= in_bin;
    a_any_normal <= |normal;
    a_saturated <= saturated;
    a_product <= product;
    a_exponent_sum <= exponent_sum;
    a_total_exponent <= total_exponent;
    a_total_key <= total_key;
  end

  // products aligned to the weight sum's exponent
  // a weight never exceeds the sum, so every shift is to the right
  logic [NUMERATOR_BITS-1:0] numerator;

  always_comb begin
    numerator = '0;
    for (int l = 0; l < NUM_LEVELS; l++) begin
      numerator = numerator + NUMERATOR_BITS'(a_product[l] >> (SUM_BITS'(a_total_exponent) + SUM_BITS'(ALIGN_OFFSET) - a_exponent_sum[l]));
    end
  end

  // reciprocal of the weight sum
  logic [RECIP_FRACTION-1:0] recip_base;
  logic [RECIP_DELTA_BITS-1:0] recip_delta;
  logic [RECIP_FRACTION-1:0] inverse;

  reciprocal_table u_reciprocal_table (
    .index(a_total_key[RECIP_KEY_BITS-1 -: RECIP_INDEX_BITS]),
    .base(recip_base),
    .delta(recip_delta)
  );

  assign inverse = RECIP_FRACTION'(((RECIP_STEP_BITS'(recip_base) << RECIP_INTERP_BITS) - RECIP_STEP_BITS'(recip_delta) * RECIP_STEP_BITS'(a_total_key[RECIP_INTERP_BITS-1:0])) >> RECIP_INTERP_BITS);

  logic b_valid;
  logic b_last;
  logic [BIN_BITS-1:0] b_bin;
  logic b_any_normal;
  logic [NUM_LEVELS-1:0] b_saturated;
  logic [NUMERATOR_BITS-1:0] b_numerator;
  logic [MERGE_RECIP_BITS-1:0] b_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    b_bin <= a_bin;
    b_any_normal <= a_any_normal;
    b_saturated <= a_saturated;
    b_numerator <= numerator;
    b_inverse <= MERGE_RECIP_BITS'(inverse >> (RECIP_FRACTION - MERGE_RECIP_BITS));
  end

  // mean, rounded
  logic [MEAN_BITS-1:0] mean_scaled;
  logic [RATE_BITS-1:0] mean;

  assign mean_scaled = MEAN_BITS'(b_numerator) * MEAN_BITS'(b_inverse) + MEAN_BITS'(1 << (MEAN_SHIFT - 1));
  assign mean = RATE_BITS'(mean_scaled >> MEAN_SHIFT);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= b_valid;
      out_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    out_bin <= b_bin;
    out_level_sat <= b_saturated;
    if (b_any_normal) begin
      out_rate <= mean;
      out_sat <= 1'b0;
    end else if (|b_saturated) begin
      out_rate <= RATE_CEILING;
      out_sat <= 1'b1;
    end else begin
      out_rate <= '0;
      out_sat <= 1'b0;
    end
  end

endmodule
