// =============================================================================
// egr_link.v : egress output registers with skid
// =============================================================================

module egr_link (
  input  wire         clk,
  input  wire         rst,

  // egress FIFO head
  input  wire         rd_valid,
  input  wire [127:0] rd_data,
  input  wire [1:0]   rd_kind,
  input  wire         rd_mfs,
  output wire         rd_pop,

  // ODU framer
  output reg          egr_valid,
  output reg  [127:0] egr_data,
  output reg  [1:0]   egr_kind,
  output reg          egr_mfs,
  input  wire         egr_ready
);

  reg         skid_valid;
  reg [127:0] skid_data;
  reg [1:0]   skid_kind;
  reg         skid_mfs;
  wire        out_free;
  wire        take;

  // egr_ready only enables registers, so its late arrival meets no logic
  // deeper than a load select.
  assign out_free = ~egr_valid | egr_ready;
  assign take = rd_valid & ~skid_valid & ~rst;
  assign rd_pop = take;

  // Output stage
  always @(posedge clk) begin
    if (rst)
      egr_valid <= 1'b0;
    else if (out_free)
      egr_valid <= skid_valid | take;
  end

  always @(posedge clk) begin
    if (out_free & skid_valid)
      egr_data <= skid_data;
    else if (out_free & take)
      egr_data <= rd_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      egr_kind <= 2'b00;
      egr_mfs <= 1'b0;
    end else if (out_free & skid_valid) begin
      egr_kind <= skid_kind;
      egr_mfs <= skid_mfs;
    end else if (out_free & take) begin
      egr_kind <= rd_kind;
      egr_mfs <= rd_mfs;
    end
  end

  // Skid stage
  always @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (out_free)
      skid_valid <= 1'b0;
    else if (take)
      skid_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (take & ~out_free) begin
      skid_data <= rd_data;
      skid_kind <= rd_kind;
      skid_mfs <= rd_mfs;
    end
  end

endmodule
