// =============================================================================
// cred_fifo.v : credit crossing from the core to pkt_clk
// =============================================================================

module cred_fifo (
  // write side (core)
  input  wire       wr_clk,
  input  wire       wr_rst,
  input  wire       cred_wr_en,
  input  wire [7:0] cred_wr_client,
  output reg        cred_full,
  output wire       wr_flushing,

  // read side (pkt_clk)
  input  wire       rd_clk,
  input  wire       rd_rst,
  output wire       rd_valid,
  output wire [7:0] rd_client,
  input  wire       rd_pop
);

  // Flush handshake codes, Gray ordered
  localparam [1:0] W_IDLE  = 2'b00;
  localparam [1:0] W_REQ   = 2'b01;
  localparam [1:0] W_CLEAR = 2'b11;
  localparam [1:0] W_DONE  = 2'b10;
  localparam [1:0] R_RUN   = 2'b00;
  localparam [1:0] R_PEND  = 2'b01;
  localparam [1:0] R_ACK   = 2'b11;
  localparam [1:0] R_EXIT  = 2'b10;

  function [4:0] gray_to_bin;
    input [4:0] gray;
    integer i;
    begin
      gray_to_bin[4] = gray[4];
      for (i = 3; i >= 0; i = i - 1)
        gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
    end
  endfunction

  reg [7:0] entry [0:15];

  reg  [1:0] r_state;
  reg  [4:0] r_gray;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  reg  [1:0] w_state;
  reg  [4:0] w_bin;
  reg  [4:0] w_gray;
  wire [1:0] r_state_seen;
  wire [4:0] r_gray_seen;
  wire [4:0] r_bin_seen;
  wire       w_running;
  wire       w_push;
  wire [4:0] w_bin_next;
  wire [4:0] w_used_next;

  sync_2ff #(.WIDTH(2)) u_sync_r_state (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (r_state),
    .q   (r_state_seen)
  );

  sync_2ff #(.WIDTH(5)) u_sync_r_gray (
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

  assign wr_flushing = w_state[0];
  assign w_running = ~w_state[0] & ~wr_rst;
  assign w_push = cred_wr_en & w_running & ~cred_full;
  assign w_bin_next = w_bin + {4'd0, w_push};
  assign r_bin_seen = gray_to_bin(r_gray_seen);
  assign w_used_next = w_bin_next - r_bin_seen;

  always @(posedge wr_clk) begin
    if (w_state == W_CLEAR) begin
      w_bin <= 5'd0;
      w_gray <= 5'd0;
    end else begin
      w_bin <= w_bin_next;
      w_gray <= w_bin_next ^ (w_bin_next >> 1);
    end
  end

  always @(posedge wr_clk) begin
    if (w_running)
      cred_full <= (w_used_next == 5'd16);
    else
      cred_full <= 1'b1;
  end

  always @(posedge wr_clk) begin
    if (w_push)
      entry[w_bin[3:0]] <= cred_wr_client;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  reg  [4:0] r_bin;
  wire       w_request_seen;
  wire [4:0] w_gray_seen;
  wire       r_running;
  wire       r_take;
  wire [4:0] r_bin_next;

  sync_2ff #(.WIDTH(1)) u_sync_w_request (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (w_state[0]),
    .q   (w_request_seen)
  );

  sync_2ff #(.WIDTH(5)) u_sync_w_gray (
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
  assign rd_valid = r_running & (r_gray != w_gray_seen);
  assign rd_client = entry[r_bin[3:0]];
  assign r_take = rd_pop & rd_valid;
  assign r_bin_next = r_bin + {4'd0, r_take};

  always @(posedge rd_clk) begin
    if (r_state == R_ACK) begin
      r_bin <= 5'd0;
      r_gray <= 5'd0;
    end else begin
      r_bin <= r_bin_next;
      r_gray <= r_bin_next ^ (r_bin_next >> 1);
    end
  end

endmodule
