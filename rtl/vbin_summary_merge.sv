// ============================================================================
// vbin_summary_merge.sv
// Summary banks with one-cycle read-modify-write
// ============================================================================

module vbin_summary_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][5:0]  lane_group,
  input  logic [LANES-1:0][63:0] lane_mask,
  input  logic [3:0]             lane_chunk,

  input  logic                   flush_read,
  input  logic [6:0]             flush_addr,
  output logic                   flush_data_valid,
  output logic [511:0]           flush_data,

  output logic                   clear_done,
  output logic                   busy
);

  localparam int BANKS = 8;

  // --------------------------------------------------------------------------
  // Lane input registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0][5:0]  in_group;
  logic [LANES-1:0][63:0] in_mask;
  logic [3:0]             in_chunk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_group <= lane_group;
    in_mask  <= lane_mask;
    in_chunk <= lane_chunk;
  end

  // --------------------------------------------------------------------------
  // Lane to bank steering
  // --------------------------------------------------------------------------

  // Bank {gy[0], gx[1:0]}, address {chunk, gy[2:1], gx[2]} with group = {gy, gx}
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][6:0]  lane_addr;
  logic [BANKS-1:0]       request_valid;
  logic [BANKS-1:0][6:0]  request_addr;
  logic [BANKS-1:0][63:0] request_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_bank[lane] = {in_group[lane][3], in_group[lane][1:0]};
    assign lane_addr[lane] = {in_chunk, in_group[lane][5:4], in_group[lane][2]};
  end

  always_comb begin
    request_valid = '0;
    request_addr  = '0;
    request_mask  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_valid[lane] && lane_bank[lane] == 3'(bank)) begin
          request_valid[bank] = 1'b1;
          request_addr[bank]  = request_addr[bank] | lane_addr[lane];
          request_mask[bank]  = request_mask[bank] | in_mask[lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Post-reset clear
  // --------------------------------------------------------------------------

  logic       clearing;
  logic [6:0] clear_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush timing
  // --------------------------------------------------------------------------

  logic flush_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_read;
    end
  end

  assign flush_data_valid = flush_pending;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] rmw_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic        read_enable;
    logic [6:0]  read_addr;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_addr;
    logic [63:0] write_data;

    logic [6:0]  rmw_addr;
    logic [63:0] rmw_mask;
    logic        write_hit;
    logic        take_read;
    logic        take_forward;
    logic        flush_forward;
    logic [63:0] forward_data;

    // Read issue
    assign read_enable = request_valid[bank] | flush_read;
    assign read_addr   = flush_read ? flush_addr : request_addr[bank];
    assign write_hit   = write_enable && write_addr == read_addr;

    // Both selects come from flip-flops, so the loop from read_data to
    // write_data is one AND-OR level and the OR with the mask. A flush
    // read leaves both selects low and writes the word back as zero.
    always_ff @(posedge clk) begin
      if (reset) begin
        rmw_valid[bank] <= 1'b0;
        take_read       <= 1'b0;
        take_forward    <= 1'b0;
        flush_forward   <= 1'b0;
      end else begin
        rmw_valid[bank] <= read_enable;
        take_read       <= request_valid[bank] & ~write_hit;
        take_forward    <= request_valid[bank] & write_hit;
        flush_forward   <= flush_read & write_hit;
      end
    end

    always_ff @(posedge clk) begin
      rmw_addr     <= read_addr;
      rmw_mask     <= request_mask[bank];
      forward_data <= write_data;
    end

    // Write back
    assign write_enable = clearing | rmw_valid[bank];
    assign write_addr   = clearing ? clear_addr : rmw_addr;
    assign write_data   = ({64{take_read}} & read_data) | ({64{take_forward}} & forward_data) | rmw_mask;

    // Flush data with the same forwarding as the merge
    assign flush_data[64*bank +: 64] = flush_forward ? forward_data : read_data;

    vbin_sram_summary u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );

  end

  assign busy = (|in_valid) | (|rmw_valid) | clearing;

endmodule
