// ============================================================================
// vanikoro_bin.sv
// Vanikoro-BIN tile binner top level
// ============================================================================

module vanikoro_bin #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  output logic         done_valid,
  input  logic         done_ready,
  output logic         done_slot,
  output logic [19:0]  done_bytes,
  output logic         done_order,
  output logic         done_overflow,
  output logic         done_axi_error,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis, which drives scan_out and reads scan_in
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets and enable synchronizer
  // --------------------------------------------------------------------------

  logic core_reset;
  logic apb_reset;
  logic cfg_enable;
  logic enable;

  vbin_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  vbin_reset_sync u_apb_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .reset (apb_reset)
  );

  vbin_sync_2ff #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (cfg_enable),
    .q     (enable)
  );

  // --------------------------------------------------------------------------
  // APB register file
  // --------------------------------------------------------------------------

  logic [5:0]  cfg_last_col;
  logic [5:0]  cfg_last_row;
  logic [15:0] cfg_stream_lines;
  logic [39:6] cfg_stream_base0;
  logic [39:6] cfg_stream_base1;
  logic [39:6] cfg_summary_base0;
  logic [39:6] cfg_summary_base1;
  logic        core_idle;
  logic [15:0] batches_gray;

  vbin_apb_regs u_apb_regs (
    .clk               (apb_pclk),
    .reset             (apb_reset),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_enable        (cfg_enable),
    .cfg_last_col      (cfg_last_col),
    .cfg_last_row      (cfg_last_row),
    .cfg_stream_lines  (cfg_stream_lines),
    .cfg_stream_base0  (cfg_stream_base0),
    .cfg_stream_base1  (cfg_stream_base1),
    .cfg_summary_base0 (cfg_summary_base0),
    .cfg_summary_base1 (cfg_summary_base1),
    .core_idle         (core_idle),
    .core_batches_gray (batches_gray)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  // Each gate is held open while core_reset is asserted, so that the
  // synchronous reset reaches every flip-flop behind it
  logic             walker_clk;
  logic             packer_clk;
  logic             merge_clk;
  logic [LANES-1:0] lane_clk;

  logic             prim_waiting;
  logic             walker_busy;
  logic             packer_busy;
  logic             merge_busy;
  logic [LANES-1:0] lane_busy;
  logic             step_valid;
  logic             result_valid;
  logic             batch_start;
  logic             flush_active;
  logic             clear_done;

  vbin_clock_gate u_walker_gate (
    .clk         (core_clk),
    .enable      (core_reset || walker_busy || prim_waiting),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  // The packer's busy term compares counters and next-state values, too deep
  // for an enable that must settle before the gate, which is clocked a branch
  // insertion earlier than the flops it serves. It is taken one cycle late,
  // and the input terms are held one more cycle to cover the edge in which
  // they change the packer's state.
  logic packer_busy_held;
  logic result_valid_held;
  logic batch_start_held;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      packer_busy_held  <= 1'b0;
      result_valid_held <= 1'b0;
      batch_start_held  <= 1'b0;
    end else begin
      packer_busy_held  <= packer_busy;
      result_valid_held <= result_valid;
      batch_start_held  <= batch_start;
    end
  end

  vbin_clock_gate u_packer_gate (
    .clk         (core_clk),
    .enable      (core_reset || packer_busy_held || result_valid || result_valid_held
                  || batch_start || batch_start_held),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  // The merge gate follows the flush state rather than each bank read,
  // which keeps the read decision off the gate enable path
  vbin_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (core_reset || merge_busy || result_valid || flush_active || !clear_done),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    vbin_clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (core_reset || step_valid || lane_busy[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Primitive input and group walker
  // --------------------------------------------------------------------------

  logic [255:0]                walker_data;
  logic                        walker_ready;
  logic                        batch_open;
  logic                        space_ok;
  logic [5:0]                  screen_last_col;
  logic [5:0]                  screen_last_row;
  logic                        step_first;
  logic                        step_last;
  logic [9:0]                  step_index;
  logic                        step_eob;
  logic [LANES-1:0]            step_lane_valid;
  logic [LANES-1:0][5:0]       step_group;
  logic [LANES-1:0][2:0][37:0] step_e0;
  logic [LANES-1:0][2:0][17:0] step_a;
  logic [LANES-1:0][2:0][17:0] step_b;
  logic [LANES-1:0][2:0]       step_col_lo;
  logic [LANES-1:0][2:0]       step_col_hi;
  logic [LANES-1:0][2:0]       step_row_lo;
  logic [LANES-1:0][2:0]       step_row_hi;
  logic                        order_error;
  logic                        batch_end;

  vbin_prim_in u_prim_in (
    .clk        (core_clk),
    .reset      (core_reset),
    .hold       (!clear_done),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data),
    .out_valid  (prim_waiting),
    .out_ready  (walker_ready),
    .out_data   (walker_data)
  );

  vbin_group_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk             (walker_clk),
    .reset           (core_reset),
    .in_valid        (prim_waiting),
    .in_ready        (walker_ready),
    .in_data         (walker_data),
    .batch_open      (batch_open),
    .space_ok        (space_ok),
    .screen_last_col (screen_last_col),
    .screen_last_row (screen_last_row),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_index      (step_index),
    .step_eob        (step_eob),
    .lane_valid      (step_lane_valid),
    .lane_group      (step_group),
    .lane_e0         (step_e0),
    .lane_a          (step_a),
    .lane_b          (step_b),
    .lane_col_lo     (step_col_lo),
    .lane_col_hi     (step_col_hi),
    .lane_row_lo     (step_row_lo),
    .lane_row_hi     (step_row_hi),
    .order_error     (order_error),
    .batch_end       (batch_end),
    .busy            (walker_busy)
  );

  // --------------------------------------------------------------------------
  // Coverage lanes
  // --------------------------------------------------------------------------

  // Lane 0 carries the step context in its tag, every other lane only its
  // own group. All lanes take every step, so their outputs stay aligned.
  localparam int CONTEXT_W = 13 + LANES + 6;

  logic [CONTEXT_W-1:0]  step_context;
  logic [CONTEXT_W-1:0]  result_context;
  logic                  result_first;
  logic                  result_last;
  logic [9:0]            result_index;
  logic                  result_eob;
  logic [LANES-1:0]      result_lane_valid;
  logic [LANES-1:0][5:0] result_group;
  logic [LANES-1:0][63:0] result_mask;
  logic [LANES-1:0]      result_empty;
  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0]      merge_valid;

  assign step_context = {step_first, step_last, step_index, step_eob, step_lane_valid, step_group[0]};

  assign {result_first, result_last, result_index, result_eob, result_lane_valid, result_group[0]} = result_context;

  assign result_valid = lane_out_valid[0];

  vbin_coverage_lane #(
    .TAG_W (CONTEXT_W)
  ) u_lane_0 (
    .clk       (lane_clk[0]),
    .reset     (core_reset),
    .in_valid  (step_valid),
    .in_tag    (step_context),
    .e0        (step_e0[0]),
    .a         (step_a[0]),
    .b         (step_b[0]),
    .col_lo    (step_col_lo[0]),
    .col_hi    (step_col_hi[0]),
    .row_lo    (step_row_lo[0]),
    .row_hi    (step_row_hi[0]),
    .out_valid (lane_out_valid[0]),
    .out_tag   (result_context),
    .out_mask  (result_mask[0]),
    .out_empty (result_empty[0]),
    .busy      (lane_busy[0])
  );

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    vbin_coverage_lane #(
      .TAG_W (6)
    ) u_lane (
      .clk       (lane_clk[lane]),
      .reset     (core_reset),
      .in_valid  (step_valid),
      .in_tag    (step_group[lane]),
      .e0        (step_e0[lane]),
      .a         (step_a[lane]),
      .b         (step_b[lane]),
      .col_lo    (step_col_lo[lane]),
      .col_hi    (step_col_hi[lane]),
      .row_lo    (step_row_lo[lane]),
      .row_hi    (step_row_hi[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_tag   (result_group[lane]),
      .out_mask  (result_mask[lane]),
      .out_empty (result_empty[lane]),
      .busy      (lane_busy[lane])
    );
  end

  assign merge_valid = lane_out_valid & result_lane_valid & ~result_empty;

  // --------------------------------------------------------------------------
  // Summary merge
  // --------------------------------------------------------------------------

  logic         flush_read;
  logic [6:0]   flush_addr;
  logic [511:0] flush_data;
  logic         flush_data_valid;

  vbin_summary_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk              (merge_clk),
    .reset            (core_reset),
    .lane_valid       (merge_valid),
    .lane_group       (result_group),
    .lane_mask        (result_mask),
    .lane_chunk       (result_index[9:6]),
    .flush_read       (flush_read),
    .flush_addr       (flush_addr),
    .flush_data_valid (flush_data_valid),
    .flush_data       (flush_data),
    .clear_done       (clear_done),
    .busy             (merge_busy)
  );

  // --------------------------------------------------------------------------
  // Stream packer
  // --------------------------------------------------------------------------

  logic [39:6]          stream_base;
  logic [15:0]          stream_lines;
  logic                 stream_aw_valid;
  logic                 stream_aw_ready;
  logic [39:0]          stream_aw_addr;
  logic                 stream_w_valid;
  logic                 stream_w_ready;
  logic [255:0]         stream_w_data;
  logic                 stream_w_last;
  logic [16:0][19:0]    chunk_offset;
  logic                 stream_overflow;
  logic                 stream_done;
  logic                 stream_drained;

  vbin_stream_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (packer_clk),
    .reset        (core_reset),
    .batch_start  (batch_start),
    .stream_base  ({stream_base, 6'b0}),
    .stream_lines (stream_lines),
    .step_valid   (result_valid),
    .step_first   (result_first),
    .step_last    (result_last),
    .step_index   (result_index),
    .step_eob     (result_eob),
    .lane_valid   (result_lane_valid),
    .lane_group   (result_group),
    .lane_mask    (result_mask),
    .lane_empty   (result_empty),
    .space_ok     (space_ok),
    .src_aw_valid (stream_aw_valid),
    .src_aw_ready (stream_aw_ready),
    .src_aw_addr  (stream_aw_addr),
    .src_w_valid  (stream_w_valid),
    .src_w_ready  (stream_w_ready),
    .src_w_data   (stream_w_data),
    .src_w_last   (stream_w_last),
    .chunk_offset (chunk_offset),
    .overflow     (stream_overflow),
    .stream_done  (stream_done),
    .drained      (stream_drained),
    .busy         (packer_busy)
  );

  // --------------------------------------------------------------------------
  // Batch controller and flush
  // --------------------------------------------------------------------------

  logic         flush_aw_valid;
  logic         flush_aw_ready;
  logic [39:0]  flush_aw_addr;
  logic         flush_w_valid;
  logic         flush_w_ready;
  logic [255:0] flush_w_data;
  logic         flush_w_last;
  logic         writer_idle;
  logic         writer_error;
  logic         clear_errors;

  vbin_flush_engine u_flush (
    .clk                (core_clk),
    .reset              (core_reset),
    .enable             (enable),
    .prim_waiting       (prim_waiting),
    .clear_done         (clear_done),
    .batch_open         (batch_open),
    .batch_start        (batch_start),
    .cfg_last_col       (cfg_last_col),
    .cfg_last_row       (cfg_last_row),
    .cfg_stream_lines   (cfg_stream_lines),
    .cfg_stream_base0   (cfg_stream_base0),
    .cfg_stream_base1   (cfg_stream_base1),
    .cfg_summary_base0  (cfg_summary_base0),
    .cfg_summary_base1  (cfg_summary_base1),
    .screen_last_col    (screen_last_col),
    .screen_last_row    (screen_last_row),
    .stream_lines       (stream_lines),
    .stream_base        (stream_base),
    .walker_batch_end   (batch_end),
    .walker_order_error (order_error),
    .walker_busy        (walker_busy),
    .lanes_busy         (|lane_busy),
    .merge_busy         (merge_busy),
    .stream_done        (stream_done),
    .stream_drained     (stream_drained),
    .stream_overflow    (stream_overflow),
    .chunk_offset       (chunk_offset),
    .flush_active       (flush_active),
    .flush_read         (flush_read),
    .flush_addr         (flush_addr),
    .flush_data         (flush_data),
    .flush_data_valid   (flush_data_valid),
    .aw_valid           (flush_aw_valid),
    .aw_ready           (flush_aw_ready),
    .aw_addr            (flush_aw_addr),
    .w_valid            (flush_w_valid),
    .w_ready            (flush_w_ready),
    .w_data             (flush_w_data),
    .w_last             (flush_w_last),
    .writer_idle        (writer_idle),
    .writer_error       (writer_error),
    .clear_errors       (clear_errors),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_slot          (done_slot),
    .done_bytes         (done_bytes),
    .done_order         (done_order),
    .done_overflow      (done_overflow),
    .done_axi_error     (done_axi_error),
    .idle               (core_idle),
    .batches_gray       (batches_gray)
  );

  // --------------------------------------------------------------------------
  // AXI write master
  // --------------------------------------------------------------------------

  vbin_axi_writer u_writer (
    .clk             (core_clk),
    .reset           (core_reset),
    .flush_aw_valid  (flush_aw_valid),
    .flush_aw_ready  (flush_aw_ready),
    .flush_aw_addr   (flush_aw_addr),
    .flush_w_valid   (flush_w_valid),
    .flush_w_ready   (flush_w_ready),
    .flush_w_data    (flush_w_data),
    .flush_w_last    (flush_w_last),
    .stream_aw_valid (stream_aw_valid),
    .stream_aw_ready (stream_aw_ready),
    .stream_aw_addr  (stream_aw_addr),
    .stream_w_valid  (stream_w_valid),
    .stream_w_ready  (stream_w_ready),
    .stream_w_data   (stream_w_data),
    .stream_w_last   (stream_w_last),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .clear_errors    (clear_errors),
    .error_seen      (writer_error),
    .idle            (writer_idle)
  );

endmodule
