// =============================================================================
// ram_tp_64x64.v : two-clock 64x64 register file wrapper
// =============================================================================

module ram_tp_64x64 (
  input  wire        wclk,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        rclk,
  input  wire        re,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata
);

  fakeregfile_64x64 u_mem (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (we),
    .ren_in    (re),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
