// ---------------------------------------------------------------------------
// gfp_encap.v
// GFP-F encapsulator with per-client residue table
// ---------------------------------------------------------------------------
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
  output reg  [127:0] close_data,

  input  wire         clear_start,
  output reg          clear_busy
);

  localparam [127:0] CLEARED     = 128'h0F;
  localparam [1:0]   SLOT_READY  = 2'd0;
  localparam [1:0]   SLOT_NEED   = 2'd1;
  localparam [1:0]   SLOT_LOAD   = 2'd2;
  localparam [1:0]   SLOT_APPLY  = 2'd3;

  integer s;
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
  function [42:0] history;
    input [127:0] word;
    reg [47:0] last;
    begin
      case (word[3:0])
        4'd4:    last = {word[87:72], word[39:8]};
        4'd5:    last = {word[87:80], word[47:8]};
        default: last = word[55:8];
      endcase
      history = last[42:0];
    end
  endfunction

  // Closing block and the residue after it. The null frame payload is all
  // zero, so its scrambled bytes repeat the history with a 43-bit period.
  // An empty residue gives a block of one 16-byte null frame, which keeps
  // the stream legal if a request arrives before the tail flag has fallen.
  function [255:0] close_step;
    input [127:0] word;
    reg [3:0]   remain;
    reg [4:0]   room;
    reg [4:0]   frame;
    reg [42:0]  hist;
    reg [127:0] null_frame;
    reg [247:0] stream;
    reg [247:0] block_shift;
    reg [247:0] tail_shift;
    reg [4:0]   left;
    reg [4:0]   count;
    begin
      remain      = word[7:4];
      room        = 5'd16 - {1'b0, remain};
      frame       = (room < 5'd8) ? room + 5'd8 : room;
      hist        = history(word);
      null_frame  = {core_header({11'd0, frame} - 16'd4), hist, hist, hist[42:33]};
      stream      = {word[127:8], null_frame};
      block_shift = stream << (8 * (15 - remain));
      tail_shift  = stream << (8 * frame);
      left        = frame - room;
      count       = frame - 5'd4;
      close_step  = {block_shift[247:120], tail_shift[247:128], left[3:0], count[3:0]};
    end
  endfunction

  function [127:0] apply_close;
    input [127:0] word;
    reg [255:0] step;
    begin
      step        = close_step(word);
      apply_close = step[127:0];
    end
  endfunction

  // =========================================================================
  // Residue table port
  // =========================================================================

  reg          ram_ce;
  reg          ram_we;
  reg  [7:0]   ram_addr;
  reg  [127:0] ram_wdata;
  wire [127:0] ram_rdata;

  ram_sp_256x128 u_residue (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // =========================================================================
  // State
  // =========================================================================

  // working residue slots
  reg          slot_valid [0:2];
  reg  [7:0]   slot_client [0:2];
  reg  [127:0] slot_word [0:2];
  reg          slot_dirty [0:2];
  reg  [1:0]   slot_state [0:2];
  reg  [1:0]   slot_pend [0:2];

  // closes not yet folded into the stored residue
  reg  [511:0] close_count;

  // stage A
  reg          a_valid;
  reg  [1:0]   a_slot;
  reg  [7:0]   a_client;
  reg  [127:0] a_data;
  reg          a_sop;
  reg          a_eop;
  reg  [3:0]   a_empty;
  reg  [13:0]  a_length;

  // stage C
  reg          c_valid;
  reg  [1:0]   c_slot;
  reg  [7:0]   c_client;
  reg          c_sop;
  reg          c_eop;
  reg  [4:0]   c_bytes;
  reg  [4:0]   c_added;
  reg  [159:0] c_payload;
  reg  [31:0]  c_header;

  // stage D
  reg          d_valid;
  reg          d_half;
  reg  [7:0]   d_client;
  reg  [311:0] d_stream;
  reg  [3:0]   d_remain;
  reg  [1:0]   d_blocks;
  reg  [1:0]   d_return;
  reg          d_tail;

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

  // closing request
  reg          close_q;
  reg  [7:0]   close_client_q;

  // clearing
  reg  [7:0]   clear_addr;

  // =========================================================================
  // FIFO head and slot lookup
  // =========================================================================

  wire [127:0] head_data   = fifo_data[127:0];
  wire         head_sop    = fifo_data[128];
  wire         head_eop    = fifo_data[129];
  wire [3:0]   head_empty  = fifo_data[133:130];
  wire [7:0]   head_client = fifo_data[141:134];
  wire [13:0]  head_length = fifo_data[155:142];

  reg  [2:0]   slot_hit;
  reg  [2:0]   slot_free;
  reg  [2:0]   slot_busy;
  reg  [2:0]   slot_locked;
  reg  [1:0]   hit_index;
  reg  [1:0]   free_index;
  reg          need_read;
  reg  [1:0]   need_index;
  reg          wb_pick;
  reg  [1:0]   wb_index;

  always @* begin
    for (s = 0; s < 3; s = s + 1) begin
      slot_busy[s]   = (a_valid & (a_slot == s)) | (c_valid & (c_slot == s));
      slot_locked[s] = close_q & (close_client_q == slot_client[s]);
      slot_hit[s]    = slot_valid[s] & (slot_client[s] == head_client);
      slot_free[s]   = ~slot_valid[s] | ((slot_state[s] == SLOT_READY) & ~slot_dirty[s] & ~slot_busy[s] & ~slot_locked[s]);
    end

    hit_index = slot_hit[0] ? 2'd0 : slot_hit[1] ? 2'd1 : 2'd2;
    free_index = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : 2'd2;

    need_read = 1'b0;
    need_index = 2'd0;
    wb_pick = 1'b0;
    wb_index = 2'd0;
    for (s = 2; s >= 0; s = s - 1) begin
      if (slot_valid[s] & (slot_state[s] == SLOT_NEED)) begin
        need_read = 1'b1;
        need_index = s;
      end
      if (slot_valid[s] & (slot_state[s] == SLOT_READY) & slot_dirty[s] & ~slot_busy[s]) begin
        wb_pick = 1'b1;
        wb_index = s;
      end
    end
  end

  // =========================================================================
  // Pipeline control
  // =========================================================================

  wire       out_room = (out_count != 2'd2);
  wire       ret_room = (ret_fill != 2'd2);

  wire       d_fire = d_valid & out_room & (d_half | (d_return == 2'd0) | ret_room);
  wire       d_done = d_fire & (d_half | (d_blocks != 2'd2));
  wire       d_take = ~d_valid | d_done;

  wire       c_hold = close_q & (close_client_q == c_client);
  wire       c_fire = c_valid & ~c_hold & d_take;
  wire       c_take = ~c_valid | c_fire;

  wire [7:0] a_slot_client = slot_client[a_slot];
  wire [1:0] a_slot_state  = slot_state[a_slot];
  wire [1:0] a_slot_pend   = close_count[2 * a_slot_client +: 2];
  wire       a_slot_ok     = (a_slot_state == SLOT_READY) | ((a_slot_state == SLOT_LOAD) & (a_slot_pend == 2'd0));
  wire       a_fire        = a_valid & a_slot_ok & c_take;
  wire       a_take        = ~a_valid | a_fire;

  wire       close_now   = close_req & ~clear_busy;
  wire       head_ok     = (|slot_hit) | (|slot_free);
  wire       pop         = fifo_valid & ~clear_busy & ~clear_start & a_take & head_ok;
  wire       pop_alloc   = pop & ~(|slot_hit);
  wire       alloc_read  = pop_alloc & ~close_now & ~need_read;
  wire       slot_read   = ~close_now & ~clear_busy & need_read;
  wire       slot_write  = ~close_now & ~clear_busy & ~need_read & ~alloc_read & wb_pick;
  wire [1:0] pop_slot    = (|slot_hit) ? hit_index : free_index;

  assign fifo_pop = pop;

  always @* begin
    ram_ce    = close_now | clear_busy | slot_read | alloc_read | slot_write;
    ram_we    = clear_busy | slot_write;
    ram_wdata = clear_busy ? CLEARED : slot_word[wb_index];
    if (clear_busy)
      ram_addr = clear_addr;
    else if (close_now)
      ram_addr = close_client;
    else if (slot_read)
      ram_addr = slot_client[need_index];
    else if (alloc_read)
      ram_addr = head_client;
    else
      ram_addr = slot_client[wb_index];
  end

  // =========================================================================
  // Stage A: header and scrambler terms that need no history
  // =========================================================================

  wire [4:0]   a_bytes    = a_eop ? (5'd16 - {1'b0, a_empty}) : 5'd16;
  wire [4:0]   a_added    = a_bytes + (a_sop ? 5'd8 : 5'd0);
  wire [159:0] a_plain    = a_sop ? {32'h0001_1021, a_data} : {a_data, 32'h0};
  wire [159:0] a_payload  = a_plain ^ (a_plain >> 43) ^ (a_plain >> 86) ^ (a_plain >> 129);
  wire [31:0]  a_header   = core_header({2'b00, a_length} + 16'd4);

  // =========================================================================
  // Stage C: merge one beat into the client's residue
  // =========================================================================

  wire [127:0] c_word      = slot_word[c_slot];
  wire [3:0]   c_remain    = c_word[7:4];
  wire [3:0]   c_since     = c_word[3:0];
  wire [42:0]  c_hist      = history(c_word);
  wire [159:0] c_hist_run  = {c_hist, c_hist, c_hist, c_hist[42:12]};
  wire [159:0] c_scrambled = c_payload ^ c_hist_run;
  wire [191:0] c_new       = c_sop ? {c_header, c_scrambled} : {c_scrambled[159:32], 64'h0};
  wire [311:0] c_stream    = {c_word[127:8], c_new};
  wire [311:0] c_shifted   = c_stream << (8 * c_added);
  wire [5:0]   c_total     = {2'b00, c_remain} + {1'b0, c_added};
  wire [5:0]   c_age_sum   = c_sop ? ({1'b0, c_bytes} + 6'd4) : ({2'b00, c_since} + {1'b0, c_bytes});
  wire [3:0]   c_age       = (c_age_sum > 6'd15) ? 4'd15 : c_age_sum[3:0];
  wire [127:0] c_next      = {c_shifted[311:192], c_total[3:0], c_age};
  wire [1:0]   c_spent     = c_sop ? 2'd2 : 2'd1;

  // =========================================================================
  // Stage D: cut blocks out of the merged stream
  // =========================================================================

  wire [311:0] d_first_shift  = d_stream << (8 * (5'd15 - {1'b0, d_remain}));
  wire [311:0] d_second_shift = d_stream << (8 * (6'd31 - {2'b00, d_remain}));
  wire [127:0] d_block        = d_half ? d_second_shift[311:184] : d_first_shift[311:184];
  wire         d_last         = d_half | (d_blocks != 2'd2);

  // =========================================================================
  // Closing path
  // =========================================================================

  reg  [2:0]   close_match;
  reg  [1:0]   close_index;
  reg          close_slot;

  always @* begin
    close_slot = 1'b0;
    close_index = 2'd0;
    for (s = 2; s >= 0; s = s - 1) begin
      close_match[s] = slot_valid[s] & (slot_client[s] == close_client_q) & ((slot_state[s] == SLOT_READY) | (slot_state[s] == SLOT_APPLY));
      if (close_match[s]) begin
        close_slot = 1'b1;
        close_index = s;
      end
    end
  end

  wire [1:0]   close_table_pend = close_count[2 * close_client_q +: 2];
  wire [1:0]   close_slot_pend  = (slot_state[close_index] == SLOT_APPLY) ? slot_pend[close_index] : 2'd0;
  wire [1:0]   close_pend       = close_slot ? close_slot_pend : close_table_pend;
  wire [127:0] close_base       = close_slot ? slot_word[close_index] : ram_rdata;
  wire [127:0] close_word       = (close_pend != 2'd0) ? apply_close(close_base) : close_base;
  wire [255:0] close_result     = close_step(close_word);

  // =========================================================================
  // Block and credit queues
  // =========================================================================

  wire out_head_block = out_has_block[out_rd];
  wire out_pop        = (out_count != 2'd0) & (~out_head_block | blk_ready);

  assign blk_valid  = (out_count != 2'd0) & out_head_block;
  assign blk_client = out_client[out_rd];
  assign blk_data   = out_data[out_rd];

  assign ret_valid  = (ret_fill != 2'd0);
  assign ret_client = ret_client_q[ret_rd];
  assign ret_count  = ret_count_q[ret_rd];

  wire ret_pop  = ret_valid & ret_ready;
  wire ret_push = d_fire & ~d_half & (d_return != 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
      out_rd <= 1'b0;
      out_wr <= 1'b0;
      ret_fill <= 2'd0;
      ret_rd <= 1'b0;
      ret_wr <= 1'b0;
    end else begin
      if (d_fire) begin
        out_has_block[out_wr] <= (d_blocks != 2'd0);
        out_client[out_wr] <= d_client;
        out_data[out_wr] <= d_block;
        out_token[out_wr] <= d_last;
        out_tail[out_wr] <= d_tail;
        out_wr <= ~out_wr;
      end
      if (out_pop)
        out_rd <= ~out_rd;
      out_count <= out_count + {1'b0, d_fire} - {1'b0, out_pop};

      if (ret_push) begin
        ret_client_q[ret_wr] <= d_client;
        ret_count_q[ret_wr] <= d_return;
        ret_wr <= ~ret_wr;
      end
      if (ret_pop)
        ret_rd <= ~ret_rd;
      ret_fill <= ret_fill + {1'b0, ret_push} - {1'b0, ret_pop};
    end
  end

  // =========================================================================
  // Pipeline registers
  // =========================================================================

  always @(posedge clk) begin
    if (rst | clear_start) begin
      a_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      d_half <= 1'b0;
    end else begin
      if (a_take)
        a_valid <= pop;
      if (c_take)
        c_valid <= a_fire;
      if (d_take)
        d_valid <= c_fire;
      if (d_fire)
        d_half <= ~d_done;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      a_slot <= pop_slot;
      a_client <= head_client;
      a_data <= head_data;
      a_sop <= head_sop;
      a_eop <= head_eop;
      a_empty <= head_empty;
      a_length <= head_length;
    end

    if (a_fire) begin
      c_slot <= a_slot;
      c_client <= a_client;
      c_sop <= a_sop;
      c_eop <= a_eop;
      c_bytes <= a_bytes;
      c_added <= a_added;
      c_payload <= a_payload;
      c_header <= a_header;
    end

    if (c_fire) begin
      d_client <= c_client;
      d_stream <= c_stream;
      d_remain <= c_remain;
      d_blocks <= c_total[5:4];
      d_return <= c_spent - c_total[5:4];
      d_tail <= c_eop & (c_total[3:0] != 4'd0);
    end
  end

  // =========================================================================
  // Residue slots
  // =========================================================================

  reg load_pending;
  reg [1:0] load_index;

  always @(posedge clk) begin
    if (rst | clear_start) begin
      load_pending <= 1'b0;
      for (s = 0; s < 3; s = s + 1) begin
        slot_valid[s] <= 1'b0;
        slot_dirty[s] <= 1'b0;
        slot_state[s] <= SLOT_READY;
      end
    end else begin
      load_pending <= slot_read | alloc_read;
      load_index <= slot_read ? need_index : pop_slot;

      // write-back done
      if (slot_write)
        slot_dirty[wb_index] <= 1'b0;

      // read issued
      if (slot_read)
        slot_state[need_index] <= SLOT_LOAD;

      // read data, then fold in any closes made while the entry was in the table
      if (load_pending) begin
        slot_word[load_index] <= ram_rdata;
        slot_pend[load_index] <= close_count[2 * slot_client[load_index] +: 2];
        if (close_count[2 * slot_client[load_index] +: 2] == 2'd0)
          slot_state[load_index] <= SLOT_READY;
        else
          slot_state[load_index] <= SLOT_APPLY;
      end

      for (s = 0; s < 3; s = s + 1) begin
        if ((slot_state[s] == SLOT_APPLY) & ~(close_q & close_slot & (close_index == s))) begin
          if (slot_pend[s] == 2'd2)
            slot_word[s] <= apply_close(apply_close(slot_word[s]));
          else
            slot_word[s] <= apply_close(slot_word[s]);
          slot_state[s] <= SLOT_READY;
          slot_dirty[s] <= 1'b1;
        end
      end

      // new client taken from the FIFO head
      if (pop_alloc) begin
        slot_valid[free_index] <= 1'b1;
        slot_client[free_index] <= head_client;
        slot_dirty[free_index] <= 1'b0;
        slot_state[free_index] <= alloc_read ? SLOT_LOAD : SLOT_NEED;
      end

      // beat merged
      if (c_fire) begin
        slot_word[c_slot] <= c_next;
        slot_dirty[c_slot] <= 1'b1;
      end

      // closing block taken from a slot
      if (close_q & close_slot) begin
        slot_word[close_index] <= close_result[127:0];
        slot_state[close_index] <= SLOT_READY;
        slot_dirty[close_index] <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Closing requests, pending closes and tails
  // =========================================================================

  // A tail is flagged only at a frame end, so that no null frame lands
  // inside a packet; later beats of the same client keep the flag clear.
  wire [7:0] retire_client = out_client[out_rd];
  wire [7:0] behind_client = out_client[~out_rd];
  wire       behind_valid  = (out_count == 2'd2);

  wire retire_later = (a_valid & (a_client == retire_client)) |
                      (c_valid & (c_client == retire_client)) |
                      (d_valid & (d_client == retire_client)) |
                      (behind_valid & (behind_client == retire_client)) |
                      (pop & (head_client == retire_client));

  wire close_later  = (a_valid & (a_client == close_client_q)) |
                      (c_valid & (c_client == close_client_q)) |
                      (d_valid & (d_client == close_client_q)) |
                      ((out_count != 2'd0) & (retire_client == close_client_q)) |
                      (behind_valid & (behind_client == close_client_q)) |
                      (pop & (head_client == close_client_q));

  wire       retire        = out_pop & out_token[out_rd] & ~retire_later;
  wire       close_tail    = close_q & ~close_later;

  always @(posedge clk) begin
    close_q <= close_now;
    close_client_q <= close_client;

    if (close_q)
      close_data <= close_result[255:128];
  end

  always @(posedge clk) begin
    if (rst | clear_start) begin
      close_count <= 512'd0;
      tail_pending <= 256'd0;
    end else begin
      for (i = 0; i < CLIENTS; i = i + 1) begin
        if (load_pending & (slot_client[load_index] == i))
          close_count[2 * i +: 2] <= 2'd0;
        if (close_q & ~close_slot & (close_client_q == i))
          close_count[2 * i +: 2] <= close_count[2 * i +: 2] + 2'd1;

        if (retire & (retire_client == i))
          tail_pending[i] <= out_tail[out_rd];
        if (close_tail & (close_client_q == i))
          tail_pending[i] <= (close_result[7:4] != 4'd0);
        if ((pop & (head_client == i)) | (close_now & (close_client == i)))
          tail_pending[i] <= 1'b0;
      end
    end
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

  assign busy_valid   = {c_valid, a_valid};
  assign busy_client0 = a_client;
  assign busy_client1 = c_client;

endmodule
