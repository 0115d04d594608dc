// ============================================================================
// vbin_coverage_lane.sv
// Tile coverage mask of one group
// ============================================================================

module vbin_coverage_lane #(
  parameter int TAG_W = 8
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [2:0][37:0]  e0,
  input  logic [2:0][17:0]  a,
  input  logic [2:0][17:0]  b,
  input  logic [2:0]        col_lo,
  input  logic [2:0]        col_hi,
  input  logic [2:0]        row_lo,
  input  logic [2:0]        row_hi,

  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output logic [63:0]       out_mask,
  output logic              out_empty,
  output logic              busy
);

  // Terms are kept in units of 32 pixels. The low five bits of E0 never
  // carry into the sign of a corner sum because every A and B term is a
  // multiple of 32, so they are dropped and E0 enters as E0 >> 5. A
  // multiple k*A with k <= 8 fits 21 bits, and 34 bits hold every column
  // term and corner sum, so no stage can overflow.
  localparam int MULT_W  = 21;
  localparam int HIGH_W  = 13;
  localparam int TERM_W  = MULT_W + HIGH_W;
  localparam int SPLIT_W = 11;
  localparam int MID_W   = MULT_W - SPLIT_W;

  // Picks k*coef (k = 0..8) from the coefficient and its odd multiples.
  function automatic logic [MULT_W-1:0] multiple(
    input logic [MULT_W-1:0] one,
    input logic [MULT_W-1:0] three,
    input logic [MULT_W-1:0] five,
    input logic [MULT_W-1:0] seven,
    input int                k
  );
    case (k)
      1:       return one;
      2:       return one << 1;
      3:       return three;
      4:       return one << 2;
      5:       return five;
      6:       return three << 1;
      7:       return seven;
      8:       return one << 3;
      default: return '0;
    endcase
  endfunction

  // ==========================================================================
  // Stage 1: odd multiples
  // ==========================================================================

  logic [2:0][MULT_W-1:0] a_one;
  logic [2:0][MULT_W-1:0] b_one;
  logic [2:0][MULT_W-1:0] a_three;
  logic [2:0][MULT_W-1:0] a_five;
  logic [2:0][MULT_W-1:0] a_seven;
  logic [2:0][MULT_W-1:0] b_three;
  logic [2:0][MULT_W-1:0] b_five;
  logic [2:0][MULT_W-1:0] b_seven;
  logic [2:0][HIGH_W-1:0] e0_high;
  logic [2:0][HIGH_W-1:0] e0_high_up;
  logic [2:0][HIGH_W-1:0] e0_high_down;
  logic [2:0][MID_W:0]    e0_mid_up;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      e0_high[i]      = HIGH_W'($signed(e0[i][37:26]));
      e0_high_up[i]   = e0_high[i] + 1'b1;
      e0_high_down[i] = e0_high[i] - 1'b1;
      e0_mid_up[i]    = {1'b0, e0[i][25:16]} + 1'b1;

      a_one[i]   = MULT_W'($signed(a[i]));
      b_one[i]   = MULT_W'($signed(b[i]));
      a_three[i] = (a_one[i] << 1) + a_one[i];
      a_five[i]  = (a_one[i] << 2) + a_one[i];
      a_seven[i] = (a_one[i] << 3) - a_one[i];
      b_three[i] = (b_one[i] << 1) + b_one[i];
      b_five[i]  = (b_one[i] << 2) + b_one[i];
      b_seven[i] = (b_one[i] << 3) - b_one[i];
    end
  end

  logic                   s1_valid;
  logic [TAG_W-1:0]       s1_tag;
  logic [2:0][MULT_W-1:0] s1_e0_low;
  logic [2:0][11:0]       s1_e0_high;
  logic [2:0][HIGH_W-1:0] s1_e0_high_up;
  logic [2:0][HIGH_W-1:0] s1_e0_high_down;
  logic [2:0][MID_W:0]    s1_e0_mid_up;
  logic [2:0][MULT_W-1:0] s1_a_one;
  logic [2:0][MULT_W-1:0] s1_a_three;
  logic [2:0][MULT_W-1:0] s1_a_five;
  logic [2:0][MULT_W-1:0] s1_a_seven;
  logic [2:0][MULT_W-1:0] s1_b_one;
  logic [2:0][MULT_W-1:0] s1_b_three;
  logic [2:0][MULT_W-1:0] s1_b_five;
  logic [2:0][MULT_W-1:0] s1_b_seven;
  logic [2:0]             s1_col_lo;
  logic [2:0]             s1_col_hi;
  logic [2:0]             s1_row_lo;
  logic [2:0]             s1_row_hi;
  logic [2:0][7:0]        s1_a_positive;
  logic [2:0][7:0]        s1_b_positive;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag    <= in_tag;
    s1_col_lo <= col_lo;
    s1_col_hi <= col_hi;
    s1_row_lo <= row_lo;
    s1_row_hi <= row_hi;
    for (int i = 0; i < 3; i++) begin
      s1_e0_low[i]       <= e0[i][25:5];
      s1_e0_high[i]      <= e0[i][37:26];
      s1_e0_high_up[i]   <= e0_high_up[i];
      s1_e0_high_down[i] <= e0_high_down[i];
      s1_e0_mid_up[i]    <= e0_mid_up[i];
      s1_a_one[i]        <= a_one[i];
      s1_a_three[i]      <= a_three[i];
      s1_a_five[i]       <= a_five[i];
      s1_a_seven[i]      <= a_seven[i];
      s1_b_one[i]        <= b_one[i];
      s1_b_three[i]      <= b_three[i];
      s1_b_five[i]       <= b_five[i];
      s1_b_seven[i]      <= b_seven[i];
    end
  end

  // Sign decisions are registered once per column and per row term, so
  // that a copy drives only the selects of its own term. Each copy is a
  // separate kept register because synthesis otherwise merges the eight
  // into one flip-flop with about a hundred loads.
  for (genvar i = 0; i < 3; i++) begin : g_edge
    for (genvar n = 0; n < 8; n++) begin : g_sign
      (* keep *)
      always_ff @(posedge clk) begin
        s1_a_positive[i][n] <= ~a[i][17];
        s1_b_positive[i][n] <= ~b[i][17];
      end
    end
  end

  // ==========================================================================
  // Stage 2: column and row terms
  // ==========================================================================

  // The corner tested for an edge depends on the coefficient sign, so
  // column n takes multiple n+1 when A >= 0 and n otherwise (rows likewise
  // with B). A full-width column add misses the cycle, so it is built as a
  // carry-select adder. The low 11 bits are added, and their carry picks
  // one of two sums for the next 10 bits, one of them taken from E0 + 1
  // which stage 1 has ready. The carry out of bit 20 and the sign of the
  // multiple then pick E0 high, E0 high + 1 or E0 high - 1.
  logic [2:0][7:0][TERM_W-1:0] column_term;
  logic [2:0][7:0][MULT_W-1:0] row_term;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int n = 0; n < 8; n++) begin
        logic [MULT_W-1:0] column_step;
        logic [SPLIT_W:0]  column_low;
        logic [MID_W:0]    column_mid_0;
        logic [MID_W:0]    column_mid_1;
        logic [MID_W:0]    column_mid;
        logic [HIGH_W-1:0] column_high;

        if (s1_a_positive[i][n]) begin
          column_step = multiple(s1_a_one[i], s1_a_three[i], s1_a_five[i], s1_a_seven[i], n + 1);
        end else begin
          column_step = multiple(s1_a_one[i], s1_a_three[i], s1_a_five[i], s1_a_seven[i], n);
        end

        column_low   = {1'b0, s1_e0_low[i][SPLIT_W-1:0]} + {1'b0, column_step[SPLIT_W-1:0]};
        column_mid_0 = {1'b0, s1_e0_low[i][MULT_W-1:SPLIT_W]} + {1'b0, column_step[MULT_W-1:SPLIT_W]};
        column_mid_1 = s1_e0_mid_up[i] + {1'b0, column_step[MULT_W-1:SPLIT_W]};
        column_mid   = column_low[SPLIT_W] ? column_mid_1 : column_mid_0;

        if (column_mid[MID_W] == column_step[MULT_W-1]) begin
          column_high = HIGH_W'($signed(s1_e0_high[i]));
        end else if (column_mid[MID_W]) begin
          column_high = s1_e0_high_up[i];
        end else begin
          column_high = s1_e0_high_down[i];
        end
        column_term[i][n] = {column_high, column_mid[MID_W-1:0], column_low[SPLIT_W-1:0]};

        if (s1_b_positive[i][n]) begin
          row_term[i][n] = multiple(s1_b_one[i], s1_b_three[i], s1_b_five[i], s1_b_seven[i], n + 1);
        end else begin
          row_term[i][n] = multiple(s1_b_one[i], s1_b_three[i], s1_b_five[i], s1_b_seven[i], n);
        end
      end
    end
  end

  logic                        s2_valid;
  logic [TAG_W-1:0]            s2_tag;
  logic [2:0][7:0][TERM_W-1:0] s2_column;
  logic [2:0][7:0][MULT_W-1:0] s2_row;
  logic [2:0]                  s2_col_lo;
  logic [2:0]                  s2_col_hi;
  logic [2:0]                  s2_row_lo;
  logic [2:0]                  s2_row_hi;
  logic [2:0][7:0][3:0]        s2_row_negative;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag    <= s1_tag;
    s2_column <= column_term;
    s2_row    <= row_term;
    s2_col_lo <= s1_col_lo;
    s2_col_hi <= s1_col_hi;
    s2_row_lo <= s1_row_lo;
    s2_row_hi <= s1_row_hi;
  end

  // The sign of a row term extends over 13 bits of each of its eight
  // corner sums. Four kept copies, each serving two columns, keep its
  // fan-out under 50 instead of about 115.
  for (genvar i = 0; i < 3; i++) begin : g_row_edge
    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar copy = 0; copy < 4; copy++) begin : g_copy
        (* keep *)
        always_ff @(posedge clk) begin
          s2_row_negative[i][r][copy] <= row_term[i][r][MULT_W-1];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 3: corner tests
  // ==========================================================================

  // Tile t = 8*r + c is covered when the sum of column term c and row
  // term r is not negative for all three edges.
  logic [63:0] covered;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      covered[t] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        logic [TERM_W-1:0] corner;

        corner     = s2_column[i][t % 8] + {{HIGH_W{s2_row_negative[i][t / 8][(t % 8) / 2]}}, s2_row[i][t / 8]};
        covered[t] = covered[t] && !corner[TERM_W-1];
      end
    end
  end

  logic              s3_valid;
  logic [TAG_W-1:0]  s3_tag;
  logic [63:0]       s3_covered;
  logic [2:0]        s3_col_lo;
  logic [2:0]        s3_col_hi;
  logic [2:0]        s3_row_lo;
  logic [2:0]        s3_row_hi;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag     <= s2_tag;
    s3_covered <= covered;
    s3_col_lo  <= s2_col_lo;
    s3_col_hi  <= s2_col_hi;
    s3_row_lo  <= s2_row_lo;
    s3_row_hi  <= s2_row_hi;
  end

  // ==========================================================================
  // Stage 4: box clip and empty flag
  // ==========================================================================

  logic [7:0]  column_in_box;
  logic [7:0]  row_in_box;
  logic [63:0] mask;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      column_in_box[n] = (3'(n) >= s3_col_lo) && (3'(n) <= s3_col_hi);
      row_in_box[n]    = (3'(n) >= s3_row_lo) && (3'(n) <= s3_row_hi);
    end

    for (int t = 0; t < 64; t++) begin
      mask[t] = s3_covered[t] && column_in_box[t % 8] && row_in_box[t / 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag   <= s3_tag;
    out_mask  <= mask;
    out_empty <= ~|mask;
  end

  assign busy = s1_valid || s2_valid || s3_valid || out_valid;

endmodule
