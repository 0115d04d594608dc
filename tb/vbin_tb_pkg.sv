// =============================================================================
// vbin_tb_pkg.sv: testbench reporting, random source and primitives
// =============================================================================

`timescale 1ns/1ps

package vbin_tb_pkg;

  import vbin_ref_model::*;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int error_count = 0;

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // A private xorshift generator keeps the stimulus the same under any
  // simulator seed, so the workload figure does not move between runs.
  class random_source;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high) - longint'(low) + 1;
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Primitive generator
  // ---------------------------------------------------------------------------

  class prim_generator;

    random_source random;
    logic [5:0]   screen_col;
    logic [5:0]   screen_row;

    function new(random_source source);
      random     = source;
      screen_col = 6'd63;
      screen_row = 6'd63;
    endfunction

    function int clamp_tile(longint pixel);
      if (pixel < 0)
        return 0;
      if (pixel > 2047)
        return 63;
      return int'(pixel / 32);
    endfunction

    // triangle edges, positive inside
    function logic [255:0] triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                    int index, bit last_in_batch);
      longint xs[3] = '{longint'(x0), longint'(x1), longint'(x2)};
      longint ys[3] = '{longint'(y0), longint'(y1), longint'(y2)};
      longint a[3];
      longint b[3];
      longint c[3];
      longint x_min = xs[0];
      longint x_max = xs[0];
      longint y_min = ys[0];
      longint y_max = ys[0];
      for (int e = 0; e < 3; e++) begin
        int n = (e + 1) % 3;
        a[e] = ys[e] - ys[n];
        b[e] = xs[n] - xs[e];
        c[e] = xs[e] * ys[n] - xs[n] * ys[e];
      end
      if (a[0] * xs[2] + b[0] * ys[2] + c[0] < 0) begin
        for (int e = 0; e < 3; e++) begin
          a[e] = -a[e];
          b[e] = -b[e];
          c[e] = -c[e];
        end
      end
      foreach (xs[i]) begin
        if (xs[i] < x_min) x_min = xs[i];
        if (xs[i] > x_max) x_max = xs[i];
        if (ys[i] < y_min) y_min = ys[i];
        if (ys[i] > y_max) y_max = ys[i];
      end
      return make_prim(a, b, c, clamp_tile(x_min), clamp_tile(y_min),
                       clamp_tile(x_max), clamp_tile(y_max), index, last_in_batch);
    endfunction

    function int group_count(logic [255:0] prim);
      int          group_list[$];
      logic [63:0] mask_list[$];
      prim_groups(prim, screen_col, screen_row, group_list, mask_list);
      return group_list.size();
    endfunction

    // triangle across a group border
    function logic [255:0] two_group(int index, bit last_in_batch);
      logic [255:0] prim;
      for (int attempt = 0; attempt < 40; attempt++) begin
        begin
          bit vertical = random.chance(35);
          int across   = random.range(0, 6);
          int along    = random.range(0, 7);
          int border   = 256 * (across + 1);
          int reach    = random.range(16, 120);
          int base     = 256 * along;
          int p0 = border - random.range(6, reach);
          int p1 = border + random.range(6, reach);
          int p2 = border + random.range(-reach, reach);
          int q0 = base + random.range(0, 255);
          int q1 = base + random.range(0, 255);
          int q2 = base + random.range(0, 255);
          if (vertical)
            prim = triangle(q0, p0, q1, p1, q2, p2, index, last_in_batch);
          else
            prim = triangle(p0, q0, p1, q1, p2, q2, index, last_in_batch);
        end
        if (group_count(prim) == 2)
          return prim;
      end
      begin
        longint zero[3] = '{0, 0, 0};
        return make_prim(zero, zero, zero, 7, 0, 8, 0, index, last_in_batch);
      end
    endfunction

    // whole box covered
    function logic [255:0] full_box(int col_first, int row_first, int col_last, int row_last,
                                    int index, bit last_in_batch);
      longint zero[3] = '{0, 0, 0};
      return make_prim(zero, zero, zero, col_first, row_first, col_last, row_last,
                       index, last_in_batch);
    endfunction

    // whole box over one to three groups of one group row
    function logic [255:0] group_row_box(int groups, int index, bit last_in_batch);
      int group_col = random.range(0, 8 - groups);
      int group_row = random.range(0, 7);
      int col_first = 8 * group_col + random.range(0, 7);
      int col_last  = 8 * (group_col + groups - 1) + random.range(0, 7);
      int row_first = 8 * group_row + random.range(0, 7);
      int row_last  = random.range(row_first, 8 * group_row + 7);
      if (col_last < col_first)
        col_last = col_first;
      return full_box(col_first, row_first, col_last, row_last, index, last_in_batch);
    endfunction

    // box with no tile covered
    function logic [255:0] rejected(int index, bit last_in_batch);
      longint a[3] = '{0, 0, 0};
      longint b[3] = '{0, 0, 0};
      longint c[3] = '{0, 0, -1};
      return make_prim(a, b, c, random.range(0, 20), random.range(0, 20),
                       random.range(20, 63), random.range(20, 63), index, last_in_batch);
    endfunction

    // full-range coefficients
    function logic [255:0] wild(int index, bit last_in_batch);
      longint a[3];
      longint b[3];
      longint c[3];
      int col_first = random.range(0, 63);
      int row_first = random.range(0, 63);
      int col_last  = random.range(col_first, 63);
      int row_last  = random.range(row_first, 63);
      for (int e = 0; e < 3; e++) begin
        longint px = longint'(random.range(0, 2048));
        longint py = longint'(random.range(0, 2048));
        a[e] = longint'(random.range(-131072, 131071));
        b[e] = longint'(random.range(-131072, 131071));
        if (random.chance(15)) begin
          a[e] = random.chance(50) ? 131071 : -131072;
          b[e] = random.chance(50) ? 131071 : -131072;
        end
        c[e] = longint'(random.range(-4096, 4096)) - (a[e] * px + b[e] * py);
        if (random.chance(10))
          c[e] = random.chance(50) ? 64'sh7_FFFF_FFFF : -64'sh8_0000_0000;
      end
      return make_prim(a, b, c, col_first, row_first, col_last, row_last,
                       index, last_in_batch);
    endfunction

    // mixed shapes
    function logic [255:0] any_shape(int index, bit last_in_batch);
      int choice = random.range(0, 99);
      if (choice < 40)
        return two_group(index, last_in_batch);
      if (choice < 60) begin
        int x = random.range(-64, 2100);
        int y = random.range(-64, 2100);
        int size = random.range(4, 300);
        return triangle(x, y, x + random.range(-size, size), y + random.range(-size, size),
                        x + random.range(-size, size), y + random.range(-size, size),
                        index, last_in_batch);
      end
      if (choice < 66) begin
        int x = random.range(-1500, 2000);
        int y = random.range(-1500, 2000);
        return triangle(x, y, x + random.range(600, 3000), y + random.range(-200, 200),
                        x + random.range(-200, 200), y + random.range(600, 3000),
                        index, last_in_batch);
      end
      if (choice < 70)
        return full_box(0, 0, 63, 63, index, last_in_batch);
      if (choice < 76)
        return rejected(index, last_in_batch);
      if (choice < 80) begin
        int col = random.range(0, 63);
        int row = random.range(0, 63);
        return full_box(col, row, random.range(0, col), random.range(0, row),
                        index, last_in_batch);
      end
      if (choice < 84 && screen_col < 6'd63)
        return full_box(random.range(int'(screen_col) + 1, 63), random.range(0, 63), 63, 63,
                        index, last_in_batch);
      if (choice < 84 && screen_row < 6'd63)
        return full_box(random.range(0, 63), random.range(int'(screen_row) + 1, 63), 63, 63,
                        index, last_in_batch);
      if (choice < 92)
        return wild(index, last_in_batch);
      begin
        int x = random.range(0, 2047);
        int y = random.range(0, 2047);
        return triangle(x, y, x + random.range(-1000, 1000), y + random.range(-1000, 1000),
                        x + random.range(-3, 3), y + random.range(-3, 3),
                        index, last_in_batch);
      end
    endfunction

  endclass

endpackage
