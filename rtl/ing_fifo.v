// =============================================================================
// ing_fifo.v : ingress two-clock FIFO, 64 x 156 bits
// =============================================================================

module ing_fifo (
  // write side (pkt_clk)
  input  wire         wr_clk,
  input  wire         wr_rst,
  input  wire         wr_en,
  input  wire [155:0] wr_data,
  output reg          wr_room,

  // read side (core)
  input  wire         rd_clk,
  input  wire         rd_rst,
  output wire         rd_valid,
  output wire [155:0] rd_data,
  input  wire         rd_pop,
  output wire         rd_flushing
);

  // Flush handshake codes, Gray ordered so that a synchronized copy is always
  // a state that was really held.
  localparam [1:0] W_IDLE  = 2'b00;
  localparam [1:0] W_REQ   = 2'b01;
  localparam [1:0] W_CLEAR = 2'b11;
  localparam [1:0] W_DONE  = 2'b10;
  localparam [1:0] R_RUN   = 2'b00;
  localparam [1:0] R_PEND  = 2'b01;
  localparam [1:0] R_ACK   = 2'b11;
  localparam [1:0] R_EXIT  = 2'b10;

  function [6:0] gray_to_bin;
    input [6:0] gray;
    integer i;
    begin
      gray_to_bin[6] = gray[6];
      for (i = 5; i >= 0; i = i - 1)
        gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
    end
  endfunction

  reg  [1:0] r_state;
  reg  [6:0] r_gray;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  reg  [1:0]  w_state;
  reg  [6:0]  w_bin;
  reg  [6:0]  w_gray;
  reg         w_full;
  wire [1:0]  r_state_seen;
  wire [6:0]  r_gray_seen;
  wire [6:0]  r_bin_seen;
  wire        w_running;
  wire        w_push;
  wire [6:0]  w_bin_next;
  wire [6:0]  w_used_next;

  sync_2ff #(.WIDTH(2)) u_sync_r_state (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (r_state),
    .q   (r_state_seen)
  );

  sync_2ff #(.WIDTH(7)) u_sync_r_gray (
    .clk (wr_clk),
    .rst (w_state == W_CLEAR),
    .d   (r_gray),
    .q   (r_gray_seen)
  );

  // Flush sequence
  // A write-side reset starts a flush from any state, W_DONE and an unknown
  // power-up state included, so the pointers always pass W_CLEAR after it.
  always @(posedge wr_clk) begin
    if (wr_rst) begin
      if (r_state_seen == R_ACK)
        w_state <= W_CLEAR;
      else
        w_state <= W_REQ;
    end else if (w_state == W_DONE) begin
      if (r_state_seen != R_ACK)
        w_state <= W_IDLE;
    end else if (w_state == W_CLEAR) begin
      w_state <= W_DONE;
    end else if (w_state == W_REQ) begin
      if (r_state_seen == R_ACK)
        w_state <= W_CLEAR;
    end else if (r_state_seen == R_PEND) begin
      w_state <= W_REQ;
    end
  end

  assign w_running = ~w_state[0] & ~wr_rst;
  assign w_push = wr_en & w_running & ~w_full;
  assign w_bin_next = w_bin + {6'd0, w_push};
  assign r_bin_seen = gray_to_bin(r_gray_seen);
  assign w_used_next = w_bin_next - r_bin_seen;

  // Pointers and room
  always @(posedge wr_clk) begin
    if (w_state == W_CLEAR) begin
      w_bin <= 7'd0;
      w_gray <= 7'd0;
      w_full <= 1'b0;
      wr_room <= 1'b0;
    end else begin
      w_bin <= w_bin_next;
      w_gray <= w_bin_next ^ (w_bin_next >> 1);
      w_full <= w_used_next[6];
      wr_room <= w_running & (w_used_next < 7'd56);
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  reg  [6:0]   r_bin;
  reg          read_pending;
  reg          head_valid;
  reg  [155:0] head_data;
  reg          next_valid;
  reg  [155:0] next_data;
  wire         w_request_seen;
  wire [6:0]   w_gray_seen;
  wire         r_running;
  wire         mem_ready;
  wire         pop;
  wire [1:0]   held_after_pop;
  wire         mem_read;
  wire [6:0]   r_bin_next;
  wire [155:0] mem_data;
  wire         head_free;
  wire         head_from_next;
  wire         head_from_mem;
  wire         next_from_mem;

  sync_2ff #(.WIDTH(1)) u_sync_w_request (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (w_state[0]),
    .q   (w_request_seen)
  );

  sync_2ff #(.WIDTH(7)) u_sync_w_gray (
    .clk (rd_clk),
    .rst (r_state == R_ACK),
    .d   (w_gray),
    .q   (w_gray_seen)
  );

  // Flush sequence
  // A read-side reset keeps R_ACK and takes any other state, R_EXIT and an
  // unknown power-up state included, to R_PEND, or to R_ACK once the write
  // side requests.
  always @(posedge rd_clk) begin
    if (rd_rst) begin
      if ((r_state == R_ACK) | w_request_seen)
        r_state <= R_ACK;
      else
        r_state <= R_PEND;
    end else if (r_state == R_ACK) begin
      if (!w_request_seen)
        r_state <= R_EXIT;
    end else if (r_state == R_PEND) begin
      if (w_request_seen)
        r_state <= R_ACK;
    end else if (r_state == R_EXIT) begin
      r_state <= R_RUN;
    end else if (w_request_seen) begin
      r_state <= R_PEND;
    end
  end

  assign r_running = ~r_state[0] & ~rd_rst;
  assign rd_flushing = r_state[0];

  // Prefetch into a two-word head
  assign mem_ready = r_running & (r_gray != w_gray_seen);
  assign pop = rd_pop & head_valid;
  assign held_after_pop = {1'b0, head_valid} + {1'b0, next_valid} + {1'b0, read_pending} - {1'b0, pop};
  assign mem_read = mem_ready & (held_after_pop < 2'd2);
  assign r_bin_next = r_bin + {6'd0, mem_read};

  always @(posedge rd_clk) begin
    if (r_state == R_ACK) begin
      r_bin <= 7'd0;
      r_gray <= 7'd0;
    end else begin
      r_bin <= r_bin_next;
      r_gray <= r_bin_next ^ (r_bin_next >> 1);
    end
  end

  always @(posedge rd_clk) begin
    if (r_state[0])
      read_pending <= 1'b0;
    else
      read_pending <= mem_read;
  end

  assign head_free = ~head_valid | pop;
  assign head_from_next = head_free & next_valid;
  assign head_from_mem = head_free & ~next_valid & read_pending;
  assign next_from_mem = read_pending & ~head_from_mem;

  always @(posedge rd_clk) begin
    if (r_state[0] | rd_rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | next_valid | read_pending;
      next_valid <= (next_valid & ~head_free) | next_from_mem;
    end
  end

  always @(posedge rd_clk) begin
    if (head_from_next)
      head_data <= next_data;
    else if (head_from_mem)
      head_data <= mem_data;
  end

  always @(posedge rd_clk) begin
    if (next_from_mem)
      next_data <= mem_data;
  end

  assign rd_valid = head_valid;
  assign rd_data = head_data;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  wire [63:0] rdata0;
  wire [63:0] rdata1;
  wire [63:0] rdata2;

  ram_tp_64x64 u_ram0 (
    .wclk  (wr_clk),
    .we    (w_push),
    .waddr (w_bin[5:0]),
    .wdata (wr_data[63:0]),
    .rclk  (rd_clk),
    .re    (mem_read),
    .raddr (r_bin[5:0]),
    .rdata (rdata0)
  );

  ram_tp_64x64 u_ram1 (
    .wclk  (wr_clk),
    .we    (w_push),
    .waddr (w_bin[5:0]),
    .wdata (wr_data[127:64]),
    .rclk  (rd_clk),
    .re    (mem_read),
    .raddr (r_bin[5:0]),
    .rdata (rdata1)
  );

  ram_tp_64x64 u_ram2 (
    .wclk  (wr_clk),
    .we    (w_push),
    .waddr (w_bin[5:0]),
    .wdata ({36'd0, wr_data[155:128]}),
    .rclk  (rd_clk),
    .re    (mem_read),
    .raddr (r_bin[5:0]),
    .rdata (rdata2)
  );

  assign mem_data = {rdata2[27:0], rdata1, rdata0};

endmodule
