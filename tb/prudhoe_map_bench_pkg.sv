// =============================================================================
// prudhoe_map_bench_pkg.sv : shared testbench types, scoreboard state and checks
// =============================================================================

`timescale 1ns / 1ps

package prudhoe_map_bench_pkg;

  // Client count of the design under test, and the 8-bit ID space
  localparam int CLIENTS = 192;
  localparam int CLIENT_IDS = 256;

  // Window of the calendar rule, in positions
  localparam int CALENDAR_WINDOW = 24;

  typedef struct packed {
    logic [31:0] id;
    logic [15:0] length;
    logic [15:0] epoch;
    logic [31:0] offset;
  } packet_t;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  `include "prudhoe_map_regs.svh"

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  // Packets whose first beat was accepted and that are not yet received
  packet_t expected [CLIENT_IDS][$];
  byte unsigned fixed_bytes [$];

  // Reset allowance per client.  A reset opens the window, and the epoch
  // that starts at its boundary (credit init, or the first multiframe after
  // an egress flush) separates packets that may be lost from those that
  // may not.  After the boundary one packet may be lost, or every packet up
  // to the first one delivered once a receiver that lost alignment in the
  // window has found it again.
  int epoch;
  int boundary_epoch [CLIENT_IDS];
  bit window [CLIENT_IDS];
  bit first_loss_ok [CLIENT_IDS];
  bit hunted [CLIENT_IDS];
  int corrupt_ok [CLIENT_IDS];

  // A client whose far end sits at a frame boundary when a reset comes may
  // not lose delineation, whatever the reset allowance.
  bit no_hunt [CLIENT_IDS];

  int errors;
  int received_packets;
  int lost_packets;
  int truncated_packets;
  int allowed_receiver_errors;
  int unsigned next_packet_id = 1;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note: %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-16 and packet contents
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [15:0] value);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ value[i])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic byte unsigned packet_byte(packet_t packet, int index);
    logic [31:0] x;
    if (packet.offset != 32'hFFFF_FFFF)
      return fixed_bytes[packet.offset + index];
    x = packet.id * 32'h9E37_79B1 + index * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic packet_t new_packet(int length);
    packet_t packet;
    packet.id = next_packet_id;
    packet.length = length[15:0];
    packet.epoch = '0;
    packet.offset = 32'hFFFF_FFFF;
    next_packet_id++;
    return packet;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset allowance
  // ---------------------------------------------------------------------------

  // Every packet counts as before the boundary until the boundary is
  // reached, and a later boundary of the same reset moves it on.
  function automatic void open_reset_window();
    for (int c = 0; c < CLIENT_IDS; c++) begin
      window[c] = 1'b1;
      boundary_epoch[c] = 32'h7FFF_FFFF;
      first_loss_ok[c] = 1'b1;
      hunted[c] = 1'b0;
      corrupt_ok[c] = 1;
    end
  endfunction

  function automatic void reset_boundary();
    epoch++;
    for (int c = 0; c < CLIENT_IDS; c++)
      if (window[c])
        boundary_epoch[c] = epoch;
  endfunction

endpackage
