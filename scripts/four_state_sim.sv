// =============================================================================
// four_state_sim.sv: unknown-state check of the netlist after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_sim;

  localparam real CORE_PERIOD  = 1.111;
  localparam real APB_PERIOD   = 10.0;
  localparam real RESET_START  = 23.0;
  localparam real RESET_LENGTH = 50.0;
  localparam int  CHECK_CYCLES = 400;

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

  bit in_reset;

  `include "unit_gates.svh"

  // ===========================================================================
  // Clocks and stimulus
  // ===========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(3.37);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Flops and memories start unknown. Both resets fall only after some
  // clock edges, so nothing is set up before reset acts.
  initial begin
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    scan_en     = 1'b0;
    scan_in     = '0;
    prim_valid  = 1'b0;
    prim_data   = '0;
    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_bresp   = 2'b00;
    axi_bvalid  = 1'b0;
    done_ready  = 1'b1;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    #(RESET_START);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    in_reset    = 1'b1;
    #(RESET_LENGTH);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    in_reset    = 1'b0;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  localparam int CONTROLS = 7;

  int unknown_count [CONTROLS];
  int checks;

  function automatic string control_name(input int index);
    case (index)
      0: control_name = "prim_ready";
      1: control_name = "axi_awvalid";
      2: control_name = "axi_wvalid";
      3: control_name = "axi_bready";
      4: control_name = "done_valid";
      5: control_name = "apb_pready";
      6: control_name = "apb_pslverr";
      default: control_name = "";
    endcase
  endfunction

  function automatic logic control_value(input int index);
    case (index)
      0: control_value = prim_ready;
      1: control_value = axi_awvalid;
      2: control_value = axi_wvalid;
      3: control_value = axi_bready;
      4: control_value = done_valid;
      5: control_value = apb_pready;
      6: control_value = apb_pslverr;
      default: control_value = 1'bx;
    endcase
  endfunction

  // Outputs are sampled mid-cycle of the core clock. The APB outputs change
  // only on pclk edges, which a core sample sees within one core period.
  task automatic check_controls();
    logic value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control_value(index);
      if (value === 1'bx || value === 1'bz) begin
        if (unknown_count[index] == 0)
          $display("UNKNOWN %s is %b at %0.3f ns", control_name(index), value, $realtime);
        unknown_count[index]++;
      end
    end
    checks++;
  endtask

  initial begin
    int failed;
    #(RESET_START + RESET_LENGTH);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_controls();
    end

    failed = 0;
    $display("control        unknown samples");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-13s  %7d of %0d", control_name(index), unknown_count[index], checks);
      failed += (unknown_count[index] != 0);
    end
    $display("unit gate                           edges in reset");
    for (int gate = 0; gate < UNIT_GATES; gate++) begin
      $display("%-34s  %6d", gate_name(gate), gate_edges[gate]);
      if (gate_edges[gate] < 2) begin
        $display("CLOSED %s gave %0d clock edges during reset", gate_name(gate), gate_edges[gate]);
        failed++;
      end
    end
    if (failed == 0)
      $display("four_state_sim: PASS (%0d controls known over %0d cycles after reset, %0d unit gates open in reset)",
               CONTROLS, CHECK_CYCLES, UNIT_GATES);
    else
      $display("four_state_sim: FAIL (%0d unknown controls or closed gates)", failed);
    $finish;
  end

endmodule
