// =============================================================================
// mutant_equiv.sv: merge clock-gate mutant against the original
// =============================================================================

// The gold enable is copied from the merge gate in rtl/vanikoro_bin.sv, and
// mutant_equiv.sh checks that line before the proof.

module mutant_equiv (
  input logic         clk,
  input logic         core_reset,
  input logic         result_valid,
  input logic         flush_active,
  input logic         lane_request,
  input logic [5:0]   lane_group,
  input logic [63:0]  lane_mask,
  input logic [3:0]   lane_chunk,
  input logic         flush_request,
  input logic [6:0]   flush_addr
);

  // ===========================================================================
  // Environment
  // ===========================================================================

  // The reset synchronizer holds core_reset for two edges at least. The first
  // reset from a free start can clear bank address 0 with a stale mask, which
  // the second edge overwrites with zero, so checks start after that edge.
  logic       reset_past = 1'b0;
  logic       reset_older = 1'b0;
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    reset_past  <= core_reset;
    reset_older <= reset_past;
    if (!reset_seen)
      reset_edges <= core_reset ? reset_edges + 2'd1 : 2'd0;
  end

  assign reset_seen = (reset_edges == 2'd2);

  always_comb begin
    if (reset_past && !reset_older)
      assume (core_reset);
  end

  // At the top, merge_valid implies result_valid (LANES = 1) and flush_read
  // implies flush_active, both by construction.
  logic lane_valid;
  logic flush_read;

  assign lane_valid = lane_request && result_valid;
  assign flush_read = flush_request && flush_active;

  // ===========================================================================
  // Gold and mutant merge units
  // ===========================================================================

  logic         gold_enable;
  logic         gold_clk;
  logic         gold_busy;
  logic         gold_clear_done;
  logic         gold_data_valid;
  logic [511:0] gold_data;
  logic         mutant_clk;
  logic         mutant_busy;
  logic         mutant_clear_done;
  logic         mutant_data_valid;
  logic [511:0] mutant_data;

  assign gold_enable = core_reset || gold_busy || result_valid || flush_active || !gold_clear_done;

  vbin_clock_gate u_gold_gate (
    .clk         (clk),
    .enable      (gold_enable),
    .test_enable (1'b0),
    .gated_clk   (gold_clk)
  );

  vbin_summary_merge #(
    .LANES (1)
  ) u_gold (
    .clk              (gold_clk),
    .reset            (core_reset),
    .lane_valid       (lane_valid),
    .lane_group       (lane_group),
    .lane_mask        (lane_mask),
    .lane_chunk       (lane_chunk),
    .flush_read       (flush_read),
    .flush_addr       (flush_addr),
    .flush_data_valid (gold_data_valid),
    .flush_data       (gold_data),
    .clear_done       (gold_clear_done),
    .busy             (gold_busy)
  );

  // The survivor inverts the clear term. BAD_MUTANT also drops the busy term,
  // which stops the bank clear, so the proof must fail on it.
  logic mutant_enable;

`ifdef BAD_MUTANT
  assign mutant_enable = core_reset || result_valid || flush_active || mutant_clear_done;
`else
  assign mutant_enable = core_reset || mutant_busy || result_valid || flush_active || mutant_clear_done;
`endif

  vbin_clock_gate u_mutant_gate (
    .clk         (clk),
    .enable      (mutant_enable),
    .test_enable (1'b0),
    .gated_clk   (mutant_clk)
  );

  vbin_summary_merge #(
    .LANES (1)
  ) u_mutant (
    .clk              (mutant_clk),
    .reset            (core_reset),
    .lane_valid       (lane_valid),
    .lane_group       (lane_group),
    .lane_mask        (lane_mask),
    .lane_chunk       (lane_chunk),
    .flush_read       (flush_read),
    .flush_addr       (flush_addr),
    .flush_data_valid (mutant_data_valid),
    .flush_data       (mutant_data),
    .clear_done       (mutant_clear_done),
    .busy             (mutant_busy)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  // The macros are cut out and both copies read the same free word. That is
  // sound because both copies are shown to give their banks the same reads
  // and writes on the same edges, and an edge with both enables low changes
  // neither the memory nor the read register of the macro model.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic gold_operation;
    logic mutant_operation;

    assign gold_operation   = gold_enable
                           && (u_gold.g_bank[bank].read_enable || u_gold.g_bank[bank].write_enable);
    assign mutant_operation = mutant_enable
                           && (u_mutant.g_bank[bank].read_enable || u_mutant.g_bank[bank].write_enable);

    always_comb begin
      assume (u_gold.g_bank[bank].read_data == u_mutant.g_bank[bank].read_data);
      if (reset_seen) begin
        assert (gold_operation == mutant_operation);
        if (gold_operation) begin
          assert (u_gold.g_bank[bank].read_enable == u_mutant.g_bank[bank].read_enable);
          assert (u_gold.g_bank[bank].write_enable == u_mutant.g_bank[bank].write_enable);
          if (u_gold.g_bank[bank].read_enable)
            assert (u_gold.g_bank[bank].read_addr == u_mutant.g_bank[bank].read_addr);
          if (u_gold.g_bank[bank].write_enable) begin
            assert (u_gold.g_bank[bank].write_addr == u_mutant.g_bank[bank].write_addr);
            assert (u_gold.g_bank[bank].write_data == u_mutant.g_bank[bank].write_data);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // These relate the registers of the two copies and make the output checks
  // inductive. A register may differ only while the flag that qualifies it is
  // low, because the mutant also loads it in cycles that the gold copy skips.
  always_comb begin
    if (reset_seen) begin
      assert (u_gold.clearing == !u_gold.clear_done);
      assert (u_mutant.clearing == !u_mutant.clear_done);
      assert (u_gold.clearing == u_mutant.clearing);
      assert (u_gold.clear_addr == u_mutant.clear_addr);
      assert (u_gold.flush_pending == u_mutant.flush_pending);
      assert (u_gold.in_valid == u_mutant.in_valid);
      if (u_gold.in_valid) begin
        assert (u_gold.in_group == u_mutant.in_group);
        assert (u_gold.in_mask == u_mutant.in_mask);
        assert (u_gold.in_chunk == u_mutant.in_chunk);
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_invariant
    always_comb begin
      if (reset_seen) begin
        assert (u_gold.rmw_valid[bank] == u_mutant.rmw_valid[bank]);
        assert (u_gold.g_bank[bank].take_read == u_mutant.g_bank[bank].take_read);
        assert (u_gold.g_bank[bank].take_forward == u_mutant.g_bank[bank].take_forward);
        assert (u_gold.g_bank[bank].flush_forward == u_mutant.g_bank[bank].flush_forward);
        if (u_gold.g_bank[bank].take_read || u_gold.g_bank[bank].take_forward
            || u_gold.g_bank[bank].flush_forward || u_gold.flush_pending)
          assert (u_gold.rmw_valid[bank]);
        if (u_gold.rmw_valid[bank])
          assert (u_gold.g_bank[bank].rmw_addr == u_mutant.g_bank[bank].rmw_addr);
        if (u_gold.rmw_valid[bank] || u_gold.clearing)
          assert (u_gold.g_bank[bank].rmw_mask == u_mutant.g_bank[bank].rmw_mask);
        if (u_gold.g_bank[bank].take_forward || u_gold.g_bank[bank].flush_forward)
          assert (u_gold.g_bank[bank].forward_data == u_mutant.g_bank[bank].forward_data);
      end
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    if (reset_seen) begin
      assert (gold_busy == mutant_busy);
      assert (gold_clear_done == mutant_clear_done);
      assert (gold_data_valid == mutant_data_valid);
      assert (gold_data == mutant_data);
    end
  end

endmodule
