// Single-port 32-bit SRAM with registered request and read data.
module dls_sram_256x32 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          request,      // access in this cycle
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data     // three cycles after a read request
);

  // REQUEST REGISTERS
  logic          request_q;
  logic          write_q;
  logic [7:0]    address_q;
  logic [31:0]   write_data_q;
  logic          clk_request;

  dls_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (clk_request)
  );

  always_ff @(posedge clk) begin
    request_q <= request;
  end

  always_ff @(posedge clk_request) begin
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // MACRO
  // The macro clock is gated by the registered request, so the array is
  // clocked only in cycles with an access.
  logic          clk_macro;
  logic [31:0]   macro_data;

  dls_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (request_q),
    .scan_en   (scan_en),
    .gated_clk (clk_macro)
  );

  fakeram7_256x32 u_macro (
    .clk     (clk_macro),
    .ce_in   (request_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // READ DATA REGISTER
  // Captured only after a read, since the macro output is undefined otherwise.
  logic          read_q;
  logic          clk_read;

  always_ff @(posedge clk) begin
    read_q <= request_q & ~write_q;
  end

  dls_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= macro_data;
  end

endmodule
