// ============================================================================
// vbin_flush_engine.sv
// Batch controller, summary flush and done port
// ============================================================================

module vbin_flush_engine (
  input  logic               clk,
  input  logic               reset,

  input  logic               enable,
  input  logic               prim_waiting,
  input  logic               clear_done,
  output logic               batch_open,
  output logic               batch_start,

  input  logic [5:0]         cfg_last_col,
  input  logic [5:0]         cfg_last_row,
  input  logic [15:0]        cfg_stream_lines,
  input  logic [39:6]        cfg_stream_base0,
  input  logic [39:6]        cfg_stream_base1,
  input  logic [39:6]        cfg_summary_base0,
  input  logic [39:6]        cfg_summary_base1,

  output logic [5:0]         screen_last_col,
  output logic [5:0]         screen_last_row,
  output logic [15:0]        stream_lines,
  output logic [39:6]        stream_base,

  input  logic               walker_batch_end,
  input  logic               walker_order_error,
  input  logic               walker_busy,
  input  logic               lanes_busy,
  input  logic               merge_busy,
  input  logic               stream_done,
  input  logic               stream_drained,
  input  logic               stream_overflow,
  input  logic [16:0][19:0]  chunk_offset,

  output logic               flush_active,
  output logic               flush_read,
  output logic [6:0]         flush_addr,
  input  logic [511:0]       flush_data,
  input  logic               flush_data_valid,

  output logic               aw_valid,
  input  logic               aw_ready,
  output logic [39:0]        aw_addr,
  output logic               w_valid,
  input  logic               w_ready,
  output logic [255:0]       w_data,
  output logic               w_last,
  input  logic               writer_idle,
  input  logic               writer_error,
  output logic               clear_errors,

  output logic               done_valid,
  input  logic               done_ready,
  output logic               done_slot,
  output logic [19:0]        done_bytes,
  output logic               done_order,
  output logic               done_overflow,
  output logic               done_axi_error,

  output logic               idle,
  output logic [15:0]        batches_gray
);

  // --------------------------------------------------------------------------
  // Batch state machine
  // --------------------------------------------------------------------------

  localparam int BANK_LINES  = 128;
  localparam int FLUSH_LINES = BANK_LINES + 2;
  localparam int FLUSH_BEATS = 2 * FLUSH_LINES;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic       start;
  logic       quiet;
  logic       finished;
  logic       done_load;
  logic [8:0] beat_count;

  // Every unit counts its input register as busy, so the busy flags hand
  // over without a gap from the walker through the lanes to the merge. The
  // packer may still be padding its last line, which only the table waits for.
  assign quiet = !walker_busy
              && !lanes_busy
              && !merge_busy;

  assign finished  = stream_drained && writer_idle;
  assign done_load = state == STATE_FINISH && finished && !done_valid;

  // The next batch may start in the cycle in which the last one moves to
  // the done port, since that leaves one finished batch waiting
  assign start = (state == STATE_IDLE || done_load)
              && prim_waiting
              && enable
              && clear_done
              && writer_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (walker_batch_end) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (quiet) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (beat_count == 9'(FLUSH_BEATS)) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (start) begin
            state <= STATE_OPEN;
          end else if (done_load) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign batch_open = (state == STATE_OPEN);

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_start <= 1'b0;
    end else begin
      batch_start <= start;
    end
  end

  assign clear_errors = start;

  // --------------------------------------------------------------------------
  // Configuration capture and slot
  // --------------------------------------------------------------------------

  // The cfg_* inputs come from the APB domain unsynchronized. They are held
  // by software while enabled, and start is qualified by the synchronized
  // enable, so they are sampled only here.
  logic [39:6] stream_base0;
  logic [39:6] stream_base1;
  logic [39:6] summary_base0;
  logic [39:6] summary_base1;
  logic        slot;

  // The packer's space and drop terms read stream_lines in every cycle,
  // before the first start too, and its busy flag drives the packer gate
  // enable, so stream_lines resets to the register's reset value. The other
  // captured values are read only after a start.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_lines <= '0;
    end else if (start) begin
      stream_lines <= cfg_stream_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      screen_last_col <= cfg_last_col;
      screen_last_row <= cfg_last_row;
      stream_base0    <= cfg_stream_base0;
      stream_base1    <= cfg_stream_base1;
      summary_base0   <= cfg_summary_base0;
      summary_base1   <= cfg_summary_base1;
    end
  end

  // Reset to 1 so that the first batch after reset toggles into slot 0
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b1;
    end else if (start) begin
      slot <= !slot;
    end
  end

  assign stream_base = slot ? stream_base1 : stream_base0;

  // --------------------------------------------------------------------------
  // Batch flags
  // --------------------------------------------------------------------------

  logic order_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_flag <= 1'b0;
    end else if (start) begin
      order_flag <= 1'b0;
    end else if (walker_order_error) begin
      order_flag <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads and line buffer
  // --------------------------------------------------------------------------

  logic         flushing;
  logic         read_pending;
  logic [7:0]   read_line;
  logic         beat_take;
  logic         line_take;
  logic [1:0]   line_beats;
  logic [511:0] line_data;
  logic [255:0] line_beat;

  assign flushing     = (state == STATE_FLUSH);
  assign flush_active = flushing;
  assign beat_take = w_valid && w_ready;
  assign line_take = beat_take && !beat_count[8];

  // A new line is read only when the buffer is empty at the end of this
  // cycle, which keeps one line every two cycles with a 512-bit buffer
  assign flush_read = flushing
                   && !read_line[7]
                   && !read_pending
                   && (line_beats == 2'd0 || (line_beats == 2'd1 && line_take));
  assign flush_addr = read_line[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_line    <= '0;
    end else begin
      read_pending <= flush_read;
      if (state == STATE_DRAIN) begin
        read_line <= '0;
      end else if (flush_read) begin
        read_line <= read_line + 8'd1;
      end
    end
  end

  // Beat 0 of a line is offered straight from the banks in the cycle it
  // arrives, and only the beats not yet taken are stored. A single held
  // beat is always beat 1.
  always_comb begin
    case (line_beats)
      2'd2:    line_beat = line_data[255:0];
      2'd1:    line_beat = line_data[511:256];
      default: line_beat = flush_data[255:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (flush_data_valid && !line_take) begin
      line_data[255:0] <= flush_data[255:0];
    end
    if (flush_data_valid) begin
      line_data[511:256] <= flush_data[511:256];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || state == STATE_DRAIN) begin
      line_beats <= '0;
    end else if (flush_data_valid) begin
      line_beats <= line_take ? 2'd1 : 2'd2;
    end else if (line_take) begin
      line_beats <= line_beats - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Flush AW and W source
  // --------------------------------------------------------------------------

  logic [7:0]   aw_line;
  logic [39:6]  aw_line_addr;
  logic [255:0] table_beat;

  // Addresses may run ahead of the bank reads because the writer steers W
  // by accepted AWs and waits for these beats
  assign aw_valid = flushing && aw_line != 8'(FLUSH_LINES);
  assign aw_addr  = {aw_line_addr, 6'b0};

  always_ff @(posedge clk) begin
    if (state == STATE_DRAIN) begin
      aw_line      <= '0;
      aw_line_addr <= slot ? summary_base1 : summary_base0;
    end else if (aw_valid && aw_ready) begin
      aw_line      <= aw_line + 8'd1;
      aw_line_addr <= aw_line_addr + 34'd1;
    end
  end

  // Chunk-offset table: entries 0 to 15 in line 0, the end offset in line 1
  always_comb begin
    table_beat = '0;
    for (int entry = 0; entry < 8; entry++) begin
      case (beat_count[1:0])
        2'd0:    table_beat[32*entry +: 20] = chunk_offset[entry];
        2'd1:    table_beat[32*entry +: 20] = chunk_offset[entry + 8];
        default: table_beat[32*entry +: 20] = '0;
      endcase
    end
    if (beat_count[1:0] == 2'd2) begin
      table_beat[19:0] = chunk_offset[16];
    end
  end

  assign w_valid = flushing && (beat_count[8] ? stream_done && beat_count != 9'(FLUSH_BEATS) : line_beats != 2'd0 || flush_data_valid);
  assign w_data  = beat_count[8] ? table_beat : line_beat;
  assign w_last  = beat_count[0];

  always_ff @(posedge clk) begin
    if (reset || state == STATE_DRAIN) begin
      beat_count <= '0;
    end else if (beat_take) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Done port
  // --------------------------------------------------------------------------

  logic        done_taken;
  logic [15:0] batches;
  logic [15:0] batches_next;

  // A second finished batch waits in STATE_FINISH with its flags still live
  // in the packer and writer, which keep them until the next start
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid     <= 1'b0;
      done_slot      <= 1'b0;
      done_bytes     <= '0;
      done_order     <= 1'b0;
      done_overflow  <= 1'b0;
      done_axi_error <= 1'b0;
    end else if (done_load) begin
      done_valid     <= 1'b1;
      done_slot      <= slot;
      done_bytes     <= chunk_offset[16];
      done_order     <= order_flag;
      done_overflow  <= stream_overflow;
      done_axi_error <= writer_error;
    end else if (done_ready) begin
      done_valid     <= 1'b0;
    end
  end

  // Handshake count, registered first to keep done_ready off the counter
  assign batches_next = batches + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_taken   <= 1'b0;
      batches      <= '0;
      batches_gray <= '0;
    end else begin
      done_taken <= done_valid && done_ready;
      if (done_taken) begin
        batches      <= batches_next;
        batches_gray <= batches_next ^ (batches_next >> 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Disable acknowledge
  // --------------------------------------------------------------------------

  // A finished batch that waits for the done port counts as idle
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !enable && writer_idle && (state == STATE_IDLE || (state == STATE_FINISH && finished));
    end
  end

endmodule
