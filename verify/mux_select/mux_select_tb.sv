// =============================================================================
// mux_select_tb.sv : core clock mux select against its synchronizers
// =============================================================================

`timescale 1ns / 1ps

module mux_select_tb;

  // ---------------------------------------------------------------------------
  // Clocks at their O1 frequencies
  // ---------------------------------------------------------------------------

  `include "bench_periods.svh"

  localparam real REST_NS     = PERIOD_B + PERIOD_A + PERIOD_B;
  localparam int  ROUNDS      = 12;
  localparam int  RESET_EVERY = 3;
  localparam int  POLL_LIMIT  = 400;

  localparam [15:0] REG_CONTROL = 16'h0004;
  localparam [15:0] REG_STATUS  = 16'h0010;

  integer seed = 1;
  integer draw;
  real    phase [0:5];

  // Start phases come from the seed, since the domains are asynchronous
  initial begin
    void'($value$plusargs("seed=%d", seed));
    draw = seed;
    for (int i = 0; i < 6; i++)
      phase[i] = ($unsigned($random(draw)) % 1000) * 0.001;
  end

  `include "bench_clocks.svh"

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // No traffic: the mode changes with the switch quiesced
  reg          core_rst_n = 1'b1;
  reg          pkt_rst_n = 1'b1;
  reg          odu_rst_n = 1'b1;
  reg          ahb_hresetn = 1'b1;

  `include "bench_dut.svh"

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  integer errors = 0;

  task fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("MUX-SELECT FAIL: %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Select against the synchronizers
  // ---------------------------------------------------------------------------

  // The select may change only after the mux has rested for REST_NS on the
  // branch that the old select picks, with both synchronizer chains settled
  // to it, and the two branch enables are never high together. REST_NS
  // covers the longer max_delay bound (one clk_b period) and a metastable
  // capture in each chain, so a late or early arrival can move a switch by
  // one falling edge but never meet one still in progress.
  wire select      = dut.u_core_clk_mux.sel;
  wire meta_a      = dut.u_core_clk_mux.meta_a;
  wire enable_a    = dut.u_core_clk_mux.enable_a;
  wire meta_b      = dut.u_core_clk_mux.meta_b;
  wire enable_b    = dut.u_core_clk_mux.enable_b;
  wire core_reset  = (dut.core_reset_n === 1'b0);

  wire rest_a = (meta_a === 1'b1) && (enable_a === 1'b1) && (meta_b === 1'b0) && (enable_b === 1'b0);
  wire rest_b = (meta_b === 1'b1) && (enable_b === 1'b1) && (meta_a === 1'b0) && (enable_a === 1'b0);

  realtime rest_a_since = -1.0;
  realtime rest_b_since = -1.0;
  realtime shortest_rest = 1.0e9;
  reg      select_last = 1'bx;
  integer  to_b = 0;
  integer  to_a = 0;
  integer  to_a_by_reset = 0;
  integer  overlaps = 0;

  always @(rest_a)
    rest_a_since = rest_a ? $realtime : -1.0;

  always @(rest_b)
    rest_b_since = rest_b ? $realtime : -1.0;

  always @(select) begin
    realtime since;
    string   cause;
    if ((select === 1'b0 || select === 1'b1) && (select_last === 1'b0 || select_last === 1'b1)
        && select !== select_last) begin
      since = select_last ? rest_b_since : rest_a_since;
      cause = core_reset ? " at a core reset" : "";
      if (since < 0.0)
        fail($sformatf("select changed to clk_%s%s while the mux was between branches (meta_a %b enable_a %b meta_b %b enable_b %b)",
                       select ? "b" : "a", cause, meta_a, enable_a, meta_b, enable_b));
      else if ($realtime - since < REST_NS)
        fail($sformatf("select changed to clk_%s%s %0.0f ps after the mux came to rest, %0.0f ps is the least",
                       select ? "b" : "a", cause, 1000.0 * ($realtime - since), 1000.0 * REST_NS));
      if (since >= 0.0 && $realtime - since < shortest_rest)
        shortest_rest = $realtime - since;
      if (select)
        to_b = to_b + 1;
      else if (core_reset)
        to_a_by_reset = to_a_by_reset + 1;
      else
        to_a = to_a + 1;
    end else if (select !== 1'b0 && select !== 1'b1 && (select_last === 1'b0 || select_last === 1'b1)) begin
      fail($sformatf("select went unknown (%b)", select));
    end
    select_last = select;
  end

  always @(enable_a or enable_b or test_mode) begin
    if (test_mode === 1'b0 && enable_a === 1'b1 && enable_b === 1'b1) begin
      overlaps = overlaps + 1;
      fail("enable_a and enable_b both high, both branches of the core clock mux open");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  `include "bench_ahb.svh"

  task wait_status(input [31:0] mask, input [31:0] value, input string what);
    reg [31:0] status;
    integer polls;
    polls = 0;
    status = ~value;
    while (((status ^ value) & mask) != 0 && polls < POLL_LIMIT) begin
      ahb_transfer(1'b0, REG_STATUS, 32'd0, status);
      polls = polls + 1;
    end
    if (((status ^ value) & mask) != 0)
      fail($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", status, polls, what));
  endtask

  // Read back through the core, which also answers only on the new clock
  task change_mode(input bit mode);
    reg [31:0] control;
    ahb_transfer(1'b1, REG_CONTROL, {31'd0, mode}, control);
    wait_status(32'h6, {29'd0, 1'b0, mode, 1'b0}, mode ? "the switch to clk_b" : "the switch to clk_a");
    ahb_transfer(1'b0, REG_CONTROL, 32'd0, control);
    if (control[1:0] !== {1'b0, mode})
      fail($sformatf("CONTROL reads 0x%08h after the switch, MODE %0d written", control, mode));
  endtask

  task core_reset_pulse(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // Up to 4 ns, so that each change meets the clocks at a new phase
  function real pause_ns();
    pause_ns = ($unsigned($random(draw)) % 4000) * 0.001;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Every reset for its minimum length, then rounds to O0 and back. Every
  // third round leaves O0 through a core reset instead of MODE.
  initial begin
    reg [31:0] control;
    reset_all(2);
    wait_status(32'h7, 32'h0, "the core out of reset on clk_a");

    for (int round = 0; round < ROUNDS; round++) begin
      #(pause_ns());
      change_mode(1'b1);
      #(pause_ns());
      if (round % RESET_EVERY == RESET_EVERY - 1) begin
        core_reset_pulse(RESET_NS + pause_ns());
        wait_status(32'h7, 32'h0, "the core out of reset on clk_a");
        ahb_transfer(1'b0, REG_CONTROL, 32'd0, control);
        if (control[1:0] !== 2'b00)
          fail($sformatf("CONTROL reads 0x%08h after a core reset", control));
      end else begin
        change_mode(1'b0);
      end
    end
    #(REST_NS);

    $display("note: %0.3f ns: select changes checked: %0d to clk_b, %0d to clk_a out of reset, %0d to clk_a at a core reset",
             $realtime, to_b, to_a, to_a_by_reset);
    $display("note: shortest rest before a change %0.3f ns (%0.3f ns is the least), %0d register transfers",
             shortest_rest, REST_NS, transfers);
    if (to_b != ROUNDS || to_a + to_a_by_reset != ROUNDS || to_a_by_reset != ROUNDS / RESET_EVERY)
      fail($sformatf("%0d rounds run, but the select changes seen do not match them", ROUNDS));
    if (errors == 0)
      $display("MUX-SELECT PASS");
    else
      $display("MUX-SELECT FAIL (%0d errors, %0d overlaps of the branch enables)", errors, overlaps);
    $finish;
  end

  // Stop soon after the first failure, and in any case in simulated time
  initial begin
    forever begin
      #100.0;
      if (errors > 0) begin
        #200.0;
        $display("MUX-SELECT FAIL (%0d errors, %0d overlaps of the branch enables)", errors, overlaps);
        $finish;
      end
    end
  end

  // Watchdog in simulated time
  initial begin
    #40000.0;
    fail("watchdog: sequence did not finish");
    $display("MUX-SELECT FAIL (%0d errors, %0d overlaps of the branch enables)", errors, overlaps);
    $finish;
  end

endmodule
