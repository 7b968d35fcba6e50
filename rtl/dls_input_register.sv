// Input register of one pixel stream, ahead of any framing decision.
module dls_input_register (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        sol,
  input  logic        sof,
  input  logic [71:0] data,
  output logic        valid_q,
  output logic        sol_q,
  output logic        sof_q,
  output logic [71:0] data_q
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_q <= sol;
    sof_q <= sof;
  end

  // DATA
  // The gate takes the valid pin itself, so blank cycles clock no data flops.
  logic clk_data;

  dls_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  always_ff @(posedge clk_data) begin
    data_q <= data;
  end

endmodule
