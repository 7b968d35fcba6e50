// Display path from the registered display pair to the front and rear outputs.
module dls_display_path
  import dls_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  step_token_t     token_in,
  input  logic            pix1_valid,
  input  logic            pix1_sol,
  input  logic            pix1_sof,
  input  logic [71:0]     pix1_data,
  input  logic [11:0]     pix1_pair,
  input  logic [12:0]     pix1_line,
  input  display_record_t pix1_record,
  output logic            front_valid,
  output logic            front_sol,
  output logic            front_sof,
  output logic [71:0]     front_data,
  output logic            rear_valid,
  output logic            rear_sol,
  output logic            rear_sof,
  output logic [23:0]     rear_data
);

  // VALID CHAIN
  // Start of line and frame ride with the valid and are read only with it.
  logic [15:2] valid;
  logic [15:2] sol;
  logic [15:2] sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      sol   <= '0;
      sof   <= '0;
    end else begin
      valid <= {valid[14:2], pix1_valid};
      sol   <= {sol[14:2], pix1_sol};
      sof   <= {sof[14:2], pix1_sof};
    end
  end

  // BLOCK CODES
  logic [9:0] code_a;
  logic [9:0] code_b;
  logic [9:0] code_c;
  logic [9:0] code_d;
  logic [2:0] pair_offset;
  logic [3:0] line_offset;

  dls_upsampler u_upsampler (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .token_in    (token_in),
    .pix1_valid  (pix1_valid),
    .pix1_sol    (pix1_sol),
    .pix1_sof    (pix1_sof),
    .pix1_pair   (pix1_pair),
    .pix1_line   (pix1_line),
    .pix1_record (pix1_record),
    .code_a      (code_a),
    .code_b      (code_b),
    .code_c      (code_c),
    .code_d      (code_d),
    .pair_offset (pair_offset),
    .line_offset (line_offset)
  );

  // PIXEL DELAY TO STAGE 6
  logic [71:0] pixel2;
  logic [71:0] pixel3;
  logic [71:0] pixel4;
  logic [71:0] pixel5;
  logic [71:0] pixel6;
  logic [11:0] floor2;
  logic [11:0] floor3;
  logic [11:0] floor4;
  logic [11:0] floor5;
  logic [11:0] floor6;
  logic [6:2]  clk_delay;

  for (genvar s = 2; s <= 6; s++) begin : g_delay_gate
    dls_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (s == 2 ? pix1_valid : valid[s - 1]),
      .scan_en   (scan_en),
      .gated_clk (clk_delay[s])
    );
  end

  always_ff @(posedge clk_delay[2]) begin
    pixel2 <= pix1_data;
    floor2 <= pix1_record.floor_level;
  end

  always_ff @(posedge clk_delay[3]) begin
    pixel3 <= pixel2;
    floor3 <= floor2;
  end

  always_ff @(posedge clk_delay[4]) begin
    pixel4 <= pixel3;
    floor4 <= floor3;
  end

  always_ff @(posedge clk_delay[5]) begin
    pixel5 <= pixel4;
    floor5 <= floor4;
  end

  always_ff @(posedge clk_delay[6]) begin
    pixel6 <= pixel5;
    floor6 <= floor5;
  end

  // LANES
  // Pixel 0 has u = 2h and pixel 1 has u = 2h + 1.
  logic [1:0][11:0] rear_level;
  logic [1:0][35:0] front;
  logic [1:0][11:0] rear_floored;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    dls_interpolator u_interpolator (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (valid[2]),
      .code_a     (code_a),
      .code_b     (code_b),
      .code_c     (code_c),
      .code_d     (code_d),
      .offset_u   ({pair_offset, 1'(p)}),
      .offset_v   (line_offset),
      .rear_level (rear_level[p])
    );

    dls_division_lane u_division_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (valid[6]),
      .rear_level   (rear_level[p]),
      .floor_level  (floor6),
      .pixel        (pixel6[36 * p +: 36]),
      .front        (front[p]),
      .rear_floored (rear_floored[p])
    );
  end

  // OUTPUT REGISTERS
  logic clk_front;
  logic clk_rear;

  dls_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (valid[15]),
    .scan_en   (scan_en),
    .gated_clk (clk_front)
  );

  dls_clock_gate u_rear_gate (
    .clk       (clk),
    .enable    (valid[15]),
    .scan_en   (scan_en),
    .gated_clk (clk_rear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= valid[15];
    end
  end

  // The line and frame flags are control outputs, so they are reset and
  // never unknown, and hold like the data while valid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      front_sol <= 1'b0;
      front_sof <= 1'b0;
    end else if (valid[15]) begin
      front_sol <= sol[15];
      front_sof <= sof[15];
    end
  end

  always_ff @(posedge clk_front) begin
    front_data <= front;
  end

  always_ff @(posedge clk_rear) begin
    rear_data <= rear_floored;
  end

  assign rear_valid = front_valid;
  assign rear_sol   = front_sol;
  assign rear_sof   = front_sof;

endmodule
