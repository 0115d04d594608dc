// ============================================================================
// vbin_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ============================================================================

module vbin_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic meta;

  // These two are the only asynchronous-reset flip-flops of the block. Both
  // set on rst_n low, and reset falls on the second rising edge after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta  <= 1'b1;
      reset <= 1'b1;
    end else begin
      meta  <= 1'b0;
      reset <= meta;
    end
  end

endmodule
