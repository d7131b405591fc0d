module async_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 2
) (
  // write side
  input  logic write_clk,
  input  logic write_rst,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic write_flush,
  output logic write_empty,
  output logic [ADDR_BITS:0] write_space,

  // read side
  input  logic read_clk,
  input  logic read_rst,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic read_flush
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] write_gray;
  logic write_clear;
  logic write_release;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_gray_seen;
  logic [ADDR_BITS:0] read_pointer_seen;
  logic read_clear_seen;
  logic write_running;
  logic [ADDR_BITS:0] write_used;
  logic write_push;
  logic [ADDR_BITS:0] write_pointer_next;

  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_gray;
  logic read_clear;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] write_gray_seen;
  logic write_clear_seen;
  logic write_release_seen;
  logic read_running;
  logic read_pop;
  logic [ADDR_BITS:0] read_pointer_next;

  // the other side's pointer gets one register more than its clear flag, so a
  // pointer that jumps to zero in a clear is never seen before the clear itself
  synchronizer #(
    .WIDTH(ADDR_BITS + 1),
    .RESET_VALUE('1)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .rst     (write_rst),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_read_clear_sync (
    .clk     (write_clk),
    .rst     (write_rst),
    .async_in(read_clear),
    .sync_out(read_clear_seen)
  );

  synchronizer #(
    .WIDTH(ADDR_BITS + 1),
    .RESET_VALUE('1)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .rst     (read_rst),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  synchronizer #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_write_state_sync (
    .clk     (read_clk),
    .rst     (read_rst),
    .async_in({write_clear, write_release}),
    .sync_out({write_clear_seen, write_release_seen})
  );

  // write side
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      read_gray_seen <= '1;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  always_comb begin
    read_pointer_seen[ADDR_BITS] = read_gray_seen[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      read_pointer_seen[i] = read_pointer_seen[i + 1] ^ read_gray_seen[i];
    end
  end

  assign write_running = !write_clear && !write_release && !read_clear_seen && !write_rst;
  assign write_used = write_pointer - read_pointer_seen;
  assign write_space = write_running ? (ADDR_BITS + 1)'(DEPTH) - write_used : '0;
  assign write_ready = write_running && (write_used != (ADDR_BITS + 1)'(DEPTH));
  assign write_empty = write_running && (write_used == '0);
  assign write_flush = !write_running;
  assign write_push = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  // clear handshake, write side: clear until the reader is seen clear with its
  // pointer at zero, then release until the reader has left its clear
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_clear <= 1'b1;
      write_release <= 1'b0;
    end else if (write_clear) begin
      if (read_clear_seen && read_gray_seen == '0) begin
        write_clear <= 1'b0;
        write_release <= 1'b1;
      end
    end else if (write_release) begin
      if (!read_clear_seen) begin
        write_release <= 1'b0;
      end
    end else if (read_clear_seen) begin
      write_clear <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // read side
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      write_gray_seen <= '1;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign read_running = !read_clear && !write_clear_seen && !read_rst;
  assign read_valid = read_running && (read_gray != write_gray_seen);
  assign read_flush = !read_running;
  assign read_data = storage[read_pointer[ADDR_BITS-1:0]];
  assign read_pop = read_valid && read_ready;
  assign read_pointer_next = read_pointer + 1'b1;

  // clear handshake, read side: clear until the writer is seen releasing with
  // its pointer at zero
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_clear <= 1'b1;
    end else if (read_clear) begin
      if (write_release_seen && !write_clear_seen && write_gray_seen == '0) begin
        read_clear <= 1'b0;
      end
    end else if (write_clear_seen) begin
      read_clear <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
