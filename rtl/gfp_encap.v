// =============================================================================
// gfp_encap.v : GFP-F encapsulator with per-client residue table
// =============================================================================
module gfp_encap #(
  parameter CLIENTS = 256
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         fifo_valid,
  input  wire [155:0] fifo_data,
  output wire         fifo_pop,

  output wire         blk_valid,
  output wire [7:0]   blk_client,
  output wire [127:0] blk_data,
  input  wire         blk_ready,

  output wire         ret_valid,
  output wire [7:0]   ret_client,
  output wire [1:0]   ret_count,
  input  wire         ret_ready,

  output reg  [255:0] tail_pending,
  output wire [1:0]   busy_valid,
  output wire [7:0]   busy_client0,
  output wire [7:0]   busy_client1,

  input  wire         close_req,
  input  wire [7:0]   close_client,
  output wire [127:0] close_data,
  output reg          close_ready,

  input  wire         clear_start,
  output reg          clear_busy
);

  localparam [127:0] CLEARED = 128'h0F;
  localparam         ENTRIES = 4;

  integer e;
  integer i;

  // =========================================================================
  // Framing functions
  // =========================================================================

  function [15:0] crc16;
    input [15:0] value;
    integer b;
    reg [15:0] crc;
    begin
      crc = 16'h0000;
      for (b = 15; b >= 0; b = b - 1) begin
        if (crc[15] ^ value[b])
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        else
          crc = {crc[14:0], 1'b0};
      end
      crc16 = crc;
    end
  endfunction

  function [31:0] core_header;
    input [15:0] pli;
    begin
      core_header = {pli, crc16(pli)} ^ 32'hB6AB31E0;
    end
  endfunction

  // Last 43 scrambled payload bits of a residue word, skipping the core header
  function [42:0] history_at;
    input [127:0] word;
    input         since4;
    input         since5;
    reg [47:0] last;
    begin
      if (since4)
        last = {word[87:72], word[39:8]};
      else if (since5)
        last = {word[87:80], word[47:8]};
      else
        last = word[55:8];
      history_at = last[42:0];
    end
  endfunction

  function [1:0] since_flags;
    input [3:0] since;
    begin
      since_flags = {since == 4'd4, since == 4'd5};
    end
  endfunction

  function [42:0] history;
    input [127:0] word;
    begin
      history = history_at(word, word[3:0] == 4'd4, word[3:0] == 4'd5);
    end
  endfunction

  // Last 15 bytes of the stream after a left shift by 1 to 24 bytes
  function [119:0] residue_window;
    input [311:0] stream;
    input [4:0]   amount;
    reg   [247:0] step16;
    reg   [183:0] step8;
    reg   [151:0] step4;
    reg   [135:0] step2;
    begin
      step16 = amount[4] ? {stream[183:0], 64'd0} : stream[311:64];
      step8  = amount[3] ? step16[183:0] : step16[247:64];
      step4  = amount[2] ? step8[151:0] : step8[183:32];
      step2  = amount[1] ? step4[135:0] : step4[151:16];
      residue_window = amount[0] ? step2[127:8] : step2[135:16];
    end
  endfunction

  // First 32 pending bytes of the stream, which start at byte 15 - R
  function [255:0] block_window;
    input [311:0] stream;
    input [3:0]   remain;
    reg   [311:0] step8;
    reg   [279:0] step4;
    reg   [263:0] step2;
    begin
      step8 = remain[3] ? stream : {stream[247:0], 64'd0};
      step4 = remain[2] ? step8[311:32] : step8[279:0];
      step2 = remain[1] ? step4[279:16] : step4[263:0];
      block_window = remain[0] ? step2[263:8] : step2[255:0];
    end
  endfunction

  // Closing block, the R residue bytes followed by the null frame
  function [127:0] close_window;
    input [247:0] stream;
    input [3:0]   remain;
    reg   [183:0] step8;
    reg   [151:0] step4;
    reg   [135:0] step2;
    begin
      step8 = remain[3] ? stream[247:64] : stream[183:0];
      step4 = remain[2] ? step8[183:32] : step8[151:0];
      step2 = remain[1] ? step4[151:16] : step4[135:0];
      close_window = remain[0] ? step2[135:8] : step2[127:0];
    end
  endfunction

  // Residue after the null frame, bytes F to F + 14 for F = 8 to 16
  function [119:0] close_residue;
    input [247:0] stream;
    input [3:0]   extra;
    reg   [175:0] step8;
    reg   [143:0] step4;
    reg   [127:0] step2;
    begin
      step8 = extra[3] ? {stream[119:0], 56'd0} : stream[183:8];
      step4 = extra[2] ? step8[143:0] : step8[175:32];
      step2 = extra[1] ? step4[127:0] : step4[143:16];
      close_residue = extra[0] ? step2[119:0] : step2[127:8];
    end
  endfunction

  // One closing step: the block of the R residue bytes and a null frame, and
  // the residue after it. The null frame payload is all zero, so its
  // scrambled bytes repeat the history with a 43-bit period. An empty residue
  // gives a block of one 16-byte null frame, which keeps the stream legal.
  function [255:0] close_step;
    input [127:0] word;
    reg [3:0]   remain;
    reg [4:0]   room;
    reg [4:0]   frame;
    reg [42:0]  hist;
    reg [127:0] null_frame;
    reg [247:0] stream;
    reg [4:0]   left;
    reg [4:0]   count;
    begin
      remain      = word[7:4];
      room        = 5'd16 - {1'b0, remain};
      frame       = (room < 5'd8) ? room + 5'd8 : room;
      hist        = history(word);
      null_frame  = {core_header({11'd0, frame} - 16'd4), hist, hist, hist[42:33]};
      stream      = {word[127:8], null_frame};
      left        = frame - room;
      count       = frame - 5'd4;
      close_step  = {close_window(stream, remain), close_residue(stream, frame[3:0] - 4'd8), left[3:0], count[3:0]};
    end
  endfunction

  // =========================================================================
  // State
  // =========================================================================

  // head skid
  reg  [1:0]   h_count;
  reg          h_rd;
  reg          h_wr;
  reg  [155:0] h_beat [0:1];
  reg          h_new [0:1];
  reg          last_valid;
  reg  [7:0]   last_client;

  // stage A
  reg          a_valid;
  reg          a_new;
  reg          a_loading;
  reg  [7:0]   a_client;
  reg  [127:0] a_data;
  reg          a_sop;
  reg          a_eop;
  reg  [3:0]   a_empty;
  reg  [15:0]  a_pli;
  reg  [127:0] a_word;

  // stage C
  reg          c_valid;
  reg          c_new;
  reg  [7:0]   c_client;
  reg          c_sop;
  reg          c_eop;
  reg  [4:0]   c_bytes;
  reg  [4:0]   c_added;
  reg  [4:0]   c_two_at;
  reg  [159:0] c_payload;
  reg  [31:0]  c_header;
  reg  [127:0] c_base;
  reg          c_base4;
  reg          c_base5;

  // working residue of the last merged client
  reg          m_valid;
  reg  [7:0]   m_client;
  reg  [127:0] m_word;
  reg          m_since4;
  reg          m_since5;

  // write-back queue
  reg          w_valid [0:ENTRIES-1];
  reg  [7:0]   w_client [0:ENTRIES-1];
  reg  [128*ENTRIES-1:0] w_words;

  // closing pipeline
  reg          k1_valid;
  reg          k2_valid;
  reg          k2_alloc;
  reg  [7:0]   k2_client;
  reg  [127:0] k2_word;

  // residue read in flight
  reg  [7:0]   read_client;

  // block queue
  reg  [1:0]   out_count;
  reg          out_rd;
  reg          out_wr;
  reg          out_has_block [0:1];
  reg  [7:0]   out_client [0:1];
  reg  [127:0] out_data [0:1];
  reg          out_token [0:1];
  reg          out_tail [0:1];

  // credit return queue
  reg  [1:0]   ret_fill;
  reg          ret_rd;
  reg          ret_wr;
  reg  [7:0]   ret_client_q [0:1];
  reg  [1:0]   ret_count_q [0:1];

  // tail flag update from a retired beat
  reg          retire_valid;
  reg  [7:0]   retire_client_q;
  reg          retire_tail;

  // clearing
  reg  [7:0]   clear_addr;

  // =========================================================================
  // FIFO head into the skid
  // =========================================================================

  wire [7:0] head_client = fifo_data[141:134];
  wire       head_new    = ~last_valid | (head_client != last_client);
  wire       pop         = fifo_valid & ~h_count[1] & ~clear_busy & ~clear_start;

  assign fifo_pop = pop;

  wire         h0_valid  = h_count[0];
  wire [155:0] h0_beat   = h_beat[h_rd];
  wire         h0_new    = h_new[h_rd];
  wire [7:0]   h0_client = h0_beat[141:134];
  wire [7:0]   h1_client = h_beat[~h_rd][141:134];

  // =========================================================================
  // Residue port
  // =========================================================================

  wire         close_now = close_req & ~clear_busy;

  reg  [ENTRIES-1:0] w_valid_bus;
  reg  [1:0]   wb_index;
  reg  [1:0]   evict_index;
  reg  [1:0]   close_index;
  reg  [2:0]   w_count;

  always @* begin
    wb_index = 2'd0;
    evict_index = 2'd0;
    close_index = 2'd0;
    w_count = 3'd0;
    for (e = ENTRIES - 1; e >= 0; e = e - 1) begin
      w_valid_bus[e] = w_valid[e];
      w_count = w_count + {2'b00, w_valid[e]};
      if (w_valid[e])
        wb_index = e;
      if (~w_valid[e])
        evict_index = e;
    end
    for (e = 0; e < ENTRIES; e = e + 1)
      if (~w_valid[e])
        close_index = e;
  end

  // Write-backs yield to the head beat's read unless the queue is filling.
  wire       h0_want   = h0_valid & h0_new;
  wire       wb_any    = |w_valid_bus;
  wire       wb_first  = w_count[2] | w_count[1];
  wire       wb_grant  = ~clear_busy & ~close_now & wb_any & (wb_first | ~h0_want);
  wire       h0_grant  = ~clear_busy & ~close_now & ~wb_grant;

  reg          ram_ce;
  reg          ram_we;
  reg  [7:0]   ram_addr;
  reg  [127:0] ram_wdata;
  wire [127:0] ram_rdata;

  always @* begin
    ram_ce    = clear_busy | close_now | wb_any | h0_want;
    ram_we    = clear_busy | wb_grant;
    ram_wdata = clear_busy ? CLEARED : w_words[wb_index*128 +: 128];
    if (clear_busy)
      ram_addr = clear_addr;
    else if (close_now)
      ram_addr = close_client;
    else if (wb_grant)
      ram_addr = w_client[wb_index];
    else
      ram_addr = h0_client;
  end

  ram_sp_256x128 u_residue (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // =========================================================================
  // Closing step and read bypass
  // =========================================================================

  wire [255:0] k2_step     = close_step(k2_word);
  wire [127:0] k2_residue  = k2_step[127:0];

  assign close_data = k2_step[255:128];

  // Newest copy first: a closing step still landing, the working residue,
  // then the write-back queue. A client is in at most one queue entry.
  wire               read_k2 = k2_valid & (k2_client == read_client);
  wire               read_m  = m_valid & (m_client == read_client);
  reg  [ENTRIES-1:0] read_w;
  reg  [127:0]       read_w_word;
  reg  [1:0]         read_w_since;

  always @* begin
    read_w_word = 128'd0;
    read_w_since = 2'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      read_w[e] = w_valid[e] & (w_client[e] == read_client);
      read_w_word = read_w_word | (w_words[e*128 +: 128] & {128{read_w[e]}});
      read_w_since = read_w_since | (since_flags(w_words[e*128 +: 4]) & {2{read_w[e]}});
    end
  end

  wire         read_miss  = ~read_k2 & ~read_m & ~(|read_w);
  wire         read_use_m = read_m & ~read_k2;
  wire         read_use_w = (|read_w) & ~read_k2 & ~read_m;
  wire [127:0] read_word  = (k2_residue & {128{read_k2}}) | (m_word & {128{read_use_m}}) |
                            (read_w_word & {128{read_use_w}}) | (ram_rdata & {128{read_miss}});
  wire [1:0]   read_since = (since_flags(k2_residue[3:0]) & {2{read_k2}}) |
                            ({m_since4, m_since5} & {2{read_use_m}}) |
                            (read_w_since & {2{read_use_w}}) |
                            (since_flags(ram_rdata[3:0]) & {2{read_miss}});

  // landing place of the closing step
  wire               k2_in_m = m_valid & (m_client == k2_client);
  reg  [ENTRIES-1:0] k2_in_w;

  always @* begin
    for (e = 0; e < ENTRIES; e = e + 1)
      k2_in_w[e] = w_valid[e] & (w_client[e] == k2_client);
  end

  wire k2_land_m   = k2_valid & k2_in_m;
  wire k2_land_new = k2_valid & ~k2_in_m & ~(|k2_in_w);

  // =========================================================================
  // Pipeline control
  // =========================================================================

  // Queue entries in use or promised to closing steps, as thresholds
  wire [2:0] promised   = {2'b00, close_ready} + {2'b00, close_req} + {2'b00, k1_valid} + {2'b00, k2_valid & k2_alloc};
  wire       used_le1   = (w_count <= 3'd1);
  wire       used_le2   = (w_count <= 3'd2);
  wire       used_le3   = (w_count <= 3'd3);
  wire       total_le2  = (w_count == 3'd0) & (promised <= 3'd2) | used_le1 & (promised <= 3'd1) | used_le2 & (promised == 3'd0);
  wire       total_le3  = (w_count == 3'd0) & (promised <= 3'd3) | used_le1 & (promised <= 3'd2) |
                          used_le2 & (promised <= 3'd1) | used_le3 & (promised == 3'd0);
  wire       evict_ok   = total_le3;

  wire [3:0] c_remain  = c_new ? c_base[7:4] : m_word[7:4];
  wire       out_room  = (out_count == 2'd0) | ((out_count == 2'd1) & ~(c_sop & ({1'b0, c_remain} >= c_two_at)));
  wire       ret_room  = (ret_fill != 2'd2);
  wire       evict     = c_new & m_valid;
  wire       c_fire    = c_valid & out_room & ret_room & (~evict | evict_ok);
  wire       c_take    = ~c_valid | c_fire;

  wire       a_hold    = (close_now & (close_client == a_client)) |
                         (k1_valid & (read_client == a_client)) |
                         (k2_valid & (k2_client == a_client));
  wire       a_fire    = a_valid & ~a_hold & c_take;
  wire       a_take    = ~a_valid | a_fire;

  wire       h_move    = h0_valid & a_take & (~h0_new | h0_grant);

  // =========================================================================
  // Stage A: header and scrambler terms that need no history
  // =========================================================================

  wire [4:0]   a_bytes    = a_eop ? (5'd16 - {1'b0, a_empty}) : 5'd16;
  wire [4:0]   a_added    = a_bytes + (a_sop ? 5'd8 : 5'd0);
  wire [159:0] a_plain    = a_sop ? {32'h0001_1021, a_data} : {a_data, 32'h0};
  wire [159:0] a_payload  = a_plain ^ (a_plain >> 43) ^ (a_plain >> 86) ^ (a_plain >> 129);
  wire [31:0]  a_header   = core_header(a_pli);

  // =========================================================================
  // Stage C: merge one beat into the client's residue
  // =========================================================================

  wire [127:0] a_base      = a_loading ? read_word : a_word;
  wire [127:0] c_word      = c_new ? c_base : m_word;
  wire [3:0]   c_since     = c_word[3:0];
  wire [42:0]  c_hist      = c_new ? history_at(c_base, c_base4, c_base5) : history_at(m_word, m_since4, m_since5);
  wire [159:0] c_hist_run  = {c_hist, c_hist, c_hist, c_hist[42:12]};
  wire [159:0] c_scrambled = c_payload ^ c_hist_run;
  wire [191:0] c_new_bytes = c_sop ? {c_header, c_scrambled} : {c_scrambled[159:32], 64'h0};
  wire [311:0] c_stream    = {c_word[127:8], c_new_bytes};
  wire [5:0]   c_total     = {2'b00, c_remain} + {1'b0, c_added};
  wire [5:0]   c_age_sum   = c_sop ? ({1'b0, c_bytes} + 6'd4) : ({2'b00, c_since} + {1'b0, c_bytes});
  wire [3:0]   c_age       = (c_age_sum > 6'd15) ? 4'd15 : c_age_sum[3:0];
  wire [127:0] c_next      = {residue_window(c_stream, c_added), c_total[3:0], c_age};
  wire [1:0]   c_spent     = c_sop ? 2'd2 : 2'd1;
  wire [1:0]   c_blocks    = c_total[5:4];
  wire [1:0]   c_return    = c_spent - c_blocks;
  wire [255:0] c_cut       = block_window(c_stream, c_remain);
  wire [127:0] c_block0    = c_cut[255:128];
  wire [127:0] c_block1    = c_cut[127:0];
  wire         c_tail      = c_eop & (c_total[3:0] != 4'd0);

  reg  [ENTRIES-1:0] c_stale;

  always @* begin
    for (e = 0; e < ENTRIES; e = e + 1)
      c_stale[e] = w_valid[e] & (w_client[e] == c_client);
  end

  // =========================================================================
  // Block and credit queues
  // =========================================================================

  wire out_head_block = out_has_block[out_rd];
  wire out_pop        = (out_count != 2'd0) & (~out_head_block | blk_ready);
  wire out_two        = c_fire & (c_blocks == 2'd2);

  assign blk_valid  = (out_count != 2'd0) & out_head_block;
  assign blk_client = out_client[out_rd];
  assign blk_data   = out_data[out_rd];

  assign ret_valid  = (ret_fill != 2'd0);
  assign ret_client = ret_client_q[ret_rd];
  assign ret_count  = ret_count_q[ret_rd];

  wire ret_pop  = ret_valid & ret_ready;
  wire ret_push = c_fire & (c_return != 2'd0);

  always @(posedge clk) begin
    if (rst | clear_start) begin
      out_count <= 2'd0;
      out_rd <= 1'b0;
      out_wr <= 1'b0;
      ret_fill <= 2'd0;
      ret_rd <= 1'b0;
      ret_wr <= 1'b0;
    end else begin
      if (out_pop)
        out_rd <= ~out_rd;
      if (c_fire)
        out_wr <= out_two ? out_wr : ~out_wr;
      out_count <= out_count + {1'b0, c_fire} + {1'b0, out_two} - {1'b0, out_pop};

      if (ret_push)
        ret_wr <= ~ret_wr;
      if (ret_pop)
        ret_rd <= ~ret_rd;
      ret_fill <= ret_fill + {1'b0, ret_push} - {1'b0, ret_pop};
    end
  end

  always @(posedge clk) begin
    if (c_fire) begin
      out_has_block[out_wr] <= (c_blocks != 2'd0);
      out_client[out_wr] <= c_client;
      out_data[out_wr] <= c_block0;
      out_token[out_wr] <= ~out_two;
      out_tail[out_wr] <= c_tail;
    end
    if (out_two) begin
      out_has_block[~out_wr] <= 1'b1;
      out_client[~out_wr] <= c_client;
      out_data[~out_wr] <= c_block1;
      out_token[~out_wr] <= 1'b1;
      out_tail[~out_wr] <= c_tail;
    end

    if (ret_push) begin
      ret_client_q[ret_wr] <= c_client;
      ret_count_q[ret_wr] <= c_return;
    end
  end

  // =========================================================================
  // Skid and pipeline registers
  // =========================================================================

  always @(posedge clk) begin
    if (rst | clear_start) begin
      h_count <= 2'd0;
      h_rd <= 1'b0;
      h_wr <= 1'b0;
      last_valid <= 1'b0;
      a_valid <= 1'b0;
      a_loading <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      h_count[0] <= h_move ? (h_count[1] | pop) : (h_count[0] | pop);
      h_count[1] <= h_move ? (h_count[1] & pop) : (h_count[1] | (h_count[0] & pop));
      if (pop)
        h_wr <= ~h_wr;
      if (h_move)
        h_rd <= ~h_rd;
      if (pop)
        last_valid <= 1'b1;
      if (a_take)
        a_valid <= h_move;
      a_loading <= h_move & h0_new;
      if (c_take)
        c_valid <= a_fire;
    end
  end

  always @(posedge clk) begin
    if (pop)
      last_client <= head_client;

    if (pop) begin
      h_beat[h_wr] <= fifo_data;
      h_new[h_wr] <= head_new;
    end

    if (h_move) begin
      a_new <= h0_new;
      a_client <= h0_client;
      a_data <= h0_beat[127:0];
      a_sop <= h0_beat[128];
      a_eop <= h0_beat[129];
      a_empty <= h0_beat[133:130];
      a_pli <= {2'b00, h0_beat[155:142]} + 16'd4;
    end

    if (a_loading)
      a_word <= read_word;
    else if (k2_valid & (k2_client == a_client))
      a_word <= k2_residue;

    if (a_fire) begin
      c_new <= a_new;
      c_client <= a_client;
      c_sop <= a_sop;
      c_eop <= a_eop;
      c_bytes <= a_bytes;
      c_added <= a_added;
      c_two_at <= 5'd0 - a_added;
      c_payload <= a_payload;
      c_header <= a_header;
      c_base <= a_base;
      {c_base4, c_base5} <= a_loading ? read_since : since_flags(a_word[3:0]);
    end
  end

  // =========================================================================
  // Working residue, write-back queue and closing pipeline
  // =========================================================================

  wire [127:0] evict_word = k2_land_m ? k2_residue : m_word;
  wire         wb_keep    = (k1_valid & read_w[wb_index]) | (k2_valid & k2_in_w[wb_index]);
  wire         wb_free    = wb_grant & ~wb_keep;

  always @(posedge clk) begin
    read_client <= ram_addr;
    k2_client <= read_client;
    if (k1_valid) begin
      k2_word <= read_word;
      k2_alloc <= read_miss;
    end

    if (c_fire) begin
      m_client <= c_client;
      m_word <= c_next;
      m_since4 <= (c_age == 4'd4);
      m_since5 <= (c_age == 4'd5);
    end else if (k2_land_m) begin
      m_word <= k2_residue;
      m_since4 <= (k2_residue[3:0] == 4'd4);
      m_since5 <= (k2_residue[3:0] == 4'd5);
    end

    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (c_fire & evict & (evict_index == e)) begin
        w_client[e] <= m_client;
        w_words[e*128 +: 128] <= evict_word;
      end else if ((k2_valid & k2_in_w[e]) | (k2_land_new & (close_index == e))) begin
        w_client[e] <= k2_client;
        w_words[e*128 +: 128] <= k2_residue;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | clear_start) begin
      m_valid <= 1'b0;
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      close_ready <= 1'b0;
      for (e = 0; e < ENTRIES; e = e + 1)
        w_valid[e] <= 1'b0;
    end else begin
      k1_valid <= close_now;
      k2_valid <= k1_valid;
      close_ready <= ~clear_busy & (wb_free ? (~(c_fire & evict) | total_le3) : (c_fire & evict) ? total_le2 : total_le3);
      if (c_fire)
        m_valid <= 1'b1;

      for (e = 0; e < ENTRIES; e = e + 1) begin
        // a write-back frees its entry unless a closing step lands there
        if (wb_grant & (wb_index == e) & ~(k1_valid & read_w[e]) & ~(k2_valid & k2_in_w[e]))
          w_valid[e] <= 1'b0;
        if (c_fire & c_new & c_stale[e])
          w_valid[e] <= 1'b0;
        if (c_fire & evict & (evict_index == e))
          w_valid[e] <= 1'b1;
        if (k2_land_new & (close_index == e))
          w_valid[e] <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Tail flags
  // =========================================================================

  // A tail is flagged only at a frame end, so that no null frame lands
  // inside a packet; later beats of the same client keep the flag clear.
  wire [7:0] retire_client = out_client[out_rd];
  wire       retire_later  = (pop & (head_client == retire_client)) |
                             (h0_valid & (h0_client == retire_client)) |
                             (h_count[1] & (h1_client == retire_client)) |
                             (a_valid & (a_client == retire_client)) |
                             (c_valid & (c_client == retire_client)) |
                             ((out_count == 2'd2) & (out_client[~out_rd] == retire_client));
  wire       retire        = out_pop & out_token[out_rd] & ~retire_later;

  wire       k2_later      = (h0_valid & (h0_client == k2_client)) |
                             (h_count[1] & (h1_client == k2_client)) |
                             (a_valid & (a_client == k2_client)) |
                             (c_valid & (c_client == k2_client)) |
                             (close_now & (close_client == k2_client)) |
                             (k1_valid & (read_client == k2_client));
  wire       k2_tail       = k2_valid & ~k2_later;
  wire       k2_tail_value = (k2_residue[7:4] != 4'd0);

  always @(posedge clk) begin
    if (rst | clear_start) begin
      retire_valid <= 1'b0;
      tail_pending <= 256'd0;
    end else begin
      retire_valid <= retire;
      for (i = 0; i < CLIENTS; i = i + 1) begin
        if (retire_valid & (retire_client_q == i))
          tail_pending[i] <= retire_tail;
        if (k2_tail & (k2_client == i))
          tail_pending[i] <= k2_tail_value;
        if ((pop & (head_client == i)) | (close_now & (close_client == i)))
          tail_pending[i] <= 1'b0;
      end
    end
    retire_client_q <= retire_client;
    retire_tail <= out_tail[out_rd];
  end

  // =========================================================================
  // Residue clear
  // =========================================================================

  always @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clear_busy <= 1'b0;
    end
  end

  assign busy_valid   = {a_valid, h0_valid};
  assign busy_client0 = h0_client;
  assign busy_client1 = a_client;

endmodule
