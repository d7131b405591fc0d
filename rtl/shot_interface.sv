module shot_interface
  import hist_pkg::*;
(
  input  logic clk_core,
  input  logic clk_q,
  input  logic rst_core,
  input  logic rst_command,
  input  logic q_phase_ahead,

  // shot port
  input  logic shot_start,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] shot_level,

  // shots to the partitions
  output logic [NUM_CHANNELS-1:0] channel_shot_start,
  output logic [NUM_CHANNELS*LEVEL_BITS-1:0] channel_shot_level,

  // command from power selection, clk_h
  input  logic command_pending,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] command_level,

  // energy command port
  output logic ecmd_valid,
  output logic [NUM_CHANNELS*LEVEL_BITS-1:0] ecmd_level,
  output logic ecmd_phase
);

  // shot registers, one copy per partition
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      channel_shot_start <= '0;
    end else begin
      channel_shot_start <= {NUM_CHANNELS{shot_start}};
    end
  end

  always_ff @(posedge clk_core) begin
    channel_shot_level <= shot_level;
  end

  // energy command registers
  always_ff @(posedge clk_q) begin
    if (rst_command) begin
      ecmd_valid <= 1'b0;
      ecmd_level <= '0;
    end else begin
      ecmd_valid <= command_pending;
      if (command_pending) begin
        ecmd_level <= command_level;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    ecmd_phase <= q_phase_ahead;
  end

endmodule
