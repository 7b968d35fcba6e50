`timescale 1ps / 1ps

module power_replay;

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

  // STIMULUS
  // The testbench's recorded inputs, applied at their recorded times
  string        stimulus_name;
  int           stimulus;
  longint       change_ps;
  logic [198:0] inputs;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name))
      $fatal(1, "no +stimulus=FILE given");
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0)
      $fatal(1, "cannot open %s", stimulus_name);
    while ($fscanf(stimulus, "%d %h\n", change_ps, inputs) == 2) begin
      if (change_ps > $time)
        #(change_ps - $time);
      {clk_pix, clk_ring, rst_pix_n, rst_ring_n, la_valid, la_sol, la_sof, la_data, dp_valid, dp_sol, dp_sof, dp_data,
       ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data, scan_en, test_mode, scan_in} = inputs;
    end
    $fatal(1, "stimulus ended at %0d ps, before the window's end", $time);
  end

  // ACTIVITY WINDOW
  // The dump opens at the window's start and the run stops at its end,
  // because Verilator's SAIF writer ignores $dumpoff
  string  saif_name;
  longint start_ps;
  longint end_ps;

  initial begin
    if (!$value$plusargs("saif=%s", saif_name) || !$value$plusargs("start_ps=%d", start_ps)
        || !$value$plusargs("end_ps=%d", end_ps))
      $fatal(1, "give +saif=FILE +start_ps=N +end_ps=N");
    #(start_ps);
    $dumpfile(saif_name);
    $dumpvars(0, dut);
    #(end_ps - start_ps);
    $display("activity from %0d to %0d ps in %s", start_ps, end_ps, saif_name);
    $finish;
  end

endmodule
