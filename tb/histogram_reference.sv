package histogram_reference;

  localparam int LEVELS = hist_pkg::NUM_LEVELS;
  localparam int BINS = 512;
  localparam int PIXELS = 8;
  localparam int COUNT_MAX = 65535;
  localparam int RATE_CEILING = 65535;

  typedef enum int {
    STATE_UNUSED,
    STATE_BLIND,
    STATE_SATURATED,
    STATE_NORMAL
  } state_t;

  typedef struct {
    bit valid;
    int bin;
    int rate;
    bit merged_sat;
    int level_sat;
  } return_t;

  // lookup tables (Correction arithmetic, Tables)
  int recip_base[33];
  int log_base[33];
  bit tables_ready = 0;

  function automatic void build_tables();
    for (int k = 0; k <= 32; k++) begin
      real x;
      x = 1.0 + real'(k) / 32.0;
      recip_base[k] = int'((1.0 / x - 1.0 / (8.0 * x * x * x * 1024.0)) * 65536.0);
      log_base[k] = int'(($ln(x) + 1.0 / (16.0 * x * x * 1024.0)) * 65536.0);
    end
    tables_ready = 1;
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = 0;
    for (int i = 0; i < 40; i++) if (value[i]) position = i;
    return position;
  endfunction

  function automatic int fraction14(input longint value, input int exponent);
    return int'(((value << 14) >> exponent) & 'h3fff);
  endfunction

  function automatic int reciprocal(input int key);
    int index;
    int step;
    index = key >> 9;
    step = key & 'h1ff;
    return ((recip_base[index] << 9) - (recip_base[index] - recip_base[index + 1]) * step) >> 9;
  endfunction

  function automatic int logarithm(input int key);
    int index;
    int step;
    index = key >> 9;
    step = key & 'h1ff;
    return ((log_base[index] << 9) + (log_base[index + 1] - log_base[index]) * step) >> 9;
  endfunction

  // rate of a normal bin, Q4.12
  function automatic int fixed_rate(input longint open, input longint count);
    int exponent_open;
    int exponent_weight;
    int inverse;
    longint quotient;
    int log_key;
    int exponent;
    if (!tables_ready) build_tables();
    exponent_open = leading_one(open);
    exponent_weight = leading_one(open - count);
    inverse = reciprocal(fraction14(open, exponent_open));
    quotient = longint'(16384 + fraction14(open - count, exponent_weight)) * longint'(inverse);
    if (quotient >= (longint'(1) << 30)) begin
      log_key = int'((quotient >> 16) & 'h3fff);
      exponent = exponent_open - exponent_weight;
    end else begin
      log_key = int'((quotient >> 15) & 'h3fff);
      exponent = exponent_open - exponent_weight + 1;
    end
    if (count == 0 || exponent == 0) return 0;
    return (exponent * 45426 - logarithm(log_key) + 8) >> 4;
  endfunction

  // weighted mean of the normal levels (Correction arithmetic, Merge)
  function automatic longint mantissa10(input longint value, output int exponent);
    if (value == 0) begin
      exponent = 0;
      return 0;
    end
    exponent = leading_one(value);
    return (value << 9) >> exponent;
  endfunction

  function automatic int fixed_merge(input longint weights[LEVELS], input int rates[LEVELS]);
    longint total;
    longint numerator;
    int exponent_sum;
    longint inverse;
    if (!tables_ready) build_tables();
    total = 0;
    for (int l = 0; l < LEVELS; l++) total += weights[l];
    exponent_sum = leading_one(total);
    inverse = reciprocal(fraction14(total, exponent_sum)) >> 4;
    numerator = 0;
    for (int l = 0; l < LEVELS; l++) begin
      int exponent_weight;
      int exponent_rate;
      longint weight_part;
      longint rate_part;
      weight_part = mantissa10(weights[l], exponent_weight);
      rate_part = mantissa10(rates[l], exponent_rate);
      if (weight_part != 0 && rate_part != 0)
        numerator += (weight_part * rate_part) >> (exponent_sum + 16 - exponent_weight - exponent_rate);
    end
    return int'((numerator * inverse + (longint'(1) << 13)) >> 14);
  endfunction

  // correction and merge of one channel's readout, exact and in real arithmetic
  class readout_reference;
    int counts[LEVELS][BINS];
    int shots[LEVELS];
    int pixels;
    int dead_bins;

    state_t state[LEVELS][BINS];
    real level_rate[LEVELS][BINS];
    real rate[BINS];
    int level_code[LEVELS][BINS];
    int code[BINS];
    bit merged_sat[BINS];
    bit merged_zero[BINS];
    int level_sat[BINS];
    int level_sat_any;

    function void clear();
      for (int l = 0; l < LEVELS; l++) begin
        shots[l] = 0;
        for (int i = 0; i < BINS; i++) counts[l][i] = 0;
      end
      pixels = 0;
      dead_bins = 4;
    endfunction

    function void compute();
      level_sat_any = 0;
      for (int i = 0; i < BINS; i++) begin
        real weighted;
        real weight_sum;
        bit any_normal;
        bit any_sat;
        longint weights[LEVELS];
        int codes[LEVELS];
        weighted = 0.0;
        weight_sum = 0.0;
        any_normal = 0;
        any_sat = 0;
        level_sat[i] = 0;
        for (int l = 0; l < LEVELS; l++) begin
          longint trials;
          longint open;
          longint dead_sum;
          bit full;
          trials = longint'(shots[l]) * longint'(pixels);
          dead_sum = 0;
          full = 0;
          for (int j = i - dead_bins; j <= i; j++) begin
            if (j >= 0) begin
              if (counts[l][j] >= COUNT_MAX) full = 1;
              if (j < i) dead_sum += counts[l][j];
            end
          end
          open = trials - dead_sum;
          level_rate[l][i] = 0.0;
          level_code[l][i] = 0;
          weights[l] = 0;
          codes[l] = 0;
          if (trials == 0) begin
            state[l][i] = STATE_UNUSED;
          end else if (full) begin
            state[l][i] = STATE_SATURATED;
          end else if (8 * open < trials) begin
            state[l][i] = STATE_BLIND;
          end else if (open <= counts[l][i]) begin
            state[l][i] = STATE_SATURATED;
          end else begin
            state[l][i] = STATE_NORMAL;
            level_rate[l][i] = $ln(real'(open)) - $ln(real'(open - counts[l][i]));
            level_code[l][i] = fixed_rate(open, counts[l][i]);
            weights[l] = open - counts[l][i];
            codes[l] = level_code[l][i];
            weighted += level_rate[l][i] * real'(open - counts[l][i]);
            weight_sum += real'(open - counts[l][i]);
            any_normal = 1;
          end
          if (state[l][i] == STATE_SATURATED) begin
            level_code[l][i] = RATE_CEILING;
            any_sat = 1;
            level_sat[i] |= 1 << l;
          end
        end
        level_sat_any |= level_sat[i];
        merged_sat[i] = 0;
        merged_zero[i] = 0;
        if (any_normal) begin
          rate[i] = weighted / weight_sum * 4096.0;
          code[i] = fixed_merge(weights, codes);
        end else if (any_sat) begin
          rate[i] = real'(RATE_CEILING);
          code[i] = RATE_CEILING;
          merged_sat[i] = 1;
        end else begin
          rate[i] = 0.0;
          code[i] = 0;
          merged_zero[i] = 1;
        end
      end
    endfunction
  endclass

  // returns: local maxima, stable by rate, the four largest
  function automatic void find_returns(input int rates[BINS], input int level_sat[BINS],
                                       output return_t found[4]);
    for (int k = 0; k < 4; k++) begin
      found[k].valid = 0;
      found[k].bin = 0;
      found[k].rate = 0;
      found[k].merged_sat = 0;
      found[k].level_sat = 0;
    end
    for (int i = 0; i < BINS; i++) begin
      int left;
      int right;
      left = (i > 0) ? rates[i-1] : 0;
      right = (i < BINS - 1) ? rates[i+1] : 0;
      if (left < rates[i] && rates[i] >= right) begin
        int slot;
        slot = 4;
        for (int k = 3; k >= 0; k--) begin
          if (!found[k].valid || found[k].rate < rates[i]) slot = k;
        end
        if (slot < 4) begin
          for (int k = 3; k > slot; k--) found[k] = found[k-1];
          found[slot].valid = 1;
          found[slot].bin = i;
          found[slot].rate = rates[i];
          found[slot].merged_sat = (rates[i] == RATE_CEILING);
          found[slot].level_sat = level_sat[i];
        end
      end
    end
  endfunction

  function automatic bit [31:0] pack_return(input return_t value);
    bit [31:0] word;
    word = '0;
    if (value.valid) begin
      word[15:0] = value.rate[15:0];
      word[24:16] = value.bin[8:0];
      word[29:25] = value.level_sat[4:0];
      word[30] = value.merged_sat;
      word[31] = 1'b1;
    end
    return word;
  endfunction

  function automatic return_t unpack_return(input bit [31:0] word);
    return_t value;
    value.valid = word[31];
    value.merged_sat = word[30];
    value.level_sat = int'(word[29:25]);
    value.bin = int'(word[24:16]);
    value.rate = int'(word[15:0]);
    return value;
  endfunction

  // power selection rules
  function automatic int step_up(input int level);
    return (level + 1 < LEVELS) ? level + 1 : LEVELS - 1;
  endfunction

  function automatic int step_down(input int level);
    return (level > 0) ? level - 1 : 0;
  endfunction

  function automatic int next_level(input int level, input return_t strongest, input int mean, input int low_rate);
    int above;
    if (!strongest.valid) return step_up(level);
    if (strongest.level_sat[level]) return step_down(level);
    above = strongest.rate - mean;
    if (above < 0) above = 0;
    if (above < low_rate) return step_up(level);
    return level;
  endfunction

endpackage
