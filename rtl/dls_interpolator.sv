// Bilinear rear level of one pixel from the four block codes around it.
module dls_interpolator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,       // stage 2
  input  logic [9:0]  code_a,         // row j, left block
  input  logic [9:0]  code_b,         // row j, right block
  input  logic [9:0]  code_c,         // row j+1, left block
  input  logic [9:0]  code_d,         // row j+1, right block
  input  logic [3:0]  offset_u,
  input  logic [3:0]  offset_v,
  output logic [11:0] rear_level      // stage 6, R
);

  // The products run on codes. With levels 4c+3 and weights that sum to 32 in
  // each direction, full = 4 (code sum) + 3072, so R = round((sum + 768) / 256).
  // A weight pair (31-2w, 2w+1) reads as {~w, 1} and {w, 1}, so bit k of w
  // picks which of the two codes takes the weight 2^(k+1).

  // VALID CHAIN
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid3 <= in_valid;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // STAGE 3: HORIZONTAL PRODUCTS IN CARRY-SAVE FORM
  logic [9:0]       top_pick [4];
  logic [9:0]       bottom_pick [4];
  logic [5:0][14:0] top_rows;
  logic [5:0][14:0] bottom_rows;
  logic [14:0]      top_sum;
  logic [14:0]      top_carry;
  logic [14:0]      bottom_sum;
  logic [14:0]      bottom_carry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      top_pick[k]    = offset_u[k] ? code_b : code_a;
      bottom_pick[k] = offset_u[k] ? code_d : code_c;
    end
    top_rows[0]    = 15'(code_a);
    top_rows[1]    = 15'(code_b);
    bottom_rows[0] = 15'(code_c);
    bottom_rows[1] = 15'(code_d);
    for (int k = 0; k < 4; k++) begin
      top_rows[k + 2]    = 15'(top_pick[k]) << (k + 1);
      bottom_rows[k + 2] = 15'(bottom_pick[k]) << (k + 1);
    end
  end

  dls_carry_save #(
    .ROWS  (6),
    .WIDTH (15)
  ) u_top_tree (
    .rows  (top_rows),
    .sum   (top_sum),
    .carry (top_carry)
  );

  dls_carry_save #(
    .ROWS  (6),
    .WIDTH (15)
  ) u_bottom_tree (
    .rows  (bottom_rows),
    .sum   (bottom_sum),
    .carry (bottom_carry)
  );

  logic        clk_stage3;
  logic [14:0] top_sum3;
  logic [14:0] top_carry3;
  logic [14:0] bottom_sum3;
  logic [14:0] bottom_carry3;
  logic [3:0]  offset_v3;

  dls_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    top_sum3      <= top_sum;
    top_carry3    <= top_carry;
    bottom_sum3   <= bottom_sum;
    bottom_carry3 <= bottom_carry;
    offset_v3     <= offset_v;
  end

  // STAGE 4: HORIZONTAL SUMS
  logic        clk_stage4;
  logic [14:0] top4;              // top / 4 - 24, at most 32736
  logic [14:0] bottom4;
  logic [3:0]  offset_v4;

  dls_clock_gate u_gate4 (
    .clk       (clk),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    top4      <= top_sum3 + top_carry3;
    bottom4   <= bottom_sum3 + bottom_carry3;
    offset_v4 <= offset_v3;
  end

  // STAGE 5: VERTICAL PRODUCTS IN CARRY-SAVE FORM
  // The constant row adds the level offset 768 and the rounding half 128.
  logic [14:0]      vertical_pick [4];
  logic [6:0][19:0] vertical_rows;
  logic [19:0]      vertical_sum;
  logic [19:0]      vertical_carry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      vertical_pick[k] = offset_v4[k] ? bottom4 : top4;
    end
    vertical_rows[0] = 20'(top4);
    vertical_rows[1] = 20'(bottom4);
    for (int k = 0; k < 4; k++) begin
      vertical_rows[k + 2] = 20'(vertical_pick[k]) << (k + 1);
    end
    vertical_rows[6] = 20'd896;
  end

  dls_carry_save #(
    .ROWS  (7),
    .WIDTH (20)
  ) u_vertical_tree (
    .rows  (vertical_rows),
    .sum   (vertical_sum),
    .carry (vertical_carry)
  );

  logic        clk_stage5;
  logic [19:0] vertical_sum5;
  logic [19:0] vertical_carry5;

  dls_clock_gate u_gate5 (
    .clk       (clk),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    vertical_sum5   <= vertical_sum;
    vertical_carry5 <= vertical_carry;
  end

  // STAGE 6: ROUNDING TO R
  // With the half already added, an exact tie shows as zero fraction bits and
  // clears the LSB, which rounds the tie to even. The sum is at most
  // 4095.5 * 256, so R needs no saturation.
  logic [19:0] full;
  logic        clk_stage6;

  assign full = vertical_sum5 + vertical_carry5;

  dls_clock_gate u_gate6 (
    .clk       (clk),
    .enable    (valid5),
    .scan_en   (scan_en),
    .gated_clk (clk_stage6)
  );

  always_ff @(posedge clk_stage6) begin
    rear_level <= {full[19:9], full[8] && full[7:0] != 8'd0};
  end

  // OPERAND HOLD
  always_ff @(posedge clk) begin
    if (!rst && !$past(rst) && !$past(valid3)) begin
      vertical_operands_hold: assert ({top4, bottom4, offset_v4} == $past({top4, bottom4, offset_v4}));
    end
  end

endmodule
