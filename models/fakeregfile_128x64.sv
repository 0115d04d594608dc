// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [63:0] UNKNOWN = {64{1'bx}};
  localparam logic [63:0] SEED    = 64'h9e37_79b9_7f4a_7c15;

  logic [63:0] memory [128];
  logic [63:0] noise;

  // Collision word
  // A read that meets a write to the same address returns noise ^ UNKNOWN.
  // Four-state simulators see all x, two-state simulators see a xorshift
  // word, so a design that uses the read data without forwarding fails in both.
  always_ff @(posedge rclk) begin
    if (noise == 64'd0) begin
      noise <= SEED;
    end else begin
      noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= noise ^ UNKNOWN;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
