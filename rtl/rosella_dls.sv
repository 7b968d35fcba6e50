// Dual-layer split solver: lookahead block map and display-side division.
module rosella_dls #(
  parameter int ITERATIONS = 4,
  parameter int RING_NODE = 0
) (
  input  logic                   clk_pix,
  input  logic                   clk_ring,
  input  logic                   rst_pix_n,
  input  logic                   rst_ring_n,

  input  logic                   la_valid,
  input  logic                   la_sol,
  input  logic                   la_sof,
  input  logic [71:0]            la_data,

  input  logic                   dp_valid,
  input  logic                   dp_sol,
  input  logic                   dp_sof,
  input  logic [71:0]            dp_data,

  output logic                   front_valid,
  output logic                   front_sol,
  output logic                   front_sof,
  output logic [71:0]            front_data,

  output logic                   rear_valid,
  output logic                   rear_sol,
  output logic                   rear_sof,
  output logic [23:0]            rear_data,

  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_ack,
  input  logic [7:0]             ring_in_addr,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_ack,
  output logic [7:0]             ring_out_addr,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  (* keep *) input  logic        test_mode,
  (* keep *) input  logic [15:0] scan_in,
  output logic [15:0]            scan_out
);

  import dls_pkg::*;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // RESETS
  logic rst_pix;
  logic rst_ring;

  dls_reset_sync u_reset_pix (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .rst   (rst_pix)
  );

  dls_reset_sync u_reset_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .rst   (rst_ring)
  );

  // RING NODE
  logic [8:0]  reg_width;
  logic [8:0]  reg_height;
  logic [9:0]  reg_grad_step;
  logic [11:0] reg_rear_floor;
  logic        reg_written;
  logic        status_set;
  logic [2:0]  status_causes;

  dls_ring_node #(
    .ITERATIONS (ITERATIONS),
    .RING_NODE  (RING_NODE)
  ) u_ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .width          (reg_width),
    .height         (reg_height),
    .grad_step      (reg_grad_step),
    .rear_floor     (reg_rear_floor),
    .written        (reg_written),
    .status_set     (status_set),
    .status_causes  (status_causes)
  );

  // SNAPSHOT
  logic [8:0]  snap_width;
  logic [8:0]  snap_height;
  logic [9:0]  snap_grad_step;
  logic [11:0] snap_rear_floor;
  logic        configured;
  logic        align_event;
  logic        timing_align_event;
  logic        scheduler_align_event;
  logic        align_no_record;
  logic        align_queue_full;

  assign align_event = timing_align_event | scheduler_align_event;

  dls_snapshot #(
    .ITERATIONS (ITERATIONS)
  ) u_snapshot (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk_pix        (clk_pix),
    .rst_pix        (rst_pix),
    .scan_en        (scan_en),
    .reg_width      (reg_width),
    .reg_height     (reg_height),
    .reg_grad_step  (reg_grad_step),
    .reg_rear_floor (reg_rear_floor),
    .written        (reg_written),
    .status_set     (status_set),
    .status_causes  (status_causes),
    .width          (snap_width),
    .height         (snap_height),
    .grad_step      (snap_grad_step),
    .rear_floor     (snap_rear_floor),
    .configured     (configured),
    .align_event    (align_event),
    .align_causes   ({scheduler_align_event, align_queue_full, align_no_record})
  );

  // STREAM TIMING
  logic            la1_valid;
  logic [71:0]     la1_data;
  logic [8:0]      la1_block;
  logic [2:0]      la1_pair_in_block;
  logic            la1_first_line;
  logic            la1_last_line;
  logic            pix1_valid;
  logic            pix1_sol;
  logic            pix1_sof;
  logic [71:0]     pix1_data;
  logic [11:0]     pix1_pair;
  logic [12:0]     pix1_line;
  display_record_t pix1_record;
  logic            la_step_due;
  row_info_t       la_row;
  logic            la_near_step;

  // INPUT REGISTERS
  // The pins feed plain registers only, since they arrive 380 ps into the
  // cycle and the framing decisions need most of one.
  logic        la0_valid;
  logic        la0_sol;
  logic        la0_sof;
  logic [71:0] la0_data;
  logic        dp0_valid;
  logic        dp0_sol;
  logic        dp0_sof;
  logic [71:0] dp0_data;

  dls_input_register u_la_input (
    .clk     (clk_pix),
    .rst     (rst_pix),
    .scan_en (scan_en),
    .valid   (la_valid),
    .sol     (la_sol),
    .sof     (la_sof),
    .data    (la_data),
    .valid_q (la0_valid),
    .sol_q   (la0_sol),
    .sof_q   (la0_sof),
    .data_q  (la0_data)
  );

  dls_input_register u_dp_input (
    .clk     (clk_pix),
    .rst     (rst_pix),
    .scan_en (scan_en),
    .valid   (dp_valid),
    .sol     (dp_sol),
    .sof     (dp_sof),
    .data    (dp_data),
    .valid_q (dp0_valid),
    .sol_q   (dp0_sol),
    .sof_q   (dp0_sof),
    .data_q  (dp0_data)
  );

  dls_stream_timing #(
    .ITERATIONS (ITERATIONS)
  ) u_stream_timing (
    .clk               (clk_pix),
    .rst               (rst_pix),
    .scan_en           (scan_en),
    .configured        (configured),
    .width             (snap_width),
    .height            (snap_height),
    .grad_step         (snap_grad_step),
    .rear_floor        (snap_rear_floor),
    .la_valid          (la0_valid),
    .la_sol            (la0_sol),
    .la_sof            (la0_sof),
    .la_data           (la0_data),
    .dp_valid          (dp0_valid),
    .dp_sol            (dp0_sol),
    .dp_sof            (dp0_sof),
    .dp_data           (dp0_data),
    .la1_valid         (la1_valid),
    .la1_data          (la1_data),
    .la1_block         (la1_block),
    .la1_pair_in_block (la1_pair_in_block),
    .la1_first_line    (la1_first_line),
    .la1_last_line     (la1_last_line),
    .pix1_valid        (pix1_valid),
    .pix1_sol          (pix1_sol),
    .pix1_sof          (pix1_sof),
    .pix1_data         (pix1_data),
    .pix1_pair         (pix1_pair),
    .pix1_line         (pix1_line),
    .pix1_record       (pix1_record),
    .la_step_due       (la_step_due),
    .la_row            (la_row),
    .la_near_step      (la_near_step),
    .align_event       (timing_align_event),
    .align_no_record   (align_no_record),
    .align_queue_full  (align_queue_full)
  );

  // BLOCK MAXIMUM
  logic       finished_valid;
  logic [8:0] finished_block;
  logic [9:0] finished_code;

  dls_block_max u_block_max (
    .clk               (clk_pix),
    .rst               (rst_pix),
    .scan_en           (scan_en),
    .la1_valid         (la1_valid),
    .la1_data          (la1_data),
    .la1_block         (la1_block),
    .la1_pair_in_block (la1_pair_in_block),
    .la1_first_line    (la1_first_line),
    .la1_last_line     (la1_last_line),
    .finished_valid    (finished_valid),
    .finished_block    (finished_block),
    .finished_code     (finished_code)
  );

  // STEP SCHEDULER
  step_token_t step_token;
  logic        dp_line_start;

  assign dp_line_start = pix1_valid & pix1_sol;

  dls_step_scheduler #(
    .ITERATIONS (ITERATIONS)
  ) u_step_scheduler (
    .clk            (clk_pix),
    .rst            (rst_pix),
    .scan_en        (scan_en),
    .la_step_due    (la_step_due),
    .la_row         (la_row),
    .la_near_step   (la_near_step),
    .dp_line_start  (dp_line_start),
    .dp_line        (pix1_line),
    .dp_frame       (pix1_record.frame),
    .finished_valid (finished_valid),
    .finished_block (finished_block),
    .finished_code  (finished_code),
    .token_out      (step_token),
    .align_event    (scheduler_align_event)
  );

  // DILATION AND ITERATION STAGES
  step_token_t stage_token [ITERATIONS + 1];

  dls_dilation u_dilation (
    .clk       (clk_pix),
    .rst       (rst_pix),
    .scan_en   (scan_en),
    .token_in  (step_token),
    .token_out (stage_token[0])
  );

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_iteration
    dls_iteration u_iteration (
      .clk       (clk_pix),
      .rst       (rst_pix),
      .scan_en   (scan_en),
      .token_in  (stage_token[k]),
      .token_out (stage_token[k + 1])
    );
  end

  // DISPLAY PATH
  dls_display_path u_display_path (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .token_in    (stage_token[ITERATIONS]),
    .pix1_valid  (pix1_valid),
    .pix1_sol    (pix1_sol),
    .pix1_sof    (pix1_sof),
    .pix1_data   (pix1_data),
    .pix1_pair   (pix1_pair),
    .pix1_line   (pix1_line),
    .pix1_record (pix1_record),
    .front_valid (front_valid),
    .front_sol   (front_sol),
    .front_sof   (front_sof),
    .front_data  (front_data),
    .rear_valid  (rear_valid),
    .rear_sol    (rear_sol),
    .rear_sof    (rear_sof),
    .rear_data   (rear_data)
  );

endmodule
