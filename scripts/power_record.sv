`timescale 1ps / 1ps

module power_record;

  // Every change of the netlist's inputs, with its time, for the replay
  logic [198:0] inputs;
  string        file_name;
  int           file;

  assign inputs = {rosella_dls_tb.clk_pix, rosella_dls_tb.clk_ring, rosella_dls_tb.rst_pix_n, rosella_dls_tb.rst_ring_n,
                   rosella_dls_tb.la_valid, rosella_dls_tb.la_sol, rosella_dls_tb.la_sof, rosella_dls_tb.la_data,
                   rosella_dls_tb.dp_valid, rosella_dls_tb.dp_sol, rosella_dls_tb.dp_sof, rosella_dls_tb.dp_data,
                   rosella_dls_tb.ring_in_valid, rosella_dls_tb.ring_in_write, rosella_dls_tb.ring_in_ack,
                   rosella_dls_tb.ring_in_addr, rosella_dls_tb.ring_in_data,
                   rosella_dls_tb.scan_en, rosella_dls_tb.test_mode, rosella_dls_tb.scan_in};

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
