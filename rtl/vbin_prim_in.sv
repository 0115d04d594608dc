// ============================================================================
// vbin_prim_in.sv
// Primitive input skid buffer
// ============================================================================

module vbin_prim_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  logic [1:0][255:0] entry;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              push;
  logic              pop;

  assign push = prim_valid && prim_ready;
  assign pop  = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      prim_ready    <= 1'b0;
    end else begin
      count      <= count_next;
      prim_ready <= !hold && (count_next < 2'd2);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Entry storage
  // The free entry is loaded whenever prim_ready is high, valid or not, so
  // that prim_valid (late port input) steers only the pointers and not the
  // enables of 512 data flops. An entry counts once push is seen.
  always_ff @(posedge clk) begin
    if (prim_ready) begin
      entry[write_pointer] <= prim_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_pointer];

endmodule
