module power_select
  import hist_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // readout of the sub-frame
  input  logic readout_start,
  input  logic [RATE_BITS-1:0] cfg_low_rate,

  // returns from the peak trackers
  input  logic [NUM_CHANNELS-1:0] result_ready,
  input  logic [NUM_CHANNELS-1:0] strongest_valid,
  input  logic [NUM_CHANNELS*RATE_BITS-1:0] strongest_rate,
  input  logic [NUM_CHANNELS*NUM_LEVELS-1:0] strongest_level_sat,
  input  logic [NUM_CHANNELS*RATE_BITS-1:0] mean_rate,

  // record for the result packet
  output logic record_valid,
  output logic [NUM_CHANNELS*LEVEL_BITS-1:0] level_current,
  output logic [NUM_CHANNELS*LEVEL_BITS-1:0] level_next,

  // energy command, held until the clk_q port register has taken it
  output logic command_pending,
  input  logic command_taken
);

  localparam logic [LEVEL_BITS-1:0] TOP_LEVEL = LEVEL_BITS'(NUM_LEVELS - 1);

  logic select_clk;
  logic decide;
  logic [RATE_BITS-1:0] low_rate;
  logic [NUM_CHANNELS*LEVEL_BITS-1:0] level_chosen;

  // the channels read out in step, so their results arrive in one cycle
  assign decide = &result_ready;

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (decide | record_valid | command_pending | readout_start | rst),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  // level rules per channel
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [LEVEL_BITS-1:0] level;
      logic [LEVEL_BITS-1:0] level_up;
      logic [LEVEL_BITS-1:0] level_down;
      logic [RATE_BITS:0] difference;
      logic [RATE_BITS-1:0] excess;
      logic saturated;

      level = level_next[c*LEVEL_BITS +: LEVEL_BITS];
      level_up = (level == TOP_LEVEL) ? level : level + 1'b1;
      level_down = (level == '0) ? level : level - 1'b1;

      difference = {1'b0, strongest_rate[c*RATE_BITS +: RATE_BITS]} - {1'b0, mean_rate[c*RATE_BITS +: RATE_BITS]};
      excess = difference[RATE_BITS] ? '0 : difference[RATE_BITS-1:0];

      saturated = 1'b0;
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (level == LEVEL_BITS'(l)) begin
          saturated = strongest_level_sat[c*NUM_LEVELS + l];
        end
      end

      if (!strongest_valid[c]) begin
        level_chosen[c*LEVEL_BITS +: LEVEL_BITS] = level_up;
      end else if (saturated) begin
        level_chosen[c*LEVEL_BITS +: LEVEL_BITS] = level_down;
      end else if (excess < low_rate) begin
        level_chosen[c*LEVEL_BITS +: LEVEL_BITS] = level_up;
      end else begin
        level_chosen[c*LEVEL_BITS +: LEVEL_BITS] = level;
      end
    end
  end

  // levels and command
  // level_next is the current level between decisions, and level_current keeps the one it replaced.
  // The pending flag falls one clk_h cycle after ecmd_valid rises, which is before the next clk_q edge.
  always_ff @(posedge select_clk) begin
    if (rst) begin
      level_next <= '0;
      level_current <= '0;
      record_valid <= 1'b0;
      command_pending <= 1'b0;
    end else begin
      if (decide) begin
        level_next <= level_chosen;
        level_current <= level_next;
      end
      record_valid <= decide;
      command_pending <= decide | (command_pending & ~command_taken);
    end
  end

  // threshold taken when a readout starts
  always_ff @(posedge select_clk) begin
    if (readout_start) begin
      low_rate <= cfg_low_rate;
    end
  end

endmodule
