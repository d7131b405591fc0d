module peak_tracker
  import hist_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // merged stream after the boundary registers
  input  logic in_valid,
  input  logic in_last,
  input  logic [BIN_BITS-1:0] in_bin,
  input  logic [RATE_BITS-1:0] in_rate,
  input  logic in_sat,
  input  logic [NUM_LEVELS-1:0] in_level_sat,

  // to power selection
  output logic result_ready,
  output logic strongest_valid,
  output logic [RATE_BITS-1:0] strongest_rate,
  output logic [NUM_LEVELS-1:0] strongest_level_sat,
  output logic [RATE_BITS-1:0] mean_rate,

  // held from the cycle after result_ready until the next readout's result
  output logic [NUM_RETURNS*RETURN_BITS-1:0] record_returns,
  output logic [NUM_LEVELS-1:0] record_level_sat
);

  localparam int SUM_BITS = RATE_BITS + BIN_BITS;

  typedef struct packed {
    logic valid;
    logic sat;
    logic [NUM_LEVELS-1:0] level_sat;
    logic [BIN_BITS-1:0] bin;
    logic [RATE_BITS-1:0] rate;
  } peak_t;

  logic work_clk;
  logic record_clk;

  logic ahead_valid;
  logic ahead_first;
  logic ahead_last;
  logic ahead_sat;
  logic [NUM_LEVELS-1:0] ahead_level_sat;
  logic [BIN_BITS-1:0] ahead_bin;
  logic [RATE_BITS-1:0] ahead_rate;
  logic current_valid;
  logic current_first;
  logic current_last;
  logic current_sat;
  logic [NUM_LEVELS-1:0] current_level_sat;
  logic [BIN_BITS-1:0] current_bin;
  logic [RATE_BITS-1:0] current_rate;
  peak_t candidate;
  logic current_rising;
  logic next_greater;
  logic is_maximum;
  logic clear;

  peak_t [NUM_RETURNS-1:0] kept;
  peak_t [NUM_RETURNS-1:0] recorded;
  peak_t [NUM_RETURNS-1:0] base;
  peak_t [NUM_RETURNS-1:0] inserted;
  logic [NUM_RETURNS-1:0] beaten;
  logic [SUM_BITS-1:0] rate_sum;
  logic [RATE_BITS-1:0] rate_addend;
  logic [NUM_LEVELS-1:0] level_sat_seen;

  // clocks, running only while a readout passes
  clock_gate u_work_gate (
    .clk        (clk),
    .enable     (in_valid | ahead_valid | current_valid | result_ready | rst),
    .test_enable(scan_en),
    .gated_clk  (work_clk)
  );

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (result_ready | rst),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  // input register
  // The boundary registers load where clk_h falls, which left the compare and
  // the sorted insert half a clk_h period. This stage gives them a whole one.
  always_ff @(posedge work_clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= in_valid;
    end
    ahead_first <= in_valid & (in_bin == '0);
    ahead_last <= in_last;
    ahead_sat <= in_sat;
    ahead_level_sat <= in_level_sat;
    ahead_bin <= in_bin;
    ahead_rate <= in_rate;
  end

  // neighbour window
  // one compare per cycle gives both the fall after the current bin and the rise into the next one
  assign next_greater = ahead_rate > current_rate;

  always_ff @(posedge work_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= ahead_valid;
    end
    current_first <= ahead_first;
    current_last <= ahead_last;
    current_sat <= ahead_sat;
    current_level_sat <= ahead_level_sat;
    current_bin <= ahead_bin;
    current_rate <= ahead_rate;
    current_rising <= ahead_first ? (ahead_rate != '0) : next_greater;
  end

  always_comb begin
    candidate.valid = 1'b1;
    candidate.sat = current_sat;
    candidate.level_sat = current_level_sat;
    candidate.bin = current_bin;
    candidate.rate = current_rate;
  end

  // local maximum, with the neighbour beyond bin 511 taken as 0
  assign is_maximum = current_valid & current_rising & (current_last | ~next_greater);

  // sorted insert, strongest first, and equal rates keep the lower bin
  // a maximum is never 0, so a cleared entry is beaten without its compare
  assign clear = current_first | rst;

  always_comb begin
    for (int k = 0; k < NUM_RETURNS; k++) begin
      base[k] = clear ? '0 : kept[k];
      beaten[k] = is_maximum & (clear | (current_rate > kept[k].rate));
    end
    inserted[0] = beaten[0] ? candidate : base[0];
    for (int k = 1; k < NUM_RETURNS; k++) begin
      if (beaten[k-1]) begin
        inserted[k] = base[k-1];
      end else if (beaten[k]) begin
        inserted[k] = candidate;
      end else begin
        inserted[k] = base[k];
      end
    end
  end

  // mean and saturation summary
  assign rate_addend = current_valid ? current_rate : '0;

  always_ff @(posedge work_clk) begin
    kept <= inserted;
    rate_sum <= (current_first ? '0 : rate_sum) + SUM_BITS'(rate_addend);
    level_sat_seen <= (clear ? '0 : level_sat_seen) | (current_valid ? current_level_sat : '0);
    if (rst) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= current_valid & current_last;
    end
  end

  assign strongest_valid = kept[0].valid;
  assign strongest_rate = kept[0].rate;
  assign strongest_level_sat = kept[0].level_sat;
  assign mean_rate = rate_sum[SUM_BITS-1:BIN_BITS];

  // result copy
  always_ff @(posedge record_clk) begin
    recorded <= kept;
    record_level_sat <= level_sat_seen;
  end

  always_comb begin
    record_returns = '0;
    for (int k = 0; k < NUM_RETURNS; k++) begin
      record_returns[k*RETURN_BITS + RETURN_VALID] = recorded[k].valid;
      record_returns[k*RETURN_BITS + RETURN_SAT] = recorded[k].sat;
      record_returns[k*RETURN_BITS + RETURN_LEVEL_SAT +: NUM_LEVELS] = recorded[k].level_sat;
      record_returns[k*RETURN_BITS + RETURN_BIN +: BIN_BITS] = recorded[k].bin;
      record_returns[k*RETURN_BITS + RETURN_RATE +: RATE_BITS] = recorded[k].rate;
    end
  end

endmodule
