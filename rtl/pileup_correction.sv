module pileup_correction
  import hist_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [BIN_BITS-1:0] in_bin,
  input  logic [COUNT_BITS-1:0] in_count,
  input  logic [15:0] shots,
  input  logic [3:0] pixels,
  input  logic [DEAD_BITS-1:0] dead_bins,
  output logic out_valid,
  output logic out_last,
  output logic [BIN_BITS-1:0] out_bin,
  output logic [RATE_BITS-1:0] out_rate,
  output logic [WEIGHT_BITS-1:0] out_weight,
  output level_state_t out_state
);

  localparam int HISTORY = 9;
  localparam int SIGNED_BITS = TRIALS_BITS + 2;
  localparam int RECIP_KEY_BITS = RECIP_INDEX_BITS + RECIP_INTERP_BITS;
  localparam int LOG_KEY_BITS = LOG_INDEX_BITS + LOG_INTERP_BITS;
  localparam int PRODUCT_FRACTION = QUOTIENT_FRACTION + RECIP_FRACTION;
  localparam int ROUND_SHIFT = LOG_FRACTION - RATE_FRACTION;
  localparam int VALUE_BITS = LOG_FRACTION + EXPONENT_BITS;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // input register
  logic a_valid;
  logic a_last;
  logic a_first;
  logic [BIN_BITS-1:0] a_bin;
  logic [COUNT_BITS-1:0] a_count;
  logic [TRIALS_BITS-1:0] a_trials_max;
  logic [DEAD_BITS-1:0] a_dead;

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
    a_first <= in_first;
    a_bin <= in_bin;
    a_count <= in_count;
    a_trials_max <= TRIALS_BITS'(shots) * TRIALS_BITS'(pixels);
    a_dead <= dead_bins;
  end

  // dead-time window
  // D is kept as a running value, D(i) = D(i-1) - h(i-1) + h(i-1-dead_bins),
  // so bin 0 must arrive with in_first and the readout must not pause.
  // history[k] holds the count of bin i-1-k and is cleared behind bin 0.
  logic [HISTORY-1:0][COUNT_BITS-1:0] history;
  logic [COUNT_BITS-1:0] leaving;
  logic window_saturated;
  logic signed [SIGNED_BITS-1:0] trials_max;
  logic signed [SIGNED_BITS-1:0] trials_step;
  logic signed [SIGNED_BITS-1:0] trials;
  logic signed [SIGNED_BITS-1:0] open_trials;
  logic signed [SIGNED_BITS+2:0] blind_margin;
  logic signed [SIGNED_BITS-1:0] b_trials;

  assign trials_max = SIGNED_BITS'(a_trials_max);
  assign leaving = history[a_dead];
  assign trials_step = b_trials - SIGNED_BITS'(history[0]) + SIGNED_BITS'(leaving);
  assign trials = a_first ? trials_max : trials_step;
  assign open_trials = a_first ? trials_max - SIGNED_BITS'(a_count) : trials_step - SIGNED_BITS'(a_count);

  // blind when 8 D < N P
  assign blind_margin = (SIGNED_BITS+3)'(trials_step) * 8 - (SIGNED_BITS+3)'(trials_max);

  always_comb begin
    window_saturated = (a_count == COUNT_MAX);
    for (int k = 0; k < HISTORY - 1; k++) begin
      if (!a_first && k < int'(a_dead) && history[k] == COUNT_MAX) begin
        window_saturated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    history[0] <= a_count;
    for (int k = 1; k < HISTORY; k++) begin
      history[k] <= a_first ? '0 : history[k-1];
    end
  end

  // trials and flags
  logic b_valid;
  logic b_last;
  logic [BIN_BITS-1:0] b_bin;
  logic b_unused;
  logic b_saturated;
  logic b_blind;
  logic b_zero;
  logic signed [SIGNED_BITS-1:0] b_open;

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
    b_unused <= (a_trials_max == '0);
    b_saturated <= window_saturated;
    b_blind <= !a_first && blind_margin < 0;
    b_zero <= (a_count == '0);
    b_trials <= trials;
    b_open <= open_trials;
  end

  // state and normalisation
  logic [EXPONENT_BITS-1:0] trials_exponent;
  logic [RECIP_KEY_BITS-1:0] trials_key;
  logic [EXPONENT_BITS-1:0] open_exponent;
  logic [QUOTIENT_FRACTION-1:0] open_fraction;
  level_state_t state;

  normaliser #(
    .WIDTH(TRIALS_BITS),
    .FRACTION_BITS(RECIP_KEY_BITS)
  ) u_trials_normaliser (
    .value(TRIALS_BITS'(b_trials)),
    .exponent(trials_exponent),
    .fraction(trials_key)
  );

  normaliser #(
    .WIDTH(TRIALS_BITS),
    .FRACTION_BITS(QUOTIENT_FRACTION)
  ) u_open_normaliser (
    .value(TRIALS_BITS'(b_open)),
    .exponent(open_exponent),
    .fraction(open_fraction)
  );

  always_comb begin
    if (b_unused) begin
      state = STATE_UNUSED;
    end else if (b_saturated) begin
      state = STATE_SATURATED;
    end else if (b_blind) begin
      state = STATE_BLIND;
    end else if (b_open <= 0) begin
      state = STATE_SATURATED;
    end else begin
      state = STATE_NORMAL;
    end
  end

  logic c_valid;
  logic c_last;
  logic [BIN_BITS-1:0] c_bin;
  level_state_t c_state;
  logic c_zero;
  logic [TRIALS_BITS-1:0] c_open;
  logic [EXPONENT_BITS-1:0] c_trials_exponent;
  logic [RECIP_KEY_BITS-1:0] c_trials_key;
  logic [EXPONENT_BITS-1:0] c_open_exponent;
  logic [QUOTIENT_FRACTION-1:0] c_open_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    c_bin <= b_bin;
    c_state <= state;
    c_zero <= b_zero;
    c_open <= TRIALS_BITS'(b_open);
    c_trials_exponent <= trials_exponent;
    c_trials_key <= trials_key;
    c_open_exponent <= open_exponent;
    c_open_fraction <= open_fraction;
  end

  // reciprocal of D
  logic [RECIP_FRACTION-1:0] recip_base;
  logic [RECIP_DELTA_BITS-1:0] recip_delta;
  logic [RECIP_FRACTION-1:0] inverse;

  reciprocal_table u_reciprocal_table (
    .index(c_trials_key[RECIP_KEY_BITS-1 -: RECIP_INDEX_BITS]),
    .base(recip_base),
    .delta(recip_delta)
  );

  localparam int RECIP_STEP_BITS = RECIP_FRACTION + RECIP_INTERP_BITS;

  assign inverse = RECIP_FRACTION'(((RECIP_STEP_BITS'(recip_base) << RECIP_INTERP_BITS) - RECIP_STEP_BITS'(recip_delta) * RECIP_STEP_BITS'(c_trials_key[RECIP_INTERP_BITS-1:0])) >> RECIP_INTERP_BITS);

  logic d_valid;
  logic d_last;
  logic [BIN_BITS-1:0] d_bin;
  level_state_t d_state;
  logic d_zero;
  logic [TRIALS_BITS-1:0] d_open;
  logic [EXPONENT_BITS-1:0] d_exponent;
  logic [QUOTIENT_FRACTION-1:0] d_open_fraction;
  logic [RECIP_FRACTION-1:0] d_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_last <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    d_bin <= c_bin;
    d_state <= c_state;
    d_zero <= c_zero;
    d_open <= c_open;
    d_exponent <= c_trials_exponent - c_open_exponent;
    d_open_fraction <= c_open_fraction;
    d_inverse <= inverse;
  end

  // quotient (D - h) / D as m x 2^-e, m in [1, 2)
  localparam int PRODUCT_BITS = PRODUCT_FRACTION + 1;

  logic [PRODUCT_BITS-1:0] product;
  logic [LOG_KEY_BITS-1:0] log_key;
  logic [EXPONENT_BITS-1:0] exponent;

  assign product = PRODUCT_BITS'({1'b1, d_open_fraction}) * PRODUCT_BITS'(d_inverse);

  always_comb begin
    if (product[PRODUCT_FRACTION]) begin
      log_key = product[PRODUCT_FRACTION-1 -: LOG_KEY_BITS];
      exponent = d_exponent;
    end else begin
      log_key = product[PRODUCT_FRACTION-2 -: LOG_KEY_BITS];
      exponent = d_exponent + 1'b1;
    end
  end

  logic e_valid;
  logic e_last;
  logic [BIN_BITS-1:0] e_bin;
  level_state_t e_state;
  logic e_zero;
  logic [TRIALS_BITS-1:0] e_open;
  logic [EXPONENT_BITS-1:0] e_exponent;
  logic [LOG_KEY_BITS-1:0] e_log_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_last <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_last <= d_last;
    end
  end

  always_ff @(posedge clk) begin
    e_bin <= d_bin;
    e_state <= d_state;
    e_zero <= d_zero;
    e_open <= d_open;
    e_exponent <= exponent;
    e_log_key <= log_key;
  end

  // logarithm of m
  logic [LOG_FRACTION-1:0] log_base;
  logic [LOG_DELTA_BITS-1:0] log_delta;
  logic [LOG_FRACTION-1:0] logarithm;

  log_table u_log_table (
    .index(e_log_key[LOG_KEY_BITS-1 -: LOG_INDEX_BITS]),
    .base(log_base),
    .delta(log_delta)
  );

  localparam int LOG_STEP_BITS = LOG_FRACTION + LOG_INTERP_BITS;

  assign logarithm = LOG_FRACTION'(((LOG_STEP_BITS'(log_base) << LOG_INTERP_BITS) + LOG_STEP_BITS'(log_delta) * LOG_STEP_BITS'(e_log_key[LOG_INTERP_BITS-1:0])) >> LOG_INTERP_BITS);

  logic f_valid;
  logic f_last;
  logic [BIN_BITS-1:0] f_bin;
  level_state_t f_state;
  logic f_zero;
  logic [TRIALS_BITS-1:0] f_open;
  logic [EXPONENT_BITS-1:0] f_exponent;
  logic [LOG_FRACTION-1:0] f_logarithm;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_last <= 1'b0;
    end else begin
      f_valid <= e_valid;
      f_last <= e_last;
    end
  end

  always_ff @(posedge clk) begin
    f_bin <= e_bin;
    f_state <= e_state;
    f_zero <= e_zero;
    f_open <= e_open;
    f_exponent <= e_exponent;
    f_logarithm <= logarithm;
  end

  // r = e ln2 - ln m, rounded to the rate format
  // the largest exponent is 19, so the rate stays below the ceiling code
  logic [VALUE_BITS-1:0] value;
  logic [RATE_BITS-1:0] rate;

  assign value = VALUE_BITS'(f_exponent) * VALUE_BITS'(LN2_FIXED) - VALUE_BITS'(f_logarithm) + VALUE_BITS'(1 << (ROUND_SHIFT - 1));
  assign rate = (f_zero || f_exponent == '0) ? '0 : RATE_BITS'(value >> ROUND_SHIFT);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= f_valid;
      out_last <= f_last;
    end
  end

  always_ff @(posedge clk) begin
    out_bin <= f_bin;
    out_state <= f_state;
    case (f_state)
      STATE_NORMAL: begin
        out_rate <= rate;
        out_weight <= f_open;
      end
      STATE_SATURATED: begin
        out_rate <= RATE_CEILING;
        out_weight <= '0;
      end
      default: begin
        out_rate <= '0;
        out_weight <= '0;
      end
    endcase
  end

endmodule
