// =============================================================================
// vanikoro_bin_tb.sv: self-checking top-level testbench of the binner
// =============================================================================

`timescale 1ns/1ps

module vanikoro_bin_tb;

  import vbin_ref_model::*;
  import vbin_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string test_name;
  int    seed;
  real   core_period;

  localparam real APB_PERIOD = 10.0;
  localparam real APB_DRIVE  = 1.0;
  real            core_drive;

  function automatic void read_settings();
    test_name   = "workload";
    seed        = 1;
    core_period = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive = core_period / 10.0;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic core_clk;
  logic apb_pclk;

  initial begin
    read_settings();
    core_clk = 1'b0;
    #(0.01);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // 10 ns is no multiple of the core period, so the phase between the clocks keeps moving.
  initial begin
    apb_pclk = 1'b0;
    #(3.37);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_rst_n;
  logic         apb_presetn;
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         done_valid;
  logic         done_ready;
  logic         done_slot;
  logic [19:0]  done_bytes;
  logic         done_order;
  logic         done_overflow;
  logic         done_axi_error;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  vbin_axi_slave axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ===========================================================================
  // Shared state
  // ===========================================================================

  // registers
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] STATUS           = 12'h004;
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

  localparam logic [31:0] REGISTER_MASK[12] = '{
    32'h0000_0001, 32'h0000_0000, 32'h0000_3F3F, 32'h0000_FFFF,
    32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF,
    32'hFFFF_FFC0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF
  };
  localparam logic [31:0] REGISTER_RESET[12] = '{
    32'h0, 32'h0, 32'h0000_3F3F, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  logic [31:0] register_shadow[12];
  config_t     capture_config;

  // batches since core reset
  batch_model  batches[$];
  int          write_batch;
  int          aw_in_batch;
  int          aw_total;
  int          b_total;
  int          done_offered;
  int          done_taken;
  bit          done_active;
  logic [23:0] done_payload;
  logic [23:0] done_hold_payload;
  int          allow_batches;
  longint      handshake_cycle[$];

  // primitive source
  logic [255:0] prim_queue[$];
  int           prim_gap_percent;
  int           eob_accepted;
  longint       prim_stall_cycles;

  // done consumer
  typedef enum int {DONE_ALWAYS, DONE_RANDOM, DONE_HOLD} done_mode_t;
  done_mode_t   done_mode;
  int           done_percent;
  int           done_grants;

  // cycle and reset bookkeeping
  longint       core_cycle;
  longint       release_cycle;
  bit           core_reset_seen;
  bit           core_reset_previous;
  bit           apb_reset_seen;
  bit           apb_reset_previous;
  realtime      apb_release_time;

  random_source  random;
  prim_generator generator;

  function automatic void clear_core_state();
    batches.delete();
    prim_queue.delete();
    write_batch   = 0;
    aw_in_batch   = 0;
    aw_total      = 0;
    b_total       = 0;
    done_offered  = 0;
    done_taken    = 0;
    done_active   = 0;
    done_grants   = 0;
    allow_batches = 1 << 30;
    handshake_cycle.delete();
  endfunction

  initial begin
    core_cycle          = 0;
    release_cycle       = 0;
    core_reset_seen     = 0;
    core_reset_previous = 0;
    apb_reset_seen      = 0;
    apb_reset_previous  = 0;
    apb_release_time    = 0;
    prim_gap_percent    = 0;
    eob_accepted        = 0;
    prim_stall_cycles   = 0;
    done_mode           = DONE_ALWAYS;
    done_percent        = 100;
    capture_config      = '0;
    for (int i = 0; i < 12; i++)
      register_shadow[i] = REGISTER_RESET[i];
    clear_core_state();
  end

  // ===========================================================================
  // Primitive source
  // ===========================================================================

  initial begin
    prim_valid = 1'b0;
    prim_data  = '0;
    forever begin
      @(posedge core_clk or negedge core_rst_n);
      if (!core_rst_n) begin
        prim_valid = 1'b0;
      end else begin
        if (prim_valid && prim_ready === 1'b1) begin
          if (end_of_batch(prim_data))
            eob_accepted++;
          void'(prim_queue.pop_front());
          prim_valid = 1'b0;
        end
        #(core_drive);
        if (core_rst_n && !prim_valid && prim_queue.size() > 0 && !random.chance(prim_gap_percent)) begin
          prim_valid = 1'b1;
          prim_data  = prim_queue[0];
        end
      end
    end
  end

  // ===========================================================================
  // Done consumer
  // ===========================================================================

  initial begin
    done_ready = 1'b0;
    forever begin
      @(posedge core_clk or negedge core_rst_n);
      if (!core_rst_n) begin
        done_ready = 1'b0;
      end else begin
        if (done_valid === 1'b1 && done_ready && done_grants > 0)
          done_grants--;
        #(core_drive);
        if (core_rst_n) begin
          case (done_mode)
            DONE_ALWAYS: done_ready = 1'b1;
            DONE_RANDOM: done_ready = random.chance(done_percent);
            default:     done_ready = (done_grants > 0);
          endcase
        end
      end
    end
  end

  // ===========================================================================
  // Core-domain monitors
  // ===========================================================================

  function automatic void check_write_address(logic [39:0] address);
    batch_model batch;
    if (write_batch >= batches.size()) begin
      error($sformatf("AXI: AW 0x%010h with no batch outstanding (%0d batches sent)",
                      address, batches.size()));
      return;
    end
    batch = batches[write_batch];
    if (!batch.computed)
      batch.compute(capture_config, write_batch % 2);
    if (aw_in_batch == 0) begin
      batch.aw_first = aw_total;
      if (write_batch >= allow_batches)
        error($sformatf("AXI: batch %0d writes 0x%010h while the block is disabled and idle",
                        write_batch, address));
      if (b_total != aw_total)
        error($sformatf("AXI: batch %0d starts with %0d responses of the previous batch owed",
                        write_batch, aw_total - b_total));
      if (done_taken < write_batch - 1)
        error($sformatf("AXI: batch %0d (slot %0d) writes 0x%010h before the done handshake of batch %0d",
                        write_batch, write_batch % 2, address, write_batch - 2));
    end
    if (!batch.expected.exists(address)) begin
      error($sformatf("AXI: batch %0d slot %0d writes 0x%010h (%s), not one of its %0d lines",
                      write_batch, batch.slot, address, batch.describe_address(address),
                      batch.expected.num()));
      return;
    end
    if (batch.written.exists(address)) begin
      error($sformatf("AXI: batch %0d writes 0x%010h (%s) twice", write_batch, address,
                      batch.describe_address(address)));
      return;
    end
    batch.written[address] = aw_total;
    batch.aw_last = aw_total;
    aw_in_batch++;
    if (aw_in_batch == batch.expected.num()) begin
      write_batch++;
      aw_in_batch = 0;
    end
  endfunction

  function automatic int compare_memory(batch_model batch, int number, string when);
    int mismatches = 0;
    foreach (batch.expected[address]) begin
      logic [511:0] actual;
      if (!batch.written.exists(address)) begin
        mismatches++;
        if (mismatches <= 4)
          error($sformatf("batch %0d %s: %s at 0x%010h never written", number, when,
                          batch.describe_address(address), address));
        continue;
      end
      actual = axi.memory.exists(address) ? axi.memory[address] : 'x;
      if (actual !== batch.expected[address]) begin
        mismatches++;
        if (mismatches <= 4) begin
          for (int w = 0; w < 8; w++) begin
            if (actual[64*w +: 64] !== batch.expected[address][64*w +: 64]) begin
              error($sformatf("batch %0d %s: %s at 0x%010h word %0d expected 0x%016h got 0x%016h",
                              number, when, batch.describe_address(address), address, w,
                              batch.expected[address][64*w +: 64], actual[64*w +: 64]));
              break;
            end
          end
        end
      end
    end
    if (mismatches > 4)
      error($sformatf("batch %0d %s: %0d lines differ in all", number, when, mismatches));
    return mismatches;
  endfunction

  function automatic void check_done_offer();
    batch_model batch;
    logic [23:0] expected;
    int number = done_offered;
    if (number >= batches.size()) begin
      error($sformatf("done: offered with only %0d batches sent", batches.size()));
      return;
    end
    batch = batches[number];
    if (!batch.computed)
      batch.compute(capture_config, number % 2);
    if (write_batch <= number)
      error($sformatf("done: batch %0d offered with %0d of %0d lines written", number,
                      aw_in_batch, batch.expected.num()));
    else if (b_total <= batch.aw_last)
      error($sformatf("done: batch %0d offered before all responses (%0d of %0d)", number,
                      b_total, batch.aw_last + 1));
    batch.axi_error = axi.error_burst >= 0 && batch.aw_first >= 0 &&
                      axi.error_burst >= batch.aw_first && axi.error_burst <= batch.aw_last;
    expected = {batch.slot[0], batch.bytes, batch.order_error, batch.overflow, batch.axi_error};
    if (done_payload !== expected)
      error($sformatf("done: batch %0d payload slot %0d bytes %0d order %0d overflow %0d axi_error %0d, expected slot %0d bytes %0d order %0d overflow %0d axi_error %0d",
                      number, done_slot, done_bytes, done_order, done_overflow, done_axi_error,
                      batch.slot, batch.bytes, batch.order_error, batch.overflow, batch.axi_error));
    void'(compare_memory(batch, number, "at done"));
  endfunction

  always @(posedge core_clk) begin
    bit reset_active;
    core_cycle++;
    reset_active = !core_rst_n;
    done_payload = {done_slot, done_bytes, done_order, done_overflow, done_axi_error};

    if (!reset_active && core_reset_seen) begin

      // unknown outputs
      if ($isunknown({prim_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid}))
        error("unknown value on a core control output");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen}))
        error("unknown value on AW payload");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wlast}))
        error("unknown value on W payload");
      if (done_valid === 1'b1 && $isunknown(done_payload))
        error("unknown value on the done payload");

      // primitive link held off during the bank clear
      if (prim_ready === 1'b1 && core_cycle - release_cycle <= 128)
        error($sformatf("prim_ready high %0d cycles after core reset release, before the bank clear",
                        core_cycle - release_cycle));

      if (prim_valid && prim_ready !== 1'b1)
        prim_stall_cycles++;

      // AXI bookkeeping
      if (axi_awvalid === 1'b1 && axi_awready) begin
        check_write_address(axi_awaddr);
        aw_total++;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        b_total++;
        if (b_total > aw_total)
          error("AXI: bready accepted a response before its burst");
      end

      // done port
      if (done_valid === 1'b1) begin
        if (!done_active) begin
          check_done_offer();
          done_hold_payload = done_payload;
          done_active = 1;
          done_offered++;
          handshake_cycle.push_back(0);
        end else if (done_payload !== done_hold_payload) begin
          error($sformatf("done: payload changed while waiting for done_ready (batch %0d)",
                          done_offered - 1));
        end
        if (done_ready) begin
          if (done_taken < batches.size()) begin
            batch_model batch;
            batch = batches[done_taken];
            void'(compare_memory(batch, done_taken, "at handshake"));
            $display("cycle %0d: batch %0d done, slot %0d, %0d primitives, %0d bytes, %0d of %0d lines, order %0b overflow %0b axi_error %0b",
                     core_cycle, done_taken, batch.slot, batch.prims.size(), batch.bytes,
                     batch.lines_written, batch.lines_total, batch.order_error, batch.overflow,
                     batch.axi_error);
          end
          handshake_cycle[done_taken] = core_cycle;
          done_taken++;
          done_active = 0;
        end
      end else if (done_active) begin
        error($sformatf("done: done_valid dropped before done_ready (batch %0d)", done_offered - 1));
        done_active = 0;
      end
    end
  end

  // outputs low in core reset
  always @(posedge core_clk) begin
    if (core_reset_previous &&
        (prim_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 ||
         axi_bready !== 1'b0 || done_valid !== 1'b0))
      error($sformatf("core reset: an output is not low (prim_ready %b awvalid %b wvalid %b bready %b done_valid %b)",
                      prim_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid));
    core_reset_previous = !core_rst_n;
    if (!core_rst_n) begin
      core_reset_seen = 1;
      release_cycle   = core_cycle;
    end
  end

  // pready low in APB reset
  always @(posedge apb_pclk) begin
    if (apb_reset_previous && apb_pready !== 1'b0)
      error("APB reset: pready is not low");
    if (apb_reset_seen && apb_presetn && $isunknown({apb_pready, apb_pslverr}))
      error("unknown value on apb_pready or apb_pslverr");
    apb_reset_previous = !apb_presetn;
    if (!apb_presetn)
      apb_reset_seen = 1;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, input bit immediate,
                            output logic [31:0] read_data, output bit slave_error,
                            output int waits);
    if (!immediate) begin
      @(posedge apb_pclk);
      #(APB_DRIVE);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : 32'h0;
    @(posedge apb_pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 100) begin
        error($sformatf("APB: no pready within 100 cycles at 0x%03h", address));
        break;
      end
    end
    read_data   = apb_prdata;
    slave_error = apb_pslverr;
    if (!write && $isunknown(read_data))
      error($sformatf("APB: unknown read data at 0x%03h", address));
    if (waits > 0 && $realtime - apb_release_time > 100.0)
      error($sformatf("APB: %0d wait states at 0x%03h outside reset", waits, address));
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  function automatic bit register_mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= SUMMARY_BASE1_HI;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          slave_error;
    int          waits;
    apb_access(1, address, data, 0, unused, slave_error, waits);
    if (slave_error !== (!register_mapped(address) || address == STATUS))
      error($sformatf("APB: write 0x%03h pslverr %b", address, slave_error));
    if (register_mapped(address) && address != STATUS)
      register_shadow[address[5:2]] = data & REGISTER_MASK[address[5:2]];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    int waits;
    apb_access(0, address, 32'h0, 0, data, slave_error, waits);
    if (slave_error !== !register_mapped(address))
      error($sformatf("APB: read 0x%03h pslverr %b", address, slave_error));
    if (!register_mapped(address) && data !== 32'h0)
      error($sformatf("APB: read of unmapped 0x%03h gives 0x%08h", address, data));
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== register_shadow[address[5:2]])
      error($sformatf("APB: register 0x%03h reads 0x%08h, expected 0x%08h", address, data,
                      register_shadow[address[5:2]]));
  endtask

  task automatic check_all_registers();
    for (int i = 0; i < 12; i++)
      if (i != 1)
        check_register(12'(4 * i));
  endtask

  task automatic read_status(output bit idle, output int count);
    logic [31:0] data;
    apb_read(STATUS, data);
    idle  = data[0];
    count = int'(data[31:16]);
    if (data[15:1] !== '0)
      error($sformatf("APB: STATUS unused bits set (0x%08h)", data));
  endtask

  task automatic check_batch_count();
    bit idle;
    int count;
    repeat (4) @(posedge apb_pclk);
    read_status(idle, count);
    if (count != (done_taken % 65536))
      error($sformatf("STATUS: BATCHES reads %0d after %0d done handshakes", count, done_taken));
  endtask

  task automatic configure(input config_t cfg);
    apb_write(SCREEN, {18'h0, cfg.last_row, 2'b00, cfg.last_col});
    apb_write(STREAM_LINES, {16'h0, cfg.stream_lines});
    apb_write(STREAM_BASE0_LO, {cfg.stream_base0[31:6], 6'h0});
    apb_write(STREAM_BASE0_HI, {24'h0, cfg.stream_base0[39:32]});
    apb_write(STREAM_BASE1_LO, {cfg.stream_base1[31:6], 6'h0});
    apb_write(STREAM_BASE1_HI, {24'h0, cfg.stream_base1[39:32]});
    apb_write(SUMMARY_BASE0_LO, {cfg.summary_base0[31:6], 6'h0});
    apb_write(SUMMARY_BASE0_HI, {24'h0, cfg.summary_base0[39:32]});
    apb_write(SUMMARY_BASE1_LO, {cfg.summary_base1[31:6], 6'h0});
    apb_write(SUMMARY_BASE1_HI, {24'h0, cfg.summary_base1[39:32]});
    capture_config       = cfg;
    generator.screen_col = cfg.last_col;
    generator.screen_row = cfg.last_row;
  endtask

  task automatic enable();
    allow_batches = 1 << 30;
    apb_write(CTRL, 32'h1);
  endtask

  // Once IDLE reads 1, no batch may write until the next enable.
  task automatic disable_and_wait_idle();
    bit idle;
    int count;
    apb_write(CTRL, 32'h0);
    for (int poll = 0; poll < 2000; poll++) begin
      read_status(idle, count);
      if (idle) begin
        if (aw_in_batch != 0 || b_total != aw_total)
          error($sformatf("STATUS: IDLE reads 1 while batch %0d is writing (%0d lines, %0d responses owed)",
                          write_batch, aw_in_batch, aw_total - b_total));
        allow_batches = write_batch;
        return;
      end
    end
    error("STATUS: IDLE never read 1 after clearing ENABLE");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_drive / 2.0);
    $display("cycle %0d: core reset, batch %0d writing, %0d of its lines sent, %0d responses owed, %0d bursts without all beats, %0d beats received",
             core_cycle, write_batch, aw_in_batch, aw_total - b_total, axi.aw_queue.size(),
             axi.beat_queue.size());
    core_rst_n = 1'b0;
    clear_core_state();
    axi.hold_aw = 0;
    axi.hold_w  = 0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_drive / 2.0);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    $display("cycle %0d: APB reset, batch %0d writing, %0d of its lines sent", core_cycle,
             write_batch, aw_in_batch);
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    for (int i = 0; i < 12; i++)
      register_shadow[i] = REGISTER_RESET[i];
  endtask

  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #(APB_DRIVE);
    apb_presetn      = 1'b1;
    apb_release_time = $realtime;
  endtask

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  function automatic int send_batch(logic [255:0] prims[$]);
    batch_model batch = new();
    batch.prims = prims;
    batches.push_back(batch);
    foreach (prims[i])
      prim_queue.push_back(prims[i]);
    return batches.size() - 1;
  endfunction

  typedef enum int {SHAPE_TWO_GROUP, SHAPE_ANY} shape_t;

  function automatic int send_generated(int count, shape_t shape, int index_step_max = 1);
    logic [255:0] prims[$];
    int index = 0;
    for (int i = 0; i < count; i++) begin
      bit last = (i == count - 1);
      if (index > 1023)
        index = 1023;
      if (shape == SHAPE_TWO_GROUP)
        prims.push_back(generator.two_group(index, last));
      else
        prims.push_back(generator.any_shape(index, last));
      index += random.range(1, index_step_max);
    end
    return send_batch(prims);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_done(int count, int limit = 200000);
    for (int cycle = 0; done_taken < count; cycle++) begin
      if (cycle >= limit) begin
        error($sformatf("timeout waiting for done handshake %0d (have %0d, batch %0d writing, %0d prims queued)",
                        count, done_taken, write_batch, prim_queue.size()));
        finish_bench();
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_writing(int number, int limit = 100000);
    for (int cycle = 0; !(number < batches.size() && batches[number].aw_first >= 0); cycle++) begin
      if (cycle >= limit) begin
        error($sformatf("timeout waiting for batch %0d to write", number));
        finish_bench();
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_flush(int number, int limit = 100000);
    for (int cycle = 0; ; cycle++) begin
      if (number < batches.size() && batches[number].computed &&
          batches[number].written.exists(batches[number].summary_base()))
        break;
      if (cycle >= limit) begin
        error($sformatf("timeout waiting for the flush of batch %0d", number));
        finish_bench();
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void set_stalls(int aw_percent, int w_percent, int b_min, int b_max);
    axi.aw_ready_percent = aw_percent;
    axi.w_ready_percent  = w_percent;
    axi.b_delay_min      = b_min;
    axi.b_delay_max      = b_max;
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // ===========================================================================
  // Configurations
  // ===========================================================================

  function automatic config_t make_config(logic [39:0] stream0, logic [39:0] stream1,
                                         logic [39:0] summary0, logic [39:0] summary1,
                                         int lines, int columns, int rows);
    config_t cfg;
    cfg.stream_base0  = stream0;
    cfg.stream_base1  = stream1;
    cfg.summary_base0 = summary0;
    cfg.summary_base1 = summary1;
    cfg.stream_lines  = 16'(lines);
    cfg.last_col      = 6'(columns - 1);
    cfg.last_row      = 6'(rows - 1);
    return cfg;
  endfunction

  config_t config_a;
  config_t config_b;

  initial begin
    config_a = make_config(40'h3C_0010_0000, 40'h3C_0050_0000, 40'h81_A000_0040, 40'h81_A001_0000,
                           1024, 64, 64);
    config_b = make_config(40'hE7_F800_1FC0, 40'h05_5555_5540, 40'h00_0000_0000, 40'hFF_FFFF_C000,
                           2048, 64, 64);
  end

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    longint first;
    longint last;
    longint stalls;
    configure(config_a);
    enable();
    for (int n = 0; n < 8; n++)
      void'(send_generated(1024, SHAPE_TWO_GROUP));
    wait_done(4);
    stalls = prim_stall_cycles;
    wait_done(8);
    $display("primitive link stalled %0d cycles in the last four batches",
             prim_stall_cycles - stalls);
    first = handshake_cycle[3];
    last  = handshake_cycle[7];
    $display("batch handshakes at cycles %0d %0d %0d %0d %0d %0d %0d %0d",
             handshake_cycle[0], handshake_cycle[1], handshake_cycle[2], handshake_cycle[3],
             handshake_cycle[4], handshake_cycle[5], handshake_cycle[6], handshake_cycle[7]);
    $display("FIGURE batch_cycles %0d", (last - first + 3) / 4);
    check_batch_count();
  endtask

  task automatic test_idle();
    bit idle;
    int count;
    configure(config_a);
    enable();
    for (int i = 0; i < 4; i++) begin
      wait_cycles(900);
      read_status(idle, count);
      if (idle || count != 0)
        error($sformatf("STATUS: IDLE %0b BATCHES %0d while enabled with no primitives", idle, count));
    end
    if (aw_total != 0 || done_offered != 0)
      error("idle: the block wrote or offered done without primitives");
    apb_write(CTRL, 32'h0);
    repeat (4) @(posedge apb_pclk);
    read_status(idle, count);
    if (!idle)
      error("STATUS: IDLE still 0 four pclk cycles after clearing ENABLE with nothing to do");
    wait_cycles(200);
  endtask

  task automatic test_core_reset();
    int number;

    configure(config_a);
    enable();

    // reset between the beats of a burst
    number = send_generated(1024, SHAPE_ANY);
    wait_writing(number);
    wait_cycles(random.range(20, 200));
    do
      @(posedge core_clk);
    while (!(axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b0));
    axi.hold_w = 1;
    wait_cycles(3);
    core_reset_assert();
    wait_cycles(5);
    void'(send_generated(700, SHAPE_TWO_GROUP));
    core_reset_release();
    wait_done(1);
    void'(send_generated(300, SHAPE_ANY, 3));
    wait_done(2);
    check_batch_count();

    // reset during a slot 0 flush
    number = send_generated(400, SHAPE_ANY, 2);
    set_stalls(70, 70, 0, 6);
    wait_flush(number);
    wait_cycles(random.range(0, 60));
    core_reset_assert();
    wait_cycles(3);
    set_stalls(100, 100, 0, 0);
    void'(send_generated(1024, SHAPE_TWO_GROUP));
    core_reset_release();
    wait_done(1);
    check_batch_count();

    // IDLE after a core reset, with the release stepped one core cycle at a
    // time across a pclk period
    disable_and_wait_idle();
    for (int step = 0; step <= int'(APB_PERIOD / core_period) + 1; step++)
      check_idle_after_core_reset(step);
  endtask

  // The idle state is set on the third core_clk edge after release. A STATUS
  // read set up after the second pclk edge that follows it by 0.5 ns or more
  // must see it, and so must every read after that while ENABLE is 0.
  task automatic check_idle_after_core_reset(int delay_cycles);
    realtime     idle_set;
    logic [31:0] data;
    bit          slave_error;
    int          waits;

    core_reset_assert();
    repeat (5) @(posedge apb_pclk);
    wait_cycles(delay_cycles);
    core_reset_release();
    repeat (3) @(posedge core_clk);
    idle_set = $realtime;

    do
      @(posedge apb_pclk);
    while ($realtime - idle_set < 0.5);
    @(posedge apb_pclk);
    #(APB_DRIVE);
    for (int read = 0; read < 4; read++) begin
      apb_access(0, STATUS, 32'h0, read == 0, data, slave_error, waits);
      if (data[0] !== 1'b1)
        error($sformatf("STATUS: IDLE reads %b in read %0d after core reset (release %0d cycles after a pclk edge)",
                        data[0], read, delay_cycles));
    end
  endtask

  task automatic test_apb_reset();
    int          number;
    logic [31:0] data;
    bit          slave_error;
    int          waits;
    bit          idle;
    int          count;

    configure(config_a);
    enable();

    // reset in mid-batch
    number = send_generated(1024, SHAPE_TWO_GROUP);
    void'(send_generated(200, SHAPE_ANY));
    wait_writing(number);
    wait_cycles(150);
    apb_reset_assert();
    allow_batches = 1;
    repeat (3) @(posedge apb_pclk);
    apb_reset_release();
    wait_done(1);
    wait_cycles(2000);
    check_all_registers();
    read_status(idle, count);
    if (!idle || count != 1)
      error($sformatf("STATUS after APB reset: IDLE %0b BATCHES %0d, expected 1 and 1", idle, count));

    // write right after release
    @(posedge apb_pclk);
    #(2.0);
    apb_reset_assert();
    repeat (2) @(posedge apb_pclk);
    @(posedge apb_pclk);
    #(APB_DRIVE);
    apb_presetn      = 1'b1;
    apb_release_time = $realtime;
    apb_access(1, STREAM_BASE0_LO, 32'h1234_5678, 1, data, slave_error, waits);
    if (waits == 0)
      error("APB: write in the first cycle after reset completed with no wait state");
    if (slave_error)
      error("APB: write in the first cycle after reset got pslverr");
    register_shadow[STREAM_BASE0_LO[5:2]] = 32'h1234_5640;
    check_register(STREAM_BASE0_LO);
    check_all_registers();

    // configure the waiting batch
    configure(config_b);
    enable();
    wait_done(2);

    // reset swept across a batch start
    for (int step = 0; step < 12; step++) begin
      real offset = -14.0 + 1.25 * step;
      wait_cycles(random.range(0, 9));
      if (offset < 0) begin
        apb_reset_assert();
        #(-offset);
        number = send_generated(random.range(8, 40), SHAPE_ANY);
      end else begin
        number = send_generated(random.range(8, 40), SHAPE_ANY);
        #(offset);
        apb_reset_assert();
      end
      repeat (2) @(posedge apb_pclk);
      apb_reset_release();
      repeat (3) @(posedge apb_pclk);
      $display("APB reset sweep offset %0.2f ns: batch %0d %s", offset, number,
               (batches[number].aw_first >= 0) ? "started before the reset" : "waits for enable");
      configure(config_b);
      enable();
      wait_done(number + 1);
    end
    check_batch_count();
  endtask

  task automatic test_backpressure();
    int number;
    configure(config_b);
    enable();

    // random stalls and response delays
    set_stalls(60, 50, 0, 12);
    done_mode    = DONE_RANDOM;
    done_percent = 40;
    void'(send_generated(300, SHAPE_TWO_GROUP));
    void'(send_generated(1024, SHAPE_ANY, 1));
    void'(send_generated(57, SHAPE_ANY, 9));
    wait_done(3);

    // one SLVERR mid-batch
    number = send_generated(600, SHAPE_TWO_GROUP);
    wait_writing(number);
    wait_cycles(40);
    axi.error_burst = axi.aw_count + 25;
    void'(send_generated(200, SHAPE_ANY));
    wait_done(5);
    if (!batches[number].axi_error)
      error("the error response did not fall in the batch it was meant for");

    // long stalls around batch ends
    set_stalls(85, 85, 0, 4);
    for (int round = 0; round < 4; round++) begin
      int eob_before = eob_accepted;
      number = send_generated(random.range(100, 500), round[0] ? SHAPE_ANY : SHAPE_TWO_GROUP);
      while (eob_accepted == eob_before)
        @(posedge core_clk);
      wait_cycles(random.range(0, 30));
      case (round)
        0: axi.hold_w = 1;
        1: axi.hold_aw = 1;
        2: begin axi.hold_aw = 1; axi.hold_w = 1; end
        default: axi.hold_w = 1;
      endcase
      wait_cycles(random.range(200, 600));
      axi.hold_aw = 0;
      axi.hold_w  = 0;
      if (round == 3) begin
        axi.b_long_percent = 3;
        axi.b_long_delay   = 150;
      end
    end
    wait_done(number + 1);

    // stalls held across a batch start
    axi.hold_w = 1;
    void'(send_generated(120, SHAPE_TWO_GROUP));
    number = send_generated(1024, SHAPE_TWO_GROUP);
    wait_cycles(400);
    axi.hold_w = 0;
    axi.b_long_percent = 0;
    wait_done(number + 1);

    // W drain after a stall, packets of one to three masks
    set_stalls(100, 100, 0, 0);
    done_mode = DONE_ALWAYS;
    number = send_group_row_batch(1024);
    check_drain_after_stall(400);
    wait_done(number + 1);
    check_batch_count();
  endtask

  function automatic int send_group_row_batch(int count);
    logic [255:0] prims[$];
    for (int i = 0; i < count; i++)
      prims.push_back(generator.group_row_box(random.range(1, 3), i, i == count - 1));
    return send_batch(prims);
  endfunction

  // Holds W until the buffer stops taking primitives, then requires a beat in
  // every cycle from the first beat on. The window ends early once the
  // end-of-batch primitive is taken, because the flush then competes for W.
  task automatic check_drain_after_stall(int window);
    int eob_before = eob_accepted;
    int waiting;
    int beats = 0;
    int gaps  = 0;

    axi.hold_w = 1;
    do begin
      waiting = prim_queue.size();
      wait_cycles(200);
    end while (prim_queue.size() != waiting);
    if (eob_accepted != eob_before)
      error("drain: the whole batch fit in the write-combining buffer, so the stall never filled it");

    axi.hold_w = 0;
    do
      @(posedge core_clk);
    while (!(axi_wvalid === 1'b1 && axi_wready));
    for (int cycle = 1; cycle < window && eob_accepted == eob_before; cycle++) begin
      @(posedge core_clk);
      if (axi_wvalid === 1'b1 && axi_wready)
        beats++;
      else
        gaps++;
    end
    if (gaps != 0)
      error($sformatf("drain: %0d cycles without a W beat among the first %0d after a W stall",
                      gaps, beats + gaps + 1));
    $display("drain after a W stall: %0d W beats in %0d cycles", beats + 1, beats + gaps + 1);
  endtask

  task automatic test_shapes();
    logic [255:0] prims[$];
    config_t      small_screen;
    config_t      short_stream;
    int           index;

    configure(config_a);
    enable();

    // large and degenerate primitives
    index = 0;
    for (int i = 0; i < 160; i++) begin
      int pick = i % 8;
      bit last = (i == 159);
      case (pick)
        0: prims.push_back(generator.full_box(0, 0, 63, 63, index, last));
        1: prims.push_back(generator.rejected(index, last));
        2: prims.push_back(generator.full_box(40, 10, 3, 50, index, last));
        3: prims.push_back(generator.wild(index, last));
        4: prims.push_back(generator.triangle(-4000, -4000, 12000, -4000, -4000, 12000, index, last));
        5: prims.push_back(generator.triangle(random.range(0, 2047), random.range(0, 2047),
                                              random.range(0, 2047), random.range(0, 2047),
                                              random.range(0, 2047), random.range(0, 2047), index, last));
        6: prims.push_back(generator.full_box(random.range(0, 63), random.range(0, 63), 63, 63, index, last));
        default: prims.push_back(generator.any_shape(index, last));
      endcase
      index = (i == 158) ? 1023 : index + random.range(1, 6);
    end
    void'(send_batch(prims));

    // Every primitive hits groups 0 and 1, so the same summary words are updated back to back.
    prims.delete();
    for (int i = 0; i < 256; i++)
      prims.push_back(generator.full_box(random.range(6, 7), random.range(0, 7), random.range(8, 9),
                                         random.range(0, 7), i * 4, i == 255));
    void'(send_batch(prims));

    // single-primitive and empty batches
    prims.delete();
    prims.push_back(generator.two_group(1000, 1));
    void'(send_batch(prims));
    prims.delete();
    for (int i = 0; i < 20; i++)
      prims.push_back(generator.rejected(i, i == 19));
    void'(send_batch(prims));
    wait_done(4);

    // clipping to a small screen
    small_screen = config_b;
    small_screen.last_col = 6'd20;
    small_screen.last_row = 6'd13;
    disable_and_wait_idle();
    configure(small_screen);
    enable();
    prims.delete();
    for (int i = 0; i < 200; i++) begin
      bit last = (i == 199);
      case (i % 5)
        0: prims.push_back(generator.full_box(random.range(0, 20), random.range(0, 13), 63, 63, i, last));
        1: prims.push_back(generator.full_box(random.range(21, 63), random.range(0, 63), 63, 63, i, last));
        2: prims.push_back(generator.full_box(random.range(0, 63), random.range(14, 63), 63, 63, i, last));
        default: prims.push_back(generator.any_shape(i, last));
      endcase
    end
    void'(send_batch(prims));
    wait_done(5);

    // decreasing and repeated indices
    prims.delete();
    for (int i = 0; i < 100; i++) begin
      int value = (i < 50) ? 10 * i : 10 * i - 300;
      if (i == 80)
        value = 10 * 79 - 300;
      prims.push_back(generator.two_group(value, i == 99));
    end
    void'(send_batch(prims));
    wait_done(6);

    // stream overflow
    short_stream = config_a;
    short_stream.stream_lines = 16'd6;
    disable_and_wait_idle();
    configure(short_stream);
    enable();
    void'(send_generated(150, SHAPE_ANY, 6));
    wait_done(7);
    short_stream.stream_lines = 16'd0;
    disable_and_wait_idle();
    configure(short_stream);
    enable();
    void'(send_generated(40, SHAPE_TWO_GROUP, 20));
    wait_done(8);
    check_batch_count();
  endtask

  task automatic test_registers();
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [11:0] unmapped[6] = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [31:0] data;
    bit          idle;
    int          count;
    int          number;

    // reset values
    check_all_registers();
    read_status(idle, count);
    if (!idle || count != 0)
      error($sformatf("STATUS after reset: IDLE %0b BATCHES %0d", idle, count));

    // read back every register
    foreach (patterns[p]) begin
      for (int i = 2; i < 12; i++)
        apb_write(12'(4 * i), patterns[p] ^ (32'h0101_0101 * i));
      check_all_registers();
    end
    apb_write(CTRL, 32'hFFFF_FFFE);
    check_register(CTRL);

    // unmapped and read-only addresses
    foreach (unmapped[u]) begin
      apb_write(unmapped[u], 32'hFFFF_FFFF);
      apb_read(unmapped[u], data);
    end
    apb_write(STATUS, 32'hFFFF_FFFF);
    check_all_registers();
    read_status(idle, count);
    if (!idle || count != 0)
      error("STATUS changed by a write");

    // rewrite mid-batch
    configure(config_a);
    enable();
    number = send_generated(1024, SHAPE_TWO_GROUP);
    void'(send_generated(300, SHAPE_ANY));
    void'(send_generated(200, SHAPE_TWO_GROUP));
    wait_writing(number);
    wait_cycles(20);
    configure(config_b);
    wait_done(3);
    check_all_registers();
    check_batch_count();

    // disable acknowledgement swept across a batch start
    for (int step = 0; step < 8; step++) begin
      real offset = -10.0 + 2.5 * step;
      wait_cycles(random.range(0, 9));
      if (offset < 0) begin
        apb_write(CTRL, 32'h0);
        #(-offset);
        number = send_generated(random.range(20, 60), SHAPE_TWO_GROUP);
      end else begin
        number = send_generated(random.range(20, 60), SHAPE_TWO_GROUP);
        #(offset);
      end
      disable_and_wait_idle();
      $display("disable sweep offset %0.1f ns: batch %0d %s", offset, number,
               (done_taken > number) ? "completed before IDLE" : "held until enable");
      wait_cycles(600);
      enable();
      wait_done(number + 1);
    end

    // disable mid-batch
    number = send_generated(1024, SHAPE_ANY);
    wait_writing(number);
    disable_and_wait_idle();
    if (done_taken != number + 1)
      error($sformatf("STATUS: IDLE read 1 before batch %0d completed", number));
    enable();
    check_batch_count();
  endtask

  task automatic test_slow_reader();
    done_mode = DONE_HOLD;
    configure(config_a);
    enable();
    void'(send_generated(300, SHAPE_TWO_GROUP));
    void'(send_generated(300, SHAPE_TWO_GROUP));
    void'(send_generated(300, SHAPE_TWO_GROUP));
    void'(send_generated(100, SHAPE_ANY));

    // third batch waits for slot 0
    wait_cycles(3000);
    if (done_offered != 1 || write_batch != 2)
      error($sformatf("slow reader: %0d done offers and %0d batches written with done_ready held",
                      done_offered, write_batch));
    done_grants = 1;
    wait_done(1);
    wait_cycles(2500);
    if (done_offered != 2 || write_batch != 3)
      error($sformatf("slow reader: %0d done offers and %0d batches written after one handshake",
                      done_offered, write_batch));
    done_grants = 2;
    wait_done(3);
    wait_cycles(800);
    done_mode    = DONE_RANDOM;
    done_percent = 5;
    void'(send_generated(200, SHAPE_TWO_GROUP));
    void'(send_generated(150, SHAPE_ANY));
    wait_done(6);
    check_batch_count();
  endtask

  task automatic test_long_stream();
    logic [255:0] prims[$];
    config_t      long_config;
    int           number;
    int           waiting;
    int           beats;

    long_config              = config_a;
    long_config.stream_lines = 16'd9216;
    configure(long_config);
    enable();

    // Whole-screen primitives take 72 words each, so the batch passes 8,192 stream lines.
    for (int i = 0; i < 1024; i++) begin
      bit last = (i == 1023);
      if (i % 16 == 15)
        prims.push_back(generator.any_shape(i, last));
      else
        prims.push_back(generator.full_box(0, 0, 63, 63, i, last));
    end

    // W stall until the write-combining buffer is full
    axi.hold_w = 1;
    number = send_batch(prims);
    wait_cycles(2400);
    waiting = prim_queue.size();
    wait_cycles(600);
    if (prim_queue.size() != waiting)
      error($sformatf("long stream: %0d primitives taken after 2,400 cycles of W stall, so the buffer never filled",
                      waiting - prim_queue.size()));

    // Packets of eight masks can leave single idle cycles in the drain, so its rate is printed only.
    axi.hold_w = 0;
    beats = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge core_clk);
      if (axi_wvalid === 1'b1 && axi_wready)
        beats++;
    end
    $display("write-combining buffer drain: %0d W beats in the first 400 cycles after the stall", beats);

    wait_done(number + 1);
    if (batches[number].lines_total <= 8192)
      error($sformatf("long stream: the batch wrote only %0d stream lines", batches[number].lines_total));
    check_batch_count();
  endtask

  task automatic test_random();
    int target = 10;
    bit did_core_reset = 0;
    bit did_apb_reset  = 0;
    bit did_error      = 0;

    prim_gap_percent = random.range(0, 20);
    configure(config_a);
    enable();
    while (done_taken < target) begin
      int choice = random.range(0, 99);
      int number;
      set_stalls(random.range(40, 100), random.range(40, 100), 0, random.range(0, 20));
      done_mode    = random.chance(50) ? DONE_RANDOM : DONE_ALWAYS;
      done_percent = random.range(10, 90);
      number = send_generated(random.chance(30) ? random.range(500, 1024) : random.range(1, 200),
                              random.chance(50) ? SHAPE_ANY : SHAPE_TWO_GROUP, random.range(1, 4));
      if (choice < 12 && !did_error) begin
        wait_writing(number);
        axi.error_burst = axi.aw_count + random.range(1, 20);
        did_error = 1;
      end else if (choice < 24 && !did_core_reset && number > 1) begin
        wait_writing(number);
        wait_cycles(random.range(0, 100));
        core_reset_assert();
        wait_cycles(random.range(1, 6));
        core_reset_release();
        did_core_reset = 1;
        target = 5;
        continue;
      end else if (choice < 36 && !did_apb_reset) begin
        wait_writing(number);
        apb_reset_assert();
        allow_batches = number + 1;
        repeat (random.range(1, 4)) @(posedge apb_pclk);
        apb_reset_release();
        wait_done(number + 1);
        configure(random.chance(50) ? config_a : config_b);
        enable();
        did_apb_reset = 1;
      end else if (choice < 50) begin
        config_t next = random.chance(50) ? config_a : config_b;
        next.stream_lines = random.chance(25) ? 16'(random.range(0, 40)) : 16'd2048;
        next.last_col     = random.chance(30) ? 6'(random.range(0, 63)) : 6'd63;
        next.last_row     = random.chance(30) ? 6'(random.range(0, 63)) : 6'd63;
        wait_done(number + 1);
        disable_and_wait_idle();
        configure(next);
        enable();
      end
      wait_done(number > 1 ? number - 1 : 0);
    end
    wait_done(batches.size());
    check_batch_count();
  endtask

  // ===========================================================================
  // Sequence and watchdog
  // ===========================================================================

  initial begin
    #(0.001);
    random    = new(64'(seed) * 64'h1_0000_0001 + 64'(test_name.len()));
    generator = new(random);
    // Resets start high and fall so that two-state simulators see the edge.
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    #(0.001);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    #(40.0);
    apb_reset_release();
    core_reset_release();
    wait_cycles(140);

    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "backpressure": test_backpressure();
      "shapes":      test_shapes();
      "registers":   test_registers();
      "slow_reader": test_slow_reader();
      "long_stream": test_long_stream();
      "random":      test_random();
      default:       error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (prim_queue.size() != 0)
      error($sformatf("%0d primitives never accepted", prim_queue.size()));
    if (done_taken != batches.size())
      error($sformatf("%0d batches sent, %0d completed", batches.size(), done_taken));
    finish_bench();
  end

  // The longest run (long_stream) ends near 71 us of simulated time, so this limit only catches a hang.
  initial begin
    #(400_000.0);
    error("watchdog: simulation time limit reached");
    finish_bench();
  end

endmodule
