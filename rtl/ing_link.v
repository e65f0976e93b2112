// =============================================================================
// ing_link.v : ingress link, beat checks and credit output
// =============================================================================

module ing_link #(
  parameter CLIENTS = 256
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         core_reset,

  // packet switch
  input  wire         ing_valid,
  input  wire [127:0] ing_data,
  input  wire         ing_sop,
  input  wire         ing_eop,
  input  wire [3:0]   ing_empty,
  input  wire [7:0]   ing_client,
  input  wire [13:0]  ing_length,
  output reg          ing_ready,
  output reg          ing_credit_valid,
  output reg  [7:0]   ing_credit_client,
  output reg          ing_credit_init,

  // ingress FIFO write side
  output reg          fifo_wr_en,
  output reg  [155:0] fifo_wr_data,
  input  wire         fifo_wr_room,

  // credit crossing read side
  input  wire         cred_valid,
  input  wire [7:0]   cred_client,
  output wire         cred_pop,

  // clearing handshake with the core
  input  wire         link_up,
  output reg          clear_request,

  output reg  [15:0]  drop_count_gray,
  output reg          drop_hold
);

  localparam [1:0] L_REQ  = 2'd0;
  localparam [1:0] L_WAIT = 2'd1;
  localparam [1:0] L_UP   = 2'd2;

  reg  [1:0]  state;
  wire        link_up_seen;
  wire        link_reset;
  wire        up;

  sync_2ff #(.WIDTH(1)) u_sync_link_up (
    .clk (clk),
    .rst (1'b0),
    .d   (link_up),
    .q   (link_up_seen)
  );

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  // After a reset on either side the core is asked to clear, and the link
  // comes up only on a rising link_up seen after that request, so a stale
  // link_up from before the reset can never start an init.
  assign link_reset = rst | core_reset;
  assign up = (state == L_UP);

  always @(posedge clk) begin
    if (link_reset)
      state <= L_REQ;
    else if (state == L_REQ) begin
      if (!link_up_seen)
        state <= L_WAIT;
    end else if (state == L_WAIT) begin
      if (link_up_seen)
        state <= L_UP;
    end else if (!link_up_seen) begin
      state <= L_WAIT;
    end
  end

  always @(posedge clk) begin
    if (link_reset) begin
      clear_request <= 1'b1;
      ing_credit_init <= 1'b0;
      ing_ready <= 1'b0;
    end else begin
      clear_request <= (state == L_REQ) & link_up_seen;
      ing_credit_init <= (state == L_WAIT) & link_up_seen;
      ing_ready <= up & link_up_seen & fifo_wr_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  reg         in_valid;
  reg [127:0] in_data;
  reg         in_sop;
  reg         in_eop;
  reg [3:0]   in_empty;
  reg [7:0]   in_client;
  reg [13:0]  in_length;

  always @(posedge clk) begin
    if (link_reset)
      in_valid <= 1'b0;
    else
      in_valid <= ing_valid & ing_ready;
  end

  always @(posedge clk) begin
    in_data <= ing_data;
    in_sop <= ing_sop;
    in_eop <= ing_eop;
    in_empty <= ing_empty;
    in_client <= ing_client;
    in_length <= ing_length;
  end

  // ---------------------------------------------------------------------------
  // Beat checks
  // ---------------------------------------------------------------------------

  wire [3*CLIENTS-1:0] credit_flat;
  wire [CLIENTS-1:0]   open_flags;
  wire [2:0]           credit_now;
  wire [1:0]           spend;
  wire                 client_ok;
  wire                 format_ok;
  wire                 credit_ok;
  wire                 open_ok;
  wire                 checked;
  wire                 accept;
  wire                 drop;
  wire                 drop_return;
  wire                 credit_take;

  assign spend = in_sop ? 2'd2 : 2'd1;
  assign client_ok = ({24'd0, in_client} < CLIENTS);
  assign format_ok = (in_eop | (in_empty == 4'd0)) & ~(in_sop & (in_length == 14'd0));
  assign credit_now = credit_flat[3*in_client +: 3];
  assign credit_ok = (credit_now >= {1'b0, spend});
  assign open_ok = in_sop | open_flags[in_client];
  assign checked = in_valid & up & client_ok & format_ok & credit_ok;
  assign accept = checked & open_ok;
  assign drop = in_valid & up & ~accept;

  // A beat without sop and without an open packet is the rest of a packet
  // cut by a reset. Its one credit goes straight back to keep the switch in
  // step, since the init only told the switch to reload its credits.
  assign drop_return = checked & ~open_ok;

  // Switch credit copy
  assign credit_take = cred_valid & up & ~drop_return;
  assign cred_pop = credit_take;

  genvar c;
  generate
    for (c = 0; c < CLIENTS; c = c + 1) begin : g_client
      reg  [2:0] count;
      reg        open;
      wire       spent;
      wire       returned;

      assign spent = accept & (in_client == c);
      assign returned = credit_take & (cred_client == c);

      always @(posedge clk) begin
        if (ing_credit_init)
          count <= 3'd4;
        else if (spent)
          count <= count - {1'b0, spend} + {2'd0, returned};
        else if (returned)
          count <= count + 3'd1;
      end

      always @(posedge clk) begin
        if (link_reset | ing_credit_init)
          open <= 1'b0;
        else if (spent)
          open <= ~in_eop;
      end

      assign credit_flat[3*c +: 3] = count;
      assign open_flags[c] = open;
    end
  endgenerate

  // FIFO write
  always @(posedge clk) begin
    if (link_reset)
      fifo_wr_en <= 1'b0;
    else
      fifo_wr_en <= accept;
  end

  always @(posedge clk) begin
    fifo_wr_data <= {in_length, in_client, in_empty, in_eop, in_sop, in_data};
  end

  // Credit output
  always @(posedge clk) begin
    if (link_reset)
      ing_credit_valid <= 1'b0;
    else
      ing_credit_valid <= credit_take | drop_return;
  end

  always @(posedge clk) begin
    if (link_reset)
      ing_credit_client <= 8'd0;
    else if (drop_return)
      ing_credit_client <= in_client;
    else if (credit_take)
      ing_credit_client <= cred_client;
  end

  // ---------------------------------------------------------------------------
  // Drop counter
  // ---------------------------------------------------------------------------

  reg  [15:0] drop_count;
  reg  [4:0]  rst_history;
  wire [15:0] drop_count_next;
  wire [4:0]  rst_rise;
  wire        gray_frozen;

  assign drop_count_next = rst ? 16'd0 : drop_count + {15'd0, drop & (drop_count != 16'hffff)};

  always @(posedge clk)
    drop_count <= drop_count_next;

  // Gray copy clear
  // The clear at a reset can change several bits of the copy at once. The
  // copy keeps its value for three edges after the reset rises and then
  // follows the cleared count, and drop_hold is high from the first of those
  // edges to two edges after the clear, so that the register port, which
  // takes no count while it sees drop_hold, never reads a mixed sample. The
  // margins of two pkt_clk periods cover the crossing's bound of one.
  always @(posedge clk)
    rst_history <= {rst_history[3:0], rst};

  assign rst_rise = {rst_history[3:0], rst} & ~rst_history;
  assign gray_frozen = |rst_rise[2:0];

  always @(posedge clk) begin
    if (!gray_frozen)
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
  end

  always @(posedge clk)
    drop_hold <= |rst_rise;

endmodule
