// =============================================================================
// four_state_tb.sv : unknown control outputs after reset, in Icarus
// =============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks at their O1 frequencies
  // ---------------------------------------------------------------------------

  `include "bench_periods.svh"

  localparam real INIT_LIMIT_NS = 1000.0;

  integer ahb_reset_cycles = 2;

  integer seed = 1;
  integer draw;
  real    window_ns = 5000.0;
  real    phase [0:5];

  // Start phases come from the seed, since the domains are asynchronous
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    draw = seed;
    for (int i = 0; i < 6; i++)
      phase[i] = ($urandom(draw) % 1000) * 0.001;
  end

  `include "bench_clocks.svh"

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Resets are left unknown until the sequence asserts them
  reg          core_rst_n;
  reg          pkt_rst_n;
  reg          odu_rst_n;
  reg          ahb_hresetn;

  `include "bench_dut.svh"

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  integer  errors = 0;
  integer  unknowns = 0;
  string   unknown_names [$];
  integer  unknown_counts [$];
  realtime unknown_first [$];

  task fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("FOUR-STATE FAIL: %0.3f ns: %s", $realtime, message);
  endtask

  // Each signal is reported at its first unknown sample and counted after
  task known(input bit unknown, input string name);
    integer i;
    if (unknown) begin
      unknowns = unknowns + 1;
      for (i = 0; i < unknown_names.size(); i++)
        if (unknown_names[i] == name)
          break;
      if (i == unknown_names.size()) begin
        unknown_names.push_back(name);
        unknown_counts.push_back(0);
        unknown_first.push_back($realtime);
        fail({"unknown ", name});
      end
      unknown_counts[i] = unknown_counts[i] + 1;
    end
  endtask

`define KNOWN(signal) known(^(signal) === 1'bx, `"signal`");

  // ---------------------------------------------------------------------------
  // Output and state checks
  // ---------------------------------------------------------------------------

  reg     checking = 1'b0;
  integer pkt_cycles = 0;
  integer odu_cycles = 0;
  integer hclk_cycles = 0;
  integer blocks = 0;
  integer credits = 0;
  integer data_unknown = 0;

  // Any change of an unconditional output inside the window, glitches included
  always @(ing_ready or ing_credit_valid or ing_credit_init or egr_valid or
           ahb_hreadyout or ahb_hresp or ahb_irq or test_so) begin
    if (checking) begin
      `KNOWN(ing_ready)
      `KNOWN(ing_credit_valid)
      `KNOWN(ing_credit_init)
      `KNOWN(egr_valid)
      `KNOWN(ahb_hreadyout)
      `KNOWN(ahb_hresp)
      `KNOWN(ahb_irq)
      `KNOWN(test_so)
    end
  end

  // Qualified outputs, where the receiver samples them
  always @(posedge pkt_clk) begin
    if (checking) begin
      pkt_cycles = pkt_cycles + 1;
      `KNOWN(ing_ready)
      `KNOWN(ing_credit_valid)
      `KNOWN(ing_credit_init)
      if (ing_credit_valid === 1'b1) begin
        credits = credits + 1;
        `KNOWN(ing_credit_client)
      end
    end
  end

  always @(posedge odu_clk) begin
    if (checking) begin
      odu_cycles = odu_cycles + 1;
      `KNOWN(egr_valid)
      if (egr_valid === 1'b1) begin
        blocks = blocks + 1;
        `KNOWN(egr_kind)
        `KNOWN(egr_mfs)
        if (^egr_data === 1'bx)
          data_unknown = data_unknown + 1;
      end
    end
  end

  // Control state of every unit, sampled on hclk
  always @(posedge hclk) begin
    if (checking) begin
      hclk_cycles = hclk_cycles + 1;
      `KNOWN(ahb_hreadyout)
      `KNOWN(ahb_hresp)
      `KNOWN(ahb_irq)
      `KNOWN(test_so)
      `KNOWN(dut.u_core_clk_mux.enable_a)
      `KNOWN(dut.u_core_clk_mux.enable_b)
      `KNOWN(dut.u_core_ctrl.core_rst)
      `KNOWN(dut.u_core_ctrl.clear_state)
      `KNOWN(dut.u_core_ctrl.link_up)
      `KNOWN(dut.u_core_ctrl.host_state)
      `KNOWN(dut.u_core_ctrl.armed)
      `KNOWN(dut.u_core_ctrl.mode)
      `KNOWN(dut.u_core_ctrl.cfg_enable)
      `KNOWN(dut.u_core_ctrl.cfg_cal_length)
      `KNOWN(dut.u_core_ctrl.perf_cycles)
      `KNOWN(dut.u_ahb_regs.state)
      `KNOWN(dut.u_ahb_regs.host_req)
      `KNOWN(dut.u_ahb_regs.irq_status)
      `KNOWN(dut.u_ahb_regs.irq_enable)
      `KNOWN(dut.u_ing_link.state)
      `KNOWN(dut.u_ing_fifo.w_state)
      `KNOWN(dut.u_ing_fifo.w_bin)
      `KNOWN(dut.u_ing_fifo.r_state)
      `KNOWN(dut.u_ing_fifo.r_bin)
      `KNOWN(dut.u_cal_sched.position)
      `KNOWN(dut.u_cal_sched.in_overhead)
      `KNOWN(dut.u_cal_sched.inflight)
      `KNOWN(dut.u_cal_sched.win_state)
      `KNOWN(dut.u_cal_sched.swap_pending)
      `KNOWN(dut.u_egr_fifo.w_state)
      `KNOWN(dut.u_egr_fifo.w_bin)
      `KNOWN(dut.u_egr_fifo.r_state)
      `KNOWN(dut.u_egr_fifo.r_bin)
      `KNOWN(dut.u_cred_fifo.w_state)
      `KNOWN(dut.u_cred_fifo.w_bin)
      `KNOWN(dut.u_cred_fifo.r_state)
      `KNOWN(dut.u_cred_fifo.r_bin)
      `KNOWN(dut.u_egr_link.skid_valid)
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  `include "bench_ahb.svh"

  // Read data must be known and, where given, equal to the expected value
  task ahb_check(input bit write, input [15:0] address, input [31:0] wdata,
                 input bit check_value, input [31:0] expected);
    reg [31:0] rdata;
    ahb_transfer(write, address, wdata, rdata);
    if (ahb_answered && !write) begin
      known(^rdata === 1'bx, $sformatf("ahb_hrdata of 0x%04h", address));
      if (check_value && rdata !== expected)
        fail($sformatf("register port: 0x%04h reads 0x%08h, 0x%08h expected", address, rdata, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence and window
  // ---------------------------------------------------------------------------

  realtime init_time;
  integer  init_cycles;

  task wait_credit_init();
    while (ing_credit_init !== 1'b1 && $realtime < release_time + INIT_LIMIT_NS)
      @(posedge pkt_clk);
    init_time = $realtime;
    if (ing_credit_init !== 1'b1) begin
      fail($sformatf("no ing_credit_init within %0.0f ns of the reset release", INIT_LIMIT_NS));
      return;
    end
    init_cycles = 0;
    while (ing_credit_init === 1'b1 && init_cycles < 10) begin
      init_cycles = init_cycles + 1;
      @(posedge pkt_clk);
    end
    if (init_cycles != 1)
      fail($sformatf("ing_credit_init high for %0d pkt_clk cycles", init_cycles));
  endtask

  initial begin
    reset_all(ahb_reset_cycles);
    wait_credit_init();
    @(posedge pkt_clk);
    checking = 1'b1;
    $display("note: %0.3f ns: reset released at %0.3f ns, ing_credit_init at %0.3f ns, window of %0.0f ns opens",
             $realtime, release_time, init_time, window_ns);

    ahb_check(1'b0, 16'h0000, 32'd0, 1'b1, 32'h5052_4D31);
    ahb_check(1'b0, 16'h0010, 32'd0, 1'b0, 32'd0);
    ahb_check(1'b0, 16'h0004, 32'd0, 1'b1, 32'd0);
    ahb_check(1'b0, 16'h0008, 32'd0, 1'b1, 32'd7680);
    ahb_check(1'b1, 16'h0018, 32'h7, 1'b0, 32'd0);
    ahb_check(1'b0, 16'h0018, 32'd0, 1'b1, 32'h7);
    ahb_check(1'b0, 16'h0014, 32'd0, 1'b0, 32'd0);
    ahb_check(1'b0, 16'h0020, 32'd0, 1'b0, 32'd0);

    #(window_ns - ($realtime - init_time));
    checking = 1'b0;
    ahb_check(1'b0, 16'h0010, 32'd0, 1'b1, 32'h8);

    $display("note: %0.3f ns: checked %0d pkt_clk, %0d odu_clk and %0d hclk cycles, %0d blocks, %0d credits, %0d register transfers",
             $realtime, pkt_cycles, odu_cycles, hclk_cycles, blocks, credits, transfers);
    if (data_unknown > 0)
      $display("note: %0d blocks with unknown egr_data bits", data_unknown);
    if (blocks == 0)
      fail("no block on the egress link in the window, so egr_kind and egr_mfs went unchecked");
    for (int i = 0; i < unknown_names.size(); i++)
      $display("note: unknown %-34s first at %10.3f ns, %0d samples", unknown_names[i], unknown_first[i], unknown_counts[i]);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL (%0d errors, %0d unknown samples)", errors, unknowns);
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    #1.0;
    #(INIT_LIMIT_NS + window_ns + 20000.0);
    fail("watchdog: sequence did not finish");
    $display("FOUR-STATE FAIL (%0d errors, %0d unknown samples)", errors, unknowns);
    $finish;
  end

endmodule
