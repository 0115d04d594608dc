// ============================================================================
// vbin_stream_packer.sv
// Packets, line assembly and write-combining buffer
// ============================================================================

module vbin_stream_packer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   batch_start,
  input  logic [39:0]            stream_base,
  input  logic [15:0]            stream_lines,

  input  logic                   step_valid,
  input  logic                   step_first,
  input  logic                   step_last,
  input  logic [9:0]             step_index,
  input  logic                   step_eob,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][5:0]  lane_group,
  input  logic [LANES-1:0][63:0] lane_mask,
  input  logic [LANES-1:0]       lane_empty,
  output logic                   space_ok,

  output logic                   src_aw_valid,
  input  logic                   src_aw_ready,
  output logic [39:0]            src_aw_addr,
  output logic                   src_w_valid,
  input  logic                   src_w_ready,
  output logic [255:0]           src_w_data,
  output logic                   src_w_last,

  output logic [16:0][19:0]      chunk_offset,
  output logic                   overflow,
  output logic                   stream_done,
  output logic                   drained,
  output logic                   busy
);

  // The walker takes a primitive only while this many lines are free. One
  // primitive of 64 groups writes 72 words (9 lines), and up to 10 steps of
  // at most 4 words sit between the walker and the packet stage (5 lines).
  // One line more covers the line under assembly and one the registered
  // space_ok.
  localparam int RESERVE_LINES = 16;
  localparam int WCB_LINES     = 256;

  // --------------------------------------------------------------------------
  // Step input register
  // --------------------------------------------------------------------------

  // Masks of non-empty groups are packed to the low slots in lane order
  // before the register, so the packet stage sees a plain list.
  logic [LANES-1:0]       live;
  logic [LANES-1:0][1:0]  live_below;
  logic [1:0]             live_count_d;
  logic [LANES-1:0][63:0] packed_mask_d;
  logic [LANES-1:0][5:0]  packed_group_d;

  always_comb begin
    live         = lane_valid & ~lane_empty;
    live_count_d = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      live_below[lane] = live_count_d;
      live_count_d     = live_count_d + 2'(live[lane]);
    end
  end

  always_comb begin
    packed_mask_d  = '0;
    packed_group_d = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (live[lane] && live_below[lane] == 2'(slot)) begin
          packed_mask_d[slot]  = packed_mask_d[slot] | lane_mask[lane];
          packed_group_d[slot] = packed_group_d[slot] | lane_group[lane];
        end
      end
    end
  end

  logic                   in_valid;
  logic                   in_first;
  logic                   in_last;
  logic                   in_eob;
  logic [1:0]             in_count;
  logic [9:0]             in_index;
  logic [LANES-1:0][63:0] in_mask;
  logic [LANES-1:0][5:0]  in_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_eob   <= 1'b0;
      in_count <= '0;
    end else begin
      in_valid <= step_valid;
      in_first <= step_first;
      in_last  <= step_last;
      in_eob   <= step_eob;
      in_count <= step_valid ? live_count_d : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= step_index;
    in_mask  <= packed_mask_d;
    in_group <= packed_group_d;
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic            packet_open;
  logic [3:0]      packet_count;
  logic [7:0][5:0] packet_groups;
  logic [1:0]      header_slot;
  logic [1:0]      header_word;

  // Assembly position
  logic [14:0]     half_index;
  logic [1:0]      fill;
  logic [16:0]     word_count;
  logic            ending;

  logic [1:0]      current_slot;
  assign current_slot = half_index[1:0];

  // --------------------------------------------------------------------------
  // Packet split
  // --------------------------------------------------------------------------

  // An open packet takes masks until it holds eight. The rest of the step
  // opens a new packet of the same primitive behind a new header.
  logic [3:0] room;
  logic [1:0] take;
  logic [1:0] rest;
  logic       start_new;
  logic       close_old;
  logic [2:0] step_words;

  always_comb begin
    room = 4'd8 - packet_count;
    if (!packet_open) begin
      take = 2'd0;
    end else if ({2'b00, in_count} <= room) begin
      take = in_count;
    end else begin
      take = room[1:0];
    end
    rest       = in_count - take;
    start_new  = in_valid && rest != 2'd0;
    close_old  = in_valid && packet_open && (start_new || in_last);
    step_words = {1'b0, in_count} + {2'b00, start_new};
  end

  // --------------------------------------------------------------------------
  // Headers
  // --------------------------------------------------------------------------

  function automatic logic [63:0] header(input logic [7:0][5:0] groups,
                                         input logic [3:0]      count,
                                         input logic            last,
                                         input logic [9:0]      index);
    return {2'b10, groups, 3'(count - 4'd1), last, index};
  endfunction

  logic [7:0][5:0] old_groups;
  logic [7:0][5:0] new_groups;
  logic [63:0]     old_header;
  logic [63:0]     new_header;

  always_comb begin
    old_groups = packet_groups;
    for (int group = 0; group < 8; group++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (2'(slot) < take && 4'(group) == packet_count + 4'(slot)) begin
          old_groups[group] = in_group[slot];
        end
      end
    end
  end

  always_comb begin
    new_groups = '0;
    for (int group = 0; group < LANES; group++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (slot >= group && 2'(slot - group) == take && 2'(slot) < in_count) begin
          new_groups[group] = in_group[slot];
        end
      end
    end
  end

  // A header whose packet stays open is rewritten with old_header when the
  // packet closes, so new_header is always built as the last packet.
  assign old_header = header(old_groups, packet_count + {2'b00, take}, ~start_new, in_index);
  assign new_header = header(new_groups, {2'b00, rest}, 1'b1, in_index);

  // --------------------------------------------------------------------------
  // Word placement
  // --------------------------------------------------------------------------

  // Words of a step in order, then rotated to their word position in a half
  logic [3:0][63:0] mask_list;
  logic [3:0][63:0] token;
  logic [3:0][63:0] rotated;
  logic             pad_active;
  logic [2:0]       place_count;
  logic             completing;
  logic             dropped;

  always_comb begin
    mask_list = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      mask_list[slot] = in_mask[slot];
    end
    for (int position = 0; position < 4; position++) begin
      if (start_new && 2'(position) == take) begin
        token[position] = new_header;
      end else if (start_new && 2'(position) > take) begin
        token[position] = mask_list[position-1];
      end else begin
        token[position] = mask_list[position];
      end
    end
  end

  // The last line of a batch is filled with zero words, a half at a time.
  assign pad_active = ending && (fill != 2'd0 || half_index[0]);

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      rotated[word] = pad_active ? 64'd0 : token[2'(word) - fill];
    end
  end

  assign place_count = pad_active ? 3'd4 - {1'b0, fill} : in_valid ? step_words : 3'd0;
  assign completing  = {1'b0, fill} + place_count >= 3'd4;
  assign dropped     = {2'b00, half_index[14:1]} >= stream_lines;

  // --------------------------------------------------------------------------
  // Half-line slots
  // --------------------------------------------------------------------------

  // Four slots of four words, indexed by half_index[1:0]: the half under
  // assembly, the next one, and halves waiting for a macro write. Slot
  // {l[0], p} holds beat p of line l.
  logic [63:0]           slot_data [4][4];
  logic [3:0]            slot_complete;
  logic [3:0][3:0]       slot_load;
  logic [3:0][3:0]       slot_patch;
  logic [1:0][13:0]      written_lines;
  logic [1:0][1:0]       head_slot;
  logic [1:0]            pair_write;
  logic [1:0][255:0]     pair_write_data;
  logic [3:0]            slot_written;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic [3:0] distance;

      assign distance               = {2'(slot) - current_slot, 2'(word)} - {2'b00, fill};
      assign slot_load[slot][word]  = distance < {1'b0, place_count};
      assign slot_patch[slot][word] = close_old && header_slot == 2'(slot) && header_word == 2'(word);

      always_ff @(posedge clk) begin
        if (slot_patch[slot][word]) begin
          slot_data[slot][word] <= old_header;
        end else if (slot_load[slot][word]) begin
          slot_data[slot][word] <= rotated[word];
        end
      end
    end

    assign slot_written[slot] = pair_write[slot % 2] && head_slot[slot % 2] == 2'(slot);
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_head
    assign head_slot[pair]       = {written_lines[pair][0], 1'(pair)};
    assign pair_write[pair]      = slot_complete[head_slot[pair]] && !(packet_open && header_slot == head_slot[pair]);
    assign pair_write_data[pair] = written_lines[pair][0]
                                 ? {slot_data[pair+2][3], slot_data[pair+2][2], slot_data[pair+2][1], slot_data[pair+2][0]}
                                 : {slot_data[pair][3], slot_data[pair][2], slot_data[pair][1], slot_data[pair][0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_complete <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (completing && !dropped && current_slot == 2'(slot)) begin
          slot_complete[slot] <= 1'b1;
        end else if (slot_written[slot]) begin
          slot_complete[slot] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assembly and packet registers
  // --------------------------------------------------------------------------

  logic [2:0] new_header_position;
  assign new_header_position = {1'b0, fill} + {1'b0, take};

  always_ff @(posedge clk) begin
    if (reset || batch_start) begin
      half_index   <= '0;
      fill         <= '0;
      word_count   <= '0;
      ending       <= 1'b0;
      packet_open  <= 1'b0;
      packet_count <= '0;
      header_slot  <= '0;
      header_word  <= '0;
      overflow     <= 1'b0;
    end else begin
      fill <= fill + place_count[1:0];
      if (completing) begin
        half_index <= half_index + 15'd1;
      end
      if (completing && dropped) begin
        overflow <= 1'b1;
      end
      if (in_valid) begin
        word_count <= word_count + {14'd0, step_words};
      end
      if (in_valid && in_eob && in_last) begin
        ending <= 1'b1;
      end

      if (start_new && !in_last) begin
        packet_open  <= 1'b1;
        packet_count <= {2'b00, rest};
        header_slot  <= current_slot + {1'b0, new_header_position[2]};
        header_word  <= new_header_position[1:0];
      end else if (close_old) begin
        packet_open  <= 1'b0;
      end else if (in_valid && packet_open) begin
        packet_count <= packet_count + {2'b00, take};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_new) begin
      packet_groups <= new_groups;
    end else if (in_valid && packet_open) begin
      packet_groups <= old_groups;
    end
  end

  // --------------------------------------------------------------------------
  // Chunk offsets
  // --------------------------------------------------------------------------

  // Entries still unset when the end-of-batch step has passed get the end
  // offset, a cycle before stream_done can rise.
  logic [15:0]       chunk_set;
  logic [15:0]       chunk_take;
  logic [15:0][16:0] chunk_word;

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      chunk_take[chunk] = !chunk_set[chunk] && (ending || (in_valid && in_first && 4'(chunk) <= in_index[9:6]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || batch_start) begin
      chunk_set <= '0;
    end else begin
      chunk_set <= chunk_set | chunk_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      if (chunk_take[chunk]) begin
        chunk_word[chunk] <= word_count;
      end
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      chunk_offset[chunk] = {chunk_word[chunk], 3'b000};
    end
    chunk_offset[16] = {word_count, 3'b000};
  end

  // --------------------------------------------------------------------------
  // Write-combining buffer
  // --------------------------------------------------------------------------

  // Each pair writes a waiting half before anything else and reads in every
  // other cycle, so its macros do one write and one read for every line.
  logic [1:0][13:0]  read_lines;
  logic [1:0]        read_full;
  logic [1:0]        pair_read;
  logic [1:0]        consume;
  logic [1:0][255:0] pair_data;
  logic              write_beat;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      consume[pair]   = src_w_valid && src_w_ready && write_beat == 1'(pair);
      pair_read[pair] = !pair_write[pair] && read_lines[pair] != written_lines[pair] && (!read_full[pair] || consume[pair]);
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_macro
      vbin_sram_wcb u_sram (
        .clk          (clk),
        .enable       (pair_write[pair] | pair_read[pair]),
        .write_enable (pair_write[pair]),
        .addr         (pair_write[pair] ? written_lines[pair][7:0] : read_lines[pair][7:0]),
        .write_data   (pair_write_data[pair][128*half +: 128]),
        .read_data    (pair_data[pair][128*half +: 128])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (reset || batch_start) begin
      written_lines <= '0;
      read_lines    <= '0;
      read_full     <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (pair_write[pair]) begin
          written_lines[pair] <= written_lines[pair] + 14'd1;
        end
        if (pair_read[pair]) begin
          read_lines[pair] <= read_lines[pair] + 14'd1;
          read_full[pair]  <= 1'b1;
        end else if (consume[pair]) begin
          read_full[pair]  <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI source
  // --------------------------------------------------------------------------

  // A line is offered on AW once both halves are in the macros, so an
  // accepted burst never waits for data behind a flush burst.
  logic [13:0] address_line;
  logic [13:0] sent_lines;

  assign src_aw_valid = address_line != written_lines[0] && address_line != written_lines[1];
  assign src_aw_addr  = stream_base + {20'd0, address_line, 6'b000000};

  assign src_w_valid  = read_full[write_beat];
  assign src_w_data   = pair_data[write_beat];
  assign src_w_last   = write_beat;

  always_ff @(posedge clk) begin
    if (reset || batch_start) begin
      address_line <= '0;
      sent_lines   <= '0;
      write_beat   <= 1'b0;
    end else begin
      if (src_aw_valid && src_aw_ready) begin
        address_line <= address_line + 14'd1;
      end
      if (src_w_valid && src_w_ready) begin
        write_beat <= ~write_beat;
      end
      if (consume[1]) begin
        sent_lines <= sent_lines + 14'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [15:0] allocated_lines;
  logic [15:0] used_lines;
  logic        space_ok_next;
  logic        stream_done_next;
  logic        drained_next;

  // Lines past STREAM_LINES are dropped and take no space.
  always_comb begin
    allocated_lines = {2'b00, half_index[14:1]} + 16'd1;
    if (allocated_lines > stream_lines) begin
      allocated_lines = stream_lines;
    end
    used_lines       = allocated_lines - {2'b00, sent_lines};
    space_ok_next    = used_lines <= 16'(WCB_LINES - RESERVE_LINES);
    stream_done_next = ending && !pad_active && slot_complete == 4'd0;
    drained_next     = stream_done_next && address_line == written_lines[0] && sent_lines == written_lines[0]
                       && written_lines[1] == written_lines[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      space_ok    <= 1'b0;
      stream_done <= 1'b0;
      drained     <= 1'b0;
    end else begin
      space_ok    <= space_ok_next;
      stream_done <= stream_done_next && !batch_start;
      drained     <= drained_next && !batch_start;
    end
  end

  // The registered status terms keep the unit clock running until they
  // have caught up with the state.
  assign busy = in_valid | pad_active | (|slot_complete) | (|read_full) | src_aw_valid
              | read_lines[0] != written_lines[0] | read_lines[1] != written_lines[1]
              | space_ok != space_ok_next | stream_done != stream_done_next | drained != drained_next;

endmodule
