// =============================================================================
// prudhoe_map_tb_runs.sv : runs of the top-level testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic queue_all(int first_client, int clients, int count, int min_length, int max_length);
    for (int c = first_client; c < first_client + clients; c++)
      switch_model.queue_packets(c, count, min_length, max_length);
  endtask

  // Positions of backlogged clients must all carry data while the switch
  // still holds packets for every one of them.
  task automatic stuff_window(int first_client, int clients, int settle_ns, int min_left);
    int least;
    for (int c = first_client; c < first_client + clients; c++)
      framer.stuff_check_client[c] = 1'b1;
    #(settle_ns);
    framer.stuff_check_on = 1'b1;
    do begin
      #200;
      least = 1 << 30;
      for (int c = first_client; c < first_client + clients; c++)
        if (switch_model.packets_left(c) < least)
          least = switch_model.packets_left(c);
    end while (least > min_left);
    framer.stuff_check_on = 1'b0;
    for (int c = first_client; c < first_client + clients; c++)
      framer.stuff_check_client[c] = 1'b0;
  endtask

  task automatic wait_beat();
    for (int i = 0; i < 2000; i++) begin
      @(posedge pkt_clk);
      if (ing_valid && ing_ready)
        return;
    end
  endtask

  task automatic wait_block();
    for (int i = 0; i < 2000; i++) begin
      @(posedge odu_clk);
      if (egr_valid && egr_ready)
        return;
    end
  endtask

  task automatic wait_init();
    while (!switch_model.initialised || switch_model.awaiting_init)
      #20;
  endtask

  task automatic wait_resync();
    while (!framer.synced)
      #20;
  endtask

  task automatic wait_credit_run(int cycles);
    for (int i = 0; i < 20000; i++) begin
      @(posedge pkt_clk);
      if (switch_model.credit_run >= cycles)
        return;
    end
    fail($sformatf("credit returns never ran for %0d pkt_clk cycles in a row", cycles));
  endtask

  task automatic expect_no_stuff();
    if (framer.stuff_violations != 0)
      fail($sformatf("%0d stuff blocks at positions of clients that the switch kept supplied",
                     framer.stuff_violations));
  endtask

  task automatic expect_first_beat_taken();
    if (switch_model.first_beat_after_init != 1)
      fail($sformatf("first beat after ing_credit_init taken %0d cycles after ing_ready rose",
                     switch_model.first_beat_after_init - 1));
    switch_model.first_beat_after_init = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload, O1 or O0
  // ---------------------------------------------------------------------------

  task automatic run_workload(int o0);
    calendar_clear(480);
    calendar_spread(0, 48);
    bring_up(0);
    if (o0 != 0) begin
      change_mode(1, 1'b1);
      framer.arm_continuity();
      switch_model.min_burst = 2;
      switch_model.max_burst = 2;
      queue_all(0, 48, 24, 64, 64);
    end else begin
      queue_all(0, 48, 6, 1, 2000);
    end
    fork
      stuff_window(0, 48, 3000, 2);
      begin
        #3000;
        perf_figure((o0 != 0) ? 6000 : 4000);
      end
    join
    expect_no_stuff();
    wait_drained(60000);
    expect_no_drops();
    if (o0 != 0)
      run_free_banks();
  endtask

  // ---------------------------------------------------------------------------
  // Encapsulator rate with every bank free, O0
  // ---------------------------------------------------------------------------

  localparam int FRESH_FIRST = 48;
  localparam int FRESH_CLIENTS = CLIENTS - FRESH_FIRST;

  // With ENABLE low no bank is read, so no holding register stays full and
  // the encapsulator must not stall. In O0 the link outpaces the core, so
  // once the ingress FIFO has filled, ing_ready must pace the beats at one
  // per core cycle. Fresh clients get one 56-byte packet each, whose beats
  // complete one block each from a cleared residue. Every such packet
  // starts before any last beat is sent, since that beat waits for the
  // credit that its first beat returns, so the rate is taken up to the last
  // start.
  task automatic run_free_banks();
    realtime first_throttle = -1.0;
    realtime last_start = 0.0;
    int started = 0;
    int taken = 0;
    int cycles = 0;
    real rate;

    framer.add_disabled();
    reg_write(REG_CONTROL, 32'h1);
    switch_model.min_burst = 2;
    switch_model.max_burst = 4;
    queue_all(FRESH_FIRST, FRESH_CLIENTS, 1, 56, 56);
    while (started < FRESH_CLIENTS && cycles < 20000) begin
      @(posedge pkt_clk);
      cycles++;
      if (ing_valid && !ing_ready && first_throttle < 0.0)
        first_throttle = $realtime;
      if (ing_valid && ing_ready) begin
        if (first_throttle >= 0.0)
          taken++;
        if (ing_sop) begin
          started++;
          last_start = $realtime;
        end
      end
    end
    if (started < FRESH_CLIENTS) begin
      fail($sformatf("free banks: %0d of %0d packets started", started, FRESH_CLIENTS));
    end else if (first_throttle < 0.0 || last_start - first_throttle < 100.0 * period_b) begin
      fail($sformatf("free banks: ingress FIFO filled at %0.1f ns, last packet started at %0.1f ns, too late to measure",
                     first_throttle, last_start));
    end else begin
      rate = taken * period_b / (last_start - first_throttle);
      note($sformatf("free banks: %0d beats in %0.1f ns after the ingress FIFO filled, %0.3f per core cycle",
                     taken, last_start - first_throttle, rate));
      if (rate < 0.95)
        fail($sformatf("encapsulator took %0.3f beats per core cycle with every bank free, 1 expected", rate));
    end

    // the fresh clients get positions and their packets drain
    for (int c = FRESH_FIRST; c < CLIENTS; c++)
      write_just(c, 1'b1, 0);
    calendar_clear(calendar_length);
    calendar_spread(FRESH_FIRST, FRESH_CLIENTS);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    reg_write(REG_CONTROL, 32'h3);
    wait_drained(40000);
    expect_no_drops();
  endtask

  // ---------------------------------------------------------------------------
  // Worst legal interleave at the O1 rate
  // ---------------------------------------------------------------------------

  task automatic run_interleave();
    calendar_clear(240);
    calendar_spread(0, 60);
    bring_up(0);
    switch_model.min_burst = 2;
    switch_model.max_burst = 2;
    queue_all(0, 60, 10, 64, 80);
    stuff_window(0, 60, 2500, 2);
    expect_no_stuff();
    wait_drained(40000);
    expect_no_drops();
    if (switch_model.throttled_cycles * 50 > switch_model.valid_cycles)
      fail($sformatf("ing_ready held back %0d of %0d beat cycles",
                     switch_model.throttled_cycles, switch_model.valid_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Known answers: single packets to an idle client
  // ---------------------------------------------------------------------------

  localparam int KNOWN_CLIENT = 5;
  localparam int SELF_CHECK_CLIENT = CLIENTS - 1;

  logic [127:0] vectors [0:4095];

  task automatic run_known_answer();
    int cases;
    int index;
    int base [$];
    int lengths [$];
    int first_block [$];
    int block_count [$];

    $readmemh("tests/cases/gfp_single_packets.hex", vectors);
    cases = vectors[0][31:0];
    if (cases < 1 || cases > 64) begin
      fail("known-answer vectors missing or unreadable");
      return;
    end

    // unpack the cases
    index = 1;
    for (int k = 0; k < cases; k++) begin
      int length = vectors[index][47:32];
      int words = vectors[index][31:16];
      int count = vectors[index][15:0];
      base.push_back(fixed_bytes.size());
      lengths.push_back(length);
      for (int w = 0; w < words; w++)
        for (int b = 0; b < 16; b++)
          fixed_bytes.push_back(vectors[index + 1 + w][127 - 8 * b -: 8]);
      first_block.push_back(index + 1 + words);
      block_count.push_back(count);
      index += 1 + words + count;
    end

    // The testbench's own receiver first decodes the model's stream.
    for (int k = 0; k < cases; k++) begin
      packet_t packet = new_packet(lengths[k]);
      packet.offset = base[k];
      expected[SELF_CHECK_CLIENT].push_back(packet);
    end
    for (int k = 0; k < cases; k++)
      for (int j = 0; j < block_count[k]; j++)
        framer.receive_block(SELF_CHECK_CLIENT, vectors[first_block[k] + j], epoch);
    if (expected[SELF_CHECK_CLIENT].size() != 0)
      fail("testbench receiver does not decode the model's known-answer stream");

    // one position in 16 for the idle client, traffic on the others
    calendar_clear(64);
    for (int i = 0; i < 64; i++)
      calendar_set(i, (i % 16 == 0) ? KNOWN_CLIENT : 8 + i % 6);
    bring_up(0);
    queue_all(8, 6, 5, 1, 600);

    framer.known_active[KNOWN_CLIENT] = 1'b1;
    for (int k = 0; k < cases; k++) begin
      realtime start;
      for (int j = 0; j < block_count[k]; j++)
        framer.known_blocks[KNOWN_CLIENT].push_back(vectors[first_block[k] + j]);
      switch_model.queue_fixed(KNOWN_CLIENT, base[k], lengths[k]);
      framer.known_last_beat[KNOWN_CLIENT] = 1.0e12;
      while (switch_model.packets_left(KNOWN_CLIENT) > 0)
        @(posedge pkt_clk);
      framer.known_last_beat[KNOWN_CLIENT] = $realtime + 150.0;
      framer.known_positions_after[KNOWN_CLIENT] = 0;
      start = $realtime;
      while (framer.known_blocks[KNOWN_CLIENT].size() > 0 && $realtime - start < 40000.0)
        #50;
      if (framer.known_blocks[KNOWN_CLIENT].size() > 0)
        fail($sformatf("known answer %0d (%0d bytes): %0d blocks never came", k, lengths[k],
                       framer.known_blocks[KNOWN_CLIENT].size()));
      if (framer.known_positions_after[KNOWN_CLIENT] > 7)
        fail($sformatf("known answer %0d (%0d bytes): last byte left %0d positions after the last beat",
                       k, lengths[k], framer.known_positions_after[KNOWN_CLIENT]));
      #300;
    end
    wait_drained(20000);
    #1500;
    if (framer.known_blocks[KNOWN_CLIENT].size() != 0)
      fail("known-answer blocks left over");
    framer.known_active[KNOWN_CLIENT] = 1'b0;

    close_lanes();
    expect_no_drops();
  endtask

  // ---------------------------------------------------------------------------
  // Next packet against a closing block
  // ---------------------------------------------------------------------------

  // Lane clients, each on one position in 16, with the tail that the first
  // packet of each round leaves: 9 to 15, 8 for the shortest null frame,
  // and 10 once more.
  localparam int LANE_FIRST = 20;
  localparam int LANES = 9;
  localparam int LANE_ROUNDS = 40;

  function automatic int lane_tail(int lane);
    if (lane < 7)
      return 9 + lane;
    return (lane == 7) ? 8 : 10;
  endfunction

  // Each round starts from an empty residue. A packet of R - 8 bytes (16
  // bytes for R = 8) leaves an R-byte tail, which closes at the lane's next
  // position. The next packet follows after a delay that grows by one
  // pkt_clk cycle a round, so its first burst meets the close before its
  // decision, in the pipeline, after it and after the next position. Odd
  // rounds send a 1-byte packet first, which then runs on the history left
  // by the null frame.
  task automatic close_lane(int lane);
    int client = LANE_FIRST + lane;
    int tail = lane_tail(lane);
    int first_length = (tail == 8) ? 16 : tail - 8;
    for (int round = 0; round < LANE_ROUNDS; round++) begin
      realtime start = $realtime;
      switch_model.queue_packets(client, 1, first_length, first_length);
      while (switch_model.packets_left(client) > 0)
        @(posedge pkt_clk);
      repeat (round) @(posedge pkt_clk);
      if (round % 2 == 0)
        switch_model.queue_packets(client, 1, 64, 64);
      else begin
        switch_model.queue_packets(client, 1, 1, 1);
        switch_model.queue_packets(client, 1, 17, 100);
        switch_model.queue_packets(client, 1, 64, 64);
      end
      while (switch_model.packets_left(client) > 0 || expected[client].size() > 0 ||
             !framer.at_frame_boundary(client)) begin
        #20;
        if ($realtime - start > 20000.0) begin
          fail($sformatf("client %0d: round %0d after a %0d-byte tail not delivered and closed within 20 us",
                         client, round, tail));
          return;
        end
      end
    end
  endtask

  // The other clients keep their positions of the known-answer calendar,
  // so that the framer cannot fit a multiframe to the wrong calendar.
  task automatic close_lanes();
    calendar_clear(64);
    for (int i = 0; i < 64; i++)
      calendar_set(i, (i % 16 < LANES) ? LANE_FIRST + i % 16 : 8 + i % 6);
    for (int lane = 0; lane < LANES; lane++)
      write_just(LANE_FIRST + lane, 1'b1, 0);
    run_lanes(1'b0, LANES, 8, 6, 600, 200, 20000);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic run_resets();
    calendar_clear(160);
    calendar_spread(0, 40);
    framer.ready_percent = 95;
    bring_up(0);
    queue_all(0, 40, 8, 1, 500);
    #3000;

    // core
    core_reset(20.0);
    bring_up(0);
    expect_first_beat_taken();
    #3000;

    // packet side
    pkt_reset(20.0);
    wait_init();
    #200;
    expect_first_beat_taken();
    reg_expect(REG_CONTROL, 32'h3, 32'h2);
    #3000;

    // egress
    odu_reset(20.0);
    #3000;

    // core, inside an egress reset, with traffic on eight clients
    queue_all(0, 8, 6, 1, 500);
    #1000;
    core_reset_in_odu_reset();
    bring_up(0);
    expect_first_beat_taken();
    #3000;

    // register port, with accesses in the first cycle after it
    ahb_reset_then_access(2, REG_IRQ_ENABLE, 32'h5);
    ahb_reset_then_access(3, REG_CAL_LENGTH, calendar_length);
    reg_expect(REG_CONTROL, 32'h3, 32'h2);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    #2000;
    wait_drained(60000);

    cut_packets();
  endtask

  // ---------------------------------------------------------------------------
  // Packets cut by a reset and resumed without sop
  // ---------------------------------------------------------------------------

  localparam int CUT_BY_CORE = 40;
  localparam int CUT_BY_PKT = 41;

  // The client has no position while the switch sends beats 1 and 2 of a
  // 64-byte packet, so both blocks wait in its buffer when the reset comes
  // and its far end rests at a frame boundary.
  task automatic start_cut_packet(int client);
    realtime start = $realtime;
    switch_model.hold_offset[client] = 32;
    switch_model.queue_packets(client, 1, 64, 64);
    switch_model.queue_packets(client, 3, 1, 300);
    while (!switch_model.active[client] || switch_model.sent[client] != 32) begin
      @(posedge pkt_clk);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("client %0d: first two beats of the packet to cut not taken", client));
        return;
      end
    end
    #100;
  endtask

  task automatic expect_resumed_drops(int client, logic [15:0] previous);
    note($sformatf("%0d beats of cut packets sent after the reset, client %0d holds %0d credits",
                   switch_model.resumed_beats, client, switch_model.credits[client]));
    if (switch_model.resumed_beats < 2)
      fail($sformatf("%0d beats of cut packets sent after the reset, at least 2 expected",
                     switch_model.resumed_beats));
    reg_expect(REG_DROP_COUNT, 32'hFFFF, previous + switch_model.resumed_beats);
    if (switch_model.credits[client] != 4)
      fail($sformatf("client %0d holds %0d credits once idle after its cut packet, 4 expected",
                     client, switch_model.credits[client]));
  endtask

  // After ing_credit_init the switch goes on with every cut packet, and the
  // mapper must drop those beats, count them and return their credits. A
  // core reset restarts every far-end stream, so no client may lose
  // delineation afterwards.
  task automatic cut_packets();
    logic [31:0] drops;

    // core reset
    switch_model.resume_after_init = 1'b1;
    queue_all(0, 40, 4, 1, 500);
    start_cut_packet(CUT_BY_CORE);
    reg_read(REG_DROP_COUNT, drops);
    for (int c = 0; c < CLIENT_IDS; c++)
      no_hunt[c] = 1'b1;
    switch_model.resumed_beats = 0;
    core_reset(20.0);
    wait_init();
    switch_model.hold_offset[CUT_BY_CORE] = -1;
    calendar_clear(160);
    calendar_spread(0, 41);
    bring_up(0);
    wait_drained(40000);
    expect_resumed_drops(CUT_BY_CORE, drops[15:0]);
    for (int c = 0; c < CLIENT_IDS; c++)
      no_hunt[c] = 1'b0;

    // packet-side reset, which clears DROP_COUNT
    queue_all(0, 41, 4, 1, 500);
    start_cut_packet(CUT_BY_PKT);
    no_hunt[CUT_BY_PKT] = 1'b1;
    switch_model.resumed_beats = 0;
    pkt_reset(20.0);
    wait_init();
    switch_model.hold_offset[CUT_BY_PKT] = -1;
    write_just(CUT_BY_PKT, 1'b1, 0);
    calendar_clear(160);
    calendar_spread(0, 42);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    wait_drained(40000);
    expect_resumed_drops(CUT_BY_PKT, 16'h0);
    no_hunt[CUT_BY_PKT] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------

  task automatic run_reset_min();
    queue_all(0, 32, 12, 1, 300);

    // core resets cut the ingress at several points of a beat's crossing
    wait_core_ready();
    for (int k = 0; k < 4; k++) begin
      wait_init();
      wait_beat();
      repeat (k * 2) @(posedge pkt_clk);
      #(k * period_pkt / 4.0);
      core_reset(16.0);
      #($urandom_range(400, 50));
    end

    // all four together, each at its minimum length
    wait_init();
    wait_beat();
    open_reset_window();
    framer.core_reset();
    framer.egress_cut($realtime + 1.0e6);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    odu_rst_n = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_hresetn = 1'b1;
    #8.0;
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    odu_rst_n = 1'b1;
    framer.egress_cut($realtime + 100.0);

    // traffic must recover
    calendar_clear(64);
    calendar_spread(0, 32);
    bring_up(0);
    #2000;

    // packet side, at each pkt_clk cycle after a beat and a sub-cycle phase
    for (int k = 0; k < 8; k++) begin
      wait_beat();
      repeat (k) @(posedge pkt_clk);
      #(k * period_pkt / 8.0);
      pkt_reset(16.0);
      wait_init();
      #($urandom_range(300, 100));
    end

    // Packets of two or three bytes return both credits at once, faster
    // than the crossing passes them, so these resets meet a queue of
    // credits.
    for (int k = 0; k < 3; k++) begin
      queue_all(0, 32, 8, 2, 3);
      wait_credit_run(8 + 3 * k);
      #(k * period_pkt / 3.0);
      if (k == 2) begin
        core_reset(16.0);
        bring_up(0);
      end else begin
        pkt_reset(16.0);
        wait_init();
      end
      #($urandom_range(300, 100));
    end

    // egress, at each odu_clk cycle after a block
    for (int k = 0; k < 8; k++) begin
      wait_block();
      repeat (k) @(posedge odu_clk);
      #(k * period_odu / 8.0);
      odu_reset(16.0);
      wait_resync();
      #($urandom_range(300, 100));
    end

    // register port, at each cycle of a core register read in flight
    for (int k = 0; k < 6; k++) begin
      @(negedge hclk);
      ahb_address(1'b0, REG_CAL_LENGTH, 3'b010);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat (k) @(negedge hclk);
      ahb_reset(2);
      reg_expect(REG_CAL_LENGTH, 32'h1FFF, 64);
      reg_expect(REG_CONTROL, 32'h3, 32'h2);
    end

    #2000;
    wait_drained(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Calendar swap in traffic, and mode changes O1 to O0 to O1
  // ---------------------------------------------------------------------------

  task automatic run_mode_swap();
    // calendar A: clients 0 to 29; calendar B: clients 0 to 39
    calendar_clear(120);
    calendar_spread(0, 30);
    bring_up(0);
    for (int c = 30; c < 40; c++)
      write_just(c, 1'b1, 0);
    queue_all(0, 40, 6, 1, 500);
    #2500;

    calendar_clear(120);
    calendar_spread(0, 40);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    wait_drained(40000);

    // O0, then a register port reset in traffic, which must change nothing
    change_mode(1, 1'b1);
    framer.arm_continuity();
    queue_all(0, 40, 4, 1, 300);
    #3000;
    ahb_reset(2);
    reg_expect(REG_CONTROL, 32'h3, 32'h3);
    reg_expect(REG_STATUS, 32'h6, 32'h2);
    reg_expect(REG_CAL_LENGTH, 32'h1FFF, calendar_length);
    wait_drained(40000);

    // back to O1
    change_mode(0, 1'b1);
    framer.arm_continuity();
    queue_all(0, 40, 3, 1, 500);
    wait_drained(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Client patterns
  // ---------------------------------------------------------------------------

  task automatic run_clients();
    // client 1 back to back, 2 and 3 alternating, 4 and 5 heavy
    calendar_clear(128);
    for (int i = 0; i < 128; i++) begin
      int slot = i % 16;
      if (slot < 4)
        calendar_set(i, 1);
      else if (slot < 8)
        calendar_set(i, 2 + slot % 2);
      else if (slot < 12)
        calendar_set(i, 4);
      else if (slot < 14)
        calendar_set(i, 5);
      else
        calendar_set(i, 6 + slot % 2);
    end
    framer.ready_percent = 85;
    bring_up(0);

    // clients returning while their residue write-back is pending
    switch_model.min_burst = 2;
    switch_model.max_burst = 2;
    queue_all(2, 2, 30, 17, 100);
    wait_sent(20000);

    // a long packet to one client while another reads back to back
    switch_model.max_burst = 4;
    switch_model.queue_packets(4, 1, 16383, 16383);
    switch_model.queue_packets(5, 2, 2000, 4000);
    switch_model.queue_packets(1, 40, 1, 200);
    queue_all(6, 2, 6, 1, 300);
    wait_drained(60000);

    // Single-beat packets close at once, often while the client's residue
    // word still waits in the write-back queue.
    switch_model.max_burst = 2;
    queue_all(1, 7, 40, 2, 8);
    wait_drained(60000);

    // Every position goes to a different client, and lone short packets
    // give each of them up to two closes, so closes fill most positions and
    // keep the residue table busy. A close then often finds its client's
    // residue word still in the write-back queue, most of all when every
    // client starts at once, so the traffic comes in rounds.
    for (int c = 8; c <= 32; c++)
      write_just(c, 1'b1, 0);
    calendar_clear(128);
    calendar_spread(1, 32);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    for (int round = 0; round < 4; round++) begin
      queue_all(1, 32, 15, 1, 7);
      wait_drained(40000);
    end

    held_tails();
    expect_no_drops();
  endtask

  // ---------------------------------------------------------------------------
  // Tail against a held beat of the same client
  // ---------------------------------------------------------------------------

  // Held clients share every other position, busy clients the rest.
  localparam int HELD_FIRST = 40;
  localparam int HELD_CLIENTS = 4;
  localparam int HELD_ROUNDS = 30;
  localparam int BUSY_FIRST = 48;
  localparam int BUSY_CLIENTS = 24;

  // Each round sends two 1-byte packets from an empty buffer and a closed
  // tail. The first completes no block and leaves a 9-byte tail. The next
  // round waits for all four credits, so that both packets always go out in
  // one burst.
  task automatic held_lane(int client);
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      realtime start = $realtime;
      switch_model.queue_packets(client, 2, 1, 1);
      while (switch_model.packets_left(client) > 0 || expected[client].size() > 0 ||
             !framer.at_frame_boundary(client) || switch_model.credits[client] != 4) begin
        #20;
        if ($realtime - start > 5000.0) begin
          fail($sformatf("client %0d: round %0d of two 1-byte packets not delivered and closed within 5 us",
                         client, round));
          return;
        end
      end
    end
  endtask

  // Lone short packets of the busy clients return two credits each and keep
  // the credit merge queue too full for returns, so the encapsulator often
  // holds a held client's second beat right behind its first. Positions of
  // that client pass meanwhile with an empty buffer, and none of them may
  // close the first tail while the second beat is still in the encapsulator.
  // The framer takes every block, so that the positions pass at full rate.
  task automatic held_tails();
    framer.ready_percent = 100;
    calendar_clear(128);
    for (int i = 0; i < 128; i++)
      calendar_set(i, (i % 2 == 0) ? HELD_FIRST + i / 2 % HELD_CLIENTS : BUSY_FIRST + i / 2 % BUSY_CLIENTS);
    for (int c = HELD_FIRST; c < HELD_FIRST + HELD_CLIENTS; c++)
      write_just(c, 1'b1, 0);
    for (int c = BUSY_FIRST; c < BUSY_FIRST + BUSY_CLIENTS; c++)
      write_just(c, 1'b1, 0);
    run_lanes(1'b1, HELD_CLIENTS, BUSY_FIRST, BUSY_CLIENTS, 7, 100, 40000);
  endtask

  // ---------------------------------------------------------------------------
  // Lanes beside busy clients
  // ---------------------------------------------------------------------------

  // The calendar is swapped in, then every lane runs while each busy client
  // is kept at least two packets ahead. Lane k is close_lane(k), or
  // held_lane on client HELD_FIRST + k.
  task automatic run_lanes(bit held, int lanes, int busy_first, int busy_clients, int busy_max_length,
                           int refill_ns, int drain_ns);
    bit lanes_done;
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();

    fork
      begin
        for (int lane = 0; lane < lanes; lane++)
          fork
            automatic int index = lane;
            if (held)
              held_lane(HELD_FIRST + index);
            else
              close_lane(index);
          join_none
        wait fork;
        lanes_done = 1'b1;
      end
      while (!lanes_done) begin
        for (int c = busy_first; c < busy_first + busy_clients; c++)
          if (switch_model.packets_left(c) < 2)
            switch_model.queue_packets(c, 2, 1, busy_max_length);
        #(refill_ns);
      end
    join
    wait_drained(drain_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Overhead counts, unassigned and disabled positions
  // ---------------------------------------------------------------------------

  task automatic run_overhead();
    // the top 16 clients first in the multiframe and again at its end
    calendar_clear(64);
    for (int i = 0; i < 16; i++) begin
      calendar_set(i, CLIENTS - 16 + i);
      calendar_set(48 + i, CLIENTS - 1 - i);
    end
    for (int i = 32; i < 48; i++)
      calendar_set(i, 100 + i % 4);
    framer.ready_percent = 90;
    bring_up(0);
    write_just(101, 1'b1, 2);
    write_just(102, 1'b1, 5);
    write_just(103, 1'b0, 0);
    queue_all(CLIENTS - 16, 16, 8, 1, 300);
    queue_all(100, 4, 6, 1, 300);
    #4000;

    // scheduler disabled, then enabled again
    framer.add_disabled();
    reg_write(REG_CONTROL, 32'h0);
    #1500;
    framer.forbid_data = 1'b1;
    #1500;
    framer.forbid_data = 1'b0;
    reg_write(REG_CONTROL, 32'h2);
    #3000;

    // A tail whose accumulator sits below the threshold is never closed, so
    // thresholds return to zero before the drain.
    if (framer.client_data[103] != 0)
      fail("data blocks for client 103, whose positions are disabled");
    write_just(101, 1'b1, 0);
    write_just(102, 1'b1, 0);
    write_just(103, 1'b1, 0);
    wait_drained(60000);
    expect_no_drops();
  endtask

  // ---------------------------------------------------------------------------
  // Window rule: two positions in any window, and four beyond it
  // ---------------------------------------------------------------------------

  localparam int WINDOW_LENGTH = 256;
  localparam int BEYOND_PERIOD = 128;
  localparam int WINDOW_PACKETS = 120;

  // Client 1 sits at the limit of the rule with two adjacent positions in
  // every window. Client 2 has four adjacent positions in every 128, which
  // the rule forbids, so it must stuff while backlogged and lose nothing.
  // The switch sends strict bursts of two beats and 64-byte packets, so a
  // start of packet needs three credits in hand and a single credit left
  // over waits for the next read.
  task automatic run_window();
    int window = CALENDAR_WINDOW;
    int beyond_first = -1;
    int beyond_packets;
    int filler = 0;
    int group_data;
    int data_total = 0;
    string groups = "";

    void'($value$plusargs("window=%d", window));
    calendar_clear(WINDOW_LENGTH);
    for (int i = 0; i + window <= WINDOW_LENGTH; i += window) begin
      calendar_set(i, 1);
      calendar_set(i + 1, 1);
    end
    for (int first = 0; first <= BEYOND_PERIOD - 4 && beyond_first < 0; first++) begin
      automatic bit free = 1'b1;
      for (int j = 0; j < 4; j++)
        if (calendar[first + j][8] || calendar[first + BEYOND_PERIOD + j][8])
          free = 1'b0;
      if (free)
        beyond_first = first;
    end
    for (int j = 0; j < 4; j++) begin
      calendar_set(beyond_first + j, 2);
      calendar_set(beyond_first + BEYOND_PERIOD + j, 2);
    end
    for (int i = 0; i < WINDOW_LENGTH; i++)
      if (!calendar[i][8] && i % 3 == 0) begin
        calendar_set(i, 3 + filler % 4);
        filler++;
      end
    note($sformatf("window %0d: client 1 at positions 0, 1 of every window, client 2 at %0d to %0d of every %0d",
                   window, beyond_first, beyond_first + 3, BEYOND_PERIOD));
    bring_up(0);

    switch_model.min_burst = 2;
    switch_model.max_burst = 2;
    switch_model.stretch_bursts = 1'b0;
    beyond_packets = 4 + WINDOW_PACKETS * window / 64;
    switch_model.queue_packets(1, WINDOW_PACKETS, 64, 64);
    switch_model.queue_packets(2, beyond_packets, 64, 64);
    queue_all(3, 4, 12, 64, 600);

    // data and stuff of client 2 per group while both clients are backlogged
    framer.watch_client = 2;
    fork
      stuff_window(1, 1, 2500, 1);
      begin
        #2500;
        framer.watch_on = 1'b1;
      end
    join
    framer.watch_on = 1'b0;
    if (switch_model.packets_left(2) < 2)
      fail("client 2 ran out of packets while client 1 was measured");
    for (int g = 0; g + 4 <= framer.watch_data.size(); g += 4) begin
      group_data = 0;
      for (int j = 0; j < 4; j++)
        group_data += framer.watch_data[g + j];
      data_total += group_data;
      groups = {groups, $sformatf(" %0d", group_data)};
    end
    note($sformatf("client 2, four adjacent positions in every %0d, data blocks per group:%s", BEYOND_PERIOD, groups));
    note($sformatf("client 2: %0d data blocks in %0d positions while backlogged", data_total,
                   framer.watch_data.size() / 4 * 4));
    note($sformatf("client 1, two adjacent positions in every %0d: %0d stuff blocks while backlogged",
                   window, framer.stuff_violations));
    expect_no_stuff();
    if (framer.client_stuff[2] == 0)
      fail("no stuff block for the client beyond the window rule");
    wait_drained(60000);
    expect_no_drops();
  endtask

  // ---------------------------------------------------------------------------
  // Register port, beat checks and interrupts
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;

    wait_core_ready();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h3, 32'h0);
    reg_expect(REG_CAL_LENGTH, 32'h1FFF, 7680);
    reg_expect(REG_CAL_SWAP, 32'h3, 32'h0);
    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'h0);

    // access errors
    reg_expect_error(1'b0, 16'h0040, 3'b010);
    reg_expect_error(1'b1, 16'h0040, 3'b010);
    reg_expect_error(1'b0, REG_ID, 3'b000);
    reg_expect_error(1'b1, REG_CONTROL, 3'b001);
    reg_expect(REG_CONTROL, 32'h3, 32'h0);

    // windows keep their widths
    reg_write(WINDOW_JUST + 16'h3FC, 32'hFFFF_FFFF);
    reg_expect(WINDOW_JUST + 16'h3FC, 32'hFFFF_FFFF, 32'h1FFF);
    reg_write(WINDOW_CAL + 16'h7FFC, 32'hFFFF_FFFF);
    reg_expect(WINDOW_CAL + 16'h7FFC, 32'hFFFF_FFFF, 32'h1FF);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_expect(REG_IRQ_ENABLE, 32'h7, 32'h7);

    // back to back, with transfers right after wait states and errors
    ahb_ops.delete();
    op_push(0, 0, REG_ID, 0);
    op_push(0, 1, REG_IRQ_ENABLE, 32'h5);
    op_push(0, 0, REG_IRQ_ENABLE, 0);
    op_push(0, 0, REG_CONTROL, 0);
    op_push(0, 0, REG_STATUS, 0);
    op_push(0, 1, REG_CAL_LENGTH, 100);
    op_push(0, 0, REG_CAL_LENGTH, 0);
    op_push(1, 0, 0, 0);
    op_push(0, 0, 16'h0044, 0);
    op_push(0, 0, REG_ID, 0);
    op_push(0, 1, WINDOW_JUST + 16'h1C, 32'h1005);
    op_push(0, 0, WINDOW_JUST + 16'h1C, 0);
    op_push(0, 1, REG_CONTROL, 32'h3, 3'b000);
    op_push(0, 0, REG_CONTROL, 0);
    op_push(1, 0, 0, 0);
    op_push(1, 0, 0, 0);
    op_push(0, 1, REG_CAL_LENGTH, 7680);
    op_push(0, 1, REG_IRQ_ENABLE, 32'h7);
    op_push(0, 0, REG_IRQ_ENABLE, 0);
    op_push(0, 0, REG_CAL_LENGTH, 0);
    ahb_sequence();
    begin
      automatic logic [31:0] want [20] = '{ID_VALUE, 5, 5, 0, 8, 100, 100, 0, 0, ID_VALUE,
                                          32'h1005, 32'h1005, 3, 0, 0, 0, 7680, 7, 7, 7680};
      automatic logic [31:0] mask [20] = '{32'hFFFFFFFF, 7, 7, 3, 9, 32'h1FFF, 32'h1FFF, 0, 0, 32'hFFFFFFFF,
                                          32'h1FFF, 32'h1FFF, 0, 3, 0, 0, 32'h1FFF, 7, 7, 32'h1FFF};
      for (int i = 0; i < ahb_ops.size(); i++) begin
        bit want_error = (i == 8 || i == 12);
        if (ahb_ops[i].idle)
          continue;
        if (ahb_ops[i].error != want_error)
          fail($sformatf("pipelined transfer %0d to 0x%04h answered %s", i, ahb_ops[i].address,
                         ahb_ops[i].error ? "ERROR" : "OKAY"));
        else if (!ahb_ops[i].write && ((ahb_ops[i].data ^ want[i]) & mask[i]) != 0)
          fail($sformatf("pipelined read %0d of 0x%04h gave 0x%08h, 0x%08h expected under 0x%08h", i,
                         ahb_ops[i].address, ahb_ops[i].data, want[i], mask[i]));
      end
    end

    // core in reset: windows and core registers answer ERROR
    core_rst_n = 1'b0;
    open_reset_window();
    framer.core_reset();
    #100;
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect_error(1'b0, WINDOW_JUST, 3'b010);
    reg_expect_error(1'b1, WINDOW_CAL, 3'b010);
    reg_expect_error(1'b0, REG_CONTROL, 3'b010);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    core_rst_n = 1'b1;

    // traffic on clients 1 to 4, client 8 held without positions
    calendar_clear(64);
    calendar_spread(1, 4);
    bring_up(0);
    write_just(8, 1'b1, 0);
    if (!ahb_irq)
      fail("ahb_irq low after a swap with the swap interrupt enabled");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h7, 32'h0);
    if (ahb_irq)
      fail("ahb_irq high after its status was cleared");
    queue_all(1, 4, 4, 1, 400);
    // Three beats of 40 bytes spend four credits and complete three blocks,
    // so client 8 is left with one credit.
    switch_model.queue_packets(8, 1, 40, 40);
    while (switch_model.packets_left(8) > 0 || switch_model.outstanding[8] != 3)
      #20;

    // beats that the ingress checks must drop
    switch_model.queue_bad_beat(8, 1'b1, 1'b1, 11, 5);
    switch_model.queue_bad_beat(9, 1'b0, 1'b0, 5, 0);
    switch_model.queue_bad_beat(9, 1'b1, 1'b1, 0, 0);
    while (switch_model.bad_beats.size() > 0)
      #20;
    #500;
    reg_expect(REG_DROP_COUNT, 32'hFFFF, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h7);

    // frozen counters hold still
    reg_write(REG_PERF_CONTROL, 32'h2);
    reg_read(REG_PERF_CYCLES, first);
    #200;
    reg_read(REG_PERF_CYCLES, second);
    if (first != second || first == 0)
      fail($sformatf("frozen PERF_CYCLES moved from %0d to %0d", first, second));
    reg_write(REG_PERF_CONTROL, 32'h0);

    // client 8 gets positions and its packet must come out whole
    calendar_clear(64);
    calendar_spread(1, 8);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    wait_drained(40000);

    // a mode change sets its interrupt
    change_mode(1, 1'b1);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    change_mode(0, 1'b1);
    framer.arm_continuity();
    #1000;

    // In test mode scan_clk reaches every flop, so the register port runs on
    // scan_clk alone, first with hclk held low and then with hclk running.
    // The framer stops taking blocks first, and test_mode changes only while
    // hclk is held low.
    framer.continuity_armed = 1'b0;
    framer.ready_percent = 0;
    #200;
    hclk_stopped = 1'b1;
    #20;
    test_mode = 1'b1;
    repeat (4) @(negedge scan_clk);
    scan_transfer(1'b0, REG_ID, 32'h0, ID_VALUE);
    hclk_stopped = 1'b0;
    repeat (2) @(negedge scan_clk);
    scan_transfer(1'b1, REG_IRQ_ENABLE, 32'h3, 32'h0);
    scan_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 32'h3);
    scan_transfer(1'b0, REG_ID, 32'h0, ID_VALUE);
    scan_transfer(1'b1, REG_IRQ_ENABLE, 32'h5, 32'h0);
    scan_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 32'h5);
    hclk_stopped = 1'b1;
    #20;
    test_mode = 1'b0;
    #20;
    hclk_stopped = 1'b0;
  endtask

  // One transfer timed on scan_clk, for test mode. The monitor checks the
  // wait states on the same clock.
  task automatic scan_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input logic [31:0] expected);
    int cycles = 0;
    string action = "read";
    string hclk_state = "running";
    if (write)
      action = "write";
    if (hclk_stopped)
      hclk_state = "held low";
    ahb_address(write, address, 3'b010);
    @(negedge scan_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout && cycles < 20) begin
      @(negedge scan_clk);
      cycles++;
    end
    if (!ahb_hreadyout || ahb_hresp || (!write && ahb_hrdata != expected))
      fail($sformatf("%s of 0x%04h on scan_clk in test mode, hclk %s: ready %0d, response %0d, data 0x%08h",
                     action, address, hclk_state, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    @(negedge scan_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Every client: justification known answer, then traffic to all of them
  // ---------------------------------------------------------------------------

  // Every ID has four positions, and those at or above CLIENTS must stay stuff.
  localparam int JUSTIFY_LENGTH = 4 * CLIENT_IDS;

  logic [127:0] justify_words [0:CLIENTS];

  // Packets of one to four beats for every ID beyond the client count, all
  // of which the ingress checks drop. Returns the number of beats.
  function automatic int queue_beyond(int variant);
    int count = 0;
    for (int c = CLIENTS; c < CLIENT_IDS; c++) begin
      int beats = 1 + (c + variant) % 4;
      for (int b = 0; b < beats; b++)
        switch_model.queue_bad_beat(c, b == 0, b == beats - 1, (b == beats - 1) ? 5 : 0, 16 * beats - 5);
      count += beats;
    end
    return count;
  endfunction

  task automatic run_all_clients();
    int occurrences;
    int dropped;
    realtime start;

    $readmemh("tests/cases/justify_known_answer.hex", justify_words);
    occurrences = justify_words[0][31:16];
    if (justify_words[0][15:0] != CLIENTS || occurrences < 1 || occurrences > 64) begin
      fail("justification vectors missing or unreadable");
      return;
    end

    // A calendar without positions keeps every accumulator at zero. It has
    // the length of the next one, because a new length and a swap need not
    // take effect at the same boundary. The IDs beyond the client count are
    // enabled at threshold 0, so only the count keeps them stuffed.
    wait_core_ready();
    active_calendar = 0;
    calendar_clear(JUSTIFY_LENGTH);
    reg_write(REG_CAL_LENGTH, calendar_length);
    for (int c = 0; c < CLIENTS; c++)
      write_just(c, justify_words[1 + c][96], justify_words[1 + c][123:112]);
    for (int c = CLIENTS; c < CLIENT_IDS; c++)
      write_just(c, 1'b1, 0);
    write_calendar();
    swap_calendar();
    framer.add_candidate(calendar, calendar_length);

    // One 56-byte packet is exactly four blocks, so it spends every credit
    // and leaves no tail.
    switch_model.min_burst = 4;
    switch_model.max_burst = 4;
    dropped = queue_beyond(0);
    for (int c = 0; c < CLIENTS; c++)
      switch_model.queue_packets(c, 1, 56, 56);
    wait_sent(20000);
    start = $realtime;
    while ($realtime - start < 2000.0) begin
      automatic bit settled = 1'b1;
      for (int c = 0; c < CLIENTS; c++)
        if (switch_model.credits[c] != 0 || switch_model.outstanding[c] != 4)
          settled = 1'b0;
      if (settled)
        break;
      #50;
    end
    for (int c = 0; c < CLIENTS; c++)
      if (switch_model.credits[c] != 0 || switch_model.outstanding[c] != 4 || !switch_model.exhausted[c])
        fail($sformatf("client %0d holds %0d credits with %0d outstanding after four blocks, 0 and 4 expected",
                       c, switch_model.credits[c], switch_model.outstanding[c]));
    poll(REG_DROP_COUNT, 32'hFFFF, dropped, 2000);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_write(REG_CONTROL, 32'h2);

    // The decisions start with the first multiframe of the new calendar.
    for (int c = 0; c < CLIENTS; c++)
      for (int i = 0; i < occurrences; i++)
        framer.justify_decisions[c].push_back(justify_words[1 + c][i]);
    framer.justify_length = JUSTIFY_LENGTH;
    calendar_clear(JUSTIFY_LENGTH);
    calendar_spread(0, CLIENT_IDS);
    write_calendar();
    framer.add_candidate(calendar, calendar_length);
    swap_calendar();
    start = $realtime;
    while (framer.justify_multiframes < occurrences / 4 + 1 && $realtime - start < 60000.0)
      #200;
    for (int c = 0; c < CLIENTS; c++)
      if (framer.justify_decisions[c].size() != 0)
        fail($sformatf("client %0d: %0d justification decisions never checked", c,
                       framer.justify_decisions[c].size()));
    if (framer.beyond_stuff < 4 * (CLIENT_IDS - CLIENTS))
      fail($sformatf("%0d stuff blocks at positions beyond the client count, at least %0d expected",
                     framer.beyond_stuff, 4 * (CLIENT_IDS - CLIENTS)));

    // every client at threshold 0, with backlogs that exhaust the credits
    framer.justify_length = -1;
    for (int c = 0; c < CLIENTS; c++)
      write_just(c, 1'b1, 0);
    switch_model.min_burst = 2;
    switch_model.max_burst = 4;
    queue_all(0, CLIENTS, 3, 1, 200);
    dropped += queue_beyond(1);
    wait_drained(80000);
    reg_expect(REG_DROP_COUNT, 32'hFFFF, dropped);
  endtask
