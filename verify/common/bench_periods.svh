// =============================================================================
// bench_periods.svh : O1 clock periods and the six clock registers
// =============================================================================

localparam real PERIOD_A    = 0.941176;
localparam real PERIOD_B    = 1.607510;
localparam real PERIOD_PKT  = 1.28;
localparam real PERIOD_ODU  = 1.5625;
localparam real PERIOD_H    = 4.0;
localparam real PERIOD_SCAN = 10.0;

reg clk_a = 1'b0;
reg clk_b = 1'b0;
reg pkt_clk = 1'b0;
reg odu_clk = 1'b0;
reg hclk = 1'b0;
reg scan_clk = 1'b0;
