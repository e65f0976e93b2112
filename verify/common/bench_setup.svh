// =============================================================================
// bench_setup.svh : clocks, design held in reset and fail task
// =============================================================================

// Included inside a bench module that declares phase[0:5] and BENCH_TAG,
// the word in front of its FAIL lines
`include "bench_clocks.svh"

// Every reset is asserted before the first clock edge.
reg core_rst_n = 1'b0;
reg pkt_rst_n = 1'b0;
reg odu_rst_n = 1'b0;
reg ahb_hresetn = 1'b0;

`include "bench_dut.svh"

integer errors = 0;

task fail(input string message);
  errors = errors + 1;
  if (errors <= 20)
    $display("%s FAIL: %0.3f ns: %s", BENCH_TAG, $realtime, message);
endtask
