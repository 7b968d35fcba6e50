// Iteration stage, the largest of the dilated code, the binomial blur and the gradient term.
module dls_iteration
  import dls_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  step_token_t   token_in,
  output step_token_t   token_out
);

  function automatic logic [9:0] largest3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b && a_over_c) begin
      return a;
    end
    if (!a_over_b && b_over_c) begin
      return b;
    end
    return c;
  endfunction

  // ROW WINDOW
  logic          column_valid;
  logic          column_block;
  token_kind_t   column_kind;
  logic [8:0]    column_index;
  logic          column_inside;
  logic          column_left_edge;
  logic          column_right_edge;
  logic          column_right_load;
  logic [9:0]    column_upper;
  logic [9:0]    column_middle;
  logic [9:0]    column_lower;
  logic [9:0]    column_dilated;
  logic [9:0]    column_maximum;                // all three rows
  logic [9:0]    column_outer;                  // rows above and below
  row_info_t     output_row;

  dls_row_window #(
    .DILATED (1'b1)
  ) u_window (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .token_in          (token_in),
    .column_valid      (column_valid),
    .column_block      (column_block),
    .column_kind       (column_kind),
    .column_index      (column_index),
    .column_inside     (column_inside),
    .column_left_edge  (column_left_edge),
    .column_right_edge (column_right_edge),
    .column_right_load (column_right_load),
    .column_upper      (column_upper),
    .column_middle     (column_middle),
    .column_lower      (column_lower),
    .column_dilated    (column_dilated),
    .column_maximum    (column_maximum),
    .column_outer      (column_outer),
    .output_row        (output_row)
  );

  // COLUMN SUM
  logic [11:0]   column_sum;                    // weights 1 2 1

  assign column_sum = {2'b00, column_upper} + {1'b0, column_middle, 1'b0} + {2'b00, column_lower};

  // WINDOW OF THREE COLUMNS
  logic          valid_5;
  logic          block_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
      block_5 <= 1'b0;
    end else begin
      valid_5 <= column_valid;
      block_5 <= column_block;
    end
  end

  // Edges are replicated as the window shifts, so that stage 6 reads the
  // window registers directly. At the right edge the right column is held,
  // and it then already equals the new centre column. The column past the
  // edge is lost, which only blocks outside the row would read.
  logic [9:0]    right_maximum;                 // column of the slot, edge replicated
  logic [11:0]   right_sum;
  logic [9:0]    next_outer;
  logic [9:0]    next_dilated;
  logic          clk_window_right;

  dls_clock_gate u_window_right_gate (
    .clk       (clk),
    .enable    (column_right_load),
    .scan_en   (scan_en),
    .gated_clk (clk_window_right)
  );

  always_ff @(posedge clk_window_right) begin
    right_maximum <= column_maximum;
    right_sum     <= column_sum;
    next_outer    <= column_outer;
    next_dilated  <= column_dilated;
  end

  // Rows A and C of a column are kept apart from row B only for the centre
  // column, since the gradient leaves out the centre block itself.
  logic [9:0]    center_maximum;                // column of the output block
  logic [9:0]    center_outer;
  logic [11:0]   center_sum;
  logic [9:0]    center_dilated;
  logic [9:0]    left_maximum;                  // edge replicated
  logic [11:0]   left_sum;
  logic          clk_window_center;

  dls_clock_gate u_window_center_gate (
    .clk       (clk),
    .enable    (column_block),
    .scan_en   (scan_en),
    .gated_clk (clk_window_center)
  );

  always_ff @(posedge clk_window_center) begin
    center_maximum <= right_maximum;
    center_outer   <= next_outer;
    center_sum     <= right_sum;
    center_dilated <= next_dilated;
    left_maximum   <= column_left_edge ? right_maximum : center_maximum;
    left_sum       <= column_left_edge ? right_sum : center_sum;
  end

  // WINDOW TERMS
  logic [13:0]   blur_sum;                      // weights 1 2 1 / 2 4 2 / 1 2 1
  logic [9:0]    neighbour;                     // largest of the eight neighbours

  assign blur_sum  = {2'b00, left_sum} + {1'b0, center_sum, 1'b0} + {2'b00, right_sum};
  assign neighbour = largest3(left_maximum, center_outer, right_maximum);

  // STAGE 6
  logic          valid_6;
  logic          block_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
      block_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      block_6 <= block_5;
    end
  end

  logic [13:0]   blur_sum_6;
  logic [9:0]    neighbour_6;
  logic          clk_stage_6;

  dls_clock_gate u_stage_6_gate (
    .clk       (clk),
    .enable    (block_5),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_6)
  );

  always_ff @(posedge clk_stage_6) begin
    blur_sum_6  <= blur_sum;
    neighbour_6 <= neighbour;
  end

  // BLUR ROUNDING AND GRADIENT
  // The sum is at most 16 x 1023, so the rounded quotient never exceeds 1023.
  logic          round_up;
  logic [9:0]    blur;
  logic [9:0]    gradient;

  assign round_up = blur_sum_6[3] && (blur_sum_6[2:0] != 3'd0 || blur_sum_6[4]);
  assign blur     = blur_sum_6[13:4] + {9'd0, round_up};
  assign gradient = neighbour_6 > output_row.step ? neighbour_6 - output_row.step : 10'd0;

  // STAGE 7
  logic          valid_7;
  logic          block_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_7 <= 1'b0;
      block_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      block_7 <= block_6;
    end
  end

  logic [9:0]    blur_7;
  logic [9:0]    gradient_7;
  logic          clk_stage_7;

  dls_clock_gate u_stage_7_gate (
    .clk       (clk),
    .enable    (block_6),
    .scan_en   (scan_en),
    .gated_clk (clk_stage_7)
  );

  always_ff @(posedge clk_stage_7) begin
    blur_7     <= blur;
    gradient_7 <= gradient;
  end

  // ITERATION VALUE
  logic [9:0]    iteration;

  assign iteration = largest3(center_dilated, blur_7, gradient_7);

  // OUTPUT REGISTERS
  // The kind and the row of an output token come straight from registers of
  // the row window that hold the token and its step, as tokens come at least
  // 8 cycles apart.
  logic          output_valid;
  logic [8:0]    output_block;
  logic          output_empty;
  logic [9:0]    output_code;
  logic [9:0]    output_dilated;
  logic          clk_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= valid_7;
    end
  end

  dls_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (block_7),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    output_block   <= column_index;
    output_empty   <= !column_inside;
    output_code    <= column_inside ? iteration : 10'd0;
    output_dilated <= column_inside ? center_dilated : 10'd0;
  end

  assign token_out.valid   = output_valid;
  assign token_out.kind    = column_kind;
  assign token_out.row     = output_row;
  assign token_out.block   = output_block;
  assign token_out.empty   = output_empty;
  assign token_out.code    = output_code;
  assign token_out.dilated = output_dilated;

  // ASSERTIONS
  // Track where the column held at a right edge sits in the window. Only a
  // block outside the row may read it from the centre or the left.
  logic          held_right;
  logic          held_center;
  logic          held_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_right  <= 1'b0;
      held_center <= 1'b0;
      held_left   <= 1'b0;
    end else if (column_block) begin
      held_right  <= column_right_edge;
      held_center <= held_right;
      held_left   <= column_left_edge ? held_right : held_center;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && block_5 && column_inside) begin
      held_column_outside: assert (!held_center && !held_left);
    end
  end

endmodule
