// =============================================================================
// ahb_regs.v : AHB-Lite register port
// =============================================================================

module ahb_regs (
  input  wire        hclk,
  input  wire        ahb_hresetn,

  // AHB-Lite slave
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg         ahb_irq,

  // core handshake
  output reg         host_req,
  output reg         host_write,
  output reg  [15:2] host_addr,
  output reg  [31:0] host_wdata,
  input  wire        host_ack,
  input  wire [31:0] host_rdata,

  // status from other domains
  input  wire        core_rst,
  input  wire        link_up,
  input  wire        clock_select,
  input  wire        active_a,
  input  wire        active_b,
  input  wire        pkt_ready,
  input  wire        swap_toggle,
  input  wire [15:0] drop_count_gray,
  input  wire        drop_hold
);

  localparam [31:0] ID_VALUE = 32'h50524D31;

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------

  // None of these is reset by ahb_hresetn. The acknowledge in particular must
  // keep tracking the core across a port reset, or a stale acknowledge would
  // complete the first request after it.
  wire        host_ack_seen;
  wire        core_rst_seen;
  wire        link_up_seen;
  wire        select_seen;
  wire        active_a_seen;
  wire        active_b_seen;
  wire        pkt_ready_seen;
  wire        swap_toggle_seen;
  wire [15:0] drop_gray_seen;
  wire        drop_hold_seen;

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (host_ack),
    .q   (host_ack_seen)
  );

  sync_2ff #(.WIDTH(7)) u_sync_status (
    .clk (hclk),
    .rst (1'b0),
    .d   ({core_rst, link_up, clock_select, active_a, active_b, pkt_ready, swap_toggle}),
    .q   ({core_rst_seen, link_up_seen, select_seen, active_a_seen, active_b_seen, pkt_ready_seen, swap_toggle_seen})
  );

  sync_2ff #(.WIDTH(17)) u_sync_drop (
    .clk (hclk),
    .rst (1'b0),
    .d   ({drop_hold, drop_count_gray}),
    .q   ({drop_hold_seen, drop_gray_seen})
  );

  // ---------------------------------------------------------------------------
  // Status and interrupts
  // ---------------------------------------------------------------------------

  reg  [15:0] drop_count;
  reg  [15:0] drop_gray_last;
  reg         switching;
  reg         settled_select;
  reg         swap_toggle_last;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  wire [15:0] drop_count_bin;
  wire [2:0]  irq_event;
  wire        settled;
  wire [31:0] status_word;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_drop_bin
      assign drop_count_bin[i] = ^drop_gray_seen[15:i];
    end
  endgenerate

  // The packet side holds drop_hold around the clear of the Gray copy at
  // pkt_rst_n, which changes several bits at once, so a sample taken then is
  // not read as a count.
  always @(posedge hclk) begin
    if (!drop_hold_seen)
      drop_count <= drop_count_bin;
  end

  always @(posedge hclk) begin
    switching <= ~settled;
  end

  always @(posedge hclk) begin
    drop_gray_last <= drop_gray_seen;
    swap_toggle_last <= swap_toggle_seen;
  end

  // Event settling
  // The synchronizers and their last values hold no reset, and a reset of the
  // register port alone is only two hclk cycles long, so events are ignored
  // until four cycles after it ends. Without this the first edge seen from
  // unknown or stale values sets a spurious interrupt.
  reg  [2:0]  settle_count;
  wire        events_valid;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      settle_count <= 3'd0;
    else if (!events_valid)
      settle_count <= settle_count + 3'd1;
  end

  assign events_valid = (settle_count == 3'd4);

  // Mode change done
  // A switch can complete between two hclk samples, so the event is a settle
  // on another select than the last one, not the fall of switching.
  assign settled = select_seen ? (active_b_seen & ~active_a_seen) : (active_a_seen & ~active_b_seen);

  always @(posedge hclk) begin
    if (!events_valid | settled)
      settled_select <= select_seen;
  end

  // The core reset clears the swap toggle after hclk sees the reset, and a
  // change seen while the reset is seen is no swap.
  assign irq_event[0] = events_valid & ~core_rst_seen & (swap_toggle_last != swap_toggle_seen);
  assign irq_event[1] = events_valid & (drop_gray_last != drop_gray_seen);
  assign irq_event[2] = events_valid & settled & (select_seen != settled_select);

  assign status_word = {28'd0, pkt_ready_seen, switching, active_b_seen, ~link_up_seen};

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  localparam [2:0] T_IDLE = 3'd0;
  localparam [2:0] T_DATA = 3'd1;
  localparam [2:0] T_CORE = 3'd2;
  localparam [2:0] T_ERR1 = 3'd3;
  localparam [2:0] T_ERR2 = 3'd4;
  localparam [2:0] T_DONE = 3'd5;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [15:0] addr;
  reg         write;
  reg  [2:0]  size;
  wire        start;
  wire        local_id;
  wire        local_status;
  wire        local_irq_status;
  wire        local_irq_enable;
  wire        local_drop;
  wire        local_register;
  wire        core_register;
  wire        core_window;
  wire        core_target;
  wire        bad_access;
  wire        local_write;

  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always @(posedge hclk) begin
    if (start) begin
      addr <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // Address decode
  assign local_id = (addr == 16'h0000);
  assign local_status = (addr == 16'h0010);
  assign local_irq_status = (addr == 16'h0014);
  assign local_irq_enable = (addr == 16'h0018);
  assign local_drop = (addr == 16'h0030);
  assign local_register = local_id | local_status | local_irq_status | local_irq_enable | local_drop;
  assign core_register = (addr == 16'h0004) | (addr == 16'h0008) | (addr == 16'h000C) | (addr[15:4] == 12'h002);
  assign core_window = addr[15] | (addr[15:10] == 6'b000100);
  assign core_target = core_register | core_window;
  assign bad_access = (size != 3'b010) | (addr[1:0] != 2'b00) | ~(local_register | core_target);

  always @* begin
    state_next = state;
    case (state)
      T_IDLE : if (start) state_next = T_DATA;
      T_DATA : begin
        if (bad_access | (core_target & core_rst_seen))
          state_next = T_ERR1;
        else if (core_target)
          state_next = T_CORE;
        else
          state_next = T_DONE;
      end
      T_CORE : begin
        if (core_rst_seen)
          state_next = T_ERR1;
        else if (host_req & host_ack_seen)
          state_next = T_DONE;
      end
      T_ERR1 : state_next = T_ERR2;
      default : begin
        if (start)
          state_next = T_DATA;
        else
          state_next = T_IDLE;
      end
    endcase
  end

  // ahb_hresetn is synchronous to hclk and is used without a release
  // synchronizer, so a transfer in the first cycle after it is accepted.
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= T_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == T_IDLE) | (state_next == T_ERR2) | (state_next == T_DONE);
      ahb_hresp <= (state_next == T_ERR1) | (state_next == T_ERR2);
    end
  end

  // ---------------------------------------------------------------------------
  // Core requests
  // ---------------------------------------------------------------------------

  always @(posedge hclk) begin
    if ((state == T_DATA) & core_target) begin
      host_write <= write;
      host_addr <= addr[15:2];
      host_wdata <= ahb_hwdata;
    end
  end

  // A new request waits for the acknowledge of the previous one to fall.
  always @(posedge hclk) begin
    if (!ahb_hresetn)
      host_req <= 1'b0;
    else if (state != T_CORE)
      host_req <= 1'b0;
    else if (core_rst_seen | (host_req & host_ack_seen))
      host_req <= 1'b0;
    else if (!host_ack_seen)
      host_req <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Local registers and read data
  // ---------------------------------------------------------------------------

  assign local_write = (state == T_DATA) & write & ~bad_access & ~core_target;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
    end else begin
      if (local_write & local_irq_status)
        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;
      if (local_write & local_irq_enable)
        irq_enable <= ahb_hwdata[2:0];
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      ahb_irq <= 1'b0;
    else
      ahb_irq <= |(irq_status & irq_enable);
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      ahb_hrdata <= 32'd0;
    else if ((state == T_CORE) & host_req & host_ack_seen)
      ahb_hrdata <= host_rdata;
    else if ((state == T_DATA) & ~write) begin
      if (local_id)
        ahb_hrdata <= ID_VALUE;
      else if (local_status)
        ahb_hrdata <= status_word;
      else if (local_irq_status)
        ahb_hrdata <= {29'd0, irq_status};
      else if (local_irq_enable)
        ahb_hrdata <= {29'd0, irq_enable};
      else if (local_drop)
        ahb_hrdata <= {16'd0, drop_count};
      else
        ahb_hrdata <= 32'd0;
    end
  end

endmodule
