// =============================================================================
// prudhoe_map_tb.sv : self-checking top-level testbench of the mapper
// =============================================================================

`timescale 1ns / 1ps

module prudhoe_map_tb;
  import prudhoe_map_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Calendar size
  // ---------------------------------------------------------------------------

  localparam int MAX_POSITIONS = 8192;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  `include "prudhoe_map_tb_clocks.svh"

  bit hclk_stopped;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         ing_valid;
  logic [127:0] ing_data;
  logic         ing_sop;
  logic         ing_eop;
  logic [3:0]   ing_empty;
  logic [7:0]   ing_client;
  logic [13:0]  ing_length;

  logic         egr_ready;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  `include "prudhoe_map_tb_dut.svh"

  prudhoe_map_tb_switch switch_model (
    .pkt_clk           (pkt_clk),
    .pkt_rst_n         (pkt_rst_n),
    .core_rst_n        (core_rst_n),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_empty         (ing_empty),
    .ing_client        (ing_client),
    .ing_length        (ing_length),
    .ing_ready         (ing_ready),
    .ing_credit_valid  (ing_credit_valid),
    .ing_credit_client (ing_credit_client),
    .ing_credit_init   (ing_credit_init)
  );

  prudhoe_map_tb_framer framer (
    .odu_clk           (odu_clk),
    .odu_rst_n         (odu_rst_n),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_kind          (egr_kind),
    .egr_mfs           (egr_mfs),
    .egr_ready         (egr_ready)
  );

  // ---------------------------------------------------------------------------
  // Clock generation
  // ---------------------------------------------------------------------------

  // Each clock starts at a phase drawn from the seed, since the domains
  // are asynchronous.
  initial begin
    #($urandom_range(999) * 0.001);
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #($urandom_range(999) * 0.0016);
    forever #(period_b / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #($urandom_range(999) * 0.00128);
    forever #(period_pkt / 2.0) pkt_clk = ~pkt_clk;
  end

  initial begin
    #($urandom_range(999) * 0.0015);
    forever #(period_odu / 2.0) odu_clk = ~odu_clk;
  end

  initial begin
    #($urandom_range(999) * 0.004);
    forever begin
      #(period_h / 2.0);
      hclk = hclk_stopped ? 1'b0 : ~hclk;
    end
  end

  // scan_clk runs in every run, with test_mode low it reaches no flop
  initial begin
    #($urandom_range(999) * 0.01);
    forever #(period_scan / 2.0) scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  task automatic ahb_address(input bit write, input logic [15:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // Called at the falling edge after the address phase was taken
  task automatic ahb_data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit first_error_cycle = 1'b0;
    int wait_cycles = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      if (ahb_hresp)
        first_error_cycle = 1'b1;
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail("register port: hreadyout low for 4000 hclk cycles");
        break;
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !first_error_cycle)
      fail("register port: ERROR response without its first, not-ready cycle");
    @(negedge hclk);
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!ahb_hreadyout)
      @(negedge hclk);
    ahb_address(write, address, size);
    @(negedge hclk);
    ahb_data_phase(wdata, rdata, error);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, value, 3'b010, rdata, error);
    if (error)
      fail($sformatf("register write to 0x%04h answered ERROR", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, '0, 3'b010, value, error);
    if (error)
      fail($sformatf("register read of 0x%04h answered ERROR", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read_value;
    reg_read(address, read_value);
    if ((read_value & mask) != (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, read_value, value, mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(write, address, 32'h0000_1FFF, size, rdata, error);
    if (!error)
      fail($sformatf("%s of 0x%04h (size %0d) answered OKAY, ERROR expected",
                     write ? "write" : "read", address, size));
  endtask

  // ---------------------------------------------------------------------------
  // Register port response monitor
  // ---------------------------------------------------------------------------

  localparam int PHASE_NONE  = 0;
  localparam int PHASE_IDLE  = 1;
  localparam int PHASE_LOCAL = 2;
  localparam int PHASE_CORE  = 3;
  localparam int PHASE_BAD   = 4;

  int          ahb_phase;
  int          ahb_waits;
  bit          ahb_error_first;
  bit          ahb_phase_write;
  logic [15:0] ahb_phase_address;
  int          ahb_checked;

  function automatic int phase_kind(logic [15:0] address, logic [2:0] size);
    if (size != 3'b010)
      return PHASE_BAD;
    case (address)
      REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DROP_COUNT:
        return PHASE_LOCAL;
      REG_CONTROL, REG_CAL_LENGTH, REG_CAL_SWAP, REG_PERF_CYCLES, REG_PERF_HELD,
      REG_PERF_BLOCKS, REG_PERF_CONTROL:
        return PHASE_CORE;
      default: ;
    endcase
    if (address >= WINDOW_JUST && address <= WINDOW_JUST + 16'h3FC && address[1:0] == 2'b00)
      return PHASE_CORE;
    if (address >= WINDOW_CAL && address[1:0] == 2'b00)
      return PHASE_CORE;
    return PHASE_BAD;
  endfunction

  // Outputs are sampled at the rising edge before they update. hclk-side
  // registers answer after exactly one wait state, core-served ones after
  // one or more, and an ERROR takes a not-ready cycle then a ready one.
  // In test mode the port runs on scan_clk, and so does this monitor.
  logic ahb_clk;
  assign ahb_clk = test_mode ? scan_clk : hclk;

  always @(posedge ahb_clk) begin
    bit done;
    if (!ahb_hresetn) begin
      ahb_phase = PHASE_NONE;
      ahb_error_first = 1'b0;
    end else begin
      done = 1'b1;
      if (ahb_phase != PHASE_NONE) begin
        if (ahb_error_first) begin
          if (!ahb_hresp || !ahb_hreadyout)
            fail($sformatf("register port: ERROR to 0x%04h not completed in its second cycle", ahb_phase_address));
          else if (ahb_phase == PHASE_LOCAL || ahb_phase == PHASE_IDLE)
            fail($sformatf("register port: ERROR to a valid access of 0x%04h", ahb_phase_address));
          ahb_error_first = 1'b0;
        end else if (ahb_hresp) begin
          if (ahb_hreadyout)
            fail($sformatf("register port: ERROR to 0x%04h without its first, not-ready cycle", ahb_phase_address));
          else begin
            ahb_error_first = 1'b1;
            done = 1'b0;
          end
        end else if (!ahb_hreadyout) begin
          ahb_waits++;
          done = 1'b0;
          if (ahb_phase == PHASE_IDLE)
            fail("register port: wait state after an IDLE transfer");
          if (ahb_phase == PHASE_LOCAL && ahb_waits > 1)
            fail($sformatf("register port: second wait state on 0x%04h, which is served on hclk", ahb_phase_address));
        end else begin
          ahb_checked++;
          case (ahb_phase)
            PHASE_LOCAL:
              if (ahb_waits != 1)
                fail($sformatf("register port: 0x%04h answered after %0d wait states, 1 expected", ahb_phase_address, ahb_waits));
            PHASE_CORE:
              if (ahb_waits < 1)
                fail($sformatf("register port: 0x%04h answered without a wait state", ahb_phase_address));
            PHASE_BAD:
              fail($sformatf("register port: OKAY for 0x%04h, which must answer ERROR", ahb_phase_address));
            default: ;
          endcase
          if (ahb_phase == PHASE_LOCAL && !ahb_phase_write && ahb_phase_address == REG_ID && ahb_hrdata != ID_VALUE)
            fail($sformatf("register port: ID reads 0x%08h", ahb_hrdata));
        end
      end
      if (done)
        ahb_phase = PHASE_NONE;
      if (done && ahb_hsel && ahb_hready) begin
        ahb_phase = ahb_htrans[1] ? phase_kind(ahb_haddr, ahb_hsize) : PHASE_IDLE;
        ahb_phase_address = ahb_haddr;
        ahb_phase_write = ahb_hwrite;
        ahb_waits = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipelined transfers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        idle;
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
    logic        error;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];

  function automatic void op_push(bit idle, bit write, logic [15:0] address, logic [31:0] data,
                                  logic [2:0] size = 3'b010);
    ahb_op_t op;
    op.idle = idle;
    op.write = write;
    op.size = size;
    op.address = address;
    op.data = data;
    op.error = 1'b0;
    ahb_ops.push_back(op);
  endfunction

  task automatic present_op(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'($urandom);
    end else if (ahb_ops[index].idle) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'($urandom);
      ahb_hwrite = 1'($urandom);
    end else
      ahb_address(ahb_ops[index].write, ahb_ops[index].address, ahb_ops[index].size);
  endtask

  // Each address phase overlaps the data phase before it, with no idle
  // cycle between transfers. Read data and responses go back into ahb_ops.
  task automatic ahb_sequence();
    int next = 1;
    int data_op = -1;
    int address_op = 0;
    int cycles = 0;
    @(negedge hclk);
    while (!ahb_hreadyout)
      @(negedge hclk);
    present_op(0);
    while (data_op >= 0 || address_op >= 0) begin
      if (ahb_hreadyout) begin
        if (data_op >= 0 && !ahb_ops[data_op].idle) begin
          ahb_ops[data_op].error = ahb_hresp;
          if (!ahb_ops[data_op].write)
            ahb_ops[data_op].data = ahb_hrdata;
        end
        @(negedge hclk);
        data_op = address_op;
        if (data_op >= 0 && !ahb_ops[data_op].idle && ahb_ops[data_op].write)
          ahb_hwdata = ahb_ops[data_op].data;
        address_op = (next < ahb_ops.size()) ? next : -1;
        if (address_op >= 0)
          next++;
        present_op(address_op);
      end else
        @(negedge hclk);
      cycles++;
      if (cycles > 20000) begin
        fail("register port: pipelined sequence did not finish");
        break;
      end
    end
    ahb_hwdata = $urandom;
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit_ns);
    logic [31:0] read_value;
    realtime start = $realtime;
    forever begin
      reg_read(address, read_value);
      if ((read_value & mask) == (value & mask))
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("register 0x%04h still 0x%08h after %0d ns, waiting for 0x%08h under 0x%08h",
                       address, read_value, limit_ns, value, mask));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Calendar and client settings
  // ---------------------------------------------------------------------------

  logic [8:0] calendar [MAX_POSITIONS];
  int calendar_length;
  int active_calendar;

  function automatic void calendar_clear(int length);
    calendar_length = length;
    for (int i = 0; i < MAX_POSITIONS; i++)
      calendar[i] = 9'h000;
  endfunction

  function automatic void calendar_set(int position, int client);
    calendar[position] = {1'b1, client[7:0]};
  endfunction

  function automatic void calendar_spread(int first_client, int clients);
    for (int i = 0; i < calendar_length; i++)
      calendar_set(i, first_client + i % clients);
  endfunction

  task automatic write_just(int client, bit enable, int threshold);
    reg_write(WINDOW_JUST + 16'(client * 4), {19'h0, enable, threshold[11:0]});
    framer.client_enable[client] = enable;
  endtask

  // Window writes go back to back to keep bring-up short.
  task automatic write_calendar();
    ahb_ops.delete();
    for (int i = 0; i < calendar_length; i++)
      op_push(0, 1, WINDOW_CAL + 16'(i * 4), {23'h0, calendar[i]});
    ahb_sequence();
    foreach (ahb_ops[i])
      if (ahb_ops[i].error)
        fail($sformatf("calendar write to 0x%04h answered ERROR", ahb_ops[i].address));
  endtask

  task automatic swap_calendar();
    reg_write(REG_CAL_SWAP, 32'h1);
    poll(REG_CAL_SWAP, 32'h1, 32'h0, 40000);
    active_calendar ^= 1;
    reg_expect(REG_CAL_SWAP, 32'h2, active_calendar << 1);
  endtask

  task automatic wait_core_ready();
    poll(REG_STATUS, 32'h9, 32'h8, 20000);
    while (!switch_model.initialised || switch_model.awaiting_init)
      #20;
  endtask

  task automatic change_mode(int new_mode, bit enable);
    framer.continuity_armed = 1'b0;
    reg_write(REG_CONTROL, {30'h0, enable, new_mode[0]});
    poll(REG_STATUS, 32'h6, {29'h0, 1'b0, new_mode[0], 1'b0}, 20000);
    @(posedge odu_clk);
    period_odu = (new_mode != 0) ? 3.125 : 1.5625;
    #2000;
  endtask

  // Settings after a core reset, with every client of the calendar enabled
  // at the given threshold.
  task automatic bring_up(int threshold);
    bit used [CLIENT_IDS];
    wait_core_ready();
    active_calendar = 0;
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h3, 32'h0);
    reg_write(REG_CAL_LENGTH, calendar_length);
    for (int c = 0; c < CLIENT_IDS; c++)
      used[c] = 1'b0;
    for (int i = 0; i < calendar_length; i++)
      if (calendar[i][8])
        used[calendar[i][7:0]] = 1'b1;
    for (int c = 0; c < CLIENT_IDS; c++)
      if (used[c])
        write_just(c, 1'b1, threshold);
    write_calendar();
    swap_calendar();
    framer.add_candidate(calendar, calendar_length);
    reg_write(REG_CONTROL, 32'h2);
    #1000;
    framer.arm_continuity();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic tasks
  // ---------------------------------------------------------------------------

  task automatic wait_sent(int limit_ns);
    realtime start = $realtime;
    while (switch_model.total_left() > 0) begin
      #100;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("switch still holds %0d packets after %0d ns", switch_model.total_left(), limit_ns));
        return;
      end
    end
  endtask

  // Every packet sent must arrive and every credit must come home.
  task automatic wait_drained(int limit_ns);
    realtime start = $realtime;
    wait_sent(limit_ns);
    while (!switch_model.credits_home() || framer.missing_packets(1'b0) > 0) begin
      #100;
      if ($realtime - start > limit_ns) begin
        switch_model.report_credits();
        void'(framer.missing_packets(1'b1));
        return;
      end
    end
    wait_frame_boundaries(limit_ns);
  endtask

  // Once the traffic has stopped, every tail and the null-frame remainder
  // behind it close within a few of the client's positions, so each
  // receiver outside a reset window rests at a frame boundary.
  task automatic wait_frame_boundaries(int limit_ns);
    realtime start = $realtime;
    int first = framer.multiframes;
    framer.mark_positions();
    while (framer.multiframes < first + 2 || !framer.positions_passed(8)) begin
      #100;
      if ($realtime - start > limit_ns) begin
        fail("calendar positions stopped passing while the tails drained");
        return;
      end
    end
    for (int c = 0; c < CLIENT_IDS; c++)
      if (!window[c] && !framer.at_frame_boundary(c))
        fail($sformatf("client %0d: far-end receiver inside a frame after 8 positions without traffic", c));
  endtask

  task automatic expect_no_drops();
    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'h0);
  endtask

  task automatic perf_figure(int window_ns);
    logic [31:0] cycles;
    logic [31:0] held;
    logic [31:0] blocks;
    int figure;
    reg_write(REG_PERF_CONTROL, 32'h1);
    reg_write(REG_PERF_CONTROL, 32'h0);
    #(window_ns);
    reg_write(REG_PERF_CONTROL, 32'h2);
    reg_read(REG_PERF_CYCLES, cycles);
    reg_read(REG_PERF_HELD, held);
    reg_read(REG_PERF_BLOCKS, blocks);
    reg_write(REG_PERF_CONTROL, 32'h0);
    if (cycles <= held || cycles < window_ns / 4) begin
      fail($sformatf("performance counters read cycles %0d, held %0d, blocks %0d", cycles, held, blocks));
      return;
    end
    figure = int'((64'd1000 * blocks) / (cycles - held));
    note($sformatf("core cycles %0d, held %0d, blocks %0d", cycles, held, blocks));
    $display("FIGURE core_blocks_per_kcycle %0d", figure);
    if (figure < 995)
      fail($sformatf("core_blocks_per_kcycle %0d is below 995", figure));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(real length_ns);
    note($sformatf("core_rst_n asserted for %0.1f ns", length_ns));
    open_reset_window();
    framer.core_reset();
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pkt_reset(real length_ns);
    note($sformatf("pkt_rst_n asserted for %0.1f ns", length_ns));
    open_reset_window();
    pkt_rst_n = 1'b0;
    #(length_ns);
    pkt_rst_n = 1'b1;
  endtask

  task automatic odu_reset(real length_ns);
    note($sformatf("odu_rst_n asserted for %0.1f ns", length_ns));
    open_reset_window();
    framer.egress_cut($realtime + 1.0e6);
    odu_rst_n = 1'b0;
    #(length_ns);
    odu_rst_n = 1'b1;
    framer.egress_cut($realtime + 100.0);
    fork
      begin
        while (!framer.synced)
          #20;
        reset_boundary();
        framer.arm_continuity();
      end
    join_none
  endtask

  // The egress FIFO has finished the flush for odu_rst_n and waits for its
  // read side when the core reset comes, and must flush again for it.
  task automatic core_reset_in_odu_reset();
    note("odu_rst_n asserted, core_rst_n asserted and released inside it");
    open_reset_window();
    framer.egress_cut($realtime + 1.0e6);
    odu_rst_n = 1'b0;
    #150;
    core_reset($urandom_range(24, 16));
    #($urandom_range(100, 50));
    odu_rst_n = 1'b1;
  endtask

  // ahb_hresetn is synchronous; it is driven at falling edges of hclk.
  task automatic ahb_reset(int cycles);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hresetn = 1'b0;
    repeat (cycles) begin
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("register port not ready with OKAY during ahb_hresetn");
    end
    ahb_hresetn = 1'b1;
  endtask

  // A write and a read back, the write taken at the first edge after reset
  task automatic ahb_reset_then_access(int cycles, logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hresetn = 1'b0;
    repeat (cycles)
      @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_address(1'b1, address, 3'b010);
    @(negedge hclk);
    ahb_data_phase(value, rdata, error);
    if (error)
      fail("write in the first cycle after ahb_hresetn answered ERROR");
    ahb_address(1'b0, address, 3'b010);
    @(negedge hclk);
    ahb_data_phase('0, rdata, error);
    if (error || rdata != value)
      fail($sformatf("read after ahb_hresetn gave 0x%08h (error %0d), 0x%08h written", rdata, error, value));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  `include "prudhoe_map_tb_runs.sv"

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name;
  int seed;
  int limit_us;

  initial begin
    limit_us = 200;
    read_run_args("workload_o1");
    $display("note: run %s, seed %0d, clk_a period %0.6f ns", test_name, seed, period_a);

    power_on();
    case (test_name)
      "workload_o1":  run_workload(0);
      "workload_o0":  run_workload(1);
      "known_answer": run_known_answer();
      "resets":       run_resets();
      "reset_min":    run_reset_min();
      "mode_swap":    run_mode_swap();
      "clients":      run_clients();
      "overhead":     run_overhead();
      "window":       run_window();
      "interleave":   run_interleave();
      "registers":    run_registers();
      "all_clients":  run_all_clients();
      default:        fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  `include "prudhoe_map_tb_control.svh"

  task automatic finish_run();
    if (errors == 0)
      void'(framer.missing_packets(1'b1));
    note($sformatf("blocks %0d (data %0d, stuff %0d), multiframes %0d, packets received %0d, lost %0d, cut %0d, receiver errors in reset windows %0d",
                   framer.blocks, framer.data_blocks, framer.stuff_blocks, framer.multiframes,
                   received_packets, lost_packets, truncated_packets, allowed_receiver_errors));
    note($sformatf("beats %0d, credits returned %0d, throttled cycles %0d of %0d, register transfers checked %0d",
                   switch_model.beats, switch_model.credit_returns,
                   switch_model.throttled_cycles, switch_model.valid_cycles, ahb_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
