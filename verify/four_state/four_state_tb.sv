// =============================================================================
// four_state_tb.sv : unknown control outputs after reset, in Icarus
// =============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks at their O1 frequencies
  // ---------------------------------------------------------------------------

  `include "bench_periods.svh"

  // The first multiframe after a core reset has the reset length of 7,680
  // positions, so the first swap takes effect about 12 us after the reset.
  localparam real INIT_LIMIT_NS  = 1000.0;
  localparam real READY_LIMIT_NS = 2000.0;
  localparam real SWAP_LIMIT_NS  = 16000.0;
  localparam real DRAIN_NS       = 400.0;

  integer ahb_reset_cycles = 2;

  integer seed = 1;
  integer draw;
  real    traffic_ns = 2000.0;
  real    phase [0:5];

  // Start phases come from the seed, since the domains are asynchronous
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic_ns=%f", traffic_ns));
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
  realtime unknown_last [$];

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
        unknown_last.push_back($realtime);
        fail({"unknown ", name});
      end
      unknown_counts[i] = unknown_counts[i] + 1;
      unknown_last[i] = $realtime;
    end
  endtask

`define KNOWN(signal) known(^(signal) === 1'bx, `"signal`");
`define KNOWN_AS(signal, name) known(^(signal) === 1'bx, name);

  // ---------------------------------------------------------------------------
  // Output and state checks
  // ---------------------------------------------------------------------------

  // The checks run from the release of the functional resets to the end
  reg     checking = 1'b0;
  integer pkt_cycles = 0;
  integer odu_cycles = 0;
  integer hclk_cycles = 0;
  integer blocks = 0;
  integer data_blocks = 0;
  integer credits_returned = 0;
  integer data_unknown = 0;

  // Any change of an unconditional output, glitches included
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

  // Qualified outputs, where the receiver samples them. An unknown valid
  // can be taken as high, so it qualifies them too.
  always @(posedge pkt_clk) begin
    if (checking) begin
      pkt_cycles = pkt_cycles + 1;
      `KNOWN(ing_ready)
      `KNOWN(ing_credit_valid)
      `KNOWN(ing_credit_init)
      if (ing_credit_valid !== 1'b0)
        `KNOWN(ing_credit_client)
    end
  end

  always @(posedge odu_clk) begin
    if (checking) begin
      odu_cycles = odu_cycles + 1;
      `KNOWN(egr_valid)
      if (egr_valid !== 1'b0) begin
        `KNOWN(egr_kind)
        `KNOWN(egr_mfs)
      end
      if (egr_valid === 1'b1) begin
        blocks = blocks + 1;
        if (egr_kind === 2'b00)
          data_blocks = data_blocks + 1;
        if (^egr_data === 1'bx)
          data_unknown = data_unknown + 1;
      end
    end
  end

  // Control state of every unit, sampled on hclk. The list is written for
  // each run, with netlist flops where the netlist keeps the register name.
  always @(posedge hclk) begin
    if (checking) begin
      hclk_cycles = hclk_cycles + 1;
      `KNOWN(ahb_hreadyout)
      `KNOWN(ahb_hresp)
      `KNOWN(ahb_irq)
      `KNOWN(test_so)
      `include "four_state_state.svh"
    end
  end

  // ---------------------------------------------------------------------------
  // Packet switch
  // ---------------------------------------------------------------------------

  // Packets of two beats (17 to 32 bytes) to the clients of the calendar,
  // each sent as one burst once its three credits are in hand
  localparam int CLIENT_COUNT = 4;
  localparam int PACKET_COST  = 3;

  integer client_ids [0:CLIENT_COUNT-1] = '{1, 2, 3, 4};
  integer credits [0:255];
  bit     credits_loaded = 1'b0;
  bit     sending = 1'b0;
  bit     beat_taken;
  integer next_client = 0;
  integer candidate;
  integer packets = 0;
  integer beats = 0;

  task present_beat(input integer client, input bit sop, input integer length);
    ing_valid = 1'b1;
    ing_sop = sop;
    ing_eop = !sop;
    ing_client = client[7:0];
    ing_length = sop ? length[13:0] : 14'd0;
    ing_empty = sop ? 4'd0 : 4'(32 - length);
    for (int i = 0; i < 16; i++)
      ing_data[127 - 8 * i -: 8] = 8'(packets + 16 * sop + i);
  endtask

  always @(posedge pkt_clk) begin
    beat_taken = ing_valid && ing_ready === 1'b1;
    if (ing_credit_init === 1'b1) begin
      for (int c = 0; c < 256; c++)
        credits[c] = 4;
      credits_loaded = 1'b1;
    end else if (ing_credit_valid === 1'b1 && ^ing_credit_client !== 1'bx) begin
      credits[ing_credit_client] = credits[ing_credit_client] + 1;
      credits_returned = credits_returned + 1;
    end
  end

  always @(negedge pkt_clk) begin
    if (ing_valid && beat_taken) begin
      beats = beats + 1;
      if (ing_sop) begin
        present_beat(ing_client, 1'b0, ing_length);
      end else begin
        ing_valid = 1'b0;
        packets = packets + 1;
      end
    end
    if (!ing_valid && sending && credits_loaded) begin
      for (int i = 0; i < CLIENT_COUNT; i++) begin
        candidate = client_ids[(next_client + i) % CLIENT_COUNT];
        if (!ing_valid && credits[candidate] >= PACKET_COST) begin
          credits[candidate] = credits[candidate] - PACKET_COST;
          present_beat(candidate, 1'b1, 17 + packets % 16);
          next_client = (next_client + i + 1) % CLIENT_COUNT;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  `include "bench_ahb.svh"

  `include "prudhoe_map_regs.svh"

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

  // Register poll with a time limit
  task poll(input [15:0] address, input [31:0] mask, input [31:0] value, input real limit_ns,
            input string what);
    reg [31:0] rdata;
    realtime start;
    start = $realtime;
    forever begin
      ahb_transfer(1'b0, address, 32'd0, rdata);
      if (ahb_answered && (rdata & mask) === value)
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h after %0.0f ns", what, address, rdata, limit_ns));
        return;
      end
      #200;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------

  // Calendar of 16 positions with clients 1 to 4 at positions 0, 4, 8 and
  // 12, so that any 24 consecutive positions hold two of a client's at most
  localparam int CAL_POSITIONS = 16;

  task bring_up();
    reg [8:0] entry;
    ahb_check(1'b1, REG_CAL_LENGTH, CAL_POSITIONS, 1'b0, 32'd0);
    for (int i = 0; i < CLIENT_COUNT; i++)
      ahb_check(1'b1, WINDOW_JUST + 16'(4 * client_ids[i]), 32'h1000, 1'b0, 32'd0);
    for (int p = 0; p < CAL_POSITIONS; p++) begin
      entry = (p % 4 == 0) ? {1'b1, 8'(client_ids[p / 4])} : 9'h000;
      ahb_check(1'b1, WINDOW_CAL + 16'(4 * p), {23'd0, entry}, 1'b0, 32'd0);
    end
    ahb_check(1'b0, WINDOW_CAL + 16'd4, 32'd0, 1'b1, 32'h0);
    ahb_check(1'b0, WINDOW_JUST + 16'(4 * client_ids[0]), 32'd0, 1'b1, 32'h1000);
    ahb_check(1'b1, REG_CAL_SWAP, 32'h1, 1'b0, 32'd0);
    poll(REG_CAL_SWAP, 32'h1, 32'h0, SWAP_LIMIT_NS, "calendar swap");
    ahb_check(1'b0, REG_CAL_SWAP, 32'd0, 1'b1, 32'h2);
    ahb_check(1'b1, REG_CONTROL, 32'h2, 1'b0, 32'd0);
    $display("note: %0.3f ns: calendar of %0d positions swapped in, ENABLE set", $realtime, CAL_POSITIONS);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence and run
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
    checking = 1'b1;
    wait_credit_init();
    sending = 1'b1;
    $display("note: %0.3f ns: reset released at %0.3f ns, ing_credit_init at %0.3f ns",
             $realtime, release_time, init_time);

    poll(REG_STATUS, 32'h1, 32'h0, READY_LIMIT_NS, "client state not ready");
    ahb_check(1'b0, REG_ID, 32'd0, 1'b1, 32'h5052_4D31);
    ahb_check(1'b0, REG_CONTROL, 32'd0, 1'b1, 32'd0);
    ahb_check(1'b0, REG_CAL_LENGTH, 32'd0, 1'b1, 32'd7680);
    ahb_check(1'b1, REG_IRQ_ENABLE, 32'h7, 1'b0, 32'd0);
    ahb_check(1'b0, REG_IRQ_ENABLE, 32'd0, 1'b1, 32'h7);
    ahb_check(1'b0, REG_IRQ_STATUS, 32'd0, 1'b0, 32'd0);
    ahb_check(1'b0, REG_PERF_CYCLES, 32'd0, 1'b0, 32'd0);

    bring_up();
    #(traffic_ns);
    sending = 1'b0;
    #(DRAIN_NS);
    ahb_check(1'b0, REG_STATUS, 32'd0, 1'b1, 32'h8);
    ahb_check(1'b0, REG_PERF_CYCLES, 32'd0, 1'b0, 32'd0);
    checking = 1'b0;

    $display("note: %0.3f ns: checked %0d pkt_clk, %0d odu_clk and %0d hclk cycles, %0d register transfers",
             $realtime, pkt_cycles, odu_cycles, hclk_cycles, transfers);
    $display("note: %0d packets in %0d beats, %0d credits returned, %0d blocks of which %0d data",
             packets, beats, credits_returned, blocks, data_blocks);
    if (data_unknown > 0)
      $display("note: %0d blocks with unknown egr_data bits", data_unknown);
    if (data_blocks == 0 || credits_returned == 0)
      fail("no data block or no credit return, so the traffic went unchecked");
    for (int i = 0; i < unknown_names.size(); i++)
      $display("note: unknown %-34s from %10.3f ns to %10.3f ns, %0d samples",
               unknown_names[i], unknown_first[i], unknown_last[i], unknown_counts[i]);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL (%0d errors, %0d unknown samples)", errors, unknowns);
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    #1.0;
    #(INIT_LIMIT_NS + READY_LIMIT_NS + SWAP_LIMIT_NS + traffic_ns + 20000.0);
    fail("watchdog: sequence did not finish");
    $display("FOUR-STATE FAIL (%0d errors, %0d unknown samples)", errors, unknowns);
    $finish;
  end

endmodule
