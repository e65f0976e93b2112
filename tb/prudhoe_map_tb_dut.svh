// =============================================================================
// prudhoe_map_tb_dut.svh : design ports and instance of the benches
// =============================================================================

// Included after the clocks and the link inputs that the bench drives
// (ing_* and egr_ready)
logic         core_rst_n = 1'b0;
logic         pkt_rst_n = 1'b0;
logic         odu_rst_n = 1'b0;
logic         ahb_hresetn = 1'b0;

logic         ing_ready;
logic         ing_credit_valid;
logic [7:0]   ing_credit_client;
logic         ing_credit_init;

logic         egr_valid;
logic [127:0] egr_data;
logic [1:0]   egr_kind;
logic         egr_mfs;

logic         ahb_hsel = 1'b0;
logic [15:0]  ahb_haddr = '0;
logic [1:0]   ahb_htrans = 2'b00;
logic         ahb_hwrite = 1'b0;
logic [2:0]   ahb_hsize = 3'b010;
logic [31:0]  ahb_hwdata = '0;
logic         ahb_hready;
logic [31:0]  ahb_hrdata;
logic         ahb_hreadyout;
logic         ahb_hresp;
logic         ahb_irq;

logic         test_mode = 1'b0;
logic         test_se = 1'b0;
logic [7:0]   test_si = '0;
logic [7:0]   test_so;

assign ahb_hready = ahb_hreadyout;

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
  .ahb_hready        (ahb_hready),
  .ahb_hrdata        (ahb_hrdata),
  .ahb_hreadyout     (ahb_hreadyout),
  .ahb_hresp         (ahb_hresp),
  .ahb_irq           (ahb_irq),
  .test_mode         (test_mode),
  .test_se           (test_se),
  .test_si           (test_si),
  .test_so           (test_so)
);
