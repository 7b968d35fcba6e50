`timescale 1ps / 1ps

module power_record;

  rosella_dls_tb bench ();

  // Every change of the netlist's inputs, with its time, for the replay
  logic [198:0] inputs;
  string        file_name;
  int           file;

  assign inputs = {bench.clk_pix, bench.clk_ring, bench.rst_pix_n, bench.rst_ring_n,
                   bench.la_valid, bench.la_sol, bench.la_sof, bench.la_data,
                   bench.dp_valid, bench.dp_sol, bench.dp_sof, bench.dp_data,
                   bench.ring_in_valid, bench.ring_in_write, bench.ring_in_ack,
                   bench.ring_in_addr, bench.ring_in_data,
                   bench.scan_en, bench.test_mode, bench.scan_in};

  initial begin
    if (!$value$plusargs("record=%s", file_name))
      $fatal(1, "no +record=FILE given");
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", file_name);
  end

  always @(inputs)
    $fwrite(file, "%0d %h\n", $time, inputs);

  final
    $fclose(file);

endmodule
