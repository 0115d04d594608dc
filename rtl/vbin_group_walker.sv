// ============================================================================
// vbin_group_walker.sv
// Box clipping, group walk and edge origins
// ============================================================================

module vbin_group_walker #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [255:0]                 in_data,

  input  logic                         batch_open,
  input  logic                         space_ok,
  input  logic [5:0]                   screen_last_col,
  input  logic [5:0]                   screen_last_row,

  output logic                         step_valid,
  output logic                         step_first,
  output logic                         step_last,
  output logic [9:0]                   step_index,
  output logic                         step_eob,
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0][5:0]        lane_group,
  output logic [LANES-1:0][2:0][37:0]  lane_e0,
  output logic [LANES-1:0][2:0][17:0]  lane_a,
  output logic [LANES-1:0][2:0][17:0]  lane_b,
  output logic [LANES-1:0][2:0]        lane_col_lo,
  output logic [LANES-1:0][2:0]        lane_col_hi,
  output logic [LANES-1:0][2:0]        lane_row_lo,
  output logic [LANES-1:0][2:0]        lane_row_hi,

  output logic                         order_error,
  output logic                         batch_end,
  output logic                         busy
);

  // ==========================================================================
  // Decode and clip
  // ==========================================================================

  logic [2:0][17:0] in_a;
  logic [2:0][17:0] in_b;
  logic [2:0][35:0] in_c;
  logic [5:0]       in_first_col;
  logic [5:0]       in_first_row;
  logic [5:0]       in_last_col;
  logic [5:0]       in_last_row;
  logic [9:0]       in_index;
  logic             in_eob;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      in_a[i] = in_data[72*i +: 18];
      in_b[i] = in_data[72*i + 18 +: 18];
      in_c[i] = in_data[72*i + 36 +: 36];
    end
  end

  assign in_first_col = in_data[221:216];
  assign in_first_row = in_data[227:222];
  assign in_last_col  = in_data[233:228];
  assign in_last_row  = in_data[239:234];
  assign in_index     = in_data[249:240];
  assign in_eob       = in_data[250];

  logic [5:0] clip_last_col;
  logic [5:0] clip_last_row;
  logic       clip_empty;

  assign clip_last_col = (in_last_col < screen_last_col) ? in_last_col : screen_last_col;
  assign clip_last_row = (in_last_row < screen_last_row) ? in_last_row : screen_last_row;
  assign clip_empty    = (in_first_col > clip_last_col) || (in_first_row > clip_last_row);

  // Batch gate and order check
  // After the end-of-batch primitive is taken the walker stays closed until
  // it has seen batch_open low on one edge. batch_closed is part of busy, so
  // the gated clock keeps running until that edge.
  logic       walk_valid;
  logic       walk_done;
  logic       take;
  logic       batch_closed;
  logic       have_previous;
  logic [9:0] previous_index;

  assign in_ready = batch_open && space_ok && !batch_closed && (!walk_valid || walk_done);
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_closed  <= 1'b0;
      have_previous <= 1'b0;
      order_error   <= 1'b0;
    end else begin
      order_error <= take && have_previous && (in_index <= previous_index);
      if (take) begin
        have_previous <= !in_eob;
      end
      if (take && in_eob) begin
        batch_closed <= 1'b1;
      end else if (!batch_open) begin
        batch_closed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      previous_index <= in_index;
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic [2:0][17:0] walk_a;
  logic [2:0][17:0] walk_b;
  logic [2:0][35:0] walk_c;
  logic [9:0]       walk_index;
  logic             walk_eob;
  logic             walk_empty;
  logic [5:0]       walk_first_col;
  logic [5:0]       walk_first_row;
  logic [5:0]       walk_last_col;
  logic [5:0]       walk_last_row;
  logic [2:0]       walk_gx;
  logic [2:0]       walk_gy;
  logic             walk_first;

  always_ff @(posedge clk) begin
    if (take) begin
      walk_a         <= in_a;
      walk_b         <= in_b;
      walk_c         <= in_c;
      walk_index     <= in_index;
      walk_eob       <= in_eob;
      walk_empty     <= clip_empty;
      walk_first_col <= in_first_col;
      walk_first_row <= in_first_row;
      walk_last_col  <= clip_last_col;
      walk_last_row  <= clip_last_row;
    end
  end

  // Groups of this step
  // Position l+1 follows position l in raster order over the clipped box. A
  // lane is issued only if every lane before it is issued and its summary
  // bank {gy[0], gx[1:0]} differs from theirs.
  logic [2:0]              first_gx;
  logic [2:0]              first_gy;
  logic [2:0]              last_gx;
  logic [2:0]              last_gy;
  logic [LANES:0][2:0]     position_gx;
  logic [LANES:0][2:0]     position_gy;
  logic [LANES-1:0]        position_in_box;
  logic [LANES-1:0]        position_last;
  logic [LANES-1:0]        issue;
  logic [2:0]              next_gx;
  logic [2:0]              next_gy;
  logic [LANES-1:0][2:0]   issue_col_lo_next;
  logic [LANES-1:0][2:0]   issue_col_hi_next;
  logic [LANES-1:0][2:0]   issue_row_lo_next;
  logic [LANES-1:0][2:0]   issue_row_hi_next;

  assign first_gx = walk_first_col[5:3];
  assign first_gy = walk_first_row[5:3];
  assign last_gx  = walk_last_col[5:3];
  assign last_gy  = walk_last_row[5:3];

  always_comb begin
    logic [2:0] gx;
    logic [2:0] gy;
    logic       in_box;
    logic       at_last;
    logic       issuing;

    gx     = walk_gx;
    gy     = walk_gy;
    in_box = !walk_empty;
    for (int l = 0; l < LANES; l++) begin
      at_last            = (gx == last_gx) && (gy == last_gy);
      position_gx[l]     = gx;
      position_gy[l]     = gy;
      position_in_box[l] = in_box;
      position_last[l]   = at_last;
      in_box             = in_box && !at_last;
      if (gx == last_gx) begin
        gx = first_gx;
        gy = gy + 3'd1;
      end else begin
        gx = gx + 3'd1;
      end
    end
    position_gx[LANES] = gx;
    position_gy[LANES] = gy;

    issuing = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      issuing = issuing && position_in_box[l];
      for (int j = 0; j < l; j++) begin
        if ({position_gy[l][0], position_gx[l][1:0]} == {position_gy[j][0], position_gx[j][1:0]}) begin
          issuing = 1'b0;
        end
      end
      issue[l] = issuing;
    end

    next_gx = position_gx[0];
    next_gy = position_gy[0];
    for (int l = 0; l < LANES; l++) begin
      if (issue[l]) begin
        next_gx = position_gx[l+1];
        next_gy = position_gy[l+1];
      end
    end

    for (int l = 0; l < LANES; l++) begin
      issue_col_lo_next[l] = (position_gx[l] == first_gx) ? walk_first_col[2:0] : 3'd0;
      issue_col_hi_next[l] = (position_gx[l] == last_gx)  ? walk_last_col[2:0]  : 3'd7;
      issue_row_lo_next[l] = (position_gy[l] == first_gy) ? walk_first_row[2:0] : 3'd0;
      issue_row_hi_next[l] = (position_gy[l] == last_gy)  ? walk_last_row[2:0]  : 3'd7;
    end
  end

  assign walk_done = walk_valid && (walk_empty || |(issue & position_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_gx    <= 3'd0;
      walk_gy    <= 3'd0;
      walk_first <= 1'b0;
    end else if (take) begin
      walk_valid <= 1'b1;
      walk_gx    <= in_first_col[5:3];
      walk_gy    <= in_first_row[5:3];
      walk_first <= 1'b1;
    end else if (walk_valid) begin
      walk_valid <= !walk_done;
      walk_gx    <= next_gx;
      walk_gy    <= next_gy;
      walk_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Issued step
  // ==========================================================================

  logic                      issue_valid;
  logic [LANES-1:0]          issue_lane_valid;
  logic                      issue_first;
  logic                      issue_last;
  logic [9:0]                issue_index;
  logic                      issue_eob;
  logic [LANES-1:0][2:0]     issue_gx;
  logic [LANES-1:0][2:0]     issue_gy;
  logic [LANES-1:0][2:0]     issue_col_lo;
  logic [LANES-1:0][2:0]     issue_col_hi;
  logic [LANES-1:0][2:0]     issue_row_lo;
  logic [LANES-1:0][2:0]     issue_row_hi;
  logic [2:0][17:0]          issue_a;
  logic [2:0][17:0]          issue_b;
  logic [2:0][35:0]          issue_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid      <= 1'b0;
      issue_lane_valid <= '0;
    end else begin
      issue_valid      <= walk_valid;
      issue_lane_valid <= walk_valid ? issue : '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_first  <= walk_first;
    issue_last   <= walk_done;
    issue_index  <= walk_index;
    issue_eob    <= walk_eob;
    issue_col_lo <= issue_col_lo_next;
    issue_col_hi <= issue_col_hi_next;
    issue_row_lo <= issue_row_lo_next;
    issue_row_hi <= issue_row_hi_next;
    issue_a      <= walk_a;
    issue_b      <= walk_b;
    issue_c      <= walk_c;
    for (int l = 0; l < LANES; l++) begin
      issue_gx[l] <= position_gx[l];
      issue_gy[l] <= position_gy[l];
    end
  end

  // ==========================================================================
  // Origin products
  // ==========================================================================

  // A*gx + B*gy by shift-add, 22 bits signed (|A*7| + |B*7| < 2**21)
  logic [LANES-1:0][2:0][21:0] product_sum_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) begin
        logic [21:0] a_wide;
        logic [21:0] b_wide;

        a_wide = {{4{issue_a[i][17]}}, issue_a[i]};
        b_wide = {{4{issue_b[i][17]}}, issue_b[i]};
        product_sum_next[l][i] = (issue_gx[l][0] ? a_wide        : 22'd0)
                               + (issue_gx[l][1] ? a_wide << 1   : 22'd0)
                               + (issue_gx[l][2] ? a_wide << 2   : 22'd0)
                               + (issue_gy[l][0] ? b_wide        : 22'd0)
                               + (issue_gy[l][1] ? b_wide << 1   : 22'd0)
                               + (issue_gy[l][2] ? b_wide << 2   : 22'd0);
      end
    end
  end

  logic                        product_valid;
  logic [LANES-1:0]            product_lane_valid;
  logic                        product_first;
  logic                        product_last;
  logic [9:0]                  product_index;
  logic                        product_eob;
  logic [LANES-1:0][5:0]       product_group;
  logic [LANES-1:0][2:0]       product_col_lo;
  logic [LANES-1:0][2:0]       product_col_hi;
  logic [LANES-1:0][2:0]       product_row_lo;
  logic [LANES-1:0][2:0]       product_row_hi;
  logic [2:0][17:0]            product_a;
  logic [2:0][17:0]            product_b;
  logic [2:0][35:0]            product_c;
  logic [LANES-1:0][2:0][21:0] product_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid      <= 1'b0;
      product_lane_valid <= '0;
    end else begin
      product_valid      <= issue_valid;
      product_lane_valid <= issue_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first  <= issue_first;
    product_last   <= issue_last;
    product_index  <= issue_index;
    product_eob    <= issue_eob;
    product_col_lo <= issue_col_lo;
    product_col_hi <= issue_col_hi;
    product_row_lo <= issue_row_lo;
    product_row_hi <= issue_row_hi;
    product_a      <= issue_a;
    product_b      <= issue_b;
    product_c      <= issue_c;
    product_sum    <= product_sum_next;
    for (int l = 0; l < LANES; l++) begin
      product_group[l] <= {issue_gy[l], issue_gx[l]};
    end
  end

  // ==========================================================================
  // Edge values at group origin
  // ==========================================================================

  // E0 = 256*(A*gx + B*gy) + C, 38 bits signed
  logic [2:0][17:0] step_a;
  logic [2:0][17:0] step_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      step_valid <= product_valid;
      lane_valid <= product_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first  <= product_first;
    step_last   <= product_last;
    step_index  <= product_index;
    step_eob    <= product_eob;
    lane_group  <= product_group;
    lane_col_lo <= product_col_lo;
    lane_col_hi <= product_col_hi;
    lane_row_lo <= product_row_lo;
    lane_row_hi <= product_row_hi;
    step_a      <= product_a;
    step_b      <= product_b;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 3; i++) begin
        lane_e0[l][i] <= {{2{product_c[i][35]}}, product_c[i]}
                       + {{8{product_sum[l][i][21]}}, product_sum[l][i], 8'd0};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_a[l] = step_a;
      lane_b[l] = step_b;
    end
  end

  assign batch_end = step_valid && step_last && step_eob;
  assign busy      = walk_valid || issue_valid || product_valid || step_valid || batch_closed;

endmodule
