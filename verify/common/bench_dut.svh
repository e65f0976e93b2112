// =============================================================================
// bench_dut.svh : prudhoe_map instance, idle ports and reset sequence
// =============================================================================

// Included inside a bench module that declares the six clock registers and
// the four resets (core_rst_n, pkt_rst_n, odu_rst_n, ahb_hresetn).
reg          ing_valid = 1'b0;
reg  [127:0] ing_data = 128'd0;
reg          ing_sop = 1'b0;
reg          ing_eop = 1'b0;
reg  [3:0]   ing_empty = 4'd0;
reg  [7:0]   ing_client = 8'd0;
reg  [13:0]  ing_length = 14'd0;
wire         ing_ready;
wire         ing_credit_valid;
wire [7:0]   ing_credit_client;
wire         ing_credit_init;

wire         egr_valid;
wire [127:0] egr_data;
wire [1:0]   egr_kind;
wire         egr_mfs;
reg          egr_ready = 1'b1;

reg          ahb_hsel = 1'b0;
reg  [15:0]  ahb_haddr = 16'd0;
reg  [1:0]   ahb_htrans = 2'b00;
reg          ahb_hwrite = 1'b0;
reg  [2:0]   ahb_hsize = 3'b010;
reg  [31:0]  ahb_hwdata = 32'd0;
wire [31:0]  ahb_hrdata;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire         ahb_irq;

reg          test_mode = 1'b0;
reg          test_se = 1'b0;
reg  [7:0]   test_si = 8'd0;
wire [7:0]   test_so;

prudhoe_map dut (
  .clk_a             (clk_a),
  .clk_b             (clk_b),
  .pkt_clk           (pkt_clk),
  .odu_clk           (odu_clk),
  .hclk              (hclk),
  .scan_clk          (scan_clk),
  .core_rst_n        (core_rst_n),
  .pkt_rst_n         (pkt_rst_n),
  .odu_rst_n         (odu_rst_n),
  .ing_valid         (ing_valid),
  .ing_data          (ing_data),
  .ing_sop           (ing_sop),
  .ing_eop           (ing_eop),
  .ing_empty         (ing_empty),
  .ing_client        (ing_client),
  .ing_length        (ing_length),
  .ing_ready         (ing_ready),
  .ing_credit_valid  (ing_credit_valid),
  .ing_credit_client (ing_credit_client),
  .ing_credit_init   (ing_credit_init),
  .egr_valid         (egr_valid),
  .egr_data          (egr_data),
  .egr_kind          (egr_kind),
  .egr_mfs           (egr_mfs),
  .egr_ready         (egr_ready),
  .ahb_hresetn       (ahb_hresetn),
  .ahb_hsel          (ahb_hsel),
  .ahb_haddr         (ahb_haddr),
  .ahb_htrans        (ahb_htrans),
  .ahb_hwrite        (ahb_hwrite),
  .ahb_hsize         (ahb_hsize),
  .ahb_hwdata        (ahb_hwdata),
  .ahb_hready        (ahb_hreadyout),
  .ahb_hrdata        (ahb_hrdata),
  .ahb_hreadyout     (ahb_hreadyout),
  .ahb_hresp         (ahb_hresp),
  .ahb_irq           (ahb_irq),
  .test_mode         (test_mode),
  .test_se           (test_se),
  .test_si           (test_si),
  .test_so           (test_so)
);

// -----------------------------------------------------------------------------
// Reset sequence
// -----------------------------------------------------------------------------

localparam real RESET_NS = 16.0;

realtime release_time;

// Core, packet and ODU resets for RESET_NS, the AHB reset for ahb_cycles
// hclk cycles
task reset_all(input integer ahb_cycles);
  #1.0;
  core_rst_n = 1'b0;
  pkt_rst_n = 1'b0;
  odu_rst_n = 1'b0;
  fork
    begin
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      repeat (ahb_cycles) @(negedge hclk);
      ahb_hresetn = 1'b1;
    end
    begin
      #(RESET_NS);
      core_rst_n = 1'b1;
      pkt_rst_n = 1'b1;
      odu_rst_n = 1'b1;
      release_time = $realtime;
    end
  join
endtask
