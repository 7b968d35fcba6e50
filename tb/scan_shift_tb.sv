`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam longint HALF_PS = 5000;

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

  // CHAINS
  // One line a chain from the tracer: index, flops, inverted (0 or 1)
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string name;
    int    file;
    int    index;
    int    flops;
    int    invert;
    int    count;
    if (!$value$plusargs("chains=%s", name))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", name);
    count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", index, flops, invert) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1)
        $fatal(1, "bad chain line: %0d %0d %0d", index, flops, invert);
      length[index] = flops;
      inverted[index] = invert[0];
      if (flops > longest)
        longest = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", name, count, CHAINS);
  endtask

  // PATTERN
  // A 16-bit LFSR per chain, so that every chain carries runs of both
  // values and its own sequence
  localparam int MOST_CYCLES = 4096;

  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MOST_CYCLES];

  function automatic logic [15:0] step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT
  // Both clocks run at the shift period in phase. Inputs change and
  // outputs are sampled at the falling edge.
  int compared [CHAINS];
  int wrong [CHAINS];
  int total_wrong;

  initial begin
    clk_pix = 1'b0;
    forever begin
      #(HALF_PS);
      clk_pix = ~clk_pix;
    end
  end

  assign clk_ring = clk_pix;

  initial begin
    rst_pix_n = 1'b1;
    rst_ring_n = 1'b1;
    {la_valid, la_sol, la_sof, la_data} = '0;
    {dp_valid, dp_sol, dp_sof, dp_data} = '0;
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    total_wrong = 0;

    if (2 * longest + 64 > MOST_CYCLES)
      $fatal(1, "a chain of %0d flops is longer than this bench takes", longest);
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      @(negedge clk_pix);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            total_wrong++;
            if (total_wrong <= 10)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
          end
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    $display("scan: %0d chains shifted for %0d cycles of 10 ns with scan_en and test_mode high", CHAINS, 2 * longest + 64);
    $display("%5s  %5s  %8s  %8s  %5s", "chain", "flops", "inverted", "compared", "wrong");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d  %5d  %8s  %8d  %5d", chain, length[chain], inverted[chain] ? "yes" : "no", compared[chain],
               wrong[chain]);
    if (total_wrong == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d bits wrong", total_wrong);
    $finish;
  end

endmodule
