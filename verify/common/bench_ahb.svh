// =============================================================================
// bench_ahb.svh : single transfers on the AHB register port
// =============================================================================

// Included after the bench's fail task
localparam int AHB_WAIT_LIMIT = 2000;

integer transfers = 0;
bit     ahb_answered;

// Address phase at a falling edge, then wait for the data phase to end.
// ahb_answered is set when the transfer ends in time with an OKAY response.
task ahb_transfer(input bit write, input [15:0] address, input [31:0] wdata, output [31:0] rdata);
  integer waits;
  @(negedge hclk);
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_haddr = address;
  ahb_hwrite = write;
  @(negedge hclk);
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwdata = wdata;
  waits = 0;
  while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
    @(negedge hclk);
    waits = waits + 1;
  end
  transfers = transfers + 1;
  rdata = ahb_hrdata;
  ahb_answered = 1'b0;
  if (waits >= AHB_WAIT_LIMIT)
    fail($sformatf("register port: 0x%04h not answered in %0d hclk cycles", address, AHB_WAIT_LIMIT));
  else if (ahb_hresp !== 1'b0)
    fail($sformatf("register port: 0x%04h answered %b", address, ahb_hresp));
  else
    ahb_answered = 1'b1;
endtask
