// =============================================================================
// rst_sync.v : asynchronous assert, synchronous release reset
// =============================================================================

module rst_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  reg meta;
  reg release_q;

  // Only flops of the design with an asynchronous clear
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  assign rst_out_n = release_q;

endmodule
