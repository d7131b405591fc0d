module result_formatter
  import hist_pkg::*;
(
  input  logic clk_h,
  input  logic rst_h,

  // merged streams of the four channels
  input  logic hs_valid,
  input  logic hs_last,
  input  logic [NUM_CHANNELS*RATE_BITS-1:0] hs_rate_all,

  // sub-frame record, stable from record_valid to the next
  input  logic record_valid,
  input  logic [NUM_CHANNELS*NUM_RETURNS*32-1:0] rec_returns,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] rec_level_current,
  input  logic [NUM_CHANNELS*LEVEL_BITS-1:0] rec_level_next,
  input  logic [NUM_CHANNELS*NUM_LEVELS-1:0] rec_level_sat,
  input  logic [NUM_CHANNELS*NUM_PIXELS*COUNT_BITS-1:0] rec_pixel_events,
  input  logic [NUM_CHANNELS*COUNT_BITS-1:0] rec_dropped_events,
  input  logic [NUM_CHANNELS*4-1:0] rec_dropped_shots,
  input  logic [NUM_CHANNELS*NUM_LEVELS*4-1:0] rec_shots,
  input  logic rec_frame_last,

  // packet options, clk_q
  input  logic cfg_dump_enable,
  input  logic [1:0] cfg_dump_channel,

  // result words to stream_out
  output logic result_valid,
  input  logic result_ready,
  input  logic result_idle,
  input  logic result_flush,
  output logic [63:0] result_data,

  // status counters
  output logic [15:0] st_dropped_packets,
  output logic [15:0] st_subframes
);

  localparam int RECORD_WORDS = NUM_CHANNELS * CHANNEL_WORDS;
  localparam logic [7:0] LENGTH_PLAIN = 8'(RECORD_WORDS);
  localparam logic [7:0] LENGTH_DUMP = 8'(RECORD_WORDS + DUMP_WORDS);

  // readout tracking
  logic in_readout;
  logic readout_start;
  logic [BIN_BITS-1:0] bin_count;

  // buffers
  logic [1:0] buffer_held;
  logic [1:0] buffer_ready;
  logic [1:0] buffer_dump;
  logic write_select;
  logic drain_select;
  logic buffer_free;
  logic take_dump;
  logic take_plain;
  logic allocate;
  logic drop_full;

  // packet of the readout in progress
  logic stream_dump;
  logic stream_taken;
  logic stream_buffer;
  logic [1:0] stream_channel;
  logic dump_write;

  // packet being recorded
  logic packet_buffer;
  logic packet_dump;
  logic [1:0] packet_channel;
  logic packet_frame_last;
  logic [15:0] packet_sequence;
  logic [1:0] dump_channel;
  logic [RATE_BITS-1:0] dump_rate;
  logic [3*RATE_BITS-1:0] dump_collect;
  logic recording;
  logic record_step;
  logic [1:0] record_channel;
  logic [2:0] record_word;
  logic header_due;
  logic header_step;
  logic [63:0] channel_word;
  logic [7:0] record_base;

  // memory write port
  logic memory_write;
  logic memory_write_header;
  logic memory_write_buffer;
  logic [7:0] memory_write_address;
  logic [63:0] memory_write_data;

  // drain
  logic draining;
  logic drain_start;
  logic drain_issued_all;
  logic drain_data_valid;
  logic drain_issue;
  logic drain_push;
  logic drain_done;
  logic drain_abandon;
  logic [7:0] drain_address;
  logic [7:0] drain_last_address;
  logic [63:0] read_data [2];

  // readout tracking
  assign readout_start = hs_valid && !in_readout;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      in_readout <= 1'b0;
      bin_count <= '0;
    end else if (hs_valid) begin
      in_readout <= !hs_last;
      bin_count <= readout_start ? BIN_BITS'(1) : bin_count + 1'b1;
    end
  end

  // buffer allocation, oldest drains first
  // a dump packet takes its buffer at the first bin and a plain one at
  // record_valid, which always comes before the next readout's first bin,
  // so buffers are taken in packet order
  assign buffer_free = !buffer_held[write_select];
  assign take_dump = readout_start && cfg_dump_enable;
  assign take_plain = record_valid && !stream_dump;
  assign allocate = (take_dump || take_plain) && buffer_free;
  assign drop_full = (take_dump || take_plain) && !buffer_free;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      write_select <= 1'b0;
    end else if (allocate) begin
      write_select <= !write_select;
    end
  end

  // options of the readout, sampled at the first bin
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      stream_dump <= 1'b0;
      stream_taken <= 1'b0;
      stream_buffer <= 1'b0;
      stream_channel <= '0;
    end else if (readout_start) begin
      stream_dump <= cfg_dump_enable;
      stream_taken <= take_dump && buffer_free;
      stream_buffer <= write_select;
      stream_channel <= cfg_dump_enable ? cfg_dump_channel : 2'd0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      packet_buffer <= 1'b0;
      packet_dump <= 1'b0;
      packet_channel <= '0;
    end else if (record_valid) begin
      packet_buffer <= stream_dump ? stream_buffer : write_select;
      packet_dump <= stream_dump;
      packet_channel <= stream_channel;
    end
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      buffer_held <= '0;
      buffer_ready <= '0;
      buffer_dump <= '0;
    end else begin
      if (allocate) begin
        buffer_held[write_select] <= 1'b1;
        buffer_dump[write_select] <= take_dump;
      end
      if (memory_write_header) begin
        buffer_ready[memory_write_buffer] <= 1'b1;
      end
      if (drain_done || drain_abandon) begin
        buffer_held[drain_select] <= 1'b0;
        buffer_ready[drain_select] <= 1'b0;
      end
    end
  end

  // dump words as the stream passes
  assign dump_channel = readout_start ? cfg_dump_channel : stream_channel;
  assign dump_write = stream_taken && hs_valid && in_readout && bin_count[1:0] == 2'd3;
  assign dump_rate = hs_rate_all[dump_channel*RATE_BITS +: RATE_BITS];

  always_ff @(posedge clk_h) begin
    if (hs_valid) begin
      dump_collect <= {dump_rate, dump_collect[3*RATE_BITS-1:RATE_BITS]};
    end
  end

  // channel words after the record
  // recording and the header wait in a dump word's cycle, since the next
  // readout's dump words can start before this packet is written
  assign record_step = recording && !dump_write;
  assign header_step = header_due && !dump_write;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      recording <= 1'b0;
      record_channel <= '0;
      record_word <= '0;
      header_due <= 1'b0;
      packet_frame_last <= 1'b0;
      packet_sequence <= '0;
      st_subframes <= '0;
    end else begin
      if (header_step) begin
        header_due <= 1'b0;
      end
      if (record_valid) begin
        st_subframes <= st_subframes + 16'd1;
        packet_sequence <= st_subframes;
        packet_frame_last <= rec_frame_last;
        recording <= stream_dump ? stream_taken : buffer_free;
        record_channel <= '0;
        record_word <= '0;
      end else if (record_step) begin
        if (record_word == 3'(CHANNEL_WORDS - 1)) begin
          record_word <= '0;
          record_channel <= record_channel + 2'd1;
          if (record_channel == 2'(NUM_CHANNELS - 1)) begin
            recording <= 1'b0;
            header_due <= 1'b1;
          end
        end else begin
          record_word <= record_word + 3'd1;
        end
      end
    end
  end

  always_comb begin
    channel_word = '0;
    unique case (record_word)
      3'd0: channel_word = rec_returns[record_channel*NUM_RETURNS*32 +: 64];
      3'd1: channel_word = rec_returns[record_channel*NUM_RETURNS*32 + 64 +: 64];
      3'd2: channel_word = rec_pixel_events[record_channel*NUM_PIXELS*COUNT_BITS +: 64];
      3'd3: channel_word = rec_pixel_events[record_channel*NUM_PIXELS*COUNT_BITS + 64 +: 64];
      default: begin
        channel_word[15:0] = rec_dropped_events[record_channel*COUNT_BITS +: COUNT_BITS];
        channel_word[16 +: 4*NUM_LEVELS] = rec_shots[record_channel*NUM_LEVELS*4 +: NUM_LEVELS*4];
        channel_word[38:36] = rec_level_current[record_channel*LEVEL_BITS +: LEVEL_BITS];
        channel_word[41:39] = rec_level_next[record_channel*LEVEL_BITS +: LEVEL_BITS];
        channel_word[42 +: NUM_LEVELS] = rec_level_sat[record_channel*NUM_LEVELS +: NUM_LEVELS];
        channel_word[50:47] = rec_dropped_shots[record_channel*4 +: 4];
      end
    endcase
  end

  assign record_base = packet_dump ? 8'(1 + DUMP_WORDS) : 8'd1;

  // memory write register
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      memory_write <= 1'b0;
      memory_write_header <= 1'b0;
      memory_write_buffer <= 1'b0;
    end else begin
      memory_write <= dump_write || recording || header_due;
      memory_write_header <= header_step;
      memory_write_buffer <= dump_write ? stream_buffer : packet_buffer;
    end
  end

  always_ff @(posedge clk_h) begin
    if (dump_write) begin
      memory_write_address <= 8'd1 + 8'(bin_count[BIN_BITS-1:2]);
      memory_write_data <= {dump_rate, dump_collect};
    end else if (recording) begin
      memory_write_address <= record_base + 8'(record_channel) * 8'(CHANNEL_WORDS) + 8'(record_word);
      memory_write_data <= channel_word;
    end else if (header_due) begin
      memory_write_address <= '0;
      memory_write_data <= {
        PKT_RESULT,
        packet_dump ? LENGTH_DUMP : LENGTH_PLAIN,
        packet_frame_last,
        packet_dump,
        packet_channel,
        16'd0,
        packet_sequence,
        16'd0
      };
    end
  end

  // drain of the oldest complete buffer
  assign drain_start = !draining && buffer_ready[drain_select] && !result_flush;
  assign drain_abandon = draining && result_flush;
  assign drain_done = draining && drain_issued_all && !drain_data_valid && result_idle;
  assign drain_push = result_valid && result_ready;
  assign drain_issue = draining && !drain_issued_all && !result_flush && (!drain_data_valid || drain_push);
  assign drain_last_address = buffer_dump[drain_select] ? LENGTH_DUMP : LENGTH_PLAIN;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      draining <= 1'b0;
      drain_select <= 1'b0;
      drain_issued_all <= 1'b0;
      drain_data_valid <= 1'b0;
      drain_address <= '0;
    end else if (drain_start) begin
      draining <= 1'b1;
      drain_issued_all <= 1'b0;
      drain_data_valid <= 1'b0;
      drain_address <= '0;
    end else if (drain_done || drain_abandon) begin
      draining <= 1'b0;
      drain_select <= !drain_select;
      drain_data_valid <= 1'b0;
    end else begin
      drain_data_valid <= drain_issue || (drain_data_valid && !drain_push);
      if (drain_issue) begin
        drain_address <= drain_address + 8'd1;
        drain_issued_all <= drain_address == drain_last_address;
      end
    end
  end

  assign result_valid = draining && drain_data_valid && !result_flush;
  assign result_data = read_data[drain_select];

  // result buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic writer_owns;
    logic drain_owns;

    assign writer_owns = memory_write && memory_write_buffer == 1'(b);
    assign drain_owns = drain_issue && drain_select == 1'(b);

    result_memory u_buffer (
      .clk         (clk_h),
      .enable      (writer_owns || drain_owns),
      .write_enable(writer_owns),
      .address     (writer_owns ? memory_write_address : drain_address),
      .write_data  (memory_write_data),
      .read_data   (read_data[b])
    );
  end

  // dropped packets, saturating
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      st_dropped_packets <= '0;
    end else if (drop_full || drain_abandon) begin
      if (st_dropped_packets >= 16'hfffe && drop_full && drain_abandon) begin
        st_dropped_packets <= 16'hffff;
      end else if (st_dropped_packets != 16'hffff) begin
        st_dropped_packets <= st_dropped_packets + 16'(drop_full) + 16'(drain_abandon);
      end
    end
  end

endmodule
