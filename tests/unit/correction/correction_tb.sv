module correction_tb;
  import hist_pkg::*;

  localparam int LEVEL_WORD = 96;
  localparam int MERGE_WORD = 44 + 40 * NUM_LEVELS;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [LEVEL_WORD-1:0] level_vectors [DEPTH];
  logic [MERGE_WORD-1:0] merge_vectors [DEPTH];
  int level_count;
  int merge_count;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // pileup_correction
  logic c_in_valid = 1'b0;
  logic c_in_first = 1'b0;
  logic c_in_last = 1'b0;
  logic [BIN_BITS-1:0] c_in_bin = '0;
  logic [COUNT_BITS-1:0] c_in_count = '0;
  logic [15:0] c_shots = '0;
  logic [3:0] c_pixels = '0;
  logic [DEAD_BITS-1:0] c_dead = 4'd1;
  logic c_out_valid;
  logic c_out_last;
  logic [BIN_BITS-1:0] c_out_bin;
  logic [RATE_BITS-1:0] c_out_rate;
  logic [WEIGHT_BITS-1:0] c_out_weight;
  level_state_t c_out_state;

  pileup_correction u_correction (
    .clk(clk),
    .rst(rst),
    .in_valid(c_in_valid),
    .in_first(c_in_first),
    .in_last(c_in_last),
    .in_bin(c_in_bin),
    .in_count(c_in_count),
    .shots(c_shots),
    .pixels(c_pixels),
    .dead_bins(c_dead),
    .out_valid(c_out_valid),
    .out_last(c_out_last),
    .out_bin(c_out_bin),
    .out_rate(c_out_rate),
    .out_weight(c_out_weight),
    .out_state(c_out_state)
  );

  // level_merge
  logic m_in_valid = 1'b0;
  logic m_in_last = 1'b0;
  logic [BIN_BITS-1:0] m_in_bin = '0;
  logic [NUM_LEVELS*RATE_BITS-1:0] m_in_rate = '0;
  logic [NUM_LEVELS*WEIGHT_BITS-1:0] m_in_weight = '0;
  logic [NUM_LEVELS*2-1:0] m_in_state = '0;
  logic m_out_valid;
  logic m_out_last;
  logic [BIN_BITS-1:0] m_out_bin;
  logic [RATE_BITS-1:0] m_out_rate;
  logic m_out_sat;
  logic [NUM_LEVELS-1:0] m_out_level_sat;

  level_merge u_merge (
    .clk(clk),
    .rst(rst),
    .in_valid(m_in_valid),
    .in_last(m_in_last),
    .in_bin(m_in_bin),
    .in_rate(m_in_rate),
    .in_weight(m_in_weight),
    .in_state(m_in_state),
    .out_valid(m_out_valid),
    .out_last(m_out_last),
    .out_bin(m_out_bin),
    .out_rate(m_out_rate),
    .out_sat(m_out_sat),
    .out_level_sat(m_out_level_sat)
  );

  // vector files, ended by an all-ones word
  initial begin
    string level_file;
    string merge_file;
    if (!$value$plusargs("level=%s", level_file) || !$value$plusargs("merge=%s", merge_file)) begin
      $fatal(1, "FAIL: +level= and +merge= vector files are required");
    end
    for (int i = 0; i < DEPTH; i++) begin
      level_vectors[i] = '1;
      merge_vectors[i] = '1;
    end
    $readmemh(level_file, level_vectors);
    $readmemh(merge_file, merge_vectors);
    level_count = 0;
    while (level_count < DEPTH && level_vectors[level_count] != '1) level_count++;
    merge_count = 0;
    while (merge_count < DEPTH && merge_vectors[merge_count] != '1) merge_count++;
    if (level_count == 0 || merge_count == 0) begin
      $fatal(1, "FAIL: empty vector file");
    end
  end

  // correction stimulus, with gaps of 0 to 2 cycles between readouts
  int c_sent = 0;
  int c_sent_cycle [DEPTH];
  int m_sent = 0;
  int m_sent_cycle [DEPTH];

  initial begin
    int readout = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int i = 0; i < level_count; i++) begin
      logic [LEVEL_WORD-1:0] word;
      word = level_vectors[i];
      c_in_valid <= 1'b1;
      c_shots <= word[95:80];
      c_pixels <= word[79:76];
      c_dead <= word[75:72];
      c_in_first <= word[69];
      c_in_last <= word[68];
      c_in_bin <= word[64:56];
      c_in_count <= word[55:40];
      @(posedge clk);
      if (word[68]) begin
        readout++;
        c_in_valid <= 1'b0;
        c_in_first <= 1'b0;
        c_in_last <= 1'b0;
        repeat (readout % 3) @(posedge clk);
      end
    end
    c_in_valid <= 1'b0;
    c_in_last <= 1'b0;
  end

  // input stamps, taken on the edge where the unit samples its inputs
  always @(posedge clk) begin
    if (!rst && c_in_valid) begin
      c_sent_cycle[c_sent] = cycle;
      c_sent++;
    end
    if (!rst && m_in_valid) begin
      m_sent_cycle[m_sent] = cycle;
      m_sent++;
    end
  end

  int c_received = 0;

  always @(posedge clk) begin
    if (!rst && c_out_valid) begin
      logic [LEVEL_WORD-1:0] word;
      word = level_vectors[c_received];
      if (cycle - c_sent_cycle[c_received] != CORRECTION_LATENCY
          || c_out_bin != word[64:56] || c_out_last != word[68]
          || c_out_rate != word[39:24] || c_out_weight != WEIGHT_BITS'(word[23:4])
          || c_out_state != level_state_t'(word[1:0])) begin
        if (errors < 20) begin
          $display("MISMATCH correction vector %0d bin %0d: got rate %h weight %h state %0d last %0b latency %0d, expected rate %h weight %h state %0d last %0b",
                   c_received, word[64:56], c_out_rate, c_out_weight, c_out_state, c_out_last,
                   cycle - c_sent_cycle[c_received], word[39:24], word[23:4], word[1:0], word[68]);
        end
        errors++;
      end
      c_received++;
    end
  end

  // merge stimulus, one gap cycle after every readout

  initial begin
    repeat (5) @(posedge clk);
    for (int i = 0; i < merge_count; i++) begin
      logic [MERGE_WORD-1:0] word;
      word = merge_vectors[i];
      m_in_valid <= 1'b1;
      m_in_last <= word[MERGE_WORD-4];
      m_in_bin <= word[MERGE_WORD-8 -: BIN_BITS];
      for (int l = 0; l < NUM_LEVELS; l++) begin
        m_in_state[2*l +: 2] <= word[28 + 40*l + 36 +: 2];
        m_in_rate[RATE_BITS*l +: RATE_BITS] <= word[28 + 40*l + 20 +: 16];
        m_in_weight[WEIGHT_BITS*l +: WEIGHT_BITS] <= word[28 + 40*l +: WEIGHT_BITS];
      end
      @(posedge clk);
      if (word[MERGE_WORD-4]) begin
        m_in_valid <= 1'b0;
        m_in_last <= 1'b0;
        @(posedge clk);
      end
    end
    m_in_valid <= 1'b0;
    m_in_last <= 1'b0;
  end

  int m_received = 0;

  always @(posedge clk) begin
    if (!rst && m_out_valid) begin
      logic [MERGE_WORD-1:0] word;
      word = merge_vectors[m_received];
      if (cycle - m_sent_cycle[m_received] != MERGE_LATENCY
          || m_out_bin != word[MERGE_WORD-8 -: BIN_BITS] || m_out_last != word[MERGE_WORD-4]
          || m_out_rate != word[27:12] || m_out_sat != word[8]
          || m_out_level_sat != word[NUM_LEVELS-1:0]) begin
        if (errors < 20) begin
          $display("MISMATCH merge vector %0d bin %0d: got rate %h sat %0b level_sat %b, expected rate %h sat %0b level_sat %b",
                   m_received, word[MERGE_WORD-8 -: BIN_BITS], m_out_rate, m_out_sat, m_out_level_sat,
                   word[27:12], word[8], word[NUM_LEVELS-1:0]);
        end
        errors++;
      end
      m_received++;
    end
  end

  // verdict
  initial begin
    wait (level_count > 0 && merge_count > 0);
    wait (c_received == level_count && m_received == merge_count);
    repeat (20) @(posedge clk);
    if (c_out_valid || m_out_valid) begin
      $display("MISMATCH output valid after the last vector");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d correction and %0d merge vectors", errors, level_count, merge_count);
    end
    $display("PASS: %0d correction and %0d merge vectors", level_count, merge_count);
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL: time-out, %0d of %0d correction and %0d of %0d merge outputs", c_received, level_count, m_received, merge_count);
  end

endmodule
