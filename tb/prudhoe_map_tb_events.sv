// =============================================================================
// prudhoe_map_tb_events.sv : swap and mode change interrupts at their edges
// =============================================================================

`timescale 1ns / 1ps

module prudhoe_map_tb_events;
  import prudhoe_map_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Block kinds
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_STUFF    = 2'b01;
  localparam logic [1:0] KIND_OVERHEAD = 2'b10;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  `include "prudhoe_map_tb_clocks.svh"

  // Each clock starts at a phase drawn from the seed, since the domains are
  // asynchronous.
  real phase [6];
  bit  phases_drawn;

  task automatic run_clock(ref logic clock, ref real period, input int index);
    wait (phases_drawn);
    #(phase[index] * period);
    forever #(period / 2.0) clock = ~clock;
  endtask

  initial run_clock(clk_a, period_a, 0);
  initial run_clock(clk_b, period_b, 1);
  initial run_clock(pkt_clk, period_pkt, 2);
  initial run_clock(odu_clk, period_odu, 3);
  initial run_clock(hclk, period_h, 4);
  initial run_clock(scan_clk, period_scan, 5);

  // Edge times for planning, with the periods as the simulator rounds them
  realtime hclk_rise;
  realtime hclk_step = 4.0;
  realtime odu_rise;
  realtime odu_step = 1.5625;

  always @(posedge hclk) begin
    if (hclk_rise > 0.0)
      hclk_step = $realtime - hclk_rise;
    hclk_rise = $realtime;
  end

  always @(posedge odu_clk) begin
    if (odu_rise > 0.0)
      odu_step = $realtime - odu_rise;
    odu_rise = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         ing_valid = 1'b0;
  logic [127:0] ing_data = '0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [3:0]   ing_empty = '0;
  logic [7:0]   ing_client = '0;
  logic [13:0]  ing_length = '0;

  logic         egr_ready = 1'b0;

  `include "prudhoe_map_tb_dut.svh"

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // Address phase at the falling edge before the rising edge that takes it
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout && waits < 4000) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_hrdata;
    if (waits >= 4000)
      fail($sformatf("register port: 0x%04h not answered in 4000 hclk cycles", address));
    else if (ahb_hresp)
      fail($sformatf("register port: 0x%04h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    @(negedge hclk);
    ahb_transfer(1'b1, address, value, rdata);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge hclk);
    ahb_transfer(1'b0, address, '0, value);
  endtask

  // Returns 1 once the register matches, or 0 after limit_ns
  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit_ns, output bit matched, output logic [31:0] last);
    realtime start = $realtime;
    matched = 1'b0;
    forever begin
      reg_read(address, last);
      if ((last & mask) == (value & mask)) begin
        matched = 1'b1;
        return;
      end
      if ($realtime - start > limit_ns)
        return;
    end
  endtask

  task automatic poll_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input int limit_ns, input string what);
    bit matched;
    logic [31:0] last;
    poll(address, mask, value, limit_ns, matched, last);
    if (!matched)
      fail($sformatf("%s: register 0x%04h still 0x%08h after %0d ns, 0x%08h expected under 0x%08h",
                     what, address, last, limit_ns, value, mask));
  endtask

  // ahb_irq follows IRQ_STATUS and IRQ_ENABLE one hclk cycle later.
  task automatic expect_irq_pin(input logic [2:0] status, input logic [2:0] enable, input string what);
    @(negedge hclk);
    if (ahb_irq != |(status & enable))
      fail($sformatf("%s: ahb_irq %0d with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, ahb_irq, status, enable));
  endtask

  task automatic wait_core_ready();
    poll_expect(REG_STATUS, 32'h9, 32'h8, 20000, "bring-up");
  endtask

  // ---------------------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------------------

  // The framer takes blocks until pops reaches pops_allowed, from the first
  // rising edge after ready_from. Every block is checked for what ENABLE low
  // allows, and where mfs_check is set, egr_mfs must mark exactly the block
  // indices that the multiframe lengths give.
  longint  pops;
  longint  pops_allowed;
  realtime ready_from;
  bit      egress_hold;
  bit      mfs_check;
  longint  next_mfs;
  int      multiframe_blocks [$];

  // After a core reset, once the flush has held egr_valid low, the first
  // block must be position 0.
  bit      core_restart = 1'b1;
  bit      first_block_due;
  int      valid_low_cycles;

  always @(posedge odu_clk) begin
    valid_low_cycles = egr_valid ? 0 : valid_low_cycles + 1;
    if (core_restart && valid_low_cycles >= 4) begin
      core_restart = 1'b0;
      first_block_due = 1'b1;
    end
    if (egr_valid && egr_ready && odu_rst_n) begin
      if ((egr_kind != KIND_STUFF && egr_kind != KIND_OVERHEAD) || egr_data != '0 ||
          (egr_mfs && egr_kind != KIND_STUFF))
        fail($sformatf("block %0d of kind %0d, egr_mfs %0d, data %032h while CONTROL.ENABLE is 0",
                       pops, egr_kind, egr_mfs, egr_data));
      if (first_block_due && !egr_mfs)
        fail($sformatf("first block after a core reset is of kind %0d without egr_mfs", egr_kind));
      first_block_due = 1'b0;
      if (mfs_check) begin
        if ((pops == next_mfs) != egr_mfs)
          fail($sformatf("egr_mfs %0d on block %0d, the multiframe lengths give position 0 at block %0d",
                         egr_mfs, pops, next_mfs));
        if (pops == next_mfs) begin
          next_mfs += multiframe_blocks[0];
          if (multiframe_blocks.size() > 1)
            void'(multiframe_blocks.pop_front());
        end
      end
      pops++;
    end
    egr_ready <= !egress_hold && pops < pops_allowed && $realtime >= ready_from;
  end

  task automatic wait_pops();
    realtime start = $realtime;
    while (pops < pops_allowed) begin
      @(posedge odu_clk);
      if ($realtime - start > 40000.0) begin
        fail($sformatf("framer took %0d of %0d blocks in 40 us", pops, pops_allowed));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Swap against the multiframe boundary
  // ---------------------------------------------------------------------------

  // The calendar is one position long, so a multiframe is 17 blocks. While
  // the framer holds egr_ready low the egress FIFO fills and S0 waits for
  // room. It is made to wait with position 0 next, so the first position
  // issued after egr_ready rises is position 0. The CAL_SWAP write and that
  // rise are placed against each other to a fraction of a core cycle, which
  // moves the request across the cycle in which position 0 is issued.
  localparam int SWAP_LENGTH = 1;
  localparam int SWAP_BLOCKS = SWAP_LENGTH + 16;
  localparam int RESET_BLOCKS = 7680 + 16;
  localparam int SCAN_TRIALS = 40;
  localparam int DENSE_TRIALS = 72;
  localparam real DENSE_SPAN_NS = 3.0;

  int  active_calendar;
  int  taken_at_once;
  int  taken_later;
  real delta_low = 1.0e9;
  real delta_high = -1.0e9;

  // Picks the rising hclk edge that takes the address phase (skip falling
  // edges from now) and the odu_clk edge that first sees egr_ready high, so
  // that the second follows the first by delta_ns as closely as the two
  // clocks allow within 16 hclk cycles.
  task automatic plan_edges(input real delta_ns, output int skip, output realtime release_edge,
                            output real achieved);
    realtime first_rise;
    real best = 1.0e9;
    longint earliest;
    @(negedge hclk);
    first_rise = hclk_rise + hclk_step;
    earliest = longint'($ceil(($realtime - odu_rise) / odu_step)) + 2;
    for (int k = 0; k < 16; k++) begin
      realtime address_edge = first_rise + k * hclk_step;
      longint n = longint'($floor((address_edge + delta_ns - odu_rise) / odu_step + 0.5));
      realtime candidate;
      real error;
      if (n < earliest)
        n = earliest;
      candidate = odu_rise + n * odu_step;
      error = candidate - address_edge - delta_ns;
      if (error < 0.0)
        error = -error;
      if (error < best) begin
        best = error;
        skip = k;
        release_edge = candidate;
        achieved = candidate - address_edge;
      end
    end
  endtask

  task automatic swap_write_at(input int skip);
    logic [31:0] rdata;
    repeat (skip) @(negedge hclk);
    ahb_transfer(1'b1, REG_CAL_SWAP, 32'h1, rdata);
  endtask

  // One swap: the request against a release delta_ns after its address phase
  task automatic swap_trial(input int trial, input real delta_ns);
    int skip;
    realtime release_edge;
    real achieved;
    logic [31:0] value;
    bit matched;

    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_irq_pin(3'h0, 3'h1, $sformatf("swap %0d", trial));
    plan_edges(delta_ns, skip, release_edge, achieved);
    if (achieved < delta_low)
      delta_low = achieved;
    if (achieved > delta_high)
      delta_high = achieved;

    // egr_ready rises at the odu_clk edge before release_edge
    ready_from = release_edge - 1.5 * odu_step;
    pops_allowed += SWAP_BLOCKS;
    swap_write_at(skip);
    wait_pops();
    #60;

    // A request that came after position 0 waits for the next boundary.
    reg_read(REG_CAL_SWAP, value);
    if (value[0]) begin
      taken_later++;
      pops_allowed += SWAP_BLOCKS;
      wait_pops();
      #60;
      reg_read(REG_CAL_SWAP, value);
    end else
      taken_at_once++;
    if (value[0])
      fail($sformatf("swap %0d: still pending after two multiframe boundaries", trial));
    active_calendar ^= 1;
    if (value[1] != active_calendar[0])
      fail($sformatf("swap %0d: CAL_SWAP shows calendar %0d active, %0d expected", trial, value[1], active_calendar));

    poll(REG_IRQ_STATUS, 32'h1, 32'h1, 300, matched, value);
    if (!matched)
      fail($sformatf("swap %0d (release %0.3f ns after the CAL_SWAP address phase): swap took effect, IRQ_STATUS reads 0x%0h",
                     trial, achieved, value));
    else
      expect_irq_pin(value[2:0], 3'h1, $sformatf("swap %0d", trial));
  endtask

  task automatic run_swap_phase();
    logic [31:0] value;
    longint stored;
    real scan_delta;
    real not_taken = 1.0e9;

    // S0 fills the egress path behind a framer that takes nothing, and
    // PERF_BLOCKS then counts the blocks held between S0 and the port.
    pops_allowed = 0;
    wait_core_ready();
    #400;
    reg_read(REG_PERF_BLOCKS, value);
    stored = value;
    #200;
    reg_read(REG_PERF_BLOCKS, value);
    if (value != stored || stored < 64 || stored > 96) begin
      fail($sformatf("egress path holds %0d then %0d blocks behind a stopped framer, 64 to 96 expected", stored, value));
      return;
    end
    note($sformatf("%0d blocks between S0 and the framer", stored));
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CAL_LENGTH, SWAP_LENGTH);

    // The reset multiframe runs out, and S0 stops with position 0 next.
    mfs_check = 1'b1;
    next_mfs = 0;
    multiframe_blocks = '{RESET_BLOCKS, SWAP_BLOCKS};
    ready_from = $realtime;
    pops_allowed = RESET_BLOCKS - stored;
    wait_pops();
    #60;

    // Scan from a request well ahead of the release until the swap misses
    // the boundary, then place the requests densely about that point.
    scan_delta = 20.0;
    void'($value$plusargs("scan_start_ns=%f", scan_delta));
    for (int trial = 0; trial < SCAN_TRIALS && errors == 0; trial++) begin
      int later_before = taken_later;
      swap_trial(trial, scan_delta);
      if (taken_later > later_before) begin
        not_taken = scan_delta;
        break;
      end
      scan_delta -= 1.0;
    end
    if (errors > 0)
      return;
    if (not_taken > 1.0e8) begin
      fail($sformatf("no swap missed its boundary with releases down to %0.1f ns after the request", scan_delta));
      return;
    end
    if (taken_at_once == 0) begin
      fail("the first swap of the scan already missed its boundary");
      return;
    end
    note($sformatf("swap scan: request first missed the boundary at a release %0.1f ns after it", not_taken));
    for (int trial = 0; trial < DENSE_TRIALS && errors == 0; trial++)
      swap_trial(SCAN_TRIALS + trial, not_taken - 0.5 + DENSE_SPAN_NS * ((trial * 0.618034) - $floor(trial * 0.618034)));
    note($sformatf("swaps: %0d at the boundary after the request, %0d one multiframe later, releases %0.3f to %0.3f ns after it",
                   taken_at_once, taken_later, delta_low, delta_high));
  endtask

  // ---------------------------------------------------------------------------
  // Mode change done
  // ---------------------------------------------------------------------------

  localparam int MODE_ROUNDS = 48;
  localparam int RESET_EVERY = 8;

  int switches [2];
  int core_resets;

  // The framer changes the odu_clk rate while it holds egr_ready low.
  task automatic odu_rate(int mode);
    egress_hold = 1'b1;
    repeat (2) @(posedge odu_clk);
    period_odu = (mode != 0) ? 3.125 : 1.5625;
    repeat (2) @(posedge odu_clk);
    egress_hold = 1'b0;
  endtask

  task automatic expect_mode_irq(string what);
    bit matched;
    logic [31:0] value;
    poll(REG_IRQ_STATUS, 32'h4, 32'h4, 1000, matched, value);
    if (!matched)
      fail($sformatf("%s: the switch completed, IRQ_STATUS reads 0x%0h 1 us later", what, value));
    else
      expect_irq_pin(value[2:0], 3'h4, what);
  endtask

  task automatic mode_switch(int round, int mode);
    string what = $sformatf("change %0d to O%0d", 2 * round + (mode == 0), mode == 0);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_CONTROL, {30'h0, 1'b0, mode[0]});
    poll_expect(REG_STATUS, 32'h6, {29'h0, 1'b0, mode[0], 1'b0}, 3000, what);
    expect_mode_irq(what);
    switches[mode]++;
    reg_write(REG_CAL_LENGTH, (mode != 0) ? 3840 : 7680);
    odu_rate(mode);
  endtask

  // In O0 a core reset returns the core clock to clk_a, which is a switch.
  task automatic reset_in_o0();
    string what = $sformatf("core reset %0d in O0", core_resets);
    reg_write(REG_IRQ_STATUS, 32'h4);
    core_restart = 1'b1;
    first_block_due = 1'b0;
    core_rst_n = 1'b0;
    #($urandom_range(24, 16));
    core_rst_n = 1'b1;
    poll_expect(REG_STATUS, 32'h7, 32'h0, 3000, what);
    expect_mode_irq(what);
    core_resets++;
    odu_rate(0);
  endtask

  task automatic run_mode_change();
    ready_from = 0.0;
    pops_allowed = 64'h7FFF_FFFF_FFFF;
    wait_core_ready();
    reg_write(REG_IRQ_ENABLE, 32'h4);
    for (int round = 0; round < MODE_ROUNDS && errors == 0; round++) begin
      mode_switch(round, 1);
      if (round % RESET_EVERY == RESET_EVERY - 1)
        reset_in_o0();
      else
        mode_switch(round, 0);
    end
    note($sformatf("%0d switches to O0, %0d back to O1, %0d core resets in O0, %0d blocks taken",
                   switches[1], switches[0], core_resets, pops));
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name;
  int seed;
  int limit_us = 200;

  initial begin
    read_run_args("swap_phase");
    foreach (phase[i])
      phase[i] = $urandom_range(999) * 0.001;
    phases_drawn = 1'b1;
    $display("note: run %s, seed %0d, clk_a period %0.6f ns", test_name, seed, period_a);

    power_on();
    case (test_name)
      "swap_phase":  run_swap_phase();
      "mode_change": run_mode_change();
      default:       fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  `include "prudhoe_map_tb_control.svh"

  // Nothing is sent, so no credit may come back.
  always @(posedge pkt_clk)
    if (ing_credit_valid && pkt_rst_n && core_rst_n)
      fail($sformatf("credit for client %0d returned, though no beat was sent", ing_credit_client));

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
