// =============================================================================
// mutant_equiv.v: summary macro stand-in with a free read word
// =============================================================================

// Read by read_verilog, because read_slang has no $anyseq
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  assign rdata_out = $anyseq;

endmodule
