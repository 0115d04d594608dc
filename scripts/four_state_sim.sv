// =============================================================================
// four_state_sim.sv: unknown-state check of the netlist after reset
// =============================================================================
// Flops and memories start unknown. After both resets the block is
// configured over APB and runs two batches of mixed primitives. A third
// batch takes two primitives and is abandoned by a core reset while open,
// and a fourth runs after it, so BATCHES (three) batches end with a done handshake. The AXI slave
// holds AWREADY and WREADY low in some cycles and is reset with the core;
// the done consumer is always ready. Every control output is sampled in every
// core cycle from the release of the first reset to the end.

`timescale 1ns/1ps

module four_state_sim;

  localparam real CORE_PERIOD  = 1.111;
  localparam real APB_PERIOD   = 10.0;
  localparam real RESET_START  = 23.0;
  localparam real RESET_LENGTH = 50.0;
  localparam int  BATCHES      = 3;
  localparam int  CORE_RESET   = 10;
  localparam int  CYCLE_LIMIT  = 8000;
  localparam int  TAIL_CYCLES  = 200;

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

  // ===========================================================================
  // Traffic after reset
  // ===========================================================================

  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] SCREEN           = 12'h008;
  localparam logic [11:0] STREAM_LINES     = 12'h00C;
  localparam logic [11:0] STREAM_BASE0_LO  = 12'h010;
  localparam logic [11:0] STREAM_BASE0_HI  = 12'h014;
  localparam logic [11:0] STREAM_BASE1_LO  = 12'h018;
  localparam logic [11:0] STREAM_BASE1_HI  = 12'h01C;
  localparam logic [11:0] SUMMARY_BASE0_LO = 12'h020;
  localparam logic [11:0] SUMMARY_BASE0_HI = 12'h024;
  localparam logic [11:0] SUMMARY_BASE1_LO = 12'h028;
  localparam logic [11:0] SUMMARY_BASE1_HI = 12'h02C;

  bit traffic_started;
  bit out_of_time;
  int stimulus_errors;
  int prims_taken;
  int aw_count;
  int wlast_count;
  int b_count;
  int done_count;

  // Inputs change at the falling edge of their clock, and a handshake is
  // judged on outputs sampled 0.4 periods later, before the rising edge.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic ready;
    int   waits;
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD * 0.4);
      ready = apb_pready;
      @(posedge apb_pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 64 || out_of_time) begin
        $display("STIMULUS APB write of 0x%03h not completed at %0.3f ns", address, $realtime);
        stimulus_errors++;
        break;
      end
      @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic send_prim(input logic [255:0] prim);
    logic ready;
    @(negedge core_clk);
    prim_valid = 1'b1;
    prim_data  = prim;
    forever begin
      #(CORE_PERIOD * 0.4);
      ready = prim_ready;
      @(posedge core_clk);
      if (ready === 1'b1) begin
        prims_taken++;
        break;
      end
      if (out_of_time) begin
        $display("STIMULUS primitive %0d not taken at %0.3f ns", prim[249:240], $realtime);
        stimulus_errors++;
        break;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    prim_valid = 1'b0;
  endtask

  // A box primitive with zero edge functions covers every tile of its box
  function automatic logic [255:0] box(input int col_first, input int row_first,
                                       input int col_last, input int row_last,
                                       input int index, input bit last_in_batch);
    logic [255:0] prim = '0;
    prim[221:216] = 6'(col_first);
    prim[227:222] = 6'(row_first);
    prim[233:228] = 6'(col_last);
    prim[239:234] = 6'(row_last);
    prim[249:240] = 10'(index);
    prim[250]     = last_in_batch;
    return prim;
  endfunction

  // One tile, a box across group borders, a box of nine groups (two
  // packets), an empty box and a box clipped by the screen
  task automatic send_batch(input int batch);
    int base = 16 * batch;
    send_prim(box(3, 2, 3, 2, base + 0, 1'b0));
    send_prim(box(6, 5, 9, 10, base + 1, 1'b0));
    send_prim(box(0, 0, 20, 20, base + 2, 1'b0));
    send_prim(box(12, 12, 11, 12, base + 3, 1'b0));
    send_prim(box(28, 1, 40, 4, base + 5, 1'b1));
  endtask

  initial begin
    #(RESET_START + RESET_LENGTH);
    apb_write(SCREEN, {18'h0, 6'd23, 2'b00, 6'd31});
    apb_write(STREAM_LINES, 32'd64);
    apb_write(STREAM_BASE0_LO, 32'h0001_0000);
    apb_write(STREAM_BASE0_HI, 32'h0000_0000);
    apb_write(STREAM_BASE1_LO, 32'h0002_0000);
    apb_write(STREAM_BASE1_HI, 32'h0000_0000);
    apb_write(SUMMARY_BASE0_LO, 32'h0003_0000);
    apb_write(SUMMARY_BASE0_HI, 32'h0000_0000);
    apb_write(SUMMARY_BASE1_LO, 32'h0004_0000);
    apb_write(SUMMARY_BASE1_HI, 32'h0000_0000);
    apb_write(CTRL, 32'h1);
    traffic_started = 1'b1;
    send_batch(0);
    send_batch(1);
    // Two primitives of a third batch, then a core reset while it is open
    while (done_count < 2 && !out_of_time)
      @(negedge core_clk);
    send_prim(box(0, 0, 15, 15, 32, 1'b0));
    send_prim(box(16, 8, 31, 23, 33, 1'b0));
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge core_clk);
    core_rst_n = 1'b1;
    send_batch(3);
  end

  // AXI slave: AWREADY low in one cycle in five and WREADY in one in three,
  // one OKAY response for each burst whose address and last beat have both
  // been taken, and no response owed after a core reset. Done consumer
  // always ready. The burst counts are those since the last core reset.
  initial begin
    int cycle;
    cycle = 0;
    #(RESET_START + RESET_LENGTH);
    forever begin
      @(negedge core_clk);
      cycle++;
      if (core_rst_n === 1'b0) begin
        aw_count    = 0;
        wlast_count = 0;
        b_count     = 0;
      end
      axi_awready = (cycle % 5 != 0);
      axi_wready  = (cycle % 3 != 0);
      axi_bvalid  = (aw_count > b_count) && (wlast_count > b_count);
      #(CORE_PERIOD * 0.4);
      if (axi_awvalid === 1'b1 && axi_awready)
        aw_count++;
      if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1)
        wlast_count++;
      if (axi_bvalid && axi_bready === 1'b1)
        b_count++;
      if (done_valid === 1'b1 && done_ready)
        done_count++;
    end
  end

  // ===========================================================================
  // Checks and verdict
  // ===========================================================================

  initial begin
    int failed;
    int tail;
    #(RESET_START + RESET_LENGTH);
    tail = 0;
    while (tail < TAIL_CYCLES) begin
      @(negedge core_clk);
      check_controls();
      if (done_count >= BATCHES)
        tail++;
      if (checks >= CYCLE_LIMIT) begin
        out_of_time = 1'b1;
        break;
      end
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
    $display("traffic: %0d primitives taken; since the last core reset %0d bursts, %0d last beats, %0d responses; %0d of %0d batches done",
             prims_taken, aw_count, wlast_count, b_count, done_count, BATCHES);
    if (done_count < BATCHES) begin
      $display("INCOMPLETE %0d of %0d batches done in %0d cycles", done_count, BATCHES, checks);
      failed++;
    end
    if (done_count > BATCHES) begin
      $display("INCOMPLETE %0d done handshakes for %0d batches", done_count, BATCHES);
      failed++;
    end
    failed += stimulus_errors;
    if (failed == 0)
      $display("four_state_sim: PASS (%0d controls known over %0d cycles after reset, %0d batches done and one abandoned by a core reset, %0d unit gates open in reset)",
               CONTROLS, checks, BATCHES, UNIT_GATES);
    else
      $display("four_state_sim: FAIL (%0d unknown controls, closed gates, stimulus errors or missing batches)", failed);
    $finish;
  end

endmodule
