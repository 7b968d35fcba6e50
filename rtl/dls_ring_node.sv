// Register ring node and register file on the ring clock.
module dls_ring_node #(
  parameter int ITERATIONS = 4,
  parameter int RING_NODE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [7:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [7:0]  ring_out_addr,
  output logic [15:0] ring_out_data,

  output logic [8:0]  width,
  output logic [8:0]  height,
  output logic [9:0]  grad_step,
  output logic [11:0] rear_floor,
  output logic        written,          // one cycle after a served write
  input  logic        status_set,
  input  logic [2:0]  status_causes     // stable while status_set can rise
);

  // REGISTER MAP
  localparam logic [3:0] ADDR_WIDTH      = 4'h0;
  localparam logic [3:0] ADDR_HEIGHT     = 4'h1;
  localparam logic [3:0] ADDR_GRAD_STEP  = 4'h2;
  localparam logic [3:0] ADDR_REAR_FLOOR = 4'h3;
  localparam logic [3:0] ADDR_STATUS     = 4'h4;
  localparam logic [3:0] ADDR_INFO       = 4'h5;

  localparam logic [3:0] NODE = RING_NODE[3:0];
  localparam logic [7:0] INFO = ITERATIONS[7:0];
  localparam logic [3:0] LAYOUT_REVISION = 4'd2;

  // WORD DECODE
  logic       served;
  logic       served_write;
  logic [3:0] register_addr;

  assign served        = ring_in_valid & (ring_in_addr[7:4] == NODE);
  assign served_write  = served & ring_in_write;
  assign register_addr = ring_in_addr[3:0];

  // REGISTER FILE
  // The file is clocked only by a served write or the reset.
  logic file_enable;
  logic clk_file;

  assign file_enable = rst | served_write;

  dls_clock_gate u_file_gate (
    .clk       (clk),
    .enable    (file_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_file)
  );

  always_ff @(posedge clk_file) begin
    if (rst) begin
      width      <= 9'd480;
      height     <= 9'd270;
      grad_step  <= 10'd16;
      rear_floor <= 12'd64;
    end else begin
      if (register_addr == ADDR_WIDTH) begin
        width <= ring_in_data[8:0];
      end
      if (register_addr == ADDR_HEIGHT) begin
        height <= ring_in_data[8:0];
      end
      if (register_addr == ADDR_GRAD_STEP) begin
        grad_step <= ring_in_data[9:0];
      end
      if (register_addr == ADDR_REAR_FLOOR) begin
        rear_floor <= ring_in_data[11:0];
      end
    end
  end

  // STATUS
  // A new event wins over a clearing write in the same cycle.
  logic alignment_flag;
  logic status_clear;

  assign status_clear = served_write & (register_addr == ADDR_STATUS) & ring_in_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      alignment_flag <= 1'b0;
    end else if (status_set) begin
      alignment_flag <= 1'b1;
    end else if (status_clear) begin
      alignment_flag <= 1'b0;
    end
  end

  // A clearing write in the cycle of an event keeps only that event's causes.
  logic [2:0] alignment_causes;

  always_ff @(posedge clk) begin
    if (rst) begin
      alignment_causes <= 3'b000;
    end else if (status_set) begin
      alignment_causes <= status_causes | (status_clear ? 3'b000 : alignment_causes);
    end else if (status_clear) begin
      alignment_causes <= 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= served_write;
    end
  end

  // READ DATA
  // The layout revision comes from tie cells rather than a constant, so
  // that synthesis keeps a gate for each bit in the read path.
  logic [3:0]  layout_revision;
  logic [15:0] read_value;

  dls_layout_revision #(
    .REVISION (LAYOUT_REVISION)
  ) u_layout_revision (
    .revision (layout_revision)
  );

  always_comb begin
    case (register_addr)
      ADDR_WIDTH:      read_value = {7'd0, width};
      ADDR_HEIGHT:     read_value = {7'd0, height};
      ADDR_GRAD_STEP:  read_value = {6'd0, grad_step};
      ADDR_REAR_FLOOR: read_value = {4'd0, rear_floor};
      ADDR_STATUS:     read_value = {12'd0, alignment_causes, alignment_flag};
      ADDR_INFO:       read_value = {4'd0, layout_revision, INFO};
      default:         read_value = 16'd0;
    endcase
  end

  // RING STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // The word fields are clocked only with a word, since they mean nothing
  // while ring_out_valid is low.
  logic clk_word;

  dls_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_word)
  );

  always_ff @(posedge clk_word) begin
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (served & ~ring_in_write) ? read_value : ring_in_data;
  end

  // Write and acknowledge are control outputs, reset so that they are known
  // before the first word.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
    end else if (ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_ack   <= served | ring_in_ack;
    end
  end

endmodule
