module stream_out
  import hist_pkg::*;
(
  input  logic clk_fab,
  input  logic rst_fab,
  input  logic rst_fab_async,
  input  logic clk_h,
  input  logic rst_h,
  input  logic clk_q,
  input  logic rst_q,

  // result words from result_formatter on clk_h
  input  logic result_valid,
  output logic result_ready,
  output logic result_idle,
  output logic result_flush,
  input  logic [63:0] result_data,

  // response entries from config_registers on clk_q
  input  logic response_valid,
  output logic response_ready,
  output logic response_flush,
  input  logic [47:0] response_data,

  // outbound stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast
);

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_RESPONSE,
    SEND_RESULT,
    SEND_RESULT_LAST,
    SEND_PAD
  } send_state_t;

  send_state_t state;
  logic [7:0] remaining;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic taken;
  logic load;

  logic result_head_valid;
  logic result_pop;
  logic [63:0] result_head;
  logic result_cut;
  logic response_head_valid;
  logic response_pop;
  logic [47:0] response_head;
  logic response_cut;

  // unused status outputs of the crossings are left open
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH(64),
    .ADDR_BITS(1)
  ) u_result_fifo (
    .write_clk  (clk_h),
    .write_rst  (rst_h),
    .write_valid(result_valid),
    .write_ready(result_ready),
    .write_data (result_data),
    .write_flush(result_flush),
    .write_empty(result_idle),
    .write_space(),
    .read_clk   (clk_fab),
    .read_rst   (rst_fab),
    .read_valid (result_head_valid),
    .read_ready (result_pop),
    .read_data  (result_head),
    .read_flush (result_cut)
  );

  async_fifo #(
    .WIDTH(REQUEST_BITS),
    .ADDR_BITS(1)
  ) u_response_fifo (
    .write_clk  (clk_q),
    .write_rst  (rst_q),
    .write_valid(response_valid),
    .write_ready(response_ready),
    .write_data (response_data),
    .write_flush(response_flush),
    .write_empty(),
    .write_space(),
    .read_clk   (clk_fab),
    .read_rst   (rst_fab),
    .read_valid (response_head_valid),
    .read_ready (response_pop),
    .read_data  (response_head),
    .read_flush (response_cut)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // nothing moves from the fall of rst_fab_n, which rst_fab follows only a few cycles later
  assign taken = m_axis_tready && !rst_fab_async;
  assign load = (!out_valid || m_axis_tready) && !rst_fab_async;

  // the last word of a result packet leaves the crossing only at its
  // handshake, so the formatter keeps the buffer until the packet is out
  always_comb begin
    response_pop = 1'b0;
    result_pop = 1'b0;
    unique case (state)
      SEND_IDLE: begin
        response_pop = load;
        result_pop = load && !response_head_valid;
      end
      SEND_RESPONSE: begin
        response_pop = load;
      end
      SEND_RESULT: begin
        result_pop = load && remaining != 8'd1;
      end
      SEND_RESULT_LAST: begin
        result_pop = taken;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      state <= SEND_IDLE;
      remaining <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= 1'b0;
      end

      unique case (state)
        SEND_IDLE: begin
          if (load && response_head_valid) begin
            out_valid <= 1'b1;
            out_last <= 1'b0;
            remaining <= 8'(response_head[20:16]);
            state <= SEND_RESPONSE;
          end else if (load && result_head_valid) begin
            out_valid <= 1'b1;
            out_last <= 1'b0;
            remaining <= result_head[59:52];
            state <= SEND_RESULT;
          end
        end
        SEND_RESPONSE: begin
          if (response_cut) begin
            state <= SEND_PAD;
          end else if (load && response_head_valid) begin
            out_valid <= 1'b1;
            out_last <= remaining == 8'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= SEND_IDLE;
            end
          end
        end
        SEND_RESULT: begin
          if (result_cut) begin
            state <= SEND_PAD;
          end else if (load && result_head_valid) begin
            out_valid <= 1'b1;
            out_last <= remaining == 8'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= SEND_RESULT_LAST;
            end
          end
        end
        SEND_RESULT_LAST: begin
          if (taken) begin
            state <= SEND_IDLE;
          end
        end
        default: begin
          if (load) begin
            out_valid <= 1'b1;
            out_last <= remaining == 8'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_fab) begin
    if (load) begin
      unique case (state)
        SEND_IDLE: begin
          if (response_head_valid) begin
            out_data <= {PKT_RESPONSE, 3'd0, response_head[20:16], 36'd0, response_head[15:0]};
          end else begin
            out_data <= result_head;
          end
        end
        SEND_RESPONSE: begin
          out_data <= {16'd0, response_head};
        end
        SEND_RESULT: begin
          out_data <= result_head;
        end
        SEND_PAD: begin
          out_data <= {remaining == 8'd1, 63'd0};
        end
        default: begin
        end
      endcase
    end
  end

  assign m_axis_tvalid = out_valid && !rst_fab && !rst_fab_async;
  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;

endmodule
