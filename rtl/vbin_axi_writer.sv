// ============================================================================
// vbin_axi_writer.sv
// AXI4 write master shared by flush and stream
// ============================================================================

module vbin_axi_writer (
  input  logic         clk,
  input  logic         reset,

  input  logic         flush_aw_valid,
  output logic         flush_aw_ready,
  input  logic [39:0]  flush_aw_addr,
  input  logic         flush_w_valid,
  output logic         flush_w_ready,
  input  logic [255:0] flush_w_data,
  input  logic         flush_w_last,

  input  logic         stream_aw_valid,
  output logic         stream_aw_ready,
  input  logic [39:0]  stream_aw_addr,
  input  logic         stream_w_valid,
  output logic         stream_w_ready,
  input  logic [255:0] stream_w_data,
  input  logic         stream_w_last,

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

  input  logic         clear_errors,
  output logic         error_seen,
  output logic         idle
);

  // --------------------------------------------------------------------------
  // Burst accounting
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic       aw_take;
  logic       w_take;
  logic       w_take_last;
  logic       burst_done;
  logic       b_seen;
  logic [2:0] bursts_open;
  logic [7:0] outstanding;

  assign burst_done = w_take && w_take_last;

  // Bursts accepted from a source whose beats are not all taken yet
  always_ff @(posedge clk) begin
    if (reset) begin
      bursts_open <= '0;
    end else if (aw_take && !burst_done) begin
      bursts_open <= bursts_open + 3'd1;
    end else if (!aw_take && burst_done) begin
      bursts_open <= bursts_open - 3'd1;
    end
  end

  // Bursts accepted from a source that still wait for their response
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (aw_take && !b_seen) begin
      outstanding <= outstanding + 8'd1;
    end else if (!aw_take && b_seen && outstanding != 8'd0) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  assign idle = (outstanding == 8'd0);

  // --------------------------------------------------------------------------
  // AW arbitration and skid register
  // --------------------------------------------------------------------------

  logic        aw_open;
  logic        aw_take_flush;
  logic [39:0] aw_take_addr;
  logic        aw_load;
  logic        aw_skid_valid;
  logic [39:0] aw_skid_addr;

  assign aw_open = !aw_skid_valid
                && bursts_open != 3'(QUEUE_DEPTH)
                && outstanding != 8'hFF;

  // Every AW is one whole burst, so choosing per AW never splits a burst
  assign flush_aw_ready  = aw_open;
  assign stream_aw_ready = aw_open && !flush_aw_valid;

  assign aw_take       = aw_open && (flush_aw_valid || stream_aw_valid);
  assign aw_take_flush = flush_aw_valid;
  assign aw_take_addr  = flush_aw_valid ? flush_aw_addr : stream_aw_addr;

  assign aw_load = !axi_awvalid || axi_awready;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid   <= aw_skid_valid || aw_take;
      aw_skid_valid <= 1'b0;
    end else if (aw_take) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      axi_awaddr   <= aw_skid_valid ? aw_skid_addr : aw_take_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!aw_load && aw_take) begin
      aw_skid_addr  <= aw_take_addr;
    end
  end

  assign axi_awlen = 8'd1;

  // --------------------------------------------------------------------------
  // Burst source queue
  // --------------------------------------------------------------------------

  // Pushed when the arbiter takes a burst, not on the AW handshake: AXI4 lets a
  // slave wait for WVALID before AWREADY, so W may lead its AW. bursts_open
  // bounds the entries, so the queue cannot overflow.
  logic                   queue_push;
  logic                   queue_pop;
  logic [QUEUE_DEPTH-1:0] queue_flush;
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic                   head_valid;
  logic                   head_flush;

  assign queue_push = aw_take;
  assign queue_pop  = burst_done;
  assign head_valid = (queue_count != 3'd0);
  assign head_flush = queue_flush[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_flush[queue_write] <= aw_take_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!queue_push && queue_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // W steering and skid register
  // --------------------------------------------------------------------------

  logic         w_open;
  logic [255:0] w_take_data;
  logic         w_load;
  logic         w_skid_valid;
  logic         w_skid_last;
  logic [255:0] w_skid_data;

  assign w_open = !w_skid_valid && head_valid;

  assign flush_w_ready  = w_open && head_flush;
  assign stream_w_ready = w_open && !head_flush;

  assign w_take      = head_flush ? flush_w_valid && flush_w_ready : stream_w_valid && stream_w_ready;
  assign w_take_data = head_flush ? flush_w_data : stream_w_data;
  assign w_take_last = head_flush ? flush_w_last : stream_w_last;

  assign w_load = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_load) begin
      axi_wvalid   <= w_skid_valid || w_take;
      axi_wlast    <= w_skid_valid ? w_skid_last : w_take_last;
      w_skid_valid <= 1'b0;
    end else if (w_take) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wdata <= w_skid_valid ? w_skid_data : w_take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!w_load && w_take) begin
      w_skid_data <= w_take_data;
      w_skid_last <= w_take_last;
    end
  end

  // --------------------------------------------------------------------------
  // B input register and error flag
  // --------------------------------------------------------------------------

  logic b_error;

  // Responses are never refused, so one register stage is enough on B
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      b_seen     <= 1'b0;
      b_error    <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_seen     <= axi_bvalid && axi_bready;
      b_error    <= axi_bvalid && axi_bready && axi_bresp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_seen <= 1'b0;
    end else if (b_error) begin
      error_seen <= 1'b1;
    end else if (clear_errors) begin
      error_seen <= 1'b0;
    end
  end

endmodule
