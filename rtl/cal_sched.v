// =============================================================================
// cal_sched.v : sub-slot counter, calendars and swap
// =============================================================================

module cal_sched #(
  parameter CLIENTS = 256
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        cfg_enable,
  input  wire [12:0] cfg_cal_length,
  input  wire        swap_req,
  output reg         swap_pending,
  output reg         swap_toggle,
  output reg         cal_active,

  input  wire        cal_win_req,
  input  wire        cal_win_write,
  input  wire [12:0] cal_win_entry,
  input  wire [8:0]  cal_win_wdata,
  output reg         cal_win_ack,
  output reg  [8:0]  cal_win_rdata,

  input  wire [6:0]  wr_level,
  input  wire        blk_written,
  input  wire        steal_req,
  output wire        issue,
  output reg         perf_held,

  output wire [7:0]  s1_client,
  output reg         s2_valid,
  output reg         s2_oh,
  output reg  [3:0]  s2_slot,
  output reg         s2_mfs,
  output reg         s2_pos_ok
);

  localparam [8:0] CLIENT_LIMIT = CLIENTS;

  localparam WIN_IDLE  = 2'd0;
  localparam WIN_READ  = 2'd1;
  localparam WIN_MERGE = 2'd2;
  localparam WIN_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // S0 position counter
  // ---------------------------------------------------------------------------

  reg  [12:0] position;
  reg         in_overhead;
  reg  [12:0] last_position;
  reg  [3:0]  inflight;
  reg  [1:0]  win_state;

  wire        boundary     = !in_overhead & (position == 13'd0);
  wire [12:0] length_last  = cfg_cal_length - 13'd1;
  wire [12:0] last_eff     = boundary ? length_last : last_position;
  wire [7:0]  level_sum    = {1'b0, wr_level} + {4'd0, inflight};
  wire        egr_room     = level_sum < 8'd64;
  wire        swap_now     = boundary & swap_pending;
  wire        swap_blocked = swap_now & (win_state != WIN_IDLE);
  wire        active_eff   = swap_now ? ~cal_active : cal_active;
  wire        word_read    = issue & !in_overhead & (position[1:0] == 2'b00);

  assign issue = !rst & !steal_req & egr_room & !swap_blocked;

  always @(posedge clk) begin
    if (rst) begin
      position      <= 13'd0;
      in_overhead   <= 1'b0;
      last_position <= 13'd0;
      cal_active    <= 1'b0;
    end else if (issue) begin
      if (boundary) begin
        last_position <= length_last;
        cal_active    <= active_eff;
      end
      if (in_overhead) begin
        if (position[3:0] == 4'd15) begin
          in_overhead <= 1'b0;
          position    <= 13'd0;
        end else begin
          position <= position + 13'd1;
        end
      end else if (position == last_eff) begin
        in_overhead <= 1'b1;
        position    <= 13'd0;
      end else begin
        position <= position + 13'd1;
      end
    end
  end

  // A request in the cycle that takes a swap stays pending for the next one.
  always @(posedge clk) begin
    if (rst)
      swap_pending <= 1'b0;
    else if (issue & swap_now)
      swap_pending <= swap_req;
    else if (swap_req)
      swap_pending <= 1'b1;
  end

  // Swap-done toggle
  // The register port makes its swap event from each change of this flop, so
  // a swap is never shorter than an hclk period there. A core reset clears it
  // two cycles after the reset flop rises, so the register port, which masks
  // events while it sees the reset, always sees the reset first.
  reg core_rst_last;

  always @(posedge clk)
    core_rst_last <= rst;

  always @(posedge clk) begin
    if (rst & core_rst_last)
      swap_toggle <= 1'b0;
    else if (issue & swap_now)
      swap_toggle <= ~swap_toggle;
  end

  // blocks between S1 and the egress FIFO write
  always @(posedge clk) begin
    if (rst)
      inflight <= 4'd0;
    else if (issue & !blk_written)
      inflight <= inflight + 4'd1;
    else if (!issue & blk_written)
      inflight <= inflight - 4'd1;
  end

  always @(posedge clk) begin
    if (rst)
      perf_held <= 1'b0;
    else
      perf_held <= !steal_req & !swap_blocked & !egr_room;
  end

  // ---------------------------------------------------------------------------
  // Calendar window
  // ---------------------------------------------------------------------------

  reg         win_select;
  reg         win_write;
  reg  [12:0] win_entry;
  reg  [8:0]  win_wdata;
  reg  [38:0] win_word;
  wire [38:0] cal0_rdata;
  wire [38:0] cal1_rdata;
  wire [38:0] win_rdata = win_select ? cal1_rdata : cal0_rdata;
  reg  [38:0] win_merged;
  reg  [8:0]  win_field;
  integer     j;

  // The window keeps off the standby macro while a swap waits at the boundary.
  wire win_start = cal_win_req & !cal_win_ack & (win_state == WIN_IDLE) & !swap_now;

  always @* begin
    win_merged = {3'b000, win_rdata[35:0]};
    win_field  = win_rdata[8:0];
    for (j = 0; j < 4; j = j + 1) begin
      if (win_entry[1:0] == j[1:0]) begin
        win_merged[9*j +: 9] = win_wdata;
        win_field            = win_rdata[9*j +: 9];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      win_state   <= WIN_IDLE;
      cal_win_ack <= 1'b0;
    end else begin
      cal_win_ack <= 1'b0;
      case (win_state)
        WIN_IDLE: begin
          if (win_start)
            win_state <= WIN_READ;
        end
        WIN_READ: begin
          win_state <= WIN_MERGE;
        end
        WIN_MERGE: begin
          if (win_write) begin
            win_state <= WIN_WRITE;
          end else begin
            win_state   <= WIN_IDLE;
            cal_win_ack <= 1'b1;
          end
        end
        default: begin
          win_state   <= WIN_IDLE;
          cal_win_ack <= 1'b1;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (win_start) begin
      win_select <= ~cal_active;
      win_write  <= cal_win_write;
      win_entry  <= cal_win_entry;
      win_wdata  <= cal_win_wdata;
    end
    if (win_state == WIN_MERGE) begin
      win_word      <= win_merged;
      cal_win_rdata <= win_field;
    end
  end

  // ---------------------------------------------------------------------------
  // Calendar macros
  // ---------------------------------------------------------------------------

  wire win_access = (win_state == WIN_READ) | (win_state == WIN_WRITE);
  wire win_store  = (win_state == WIN_WRITE);
  wire win_cal0   = win_access & !win_select;
  wire win_cal1   = win_access & win_select;

  ram_sp_2048x39 u_cal0 (
    .clk   (clk),
    .ce    ((word_read & !active_eff) | win_cal0),
    .we    (win_store & !win_select),
    .addr  (win_cal0 ? win_entry[12:2] : position[12:2]),
    .wdata (win_word),
    .rdata (cal0_rdata)
  );

  ram_sp_2048x39 u_cal1 (
    .clk   (clk),
    .ce    ((word_read & active_eff) | win_cal1),
    .we    (win_store & win_select),
    .addr  (win_cal1 ? win_entry[12:2] : position[12:2]),
    .wdata (win_word),
    .rdata (cal1_rdata)
  );

  // ---------------------------------------------------------------------------
  // S1 entry select
  // ---------------------------------------------------------------------------

  reg         s1_valid;
  reg         s1_oh;
  reg  [3:0]  s1_slot;
  reg         s1_mfs;
  reg  [1:0]  s1_entry;
  reg         s1_fresh;
  reg         s1_select;
  reg         s1_enable;
  reg  [35:0] word_hold;

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
    s1_oh     <= in_overhead;
    s1_slot   <= position[3:0];
    s1_mfs    <= boundary;
    s1_entry  <= position[1:0];
    s1_fresh  <= word_read;
    s1_select <= active_eff;
    s1_enable <= cfg_enable;
  end

  // The macro drives read data for one cycle only, so the word is kept for the
  // three positions that follow its read.
  wire [35:0] word_fresh = s1_select ? cal1_rdata[35:0] : cal0_rdata[35:0];
  wire [35:0] word       = s1_fresh ? word_fresh : word_hold;
  wire [8:0]  entry      = word[9*s1_entry +: 9];
  wire        client_ok  = {1'b0, entry[7:0]} < CLIENT_LIMIT;

  assign s1_client = entry[7:0];

  always @(posedge clk) begin
    if (s1_fresh)
      word_hold <= word_fresh;
  end

  always @(posedge clk) begin
    if (rst) begin
      s2_valid  <= 1'b0;
      s2_pos_ok <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_pos_ok <= s1_valid & !s1_oh & s1_enable & entry[8] & client_ok;
    end
    s2_oh   <= s1_oh;
    s2_slot <= s1_slot;
    s2_mfs  <= s1_mfs;
  end

endmodule
