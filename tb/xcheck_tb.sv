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
  // From the release of both resets on, every control output is sampled
  // in the middle of each cycle of its clock
  bit checking;
  int samples;
  int unknown;

  task automatic sample(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s is %b at %0d ps", name, value, $time);
    end
  endtask

  always @(negedge clk_pix) begin
    if (checking) begin
      sample("front_valid", front_valid);
      sample("front_sol", front_sol);
      sample("front_sof", front_sof);
      sample("rear_valid", rear_valid);
      sample("rear_sol", rear_sol);
      sample("rear_sof", rear_sof);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      sample("ring_out_valid", ring_out_valid);
      sample("ring_out_write", ring_out_write);
      sample("ring_out_ack", ring_out_ack);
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
  initial begin
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    {la_valid, la_sol, la_sof, la_data} = '0;
    {dp_valid, dp_sol, dp_sof, dp_data} = '0;
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    samples = 0;
    unknown = 0;

    // Both resets, ring side first
    repeat (RESET_RING_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    checking = 1'b1;

    // A register write and a read on the ring
    fork
      begin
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

    $display("xcheck: %0d samples of 9 control outputs after reset, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
