module config_registers
  import hist_pkg::*;
(
  input  logic clk_q,
  input  logic rst_q,

  // requests from stream_in
  input  logic request_valid,
  output logic request_ready,
  input  logic [1:0] request_kind,
  input  logic [47:0] request_data,

  // responses to stream_out
  output logic response_valid,
  input  logic response_ready,
  input  logic response_flush,
  output logic [47:0] response_data,

  // status
  input  logic st_phase_error,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] st_levels,
  input  logic [15:0] st_dropped_packets,
  input  logic [15:0] st_subframes,

  // shadow set
  output logic cfg_commit,
  output logic [WINDOW_BITS-1:0] cfg_window,
  output logic [DEAD_BITS-1:0] cfg_dead_bins,
  output logic [FRAME_LEN_BITS-1:0] cfg_frame_len,
  output logic [RATE_BITS-1:0] cfg_low_rate,
  output logic cfg_dump_enable,
  output logic [1:0] cfg_dump_channel,
  output logic [NUM_CHANNELS*NUM_PIXELS-1:0] cfg_pixel_mask
);

  typedef struct packed {
    logic [WINDOW_BITS-1:0] window;
    logic [DEAD_BITS-1:0] dead_bins;
    logic [FRAME_LEN_BITS-1:0] frame_len;
    logic [RATE_BITS-1:0] low_rate;
    logic dump_enable;
    logic [1:0] dump_channel;
    logic [NUM_CHANNELS*NUM_PIXELS-1:0] pixel_mask;
  } settings_t;

  localparam settings_t SETTINGS_RESET = {
    WINDOW_BITS'(WINDOW_DEFAULT),
    DEAD_BITS'(DEAD_BINS_DEFAULT),
    FRAME_LEN_BITS'(FRAME_LEN_DEFAULT),
    RATE_BITS'(LOW_RATE_DEFAULT),
    1'b0,
    2'd0,
    {NUM_CHANNELS*NUM_PIXELS{1'b1}}
  };

  settings_t shadow;
  settings_t staging;
  settings_t staging_written;
  logic [NUM_CHANNELS*NUM_PIXELS-1:0] pixel_mask_written;

  logic accept;
  logic [15:0] word_address;
  logic [31:0] word_data;
  logic packet_read;
  logic [15:0] packet_tag;
  logic [4:0] read_count;
  logic [15:0] read_addresses [MAX_REQUEST_WORDS];
  logic [15:0] bad_packets;

  logic responding;
  logic [4:0] response_index;
  logic [15:0] response_address;
  logic [31:0] response_value;
  logic snapshot_phase_error;
  logic [NUM_CHANNELS*LEVEL_BITS-1:0] snapshot_levels;
  logic [15:0] snapshot_dropped_packets;
  logic [15:0] snapshot_subframes;

  assign request_ready = !responding;
  assign accept = request_valid && request_ready;
  assign word_address = request_data[47:32];
  assign word_data = request_data[31:0];

  // register write into the staging set, clamped
  always_comb begin
    pixel_mask_written = staging.pixel_mask;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (word_address[1:0] == 2'(channel)) begin
        pixel_mask_written[channel*NUM_PIXELS +: NUM_PIXELS] = word_data[NUM_PIXELS-1:0];
      end
    end
  end

  always_comb begin
    staging_written = staging;
    unique case (word_address)
      REG_WINDOW: begin
        if (word_data == 32'd0) begin
          staging_written.window = WINDOW_BITS'(1);
        end else if (word_data > 32'(2 ** WINDOW_BITS - 1)) begin
          staging_written.window = '1;
        end else begin
          staging_written.window = word_data[WINDOW_BITS-1:0];
        end
      end
      REG_DEAD_BINS: begin
        if (word_data == 32'd0) begin
          staging_written.dead_bins = DEAD_BITS'(1);
        end else if (word_data > 32'd8) begin
          staging_written.dead_bins = DEAD_BITS'(8);
        end else begin
          staging_written.dead_bins = word_data[DEAD_BITS-1:0];
        end
      end
      REG_FRAME_LEN: begin
        if (word_data == 32'd0) begin
          staging_written.frame_len = FRAME_LEN_BITS'(1);
        end else if (word_data > 32'd4096) begin
          staging_written.frame_len = FRAME_LEN_BITS'(4096);
        end else begin
          staging_written.frame_len = word_data[FRAME_LEN_BITS-1:0];
        end
      end
      REG_LOW_RATE: begin
        if (word_data > 32'(2 ** RATE_BITS - 1)) begin
          staging_written.low_rate = '1;
        end else begin
          staging_written.low_rate = word_data[RATE_BITS-1:0];
        end
      end
      REG_DUMP: begin
        staging_written.dump_enable = word_data[0];
        staging_written.dump_channel = word_data[2:1];
      end
      REG_PIXEL_MASK0,
      REG_PIXEL_MASK0 + 16'd1,
      REG_PIXEL_MASK0 + 16'd2,
      REG_PIXEL_MASK0 + 16'd3: begin
        staging_written.pixel_mask = pixel_mask_written;
      end
      default: begin
      end
    endcase
  end

  // request handling
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      shadow <= SETTINGS_RESET;
      staging <= SETTINGS_RESET;
      cfg_commit <= 1'b0;
      packet_read <= 1'b0;
      packet_tag <= '0;
      read_count <= '0;
      bad_packets <= '0;
    end else begin
      cfg_commit <= 1'b0;
      if (accept) begin
        unique case (request_kind)
          REQUEST_HEADER: begin
            packet_read <= request_data[16];
            packet_tag <= request_data[15:0];
            read_count <= '0;
            staging <= shadow;
          end
          REQUEST_WORD: begin
            if (packet_read) begin
              read_count <= read_count + 5'd1;
            end else begin
              staging <= staging_written;
            end
          end
          REQUEST_LAST: begin
            if (packet_read) begin
              read_count <= read_count + 5'd1;
            end else begin
              staging <= staging_written;
              shadow <= staging_written;
              cfg_commit <= 1'b1;
            end
          end
          default: begin
            if (bad_packets != 16'hffff) begin
              bad_packets <= bad_packets + 16'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (accept && packet_read && (request_kind == REQUEST_WORD || request_kind == REQUEST_LAST)) begin
      read_addresses[read_count[3:0]] <= word_address;
    end
  end

  // response: the values that change on their own are taken at the last word
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      responding <= 1'b0;
      response_index <= '0;
      snapshot_phase_error <= 1'b0;
      snapshot_levels <= '0;
      snapshot_dropped_packets <= '0;
      snapshot_subframes <= '0;
    end else if (accept && packet_read && request_kind == REQUEST_LAST) begin
      responding <= 1'b1;
      response_index <= '0;
      snapshot_phase_error <= st_phase_error;
      snapshot_levels <= st_levels;
      snapshot_dropped_packets <= st_dropped_packets;
      snapshot_subframes <= st_subframes;
    end else if (responding) begin
      if (response_flush) begin
        responding <= 1'b0;
      end else if (response_ready) begin
        response_index <= response_index + 5'd1;
        if (response_index == read_count) begin
          responding <= 1'b0;
        end
      end
    end
  end

  assign response_address = read_addresses[4'(response_index - 5'd1)];

  always_comb begin
    unique case (response_address)
      REG_ID: response_value = ID_VALUE;
      REG_WINDOW: response_value = 32'(shadow.window);
      REG_DEAD_BINS: response_value = 32'(shadow.dead_bins);
      REG_FRAME_LEN: response_value = 32'(shadow.frame_len);
      REG_LOW_RATE: response_value = 32'(shadow.low_rate);
      REG_DUMP: response_value = {29'd0, shadow.dump_channel, shadow.dump_enable};
      REG_PIXEL_MASK0: response_value = 32'(shadow.pixel_mask[0 +: NUM_PIXELS]);
      REG_PIXEL_MASK0 + 16'd1: response_value = 32'(shadow.pixel_mask[NUM_PIXELS +: NUM_PIXELS]);
      REG_PIXEL_MASK0 + 16'd2: response_value = 32'(shadow.pixel_mask[2*NUM_PIXELS +: NUM_PIXELS]);
      REG_PIXEL_MASK0 + 16'd3: response_value = 32'(shadow.pixel_mask[3*NUM_PIXELS +: NUM_PIXELS]);
      REG_STATUS: response_value = 32'(snapshot_phase_error);
      REG_DROPPED_PACKETS: response_value = 32'(snapshot_dropped_packets);
      REG_BAD_PACKETS: response_value = 32'(bad_packets);
      REG_SUBFRAMES: response_value = 32'(snapshot_subframes);
      REG_LEVELS: response_value = 32'(snapshot_levels);
      default: response_value = '0;
    endcase
  end

  assign response_valid = responding;
  assign response_data = response_index == '0 ? {27'd0, read_count, packet_tag} : {response_address, response_value};

  // shadow set
  assign cfg_window = shadow.window;
  assign cfg_dead_bins = shadow.dead_bins;
  assign cfg_frame_len = shadow.frame_len;
  assign cfg_low_rate = shadow.low_rate;
  assign cfg_dump_enable = shadow.dump_enable;
  assign cfg_dump_channel = shadow.dump_channel;
  assign cfg_pixel_mask = shadow.pixel_mask;

endmodule
