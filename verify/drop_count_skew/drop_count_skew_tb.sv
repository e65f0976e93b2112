// =============================================================================
// drop_count_skew_tb.sv : DROP_COUNT reads with the Gray copy's bits skewed
// =============================================================================

`timescale 1ns / 1ps

module drop_count_skew_tb;

  // ---------------------------------------------------------------------------
  // Clocks at their O1 frequencies
  // ---------------------------------------------------------------------------

  `include "bench_periods.svh"

  localparam real   SKEW_NS       = 1.2;
  localparam real   HISTORY_NS    = 100.0;
  localparam real   INIT_LIMIT_NS = 2000.0;
  localparam [7:0]  BAD_CLIENT    = 8'hF0;
  localparam [15:0] REG_DROP      = 16'h0030;

  integer seed = 1;
  integer draw;
  integer resets = 60;
  real    phase [0:5];

  // ---------------------------------------------------------------------------
  // Design and reporting
  // ---------------------------------------------------------------------------

  localparam string BENCH_TAG = "DROP-SKEW";

  `include "bench_setup.svh"

  // ---------------------------------------------------------------------------
  // Skewed Gray copy
  // ---------------------------------------------------------------------------

  // Each bit of the Gray copy reaches the register port after a delay of its
  // own, redrawn at every pkt_rst_n. The transport delay keeps every edge,
  // as a wire of that length would.
  real       bit_delay [0:15];
  wire [15:0] gray_source = dut.u_ing_link.drop_count_gray;
  reg  [15:0] gray_late;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_skew
      always @(gray_source[b])
        gray_late[b] <= #(bit_delay[b]) gray_source[b];
    end
  endgenerate

  task draw_skew();
    for (int i = 0; i < 16; i++)
      bit_delay[i] = ($unsigned($random(draw)) % 1001) * SKEW_NS / 1000.0;
  endtask

  // The seed draws the clock phases here and the skew at every reset.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    draw = seed;
    for (int i = 0; i < 6; i++)
      phase[i] = ($unsigned($random(draw)) % 1000) * 0.001;
    draw_skew();
    gray_late = 16'h0000;
  end

  // Forced again at each change, because Verilator does not keep a forced
  // port of an instance below in step with the right-hand side.
  always @(gray_late)
    force dut.u_ahb_regs.drop_count_gray = gray_late;

  // ---------------------------------------------------------------------------
  // Counts the counter held
  // ---------------------------------------------------------------------------

  function [15:0] gray_to_bin(input [15:0] gray);
    for (int i = 15; i >= 0; i--)
      gray_to_bin[i] = ^(gray >> i);
  endfunction

  // Every count that the packet side showed, with the time that it ended
  reg  [15:0] held_count [$];
  realtime    held_until [$];
  reg  [15:0] count_now;
  integer     counts_seen = 0;

  always @(gray_source) begin
    if (!$isunknown(gray_source)) begin
      held_count.push_back(count_now);
      held_until.push_back($realtime);
      count_now = gray_to_bin(gray_source);
      counts_seen = counts_seen + 1;
      while (held_until.size() > 0 && held_until[0] < $realtime - 4.0 * HISTORY_NS) begin
        void'(held_count.pop_front());
        void'(held_until.pop_front());
      end
    end
  end

  function bit was_held(input [15:0] value, input realtime since);
    if (value === count_now)
      return 1'b1;
    for (int i = 0; i < held_count.size(); i++)
      if (held_until[i] >= since && held_count[i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // DROP_COUNT reader
  // ---------------------------------------------------------------------------

  // Back-to-back reads, each address phase beside the previous data phase,
  // so that the register is sampled every second hclk cycle.
  reg     reading = 1'b0;
  integer reads = 0;
  integer reads_nonzero = 0;
  integer odd_reads = 0;

  always @(negedge hclk) begin
    if (reading && ahb_hreadyout) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= REG_DROP;
      ahb_hwrite <= 1'b0;
    end else if (!reading && ahb_hreadyout) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end

  reg data_phase = 1'b0;

  always @(posedge hclk) begin
    if (data_phase && ahb_hreadyout) begin
      reads = reads + 1;
      if (ahb_hresp !== 1'b0)
        fail("DROP_COUNT read answered ERROR");
      else if (ahb_hrdata[31:16] !== 16'h0000)
        fail($sformatf("DROP_COUNT reads 0x%08h, upper half not zero", ahb_hrdata));
      else if (!was_held(ahb_hrdata[15:0], $realtime - HISTORY_NS)) begin
        odd_reads = odd_reads + 1;
        fail($sformatf("DROP_COUNT reads %0d, a count not held in the last %0.0f ns (count now %0d)",
                       ahb_hrdata[15:0], HISTORY_NS, count_now));
      end
      if (ahb_hrdata[15:0] != 16'h0000)
        reads_nonzero = reads_nonzero + 1;
    end
    if (ahb_hreadyout)
      data_phase <= ahb_hsel & ahb_htrans[1];
  end

  // ---------------------------------------------------------------------------
  // Dropped beats
  // ---------------------------------------------------------------------------

  // A beat for a client at or above the client count is dropped by the
  // first check and returns no credit.
  integer beats_sent = 0;

  task send_bad_beats(input integer count);
    integer sent;
    sent = 0;
    while (sent < count) begin
      @(negedge pkt_clk);
      ing_valid = ($unsigned($random(draw)) % 4) != 0;
      ing_client = BAD_CLIENT;
      ing_sop = 1'b1;
      ing_eop = 1'b1;
      ing_empty = 4'd0;
      ing_length = 14'd16;
      @(posedge pkt_clk);
      if (ing_valid && ing_ready) begin
        sent = sent + 1;
        beats_sent = beats_sent + 1;
      end
    end
    @(negedge pkt_clk);
    ing_valid = 1'b0;
  endtask

  task wait_credit_init();
    realtime start;
    start = $realtime;
    while (ing_credit_init !== 1'b1 && $realtime < start + INIT_LIMIT_NS)
      @(posedge pkt_clk);
    if (ing_credit_init !== 1'b1)
      fail($sformatf("no ing_credit_init within %0.0f ns of the pkt_rst_n release", INIT_LIMIT_NS));
    repeat (2) @(posedge pkt_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  integer cleared_from [$];
  integer target;

  initial begin
    reset_all(2);
    wait_credit_init();
    reading = 1'b1;

    for (int cycle = 0; cycle < resets && errors == 0; cycle++) begin
      target = 1 + $unsigned($random(draw)) % 40;
      send_bad_beats(target);
      repeat ($unsigned($random(draw)) % 12) @(posedge pkt_clk);
      #(($unsigned($random(draw)) % 1280) * 0.001);
      cleared_from.push_back(count_now);
      draw_skew();
      pkt_rst_n = 1'b0;
      #(16.0 + ($unsigned($random(draw)) % 4001) * 0.001);
      pkt_rst_n = 1'b1;
      wait_credit_init();
      #(($unsigned($random(draw)) % 200) * 1.0);
    end

    reading = 1'b0;
    repeat (4) @(posedge hclk);
    $display("note: %0.3f ns: %0d pkt_rst_n pulses, %0d beats dropped, %0d counts seen at the packet side, %0d DROP_COUNT reads (%0d nonzero)",
             $realtime, cleared_from.size(), beats_sent, counts_seen, reads, reads_nonzero);
    begin
      string counts;
      counts = "";
      foreach (cleared_from[i])
        counts = {counts, $sformatf(" %0d", cleared_from[i])};
      $display("note: counts cleared:%s", counts);
    end
    if (reads_nonzero == 0 || counts_seen < 2 * cleared_from.size())
      fail("the drop counter never counted, so no clear was tested");
    if (errors == 0)
      $display("DROP-SKEW PASS");
    else
      $display("DROP-SKEW FAIL (%0d errors, %0d reads of a count never held)", errors, odd_reads);
    $finish;
  end

  initial begin
    #1.0;
    #(resets * 4000.0 + 20000.0);
    fail("watchdog: sequence did not finish");
    $display("DROP-SKEW FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
