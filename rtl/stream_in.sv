module stream_in
  import hist_pkg::*;
(
  input  logic clk_fab,
  input  logic rst_fab,
  input  logic rst_fab_async,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic clk_q,
  input  logic rst_q,

  // inbound stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axis_tlast,

  // requests to config_registers on clk_q
  output logic request_valid,
  input  logic request_ready,
  output logic [1:0] request_kind,
  output logic [47:0] request_data
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_BODY,
    PARSE_DISCARD
  } parse_state_t;

  localparam int HOLD_BITS = 3;

  logic core_reset_n;
  logic core_reset;
  logic core_reset_seen;
  logic [HOLD_BITS-1:0] core_hold_count;
  logic core_hold;
  logic request_reset;
  logic ready;
  logic accept;
  logic beat_valid;
  logic beat_last;
  logic [3:0] beat_type;
  logic [7:0] beat_length;
  logic [47:0] beat_data;
  parse_state_t state;
  parse_state_t state_next;
  logic [4:0] remaining;
  logic [4:0] remaining_next;
  logic bad_pending;
  logic bad_pending_next;
  logic entry_valid;
  logic [1:0] entry_kind;
  logic [47:0] entry_data;
  logic push;
  logic header_good;
  logic write_ready;
  logic write_flush;
  logic [1:0] write_space;

  // core reset on clk_fab
  assign core_reset_n = rst_core_n & ~test_mode;

  reset_synchronizer u_core_reset (
    .clk        (clk_fab),
    .rst_async_n(core_reset_n),
    .rst_sync   (core_reset)
  );

  // sampled again, so that tready and the port register move only on clk_fab edges
  synchronizer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sample (
    .clk     (clk_fab),
    .rst     (1'b0),
    .async_in(core_reset),
    .sync_out(core_reset_seen)
  );

  // The write side of the crossing stays in reset for 8 clk_fab cycles after
  // the core reset, which is over at the pin before rst_q rises, so its clear
  // handshake ends only after the clk_q side has been reset. The count waits
  // for nothing else, since clk_fab may stop at any time.
  always_ff @(posedge clk_fab) begin
    if (core_reset_seen) begin
      core_hold <= 1'b1;
      core_hold_count <= '0;
    end else if (core_hold_count != '1) begin
      core_hold_count <= core_hold_count + 1'b1;
    end else begin
      core_hold <= 1'b0;
    end
  end

  assign request_reset = rst_fab || core_hold;

  assign s_axis_tready = ready && !rst_fab && !rst_fab_async && !core_reset_seen && !core_hold;
  assign accept = s_axis_tvalid && s_axis_tready;

  // port register
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (accept) begin
      beat_last <= s_axis_tlast;
      beat_type <= s_axis_tdata[63:60];
      beat_length <= s_axis_tdata[59:52];
      beat_data <= s_axis_tdata[47:0];
    end
  end

  // parser
  assign header_good = (beat_type == PKT_WRITE || beat_type == PKT_READ) &&
                       beat_length != 8'd0 &&
                       beat_length <= 8'(MAX_REQUEST_WORDS);

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    bad_pending_next = bad_pending;
    entry_valid = 1'b0;
    entry_kind = REQUEST_BAD;
    entry_data = beat_data;

    if (beat_valid) begin
      unique case (state)
        PARSE_HEADER: begin
          if (beat_last) begin
            entry_valid = 1'b1;
          end else if (header_good) begin
            entry_valid = 1'b1;
            entry_kind = REQUEST_HEADER;
            entry_data = {31'd0, beat_type == PKT_READ, beat_data[15:0]};
            state_next = PARSE_BODY;
            remaining_next = beat_length[4:0];
          end else begin
            state_next = PARSE_DISCARD;
          end
        end
        PARSE_BODY: begin
          if (remaining == 5'd1) begin
            if (beat_last) begin
              entry_valid = 1'b1;
              entry_kind = REQUEST_LAST;
              state_next = PARSE_HEADER;
            end else begin
              state_next = PARSE_DISCARD;
            end
          end else if (beat_last) begin
            entry_valid = 1'b1;
            state_next = PARSE_HEADER;
          end else begin
            entry_valid = 1'b1;
            entry_kind = REQUEST_WORD;
            remaining_next = remaining - 5'd1;
          end
        end
        default: begin
          if (beat_last) begin
            entry_valid = 1'b1;
            state_next = PARSE_HEADER;
          end
        end
      endcase
    end else if (bad_pending && !write_flush) begin
      entry_valid = 1'b1;
      bad_pending_next = 1'b0;
    end

    // a clear of the crossing cuts the packet: its entries are lost on the
    // far side, so the rest is discarded and one bad entry is sent after it
    if (write_flush) begin
      if (entry_valid) begin
        entry_valid = 1'b0;
        if (state_next == PARSE_HEADER) begin
          bad_pending_next = 1'b1;
        end else begin
          state_next = PARSE_DISCARD;
        end
      end else if (state_next == PARSE_BODY) begin
        state_next = PARSE_DISCARD;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      state <= PARSE_HEADER;
      remaining <= '0;
      bad_pending <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      bad_pending <= bad_pending_next;
    end
  end

  // ready for the next cycle leaves room for the word in the port register
  // and for one accepted in this cycle
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      ready <= 1'b0;
    end else begin
      ready <= !bad_pending_next &&
               (write_space > 2'(push) + 2'(accept));
    end
  end

  assign push = entry_valid && write_ready;

  // unused status outputs of the crossings are left open
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(2 + REQUEST_BITS),
    .ADDR_BITS(1)
  ) u_request_fifo (
    .write_clk  (clk_fab),
    .write_rst  (request_reset),
    .write_valid(entry_valid),
    .write_ready(write_ready),
    .write_data ({entry_kind, entry_data}),
    .write_flush(write_flush),
    .write_empty(),
    .write_space(write_space),
    .read_clk   (clk_q),
    .read_rst   (rst_q),
    .read_valid (request_valid),
    .read_ready (request_ready),
    .read_data  ({request_kind, request_data}),
    .read_flush ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
