// Floored rear level, reciprocal and front values of one pixel.
module dls_division_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,       // stage 6
  input  logic [11:0] rear_level,     // R
  input  logic [11:0] floor_level,    // F of the frame
  input  logic [35:0] pixel,          // B, G, R
  output logic [35:0] front,          // stage 15
  output logic [11:0] rear_floored    // stage 15, Rf
);

  // VALID CHAIN
  logic [14:7] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:7], in_valid};
    end
  end

  // STAGE 7: FLOOR AND LEADING ONE
  // The shift is 11 - p. Rf is at least 3, so the default is never taken.
  logic [11:0] floored;
  logic [3:0]  shift;

  assign floored = (rear_level > floor_level) ? rear_level : floor_level;

  always_comb begin
    shift = 4'd11;
    for (int b = 1; b < 12; b++) begin
      if (floored[b]) begin
        shift = 4'(11 - b);
      end
    end
  end

  logic        clk_stage7;
  logic [11:0] rear7;
  logic [3:0]  shift7;
  logic [35:0] pixel7;

  dls_clock_gate u_gate7 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage7)
  );

  always_ff @(posedge clk_stage7) begin
    rear7  <= floored;
    shift7 <= shift;
    pixel7 <= pixel;
  end

  // STAGE 8: NORMALIZATION AND SEED
  logic [11:0] normalized;        // m, bit 11 set
  logic [9:0]  seed;

  assign normalized = rear7 << shift7;

  dls_seed_table u_seed_table (
    .index (normalized[10:5]),
    .seed  (seed)
  );

  logic        clk_stage8;
  logic [10:0] mantissa8;
  logic [9:0]  seed8;
  logic [11:0] rear8;
  logic [3:0]  shift8;
  logic [35:0] pixel8;

  dls_clock_gate u_gate8 (
    .clk       (clk),
    .enable    (valid[7]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage8)
  );

  always_ff @(posedge clk_stage8) begin
    mantissa8 <= normalized[10:0];
    seed8     <= seed;
    rear8     <= rear7;
    shift8    <= shift7;
    pixel8    <= pixel7;
  end

  // ROUNDING
  // Every rounding adds half an LSB inside the carry-save tree before it. The
  // sum then keeps its upper bits, and an exact tie, seen as zero dropped bits,
  // clears the kept LSB so that the tie goes to even.

  // STAGE 9: P IN CARRY-SAVE FORM
  // Inverting both rows and adding 2 + 32 turns P into E + 32, since
  // E = 2^22 - P and E + 32 stays below 2^22 for every m.
  logic [9:0][21:0] product_rows;
  logic [21:0]      product_sum;
  logic [21:0]      product_carry;
  logic [2:0][21:0] error_rows;
  logic [21:0]      error_sum;
  logic [21:0]      error_carry;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      product_rows[k] = seed8[k] ? 22'({1'b1, mantissa8}) << k : 22'd0;
    end
  end

  dls_carry_save #(
    .ROWS  (10),
    .WIDTH (22)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  assign error_rows[0] = ~product_sum;
  assign error_rows[1] = ~product_carry;
  assign error_rows[2] = 22'd34;

  dls_carry_save #(
    .ROWS  (3),
    .WIDTH (22)
  ) u_error_tree (
    .rows  (error_rows),
    .sum   (error_sum),
    .carry (error_carry)
  );

  logic        clk_stage9_product;
  logic        clk_stage9_delay;
  logic [21:0] error_sum9;
  logic [21:0] error_carry9;
  logic [9:0]  seed9;
  logic [11:0] rear9;
  logic [3:0]  shift9;
  logic [35:0] pixel9;

  dls_clock_gate u_gate9_product (
    .clk       (clk),
    .enable    (valid[8]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage9_product)
  );

  dls_clock_gate u_gate9_delay (
    .clk       (clk),
    .enable    (valid[8]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage9_delay)
  );

  always_ff @(posedge clk_stage9_product) begin
    error_sum9   <= error_sum;
    error_carry9 <= error_carry;
  end

  always_ff @(posedge clk_stage9_delay) begin
    seed9  <= seed8;
    rear9  <= rear8;
    shift9 <= shift8;
    pixel9 <= pixel8;
  end

  // STAGE 10: t
  logic [21:0] error_half;        // E + 32

  assign error_half = error_sum9 + error_carry9;

  logic        clk_stage10;
  logic [15:0] correction10;      // t, ufixed(0 downto -15)
  logic [9:0]  seed10;
  logic [11:0] rear10;
  logic [3:0]  shift10;
  logic [35:0] pixel10;

  dls_clock_gate u_gate10 (
    .clk       (clk),
    .enable    (valid[9]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage10)
  );

  always_ff @(posedge clk_stage10) begin
    correction10 <= {error_half[21:7], error_half[6] && error_half[5:0] != 6'd0};
    seed10       <= seed9;
    rear10       <= rear9;
    shift10      <= shift9;
    pixel10      <= pixel9;
  end

  // STAGE 11: Y IN CARRY-SAVE FORM
  logic [10:0][25:0] estimate_rows;
  logic [25:0]       estimate_sum;
  logic [25:0]       estimate_carry;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      estimate_rows[k] = seed10[k] ? 26'(correction10) << k : 26'd0;
    end
    estimate_rows[10] = 26'd256;
  end

  dls_carry_save #(
    .ROWS  (11),
    .WIDTH (26)
  ) u_estimate_tree (
    .rows  (estimate_rows),
    .sum   (estimate_sum),
    .carry (estimate_carry)
  );

  logic        clk_stage11_product;
  logic        clk_stage11_delay;
  logic [25:0] estimate_sum11;
  logic [25:0] estimate_carry11;
  logic [11:0] rear11;
  logic [3:0]  shift11;
  logic [35:0] pixel11;

  dls_clock_gate u_gate11_product (
    .clk       (clk),
    .enable    (valid[10]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage11_product)
  );

  dls_clock_gate u_gate11_delay (
    .clk       (clk),
    .enable    (valid[10]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage11_delay)
  );

  always_ff @(posedge clk_stage11_product) begin
    estimate_sum11   <= estimate_sum;
    estimate_carry11 <= estimate_carry;
  end

  always_ff @(posedge clk_stage11_delay) begin
    rear11  <= rear10;
    shift11 <= shift10;
    pixel11 <= pixel10;
  end

  // STAGE 12: y1
  // Y + 256 stays below 2^25 for every m, so y1 never reaches the saturation.
  logic [25:0] estimate_half;     // Y + 256

  assign estimate_half = estimate_sum11 + estimate_carry11;

  logic        clk_stage12;
  logic [15:0] reciprocal12;      // y1, ufixed(-1 downto -16)
  logic [11:0] rear12;
  logic [3:0]  shift12;
  logic [35:0] pixel12;

  dls_clock_gate u_gate12 (
    .clk       (clk),
    .enable    (valid[11]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage12)
  );

  always_ff @(posedge clk_stage12) begin
    reciprocal12 <= {estimate_half[24:10], estimate_half[9] && estimate_half[8:0] != 9'd0};
    rear12       <= rear11;
    shift12      <= shift11;
    pixel12      <= pixel11;
  end

  // STAGE 13: CHANNEL PRODUCTS IN CARRY-SAVE FORM
  // The half for the denormalization is 2^(p+3) = 2^(14-shift).
  logic [27:0]      channel_half;
  logic [27:0]      part_sum13 [3];
  logic [27:0]      part_carry13 [3];
  logic [11:0]      rear13;
  logic [3:0]       shift13;

  assign channel_half = 28'd16384 >> shift12;

  for (genvar c = 0; c < 3; c++) begin : g_stage13
    logic [12:0][27:0] rows;
    logic [27:0]       part_sum;
    logic [27:0]       part_carry;
    logic              clk_stage13;
    logic [27:0]       part_sum_q;
    logic [27:0]       part_carry_q;

    always_comb begin
      for (int k = 0; k < 12; k++) begin
        rows[k] = pixel12[12 * c + k] ? 28'(reciprocal12) << k : 28'd0;
      end
      rows[12] = channel_half;
    end

    dls_carry_save #(
      .ROWS  (13),
      .WIDTH (28)
    ) u_channel_tree (
      .rows  (rows),
      .sum   (part_sum),
      .carry (part_carry)
    );

    dls_clock_gate u_gate13 (
      .clk       (clk),
      .enable    (valid[12]),
      .scan_en   (scan_en),
      .gated_clk (clk_stage13)
    );

    always_ff @(posedge clk_stage13) begin
      part_sum_q   <= part_sum;
      part_carry_q <= part_carry;
    end

    assign part_sum13[c]   = part_sum_q;
    assign part_carry13[c] = part_carry_q;

    if (c == 0) begin : g_delay
      logic [11:0] rear_delayed;
      logic [3:0]  shift_delayed;

      always_ff @(posedge clk_stage13) begin
        rear_delayed  <= rear12;
        shift_delayed <= shift12;
      end

      assign rear13  = rear_delayed;
      assign shift13 = shift_delayed;
    end
  end

  // STAGE 14: CHANNEL PRODUCT SUMS
  logic        clk_stage14_first;
  logic        clk_stage14_last;
  logic [27:0] quotient14 [3];    // Q + 2^(p+3)
  logic [27:0] quotient14_red;
  logic [27:0] quotient14_green;
  logic [27:0] quotient14_blue;
  logic [11:0] rear14;
  logic [3:0]  shift14;

  dls_clock_gate u_gate14_first (
    .clk       (clk),
    .enable    (valid[13]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage14_first)
  );

  dls_clock_gate u_gate14_last (
    .clk       (clk),
    .enable    (valid[13]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage14_last)
  );

  always_ff @(posedge clk_stage14_first) begin
    quotient14_red   <= part_sum13[0] + part_carry13[0];
    quotient14_green <= part_sum13[1] + part_carry13[1];
  end

  always_ff @(posedge clk_stage14_last) begin
    quotient14_blue <= part_sum13[2] + part_carry13[2];
    rear14          <= rear13;
    shift14         <= shift13;
  end

  assign quotient14[0] = quotient14_red;
  assign quotient14[1] = quotient14_green;
  assign quotient14[2] = quotient14_blue;

  // STAGE 15: DENORMALIZATION AND SATURATION
  // Q / 2^(p+4) is taken as (Q << (11-p)) / 2^15.
  logic [37:0] scaled [3];
  logic [11:0] saturated [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c]    = 38'(quotient14[c]) << shift14;
      saturated[c] = (scaled[c][37:27] != 11'd0) ? 12'd4095
                   : {scaled[c][26:16], scaled[c][15] && scaled[c][14:0] != 15'd0};
    end
  end

  logic clk_stage15;

  dls_clock_gate u_gate15 (
    .clk       (clk),
    .enable    (valid[14]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage15)
  );

  always_ff @(posedge clk_stage15) begin
    front        <= {saturated[2], saturated[1], saturated[0]};
    rear_floored <= rear14;
  end

  // OPERAND HOLD
  always_ff @(posedge clk) begin
    if (!rst && !$past(rst)) begin
      if (!$past(valid[7])) begin
        product_operands_hold: assert ({mantissa8, seed8} == $past({mantissa8, seed8}));
      end
      if (!$past(valid[9])) begin
        estimate_operands_hold: assert ({correction10, seed10} == $past({correction10, seed10}));
      end
      if (!$past(valid[11])) begin
        channel_operands_hold: assert ({reciprocal12, pixel12} == $past({reciprocal12, pixel12}));
      end
    end
  end

  // RANGE
  always_ff @(posedge clk) begin
    if (!rst && valid[11]) begin
      reciprocal_in_range: assert (!estimate_half[25]);
    end
  end

endmodule
