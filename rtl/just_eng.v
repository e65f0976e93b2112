// =============================================================================
// just_eng.v : justification decision and data counts
// =============================================================================

module just_eng #(
  parameter CLIENTS = 256
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         client_clear,

  input  wire         jt_win_req,
  input  wire         jt_win_write,
  input  wire [7:0]   jt_win_addr,
  input  wire [12:0]  jt_win_wdata,
  output reg          jt_win_ack,
  output reg  [12:0]  jt_win_rdata,
  output reg          steal_req,

  input  wire [7:0]   s1_client,
  input  wire         s2_valid,
  input  wire         s2_oh,
  input  wire [3:0]   s2_slot,
  input  wire         s2_mfs,
  input  wire         s2_pos_ok,

  input  wire [2:0]   s3_fill,
  input  wire         s3_avail,
  input  wire         s3_room,
  output reg          s3_valid,
  output reg          s3_oh,
  output reg          s3_mfs,
  output wire         s3_take,

  output reg          s4_oh,
  output reg  [127:0] s4_oh_word
);

  localparam JT_IDLE  = 3'd0;
  localparam JT_STEAL = 3'd1;
  localparam JT_S1    = 3'd2;
  localparam JT_S2    = 3'd3;
  localparam JT_S3    = 3'd4;

  // ---------------------------------------------------------------------------
  // Table window
  // ---------------------------------------------------------------------------

  // The stolen S0 slot reaches S2 two cycles after steal_req, where the table
  // port is free for the window access.
  reg  [2:0]  jt_state;
  reg         jt_write;
  reg  [7:0]  jt_addr;
  reg  [12:0] jt_wdata;
  wire [31:0] state_rdata;
  wire        jt_access = (jt_state == JT_S2);

  always @(posedge clk) begin
    if (rst) begin
      jt_state   <= JT_IDLE;
      steal_req  <= 1'b0;
      jt_win_ack <= 1'b0;
    end else begin
      jt_win_ack <= 1'b0;
      steal_req  <= 1'b0;
      case (jt_state)
        JT_IDLE: begin
          if (jt_win_req & !jt_win_ack) begin
            jt_state  <= JT_STEAL;
            steal_req <= 1'b1;
          end
        end
        JT_STEAL: begin
          jt_state <= JT_S1;
        end
        JT_S1: begin
          jt_state <= JT_S2;
        end
        JT_S2: begin
          jt_state <= JT_S3;
        end
        default: begin
          jt_state   <= JT_IDLE;
          jt_win_ack <= 1'b1;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((jt_state == JT_IDLE) & jt_win_req) begin
      jt_write <= jt_win_write;
      jt_addr  <= jt_win_addr;
      jt_wdata <= jt_win_wdata;
    end
    if (jt_state == JT_S3)
      jt_win_rdata <= state_rdata[12:0];
  end

  // ---------------------------------------------------------------------------
  // S2 table lookups
  // ---------------------------------------------------------------------------

  // One client ID copy per table region, kept apart to split the fan-out.
  (* keep *) reg [7:0] id_acc_low;
  (* keep *) reg [7:0] id_acc_high;
  (* keep *) reg [7:0] id_count;
  (* keep *) reg [7:0] id_state;

  always @(posedge clk) begin
    id_acc_low  <= s1_client;
    id_acc_high <= s1_client;
    id_count    <= s1_client;
    id_state    <= s1_client;
  end

  ram_sp_256x32 u_state (
    .clk   (clk),
    .ce    (s2_pos_ok | jt_access),
    .we    (jt_access & jt_write),
    .addr  (jt_access ? jt_addr : id_state),
    .wdata ({19'd0, jt_wdata}),
    .rdata (state_rdata)
  );

  wire [12*CLIENTS-1:0] acc_bus;
  wire [8*CLIENTS-1:0]  count_bus;
  wire [11:0]           acc_lookup = {acc_bus[12*id_acc_high+6 +: 6], acc_bus[12*id_acc_low +: 6]};
  wire [7:0]            count_lookup = count_bus[8*id_count +: 8];

  // ---------------------------------------------------------------------------
  // S3 decision
  // ---------------------------------------------------------------------------

  reg         s3_pos_ok;
  reg  [3:0]  s3_slot;
  reg  [7:0]  s3_client;
  reg  [11:0] s3_acc_lookup;
  reg  [7:0]  s3_count_lookup;
  reg         s3_same4;
  reg         s3_same5;
  reg         s3_cleared;
  reg         clear_delay;
  reg         s4_update;
  reg  [7:0]  s4_client;
  reg  [11:0] s4_acc;
  reg  [7:0]  s4_count;
  reg         s5_update;
  reg  [7:0]  s5_client;
  reg  [11:0] s5_acc;
  reg  [7:0]  s5_count;

  // Positions whose lookups straddle a client clear are stuffed and leave no
  // state behind.
  wire clear_hold = client_clear | clear_delay;
  wire s3_update  = s3_pos_ok & !clear_hold;

  always @(posedge clk) begin
    if (rst) begin
      s3_valid    <= 1'b0;
      s3_pos_ok   <= 1'b0;
      clear_delay <= 1'b0;
    end else begin
      s3_valid    <= s2_valid;
      s3_pos_ok   <= s2_pos_ok;
      clear_delay <= client_clear;
    end
    s3_oh           <= s2_oh;
    s3_slot         <= s2_slot;
    s3_mfs          <= s2_mfs;
    s3_client       <= id_state;
    s3_acc_lookup   <= acc_lookup;
    s3_count_lookup <= count_lookup;
    s3_same4        <= (id_state == s3_client) & s3_update;
    s3_same5        <= (id_state == s4_client) & s4_update;
    s3_cleared      <= s3_valid & s3_oh & (s3_slot == id_state[7:4]);
  end

  wire [11:0] acc_eff   = s3_same4 ? s4_acc : (s3_same5 ? s5_acc : s3_acc_lookup);
  wire [12:0] sum_wide  = {1'b0, acc_eff} + {10'd0, s3_fill};
  wire [11:0] sum       = sum_wide[12] ? 12'hfff : sum_wide[11:0];
  wire [11:0] threshold = state_rdata[11:0];
  wire        enable    = state_rdata[12];
  wire        sum_ge    = sum >= threshold;

  assign s3_take = s3_update & enable & s3_avail & s3_room & sum_ge;

  wire [11:0] acc_next   = s3_take ? (sum - threshold) : (enable ? sum : 12'd0);
  wire [7:0]  count_eff  = s3_cleared ? 8'd0 : (s3_same4 ? s4_count : (s3_same5 ? s5_count : s3_count_lookup));
  wire [7:0]  count_next = count_eff + {7'd0, s3_take};

  always @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
      s5_update <= 1'b0;
      s4_oh     <= 1'b0;
    end else begin
      s4_update <= s3_update;
      s5_update <= s4_update;
      s4_oh     <= s3_valid & s3_oh;
    end
    s4_client <= s3_client;
    s4_acc    <= acc_next;
    s4_count  <= count_next;
    s5_client <= s4_client;
    s5_acc    <= s4_acc;
    s5_count  <= s4_count;
  end

  // ---------------------------------------------------------------------------
  // Per-client tables
  // ---------------------------------------------------------------------------

  // Updates land one cycle after S3 so that the late decision does not fan out
  // to every entry. S3 bypasses the two positions still on their way.
  genvar c;
  generate
    for (c = 0; c < CLIENTS; c = c + 1) begin : client
      localparam [7:0] INDEX = c;
      reg  [11:0] acc;
      reg  [7:0]  count;
      wire        write = s4_update & (s4_client == c);
      wire        clear = s3_valid & s3_oh & (s3_slot == INDEX[7:4]);

      always @(posedge clk) begin
        if (rst | client_clear)
          acc <= 12'd0;
        else if (write)
          acc <= s4_acc;
      end

      always @(posedge clk) begin
        if (rst | clear)
          count <= 8'd0;
        else if (write)
          count <= s4_count;
      end

      assign acc_bus[12*c +: 12] = acc;
      assign count_bus[8*c +: 8] = count;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Overhead counts
  // ---------------------------------------------------------------------------

  // Counts are read in the cycle that clears them, with the one update still
  // held at S4 taken from its register.
  genvar b;
  genvar g;
  generate
    for (b = 0; b < 16; b = b + 1) begin : overhead_byte
      wire [127:0] column;
      wire [7:0]   index  = {s3_slot, b[3:0]};
      wire         bypass = s4_update & (s4_client == index);

      for (g = 0; g < 16; g = g + 1) begin : group
        if (16 * g + b < CLIENTS) begin : used
          assign column[8*g +: 8] = count_bus[8*(16*g+b) +: 8];
        end else begin : unused
          assign column[8*g +: 8] = 8'd0;
        end
      end

      always @(posedge clk) begin
        if (bypass)
          s4_oh_word[127-8*b -: 8] <= s4_count;
        else
          s4_oh_word[127-8*b -: 8] <= column[8*s3_slot +: 8];
      end
    end
  endgenerate

endmodule
