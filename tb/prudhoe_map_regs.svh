// =============================================================================
// prudhoe_map_regs.svh : register map of the register port, for the benches
// =============================================================================
//
// Offsets and the ID value of the interface's register map. Included inside
// the bench package and inside the four-state netlist bench.

localparam logic [15:0] REG_ID           = 16'h0000;
localparam logic [15:0] REG_CONTROL      = 16'h0004;
localparam logic [15:0] REG_CAL_LENGTH   = 16'h0008;
localparam logic [15:0] REG_CAL_SWAP     = 16'h000C;
localparam logic [15:0] REG_STATUS       = 16'h0010;
localparam logic [15:0] REG_IRQ_STATUS   = 16'h0014;
localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0018;
localparam logic [15:0] REG_PERF_CYCLES  = 16'h0020;
localparam logic [15:0] REG_PERF_HELD    = 16'h0024;
localparam logic [15:0] REG_PERF_BLOCKS  = 16'h0028;
localparam logic [15:0] REG_PERF_CONTROL = 16'h002C;
localparam logic [15:0] REG_DROP_COUNT   = 16'h0030;
localparam logic [15:0] WINDOW_JUST      = 16'h1000;
localparam logic [15:0] WINDOW_CAL       = 16'h8000;

localparam logic [31:0] ID_VALUE = 32'h5052_4D31;
