// =============================================================================
// core_ctrl.v : core settings, counters, clearing and register access
// =============================================================================

module core_ctrl (
  input  wire        clk,
  input  wire        core_reset_n,

  // reset and clearing
  output reg         core_rst,
  output reg         client_clear,
  output reg         clear_start,
  input  wire        clear_busy,
  output reg         fifo_flush,
  input  wire        ing_rd_flushing,
  input  wire        cred_wr_flushing,
  input  wire        clear_request,
  output reg         link_up,

  // settings
  output wire        clock_select,
  output reg         cfg_enable,
  output reg  [12:0] cfg_cal_length,
  output reg         swap_req,
  input  wire        swap_pending,
  input  wire        cal_active,

  // performance strobes
  input  wire        perf_held,
  input  wire        perf_block,

  // register port handshake
  input  wire        host_req,
  input  wire        host_write,
  input  wire [15:2] host_addr,
  input  wire [31:0] host_wdata,
  output reg         host_ack,
  output reg  [31:0] host_rdata,

  // calendar window
  output reg         cal_win_req,
  output reg         cal_win_write,
  output reg  [12:0] cal_win_entry,
  output reg  [8:0]  cal_win_wdata,
  input  wire        cal_win_ack,
  input  wire [8:0]  cal_win_rdata,

  // justification window
  output reg         jt_win_req,
  output reg         jt_win_write,
  output reg  [7:0]  jt_win_addr,
  output reg  [12:0] jt_win_wdata,
  input  wire        jt_win_ack,
  input  wire [12:0] jt_win_rdata
);

  // ---------------------------------------------------------------------------
  // Reset and clearing sequence
  // ---------------------------------------------------------------------------

  localparam [2:0] C_HOLD  = 3'd0;
  localparam [2:0] C_CLEAR = 3'd1;
  localparam [2:0] C_FLUSH = 3'd2;
  localparam [2:0] C_UP    = 3'd3;

  reg  [2:0] clear_state;
  reg  [1:0] settle;
  wire       clear_request_seen;

  sync_2ff #(.WIDTH(1)) u_sync_clear_request (
    .clk (clk),
    .rst (1'b0),
    .d   (clear_request),
    .q   (clear_request_seen)
  );

  always @(posedge clk) begin
    core_rst <= ~core_reset_n;
  end

  // A packet-side reset restarts the sequence from any state, so the clients
  // are cleared after the last beat that could have reached the core.
  always @(posedge clk) begin
    if (core_rst | clear_request_seen)
      clear_state <= C_HOLD;
    else if (clear_state == C_HOLD)
      clear_state <= C_CLEAR;
    else if (clear_state == C_CLEAR) begin
      if ((settle == 2'd0) & ~clear_busy)
        clear_state <= C_FLUSH;
    end else if (clear_state == C_FLUSH) begin
      if ((settle == 2'd0) & ~ing_rd_flushing & ~cred_wr_flushing)
        clear_state <= C_UP;
    end
  end

  // Busy and flushing flags are given a few cycles to rise before they are
  // trusted.
  always @(posedge clk) begin
    if ((clear_state == C_HOLD) | ((clear_state == C_CLEAR) & (settle == 2'd0) & ~clear_busy))
      settle <= 2'd3;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  always @(posedge clk) begin
    if (core_rst | clear_request_seen) begin
      clear_start <= 1'b0;
      client_clear <= 1'b1;
      fifo_flush <= 1'b1;
      link_up <= 1'b0;
    end else begin
      clear_start <= (clear_state == C_HOLD);
      client_clear <= (clear_state == C_HOLD) | (clear_state == C_CLEAR);
      fifo_flush <= (clear_state == C_HOLD) | (clear_state == C_CLEAR);
      link_up <= (clear_state == C_UP) | ((clear_state == C_FLUSH) & (settle == 2'd0) & ~ing_rd_flushing & ~cred_wr_flushing);
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam [13:0] A_CONTROL      = 14'h0001;
  localparam [13:0] A_CAL_LENGTH   = 14'h0002;
  localparam [13:0] A_CAL_SWAP     = 14'h0003;
  localparam [13:0] A_PERF_CYCLES  = 14'h0008;
  localparam [13:0] A_PERF_HELD    = 14'h0009;
  localparam [13:0] A_PERF_BLOCKS  = 14'h000a;
  localparam [13:0] A_PERF_CONTROL = 14'h000b;

  localparam [1:0] H_IDLE = 2'd0;
  localparam [1:0] H_WIN  = 2'd1;
  localparam [1:0] H_ACK  = 2'd2;

  reg  [1:0]  host_state;
  reg         armed;
  reg         mode;
  reg         perf_freeze;
  reg         perf_clear;
  reg  [31:0] perf_cycles;
  reg  [31:0] perf_held_count;
  reg  [31:0] perf_block_count;
  wire        host_req_seen;
  wire        command;
  wire        register_write;
  wire        cal_window;
  wire        just_window;

  sync_2ff #(.WIDTH(1)) u_sync_host_req (
    .clk (clk),
    .rst (1'b0),
    .d   (host_req),
    .q   (host_req_seen)
  );

  // A request still raised from before a core reset is not served: the
  // register port has answered it with an error already.
  always @(posedge clk) begin
    if (core_rst)
      armed <= 1'b0;
    else if (!host_req_seen)
      armed <= 1'b1;
  end

  assign command = host_req_seen & armed & (host_state == H_IDLE);
  assign register_write = command & host_write;
  assign cal_window = host_addr[15];
  assign just_window = (host_addr[15:10] == 6'b000100);

  // Mode only reaches the clock mux once the core is out of reset, so a
  // reset in O0 returns the core to clk_a before its flops are cleared.
  assign clock_select = mode & core_reset_n;

  always @(posedge clk) begin
    if (core_rst) begin
      mode <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_cal_length <= 13'd7680;
      perf_freeze <= 1'b0;
    end else if (register_write) begin
      if (host_addr == A_CONTROL) begin
        mode <= host_wdata[0];
        cfg_enable <= host_wdata[1];
      end
      if (host_addr == A_CAL_LENGTH)
        cfg_cal_length <= host_wdata[12:0];
      if (host_addr == A_PERF_CONTROL)
        perf_freeze <= host_wdata[1];
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      swap_req <= 1'b0;
      perf_clear <= 1'b0;
    end else begin
      swap_req <= register_write & (host_addr == A_CAL_SWAP) & host_wdata[0];
      perf_clear <= register_write & (host_addr == A_PERF_CONTROL) & host_wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Performance counters
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (core_rst | perf_clear) begin
      perf_cycles <= 32'd0;
      perf_held_count <= 32'd0;
      perf_block_count <= 32'd0;
    end else if (!perf_freeze) begin
      perf_cycles <= perf_cycles + 32'd1;
      perf_held_count <= perf_held_count + {31'd0, perf_held};
      perf_block_count <= perf_block_count + {31'd0, perf_block};
    end
  end

  // ---------------------------------------------------------------------------
  // Register port requests
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (core_rst)
      host_state <= H_IDLE;
    else if (host_state == H_IDLE) begin
      if (command & (cal_window | just_window))
        host_state <= H_WIN;
      else if (command)
        host_state <= H_ACK;
    end else if (host_state == H_WIN) begin
      if ((cal_win_req & cal_win_ack) | (jt_win_req & jt_win_ack))
        host_state <= H_ACK;
    end else if (!host_req_seen) begin
      host_state <= H_IDLE;
    end
  end

  always @(posedge clk) begin
    if (core_rst)
      host_ack <= 1'b0;
    else if (host_state == H_ACK)
      host_ack <= host_req_seen;
    else
      host_ack <= 1'b0;
  end

  always @(posedge clk) begin
    if (command) begin
      case (host_addr)
        A_CONTROL      : host_rdata <= {30'd0, cfg_enable, mode};
        A_CAL_LENGTH   : host_rdata <= {19'd0, cfg_cal_length};
        A_CAL_SWAP     : host_rdata <= {30'd0, cal_active, swap_pending};
        A_PERF_CYCLES  : host_rdata <= perf_cycles;
        A_PERF_HELD    : host_rdata <= perf_held_count;
        A_PERF_BLOCKS  : host_rdata <= perf_block_count;
        A_PERF_CONTROL : host_rdata <= {30'd0, perf_freeze, 1'b0};
        default        : host_rdata <= 32'd0;
      endcase
    end else if (cal_win_req & cal_win_ack) begin
      host_rdata <= {23'd0, cal_win_rdata};
    end else if (jt_win_req & jt_win_ack) begin
      host_rdata <= {19'd0, jt_win_rdata};
    end
  end

  // Window requests are held until their one-cycle acknowledge.
  always @(posedge clk) begin
    if (core_rst) begin
      cal_win_req <= 1'b0;
      jt_win_req <= 1'b0;
    end else if (host_state == H_IDLE) begin
      cal_win_req <= command & cal_window;
      jt_win_req <= command & just_window;
    end else begin
      cal_win_req <= cal_win_req & ~cal_win_ack;
      jt_win_req <= jt_win_req & ~jt_win_ack;
    end
  end

  always @(posedge clk) begin
    if (command) begin
      cal_win_write <= host_write;
      cal_win_entry <= host_addr[14:2];
      cal_win_wdata <= host_wdata[8:0];
      jt_win_write <= host_write;
      jt_win_addr <= host_addr[9:2];
      jt_win_wdata <= host_wdata[12:0];
    end
  end

endmodule
