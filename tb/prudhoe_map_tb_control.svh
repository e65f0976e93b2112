// =============================================================================
// prudhoe_map_tb_control.svh : run arguments, power-on, early stop and watchdog
// =============================================================================

// Included after the bench's main initial block, beside its test_name,
// seed, limit_us and finish_run
task automatic read_run_args(input string default_test);
  real period;
  if ($value$plusargs("period_ns=%f", period))
    period_a = period;
  if (!$value$plusargs("test=%s", test_name))
    test_name = default_test;
  if ($value$plusargs("seed=%d", seed))
    void'($urandom(seed));
  void'($value$plusargs("limit_us=%d", limit_us));
endtask

task automatic power_on();
  core_rst_n = 1'b0;
  pkt_rst_n = 1'b0;
  odu_rst_n = 1'b0;
  ahb_hresetn = 1'b0;
  #40;
  repeat (3) @(negedge hclk);
  ahb_hresetn = 1'b1;
  #($urandom_range(3000) * 0.001);
  odu_rst_n = 1'b1;
  #($urandom_range(3000) * 0.001);
  pkt_rst_n = 1'b1;
  #($urandom_range(3000) * 0.001);
  core_rst_n = 1'b1;
endtask

// Stop soon after the first failure, so that failing runs stay short.
initial begin
  forever begin
    #100;
    if (errors > 0) begin
      #2000;
      finish_run();
    end
  end
end

initial begin
  #1;
  #(limit_us * 1000.0);
  fail($sformatf("watchdog: run did not finish within %0d us", limit_us));
  finish_run();
end
