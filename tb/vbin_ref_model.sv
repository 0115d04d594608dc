// =============================================================================
// vbin_ref_model.sv: untimed reference model of the binner
// =============================================================================

`timescale 1ns/1ps

package vbin_ref_model;

  // ---------------------------------------------------------------------------
  // Configuration captured at batch start
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [39:0] stream_base0;
    logic [39:0] stream_base1;
    logic [39:0] summary_base0;
    logic [39:0] summary_base1;
    logic [15:0] stream_lines;
    logic [5:0]  last_col;
    logic [5:0]  last_row;
  } config_t;

  localparam int SUMMARY_LINES = 128;
  localparam int TABLE_OFFSET  = 8192;

  // ---------------------------------------------------------------------------
  // Primitive fields
  // ---------------------------------------------------------------------------

  function automatic longint edge_a(logic [255:0] prim, int edge_number);
    return longint'($signed(prim[72*edge_number +: 18]));
  endfunction

  function automatic longint edge_b(logic [255:0] prim, int edge_number);
    return longint'($signed(prim[72*edge_number + 18 +: 18]));
  endfunction

  function automatic longint edge_c(logic [255:0] prim, int edge_number);
    return longint'($signed(prim[72*edge_number + 36 +: 36]));
  endfunction

  function automatic int first_col(logic [255:0] prim);
    return int'(prim[221:216]);
  endfunction

  function automatic int first_row(logic [255:0] prim);
    return int'(prim[227:222]);
  endfunction

  function automatic int last_col(logic [255:0] prim);
    return int'(prim[233:228]);
  endfunction

  function automatic int last_row(logic [255:0] prim);
    return int'(prim[239:234]);
  endfunction

  function automatic int prim_index(logic [255:0] prim);
    return int'(prim[249:240]);
  endfunction

  function automatic bit end_of_batch(logic [255:0] prim);
    return prim[250];
  endfunction

  function automatic logic [255:0] make_prim(longint a[3], longint b[3], longint c[3],
                                             int col_first, int row_first,
                                             int col_last, int row_last,
                                             int index, bit last_in_batch);
    logic [255:0] prim = '0;
    for (int e = 0; e < 3; e++) begin
      prim[72*e +: 18]      = a[e][17:0];
      prim[72*e + 18 +: 18] = b[e][17:0];
      prim[72*e + 36 +: 36] = c[e][35:0];
    end
    prim[221:216] = col_first[5:0];
    prim[227:222] = row_first[5:0];
    prim[233:228] = col_last[5:0];
    prim[239:234] = row_last[5:0];
    prim[249:240] = index[9:0];
    prim[250]     = last_in_batch;
    return prim;
  endfunction

  // ---------------------------------------------------------------------------
  // Coverage
  // ---------------------------------------------------------------------------

  function automatic bit tile_covered(logic [255:0] prim, int column, int row);
    for (int e = 0; e < 3; e++) begin
      longint a = edge_a(prim, e);
      longint b = edge_b(prim, e);
      longint x = 32 * column + ((a >= 0) ? 32 : 0);
      longint y = 32 * row + ((b >= 0) ? 32 : 0);
      if (a * x + b * y + edge_c(prim, e) < 0)
        return 0;
    end
    return 1;
  endfunction

  // non-empty groups in walk order
  function automatic void prim_groups(logic [255:0] prim, logic [5:0] screen_col,
                                      logic [5:0] screen_row,
                                      ref int group_list[$], ref logic [63:0] mask_list[$]);
    int col_lo = first_col(prim);
    int row_lo = first_row(prim);
    int col_hi = (last_col(prim) < int'(screen_col)) ? last_col(prim) : int'(screen_col);
    int row_hi = (last_row(prim) < int'(screen_row)) ? last_row(prim) : int'(screen_row);
    group_list.delete();
    mask_list.delete();
    if (col_lo > col_hi || row_lo > row_hi)
      return;
    for (int gy = row_lo >> 3; gy <= row_hi >> 3; gy++) begin
      for (int gx = col_lo >> 3; gx <= col_hi >> 3; gx++) begin
        logic [63:0] mask = '0;
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            int column = 8 * gx + c;
            int row    = 8 * gy + r;
            if (column >= col_lo && column <= col_hi && row >= row_lo && row <= row_hi)
              mask[8*r + c] = tile_covered(prim, column, row);
          end
        end
        if (mask != '0) begin
          group_list.push_back(8 * gy + gx);
          mask_list.push_back(mask);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Batch model
  // ---------------------------------------------------------------------------

  class batch_model;

    logic [255:0] prims[$];
    config_t      cfg;
    int           slot;
    bit           computed;

    // results
    logic [63:0]  words[$];
    logic [63:0]  summary[64][16];
    logic [31:0]  offset[17];
    bit           order_error;
    bit           overflow;
    int           lines_total;
    int           lines_written;
    logic [19:0]  bytes;
    logic [511:0] expected[logic [39:0]];

    // write tracking, filled by the testbench
    int           written[logic [39:0]];
    int           aw_first;
    int           aw_last;
    bit           axi_error;

    function new();
      computed  = 0;
      aw_first  = -1;
      aw_last   = -1;
      axi_error = 0;
    endfunction

    function logic [39:0] stream_base();
      return (slot == 0) ? cfg.stream_base0 : cfg.stream_base1;
    endfunction

    function logic [39:0] summary_base();
      return (slot == 0) ? cfg.summary_base0 : cfg.summary_base1;
    endfunction

    function void compute(config_t batch_cfg, int batch_slot);
      int          previous_index = -1;
      bit          offset_set[17];
      int          group_list[$];
      logic [63:0] mask_list[$];

      cfg   = batch_cfg;
      slot  = batch_slot;
      words.delete();
      expected.delete();
      order_error = 0;
      for (int g = 0; g < 64; g++)
        for (int k = 0; k < 16; k++)
          summary[g][k] = '0;
      for (int k = 0; k < 17; k++) begin
        offset[k]     = '0;
        offset_set[k] = 0;
      end

      // primitives in arrival order
      foreach (prims[p]) begin
        int index = prim_index(prims[p]);
        int chunk = index >> 6;
        if (p > 0 && index <= previous_index)
          order_error = 1;
        previous_index = index;
        for (int k = 0; k <= chunk; k++) begin
          if (!offset_set[k]) begin
            offset[k]     = 32'(8 * words.size());
            offset_set[k] = 1;
          end
        end
        prim_groups(prims[p], cfg.last_col, cfg.last_row, group_list, mask_list);
        for (int first = 0; first < group_list.size(); first += 8) begin
          int count = group_list.size() - first;
          logic [63:0] header = '0;
          if (count > 8)
            count = 8;
          header[63]    = 1'b1;
          header[9:0]   = index[9:0];
          header[10]    = (first + count == group_list.size());
          header[13:11] = 3'(count - 1);
          for (int j = 0; j < count; j++)
            header[14 + 6*j +: 6] = 6'(group_list[first + j]);
          words.push_back(header);
          for (int j = 0; j < count; j++)
            words.push_back(mask_list[first + j]);
        end
        foreach (group_list[j])
          summary[group_list[j]][chunk] |= mask_list[j];
      end

      // end offset and flags
      for (int k = 0; k < 16; k++)
        if (!offset_set[k])
          offset[k] = 32'(8 * words.size());
      offset[16]    = 32'(8 * words.size());
      bytes         = 20'(8 * words.size());
      lines_total   = (words.size() + 7) / 8;
      lines_written = (lines_total < int'(cfg.stream_lines)) ? lines_total : int'(cfg.stream_lines);
      overflow      = (lines_total > int'(cfg.stream_lines));

      // expected memory image
      for (int l = 0; l < lines_written; l++)
        expected[stream_base() + 40'(64 * l)] = stream_line(l);
      for (int a = 0; a < SUMMARY_LINES; a++)
        expected[summary_base() + 40'(64 * a)] = summary_line(a);
      expected[summary_base() + 40'(TABLE_OFFSET)]      = table_line(0);
      expected[summary_base() + 40'(TABLE_OFFSET + 64)] = table_line(1);
      computed = 1;
    endfunction

    function logic [511:0] stream_line(int line);
      logic [511:0] data = '0;
      for (int i = 0; i < 8; i++)
        if (8 * line + i < words.size())
          data[64*i +: 64] = words[8*line + i];
      return data;
    endfunction

    // Bank b = {gy[0], gx[1:0]}, address a = {chunk, gy[2:1], gx[2]}
    function logic [511:0] summary_line(int address);
      logic [511:0] data = '0;
      int chunk = address >> 3;
      for (int bank = 0; bank < 8; bank++) begin
        int gx = ((address & 1) << 2) | (bank & 3);
        int gy = (((address >> 1) & 3) << 1) | ((bank >> 2) & 1);
        data[64*bank +: 64] = summary[8*gy + gx][chunk];
      end
      return data;
    endfunction

    function logic [511:0] table_line(int line);
      logic [511:0] data = '0;
      if (line == 0) begin
        for (int k = 0; k < 16; k++)
          data[32*k +: 32] = offset[k];
      end else begin
        data[31:0] = offset[16];
      end
      return data;
    endfunction

    function string describe_address(logic [39:0] address);
      if (address >= stream_base() && address < stream_base() + 40'(64 * int'(cfg.stream_lines)))
        return $sformatf("stream line %0d", (address - stream_base()) / 64);
      if (address >= summary_base() && address < summary_base() + 40'(TABLE_OFFSET))
        return $sformatf("summary line %0d", (address - summary_base()) / 64);
      if (address == summary_base() + 40'(TABLE_OFFSET))
        return "table line 0";
      if (address == summary_base() + 40'(TABLE_OFFSET + 64))
        return "table line 1";
      return "outside the slot";
    endfunction

  endclass

endpackage
