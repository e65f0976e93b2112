// =============================================================================
// egr_asm.v : stuff and overhead insertion, egress write
// =============================================================================

module egr_asm (
  input  wire         clk,
  input  wire         rst,
  input  wire         issue,

  input  wire         s3_valid,
  input  wire         s3_oh,
  input  wire         s3_mfs,
  input  wire         s3_take,
  input  wire         s3_close,

  input  wire [127:0] s6_data,
  input  wire [127:0] close_data,

  output reg          wr_en,
  output reg  [127:0] wr_data,
  output reg  [1:0]   wr_kind,
  output reg          wr_mfs,
  output wire         perf_block
);

  localparam KIND_DATA     = 2'b00;
  localparam KIND_STUFF    = 2'b01;
  localparam KIND_OVERHEAD = 2'b10;

  // ---------------------------------------------------------------------------
  // S4 to S6 block flags
  // ---------------------------------------------------------------------------

  reg [2:0] valid;
  reg [2:0] overhead;
  reg [2:0] mfs;
  reg [2:0] data;
  reg [2:0] closing;

  always @(posedge clk) begin
    if (rst)
      valid <= 3'd0;
    else
      valid <= {valid[1:0], s3_valid};
    overhead <= {overhead[1:0], s3_oh};
    mfs      <= {mfs[1:0], s3_mfs};
    data     <= {data[1:0], s3_take};
    closing  <= {closing[1:0], s3_close};
  end

  // ---------------------------------------------------------------------------
  // S6 block select, S7 egress write
  // ---------------------------------------------------------------------------

  wire         s6_overhead = overhead[2];
  wire         s6_data_blk = data[2];
  wire [1:0]   s6_kind     = s6_overhead ? KIND_OVERHEAD : (s6_data_blk ? KIND_DATA : KIND_STUFF);
  wire [127:0] s6_block    = closing[2] ? close_data : ((s6_overhead | s6_data_blk) ? s6_data : 128'd0);

  always @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= valid[2];
    wr_data <= s6_block;
    wr_kind <= s6_kind;
    wr_mfs  <= mfs[2] & !s6_overhead;
  end

  assign perf_block = wr_en;

  // ---------------------------------------------------------------------------
  // Lead assertion
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  reg [31:0] cycle;
  reg [31:0] issue_cycle [0:15];
  reg [3:0]  issue_head;
  reg [3:0]  issue_tail;

  always @(posedge clk) begin
    if (rst) begin
      cycle      <= 32'd0;
      issue_head <= 4'd0;
      issue_tail <= 4'd0;
    end else begin
      cycle <= cycle + 32'd1;
      if (issue) begin
        issue_cycle[issue_tail] <= cycle;
        issue_tail              <= issue_tail + 4'd1;
      end
      if (wr_en)
        issue_head <= issue_head + 4'd1;
      if ((issue_head != issue_tail) & ((cycle - issue_cycle[issue_head]) > 32'd10))
        $error("egr_asm: block issued at cycle %0d not written within 10 cycles", issue_cycle[issue_head]);
      if (wr_en & (issue_head == issue_tail))
        $error("egr_asm: egress write without an issued position");
    end
  end
`endif

endmodule
