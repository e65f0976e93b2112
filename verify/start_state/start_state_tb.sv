// =============================================================================
// start_state_tb.sv : power-up from random flop states, flush states forced
// =============================================================================

`timescale 1ns / 1ps

module start_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks at their O1 frequencies
  // ---------------------------------------------------------------------------

  `include "bench_periods.svh"

  localparam real INIT_LIMIT_NS = 1000.0;
  localparam real WATCHDOG_NS   = 20000.0;

  integer seed = 1;
  integer draw = 1;
  real    window_ns = 2500.0;
  real    phase [0:5];

  function integer roll(input integer range);
    roll = $unsigned($random(draw)) % range;
  endfunction

  // ---------------------------------------------------------------------------
  // Design and reporting
  // ---------------------------------------------------------------------------

  localparam string BENCH_TAG = "START-STATE";

  `include "bench_setup.svh"

  // ---------------------------------------------------------------------------
  // Start states
  // ---------------------------------------------------------------------------

  // The simulator fills every flop and memory word from the seed. Each of
  // the three two-clock FIFOs is then given, by a draw of its own, the start
  // in which its write side waits in W_DONE while its read side holds R_ACK,
  // with a random write pointer. The state is held for the first 12 ns, so
  // that the synchronizers between the two sides agree with it, as they
  // would after the FIFO had rested there.
  localparam [1:0] W_DONE  = 2'b10;
  localparam [1:0] R_ACK   = 2'b11;
  localparam real  HOLD_NS = 12.0;

  string forced = "";

  // Each FIFO draws its pointers, then whether its state is forced.
  `define FORCE_FLUSH_START(fifo) \
    pointer = roll(1 << 30); \
    gray = (roll(2) == 1) ? roll(1 << 30) : pointer ^ (pointer >> 1); \
    if (roll(2) == 1) begin \
      force dut.u_``fifo.w_state = W_DONE; \
      force dut.u_``fifo.r_state = R_ACK; \
      force dut.u_``fifo.w_bin = pointer; \
      force dut.u_``fifo.w_gray = gray; \
      forced = {forced, `" fifo`"}; \
    end

  `define RELEASE_FLUSH_START(fifo) \
    release dut.u_``fifo.w_state; \
    release dut.u_``fifo.r_state; \
    release dut.u_``fifo.w_bin; \
    release dut.u_``fifo.w_gray;

  task force_start_states();
    integer pointer;
    integer gray;
    `FORCE_FLUSH_START(egr_fifo)
    `FORCE_FLUSH_START(ing_fifo)
    `FORCE_FLUSH_START(cred_fifo)
  endtask

  task release_start_states();
    `RELEASE_FLUSH_START(egr_fifo)
    `RELEASE_FLUSH_START(ing_fifo)
    `RELEASE_FLUSH_START(cred_fifo)
  endtask

  `undef FORCE_FLUSH_START
  `undef RELEASE_FLUSH_START

  // ---------------------------------------------------------------------------
  // Link checks
  // ---------------------------------------------------------------------------

  // The link outputs settle within six pkt_clk edges of the first, and
  // nothing is ever sent, so no credit may come back. The credit
  // initialization is one pulse of one cycle after the last release of
  // pkt_rst_n and core_rst_n, and ing_ready stays low up to that cycle.
  integer  link_releases = 0;
  realtime link_release;
  integer  pkt_edges = 0;
  integer  init_pulses = 0;
  integer  init_cycles = 0;
  integer  init_longest = 0;
  integer  init_early = 0;
  realtime init_time = 0.0;
  integer  credit_reported = 0;
  integer  ready_reported = 0;

  always @(posedge pkt_clk) begin
    pkt_edges = pkt_edges + 1;
    if (pkt_edges > 6) begin
      if (ing_credit_valid) begin
        credit_reported = credit_reported + 1;
        if (credit_reported <= 4)
          fail($sformatf("credit returned for client %0d, %0s ing_credit_init, though nothing was sent",
                         ing_credit_client, init_pulses > 0 ? "after" : "before"));
      end
      if (ing_ready && (init_pulses == 0 || ing_credit_init)) begin
        ready_reported = ready_reported + 1;
        if (ready_reported == 1)
          fail("ing_ready high before or with ing_credit_init");
      end
      if (ing_credit_init) begin
        init_cycles = init_cycles + 1;
        if (init_cycles > init_longest)
          init_longest = init_cycles;
        if (init_cycles == 1) begin
          init_pulses = init_pulses + 1;
          if (init_pulses == 1)
            init_time = $realtime;
          if (link_releases < 2)
            init_early = init_early + 1;
        end
      end else
        init_cycles = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress checks
  // ---------------------------------------------------------------------------

  // With ENABLE at its reset value of 0 every position is a stuff block of
  // zeros and every overhead block counts nothing. The first block after the
  // release of core_rst_n and odu_rst_n is position 0, and the next
  // position 0 lies beyond the window.
  integer egress_releases = 0;
  integer blocks = 0;
  integer bad_blocks = 0;

  always @(posedge odu_clk) begin
    if (egress_releases == 2 && egr_valid && egr_ready) begin
      if (blocks == 0 && !egr_mfs) begin
        bad_blocks = bad_blocks + 1;
        fail($sformatf("first block after the egress and core resets is of kind %0d without egr_mfs", egr_kind));
      end else if (blocks > 0 && egr_mfs) begin
        bad_blocks = bad_blocks + 1;
        if (bad_blocks <= 4)
          fail($sformatf("block %0d carries egr_mfs, position 0 is due at block 7696", blocks));
      end
      if (egr_kind == 2'b00 || egr_kind == 2'b11 || egr_data != 128'd0 || (egr_mfs && egr_kind != 2'b01)) begin
        bad_blocks = bad_blocks + 1;
        if (bad_blocks <= 4)
          fail($sformatf("block %0d of kind %0d, egr_mfs %0d, data %032h while CONTROL.ENABLE is 0",
                         blocks, egr_kind, egr_mfs, egr_data));
      end
      blocks = blocks + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  // Held for 16 to 56 ns once every clock runs and the forced states are
  // released, then released one at a time in a random order, ahb_hresetn at
  // a falling edge of hclk
  integer order [0:3];
  string  names [0:3] = '{"core_rst_n", "pkt_rst_n", "odu_rst_n", "ahb_hresetn"};
  string  sequence_text = "";

  task release_reset(input integer which);
    case (which)
      0: core_rst_n = 1'b1;
      1: pkt_rst_n = 1'b1;
      2: odu_rst_n = 1'b1;
      default: begin
        @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
    endcase
    sequence_text = {sequence_text, " ", names[which]};
    if (which < 2) begin
      link_releases = link_releases + 1;
      link_release = $realtime;
    end
    if (which == 0 || which == 2)
      egress_releases = egress_releases + 1;
  endtask

  // Every draw is made here, in one order, so that a seed repeats its run.
  initial begin
    integer swap;
    integer other;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_ns=%f", window_ns));
    draw = seed;
    for (int i = 0; i < 6; i++)
      phase[i] = roll(1000) * 0.001;
    force_start_states();
    for (int i = 0; i < 4; i++)
      order[i] = i;
    for (int i = 3; i > 0; i--) begin
      swap = roll(i + 1);
      other = order[i];
      order[i] = order[swap];
      order[swap] = other;
    end

    #(HOLD_NS);
    release_start_states();
    #(16.0 + roll(40001) * 0.001);
    for (int i = 0; i < 4; i++) begin
      release_reset(order[i]);
      if (i < 3)
        #(roll(8001) * 0.001);
    end
    $display("note: %0.3f ns: resets released in the order%s, start state forced in:%s",
             $realtime, sequence_text, forced == "" ? " none" : forced);

    #(window_ns);
    if (init_pulses != 1 || init_longest != 1 || init_early != 0 || init_time - link_release > INIT_LIMIT_NS)
      fail($sformatf("%0d ing_credit_init pulses (%0d before the releases, longest %0d cycles, first %0.1f ns after the last link release), one of one cycle within %0.0f ns expected",
                     init_pulses, init_early, init_longest, init_time - link_release, INIT_LIMIT_NS));
    if (blocks == 0)
      fail("no block on the egress link in the window, so the first block went unchecked");
    $display("note: %0.3f ns: %0d blocks, ing_credit_init %0.1f ns after the last link release",
             $realtime, blocks, init_time - link_release);
    if (errors == 0)
      $display("START-STATE PASS");
    else
      $display("START-STATE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: sequence did not finish");
    $display("START-STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
