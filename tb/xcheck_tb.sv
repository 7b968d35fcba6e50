`timescale 1ps / 1ps

module xcheck_tb;

  localparam longint PIX_HALF_PS = 421;
  localparam longint RING_HALF_PS = 10000;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_CYCLES = 400;
  localparam int LINES = 4;
  localparam int PAIRS = 128;
  localparam int TAIL_CYCLES = 200;

  // PORTS
  logic        clk_pix;
  logic        clk_ring;
  logic        rst_pix_n;
  logic        rst_ring_n;
  logic        la_valid;
  logic        la_sol;
  logic        la_sof;
  logic [71:0] la_data;
  logic        dp_valid;
  logic        dp_sol;
  logic        dp_sof;
  logic [71:0] dp_data;
  logic        front_valid;
  logic        front_sol;
  logic        front_sof;
  logic [71:0] front_data;
  logic        rear_valid;
  logic        rear_sol;
  logic        rear_sof;
  logic [23:0] rear_data;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [7:0]  ring_in_addr;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [7:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rosella_dls dut (.*);

  // CLOCKS
  initial begin
    clk_pix = 1'b0;
    forever #(PIX_HALF_PS) clk_pix = ~clk_pix;
  end

  initial begin
    clk_ring = 1'b0;
    #3217;
    forever #(RING_HALF_PS) clk_ring = ~clk_ring;
  end

  // CHECKS
  // A reset ends two cycles of its clock after its pin rises. From then on
  // every control output of that clock is sampled in the middle of each
  // cycle.
  localparam int OUTPUTS = 9;

  string  output_name [OUTPUTS] = '{"front_valid", "front_sol", "front_sof", "rear_valid", "rear_sol", "rear_sof",
                                    "ring_out_valid", "ring_out_write", "ring_out_ack"};
  bit     pix_checking;
  bit     ring_checking;
  int     samples [OUTPUTS];
  int     unknown [OUTPUTS];
  longint first_unknown_ps [OUTPUTS];

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown_ps[index] = $time;
      unknown[index]++;
    end
  endtask

  always @(negedge clk_pix) begin
    if (pix_checking) begin
      sample(0, front_valid);
      sample(1, front_sol);
      sample(2, front_sof);
      sample(3, rear_valid);
      sample(4, rear_sol);
      sample(5, rear_sof);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      sample(6, ring_out_valid);
      sample(7, ring_out_write);
      sample(8, ring_out_ack);
    end
  end

  // RING WORDS
  task automatic ring_word(input logic write, input logic [7:0] addr, input logic [15:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 8'h00;
    ring_in_data = 16'h0000;
  endtask

  // STIMULUS
  longint release_ps;
  bit     failed;

  initial begin
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    {la_valid, la_sol, la_sof, la_data} = '0;
    {dp_valid, dp_sol, dp_sof, dp_data} = '0;
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pix_checking = 1'b0;
    ring_checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // Both resets, ring side first
    repeat (RESET_RING_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk_ring);
        ring_checking = 1'b1;
      end
    join_none
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    release_ps = $time;
    repeat (2) @(posedge clk_pix);
    pix_checking = 1'b1;

    // A register write and reads on the ring, a few ring cycles after its
    // reset, so that fields loaded only with a word are seen before one
    fork
      begin
        repeat (4) @(negedge clk_ring);
        ring_word(1'b1, 8'h02, 16'd16);
        ring_word(1'b0, 8'h05, 16'h0000);
        ring_word(1'b0, 8'h13, 16'h0000);
      end
      repeat (SETTLE_CYCLES) @(negedge clk_pix);
    join

    // A few lines on both streams
    for (int line = 0; line < LINES; line++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        @(negedge clk_pix);
        la_valid = 1'b1;
        la_sol = pair == 0;
        la_sof = pair == 0 && line == 0;
        la_data = {6{12'(line * 256 + pair * 3)}};
        dp_valid = 1'b1;
        dp_sol = la_sol;
        dp_sof = la_sof;
        dp_data = ~la_data;
      end
    end
    @(negedge clk_pix);
    {la_valid, la_sol, la_sof, la_data} = '0;
    {dp_valid, dp_sol, dp_sof, dp_data} = '0;
    repeat (TAIL_CYCLES) @(negedge clk_pix);
    @(negedge clk_ring);

    $display("xcheck: control outputs sampled from the end of each reset to %0d ps (pixel reset pin released at %0d ps)",
             $time, release_ps);
    $display("%-16s %8s %8s %14s", "output", "samples", "unknown", "first unknown");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0)
        $display("%-16s %8d %8d %11d ps", output_name[index], samples[index], unknown[index], first_unknown_ps[index]);
      else
        $display("%-16s %8d %8d %14s", output_name[index], samples[index], unknown[index], "-");
      if (unknown[index] > 0 || samples[index] == 0)
        failed = 1;
    end
    if (failed)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
