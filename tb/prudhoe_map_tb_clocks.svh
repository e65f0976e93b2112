// =============================================================================
// prudhoe_map_tb_clocks.svh : clock periods and registers of the benches
// =============================================================================

real period_a    = 0.941176;
real period_b    = 1.607510;
real period_pkt  = 1.28;
real period_odu  = 1.5625;
real period_h    = 4.0;
real period_scan = 10.0;

logic clk_a = 1'b0;
logic clk_b = 1'b0;
logic pkt_clk = 1'b0;
logic odu_clk = 1'b0;
logic hclk = 1'b0;
logic scan_clk = 1'b0;
