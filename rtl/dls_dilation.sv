// Dilation, the 3x3 maximum of block codes with edges replicated.
module dls_dilation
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
  logic [9:0]    column_dilated;
  logic [9:0]    column_maximum;                // all three rows
  row_info_t     output_row;

  dls_row_window #(
    .DILATED (1'b0)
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
    .column_upper      (),
    .column_middle     (),
    .column_lower      (),
    .column_dilated    (column_dilated),
    .column_maximum    (column_maximum),
    .column_outer      (),
    .output_row        (output_row)
  );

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

  // Edges are replicated as the window shifts, so that the window maximum
  // reads the window registers directly. At the right edge the right column
  // is held, and it then already equals the new centre column. The column
  // past the edge is lost, which only blocks outside the row would read.
  logic [9:0]    window_right;                  // column of the slot, edge replicated
  logic          clk_window_right;

  dls_clock_gate u_window_right_gate (
    .clk       (clk),
    .enable    (column_right_load),
    .scan_en   (scan_en),
    .gated_clk (clk_window_right)
  );

  always_ff @(posedge clk_window_right) begin
    window_right <= column_maximum;
  end

  logic [9:0]    window_center;                 // column of the output block
  logic [9:0]    window_left;                   // edge replicated
  logic          clk_window_center;

  dls_clock_gate u_window_center_gate (
    .clk       (clk),
    .enable    (column_block),
    .scan_en   (scan_en),
    .gated_clk (clk_window_center)
  );

  always_ff @(posedge clk_window_center) begin
    window_center <= window_right;
    window_left   <= column_left_edge ? window_right : window_center;
  end

  // WINDOW MAXIMUM
  logic [9:0]    dilated;

  assign dilated = largest3(window_left, window_center, window_right);

  // OUTPUT REGISTERS
  // The kind and the row of an output token come straight from registers of
  // the row window that hold the token and its step, as tokens come at least
  // 8 cycles apart.
  logic          output_valid;
  logic [8:0]    output_block;
  logic          output_empty;
  logic [9:0]    output_code;
  logic          clk_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= valid_5;
    end
  end

  dls_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (block_5),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    output_block <= column_index;
    output_empty <= !column_inside;
    output_code  <= column_inside ? dilated : 10'd0;
  end

  assign token_out.valid   = output_valid;
  assign token_out.kind    = column_kind;
  assign token_out.row     = output_row;
  assign token_out.block   = output_block;
  assign token_out.empty   = output_empty;
  assign token_out.code    = output_code;
  assign token_out.dilated = output_code;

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
