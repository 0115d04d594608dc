// =============================================================================
// scan_shift_sim.sv: shift harness for every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_sim;

  localparam real SHIFT_PERIOD = 10.0;

  logic         core_clk;
  logic         apb_pclk;
  logic         core_rst_n;
  logic         apb_presetn;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         prim_valid;
  logic [255:0] prim_data;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         done_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;

  wire          prim_ready;
  wire  [39:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire          axi_awvalid;
  wire  [255:0] axi_wdata;
  wire          axi_wlast;
  wire          axi_wvalid;
  wire          axi_bready;
  wire          done_valid;
  wire          done_slot;
  wire  [19:0]  done_bytes;
  wire          done_order;
  wire          done_overflow;
  wire          done_axi_error;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  vanikoro_bin dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_slot      (done_slot),
    .done_bytes     (done_bytes),
    .done_order     (done_order),
    .done_overflow  (done_overflow),
    .done_axi_error (done_axi_error),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Each chain gets alternating bits, then pseudo-random bits, then a single
  // one in zeros. Every segment is one longer than the longest chain.
  localparam int SEGMENT = LONGEST + 1;
  localparam int TOTAL   = 3 * SEGMENT;

  bit stream [CHAINS][TOTAL];

  function automatic void make_streams();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'(chain) * 32'h9e37_79b9);
      for (int t = 0; t < SEGMENT; t++) begin
        stream[chain][t] = 1'((t + chain) & 1);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][SEGMENT + t] = state[7];
        stream[chain][2 * SEGMENT + t] = (t == 0);
      end
    end
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  int port_errors [CHAINS];
  int flop_errors [CHAINS];
  int port_bits   [CHAINS];
  int reported;

  function automatic void report_mismatch(string message);
    reported++;
    if (reported <= 20)
      $display("MISMATCH %s", message);
  endfunction

  // A scan flop stores SI and drives QN, so the value at position k after
  // e edges is the bit shifted in at e - k, inverted k - 1 times.
  task automatic check_flop(input int chain, input int position, input int edges, input logic qn);
    int  index;
    bit  expected;
    index = edges - position;
    if (index < 0)
      return;
    expected = stream[chain][index] ^ 1'((position - 1) & 1);
    if (qn !== ~expected) begin
      flop_errors[chain]++;
      report_mismatch($sformatf("chain %0d flop %0d after %0d edges: QN %b, expected %b",
                                chain, position, edges, qn, ~expected));
    end
  endtask

  task automatic check_ports(input int edges);
    int  length;
    bit  expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (edges < length)
        continue;
      expected = stream[chain][edges - length] ^ 1'(length & 1);
      port_bits[chain]++;
      if (scan_out[chain] !== expected) begin
        port_errors[chain]++;
        report_mismatch($sformatf("chain %0d scan_out after %0d edges: %b, expected %b",
                                  chain, edges, scan_out[chain], expected));
      end
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  task automatic apply_bits(input int t);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = (t < TOTAL) ? stream[chain][t] : 1'b0;
  endtask

  initial begin
    int failed;
    int flops;

    core_clk    = 1'b0;
    apb_pclk    = 1'b0;
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    scan_en     = 1'b1;
    prim_valid  = 1'b0;
    prim_data   = '0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bresp   = 2'b00;
    axi_bvalid  = 1'b0;
    done_ready  = 1'b0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    reported    = 0;

    make_streams();
    apply_bits(0);

    // Both clocks run in phase at the shift period. Bits change and checks
    // are made in the low phase, half a period from either edge.
    #(SHIFT_PERIOD / 2.0);
    for (int edges = 1; edges <= TOTAL; edges++) begin
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      apb_pclk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      check_ports(edges);
      check_all_flops(edges);
      apply_bits(edges);
      #(SHIFT_PERIOD / 4.0);
    end

    // ===========================================================================
    // Report
    // ===========================================================================

    failed = 0;
    flops = 0;
    $display("chain  clock     length  port bits  port errors  flop errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit bad;
      bad = port_errors[chain] != 0 || flop_errors[chain] != 0 || chain_length(chain) == 0
            || port_bits[chain] == 0;
      failed += bad;
      flops += chain_length(chain);
      $display("%5d  %-8s  %6d  %9d  %11d  %11d  %s", chain, chain_clock(chain), chain_length(chain),
               port_bits[chain], port_errors[chain], flop_errors[chain], bad ? "FAIL" : "pass");
    end
    if (failed == 0)
      $display("scan_shift_sim: PASS (%0d chains, %0d flops, %0d shift cycles)", CHAINS, flops, TOTAL);
    else
      $display("scan_shift_sim: FAIL (%0d of %0d chains)", failed, CHAINS);
    $finish;
  end

endmodule
