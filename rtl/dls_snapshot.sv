// Register snapshot from the ring clock to the pixel clock, and the alignment flag back.
module dls_snapshot #(
  parameter int ITERATIONS = 4
) (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        clk_pix,
  input  logic        rst_pix,
  input  logic        scan_en,

  // ring side
  input  logic [8:0]  reg_width,
  input  logic [8:0]  reg_height,
  input  logic [9:0]  reg_grad_step,
  input  logic [11:0] reg_rear_floor,
  input  logic        written,
  output logic        status_set,
  output logic [2:0]  status_causes,    // held on the pixel side, read at status_set

  // pixel side
  output logic [8:0]  width,            // blocks, clamped
  output logic [8:0]  height,           // block rows, clamped
  output logic [9:0]  grad_step,
  output logic [11:0] rear_floor,
  output logic        configured,
  input  logic        align_event,
  input  logic [2:0]  align_causes      // step overrun, full queue, no record
);

  import dls_pkg::*;

  localparam logic [8:0] MIN_HEIGHT = 9'(ITERATIONS + 3);

  // RING SIDE CROSSINGS
  logic acknowledge;                  // pixel side
  logic need;                         // pixel side
  logic align_toggle;                 // pixel side
  logic acknowledge_ring;
  logic need_ring;
  logic align_toggle_ring;

  dls_sync u_acknowledge_sync (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  dls_sync u_need_sync (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (need),
    .q   (need_ring)
  );

  dls_sync u_align_sync (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (align_toggle),
    .q   (align_toggle_ring)
  );

  // RING SIDE HANDSHAKE
  // A transfer runs from the rise of request to the fall of the returned
  // acknowledge. The pixel side holds need high from its reset until it has
  // applied a snapshot, and need is answered like a write. The ring reset
  // leaves a snapshot pending, so the reset values are sent as soon as the
  // pixel side has let go of the last transfer.
  logic request;
  logic pending;
  logic transfer_start;

  assign transfer_start = ~request & ~acknowledge_ring & (pending | written | need_ring);

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (transfer_start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end

      if (transfer_start) begin
        pending <= 1'b0;
      end else if (written) begin
        pending <= 1'b1;
      end
    end
  end

  // HOLDING REGISTER
  // Loaded only when a transfer starts, so it stays still while request is high.
  logic        clk_hold;
  logic [8:0]  hold_width;
  logic [8:0]  hold_height;
  logic [9:0]  hold_grad_step;
  logic [11:0] hold_rear_floor;
  logic [8:0]  clamped_width;
  logic [8:0]  clamped_height;

  always_comb begin
    if (reg_width < 9'(MIN_BLOCKS)) begin
      clamped_width = 9'(MIN_BLOCKS);
    end else if (reg_width > 9'(MAX_BLOCKS)) begin
      clamped_width = 9'(MAX_BLOCKS);
    end else begin
      clamped_width = reg_width;
    end

    if (reg_height < MIN_HEIGHT) begin
      clamped_height = MIN_HEIGHT;
    end else if (reg_height > 9'(MAX_ROWS)) begin
      clamped_height = 9'(MAX_ROWS);
    end else begin
      clamped_height = reg_height;
    end
  end

  dls_clock_gate u_hold_gate (
    .clk       (clk_ring),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_width      <= clamped_width;
    hold_height     <= clamped_height;
    hold_grad_step  <= reg_grad_step;
    hold_rear_floor <= reg_rear_floor;
  end

  // ALIGNMENT FLAG
  // Every change of the pixel-side toggle sets the flag. Changes are ignored
  // for three cycles after a ring reset, while the synchronizer refills.
  logic       align_seen;
  logic [2:0] align_settle;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      align_seen   <= 1'b0;
      align_settle <= 3'b000;
    end else begin
      align_seen   <= align_toggle_ring;
      align_settle <= {align_settle[1:0], 1'b1};
    end
  end

  assign status_set = align_settle[2] & (align_toggle_ring ^ align_seen);

  // PIXEL SIDE CROSSINGS
  logic request_pix;
  logic align_seen_pix;

  dls_sync u_align_seen_sync (
    .clk (clk_pix),
    .rst (1'b0),
    .d   (align_seen),
    .q   (align_seen_pix)
  );

  dls_sync u_request_sync (
    .clk (clk_pix),
    .rst (rst_pix),
    .d   (request),
    .q   (request_pix)
  );

  // PIXEL SIDE HANDSHAKE
  logic load;

  assign load = request_pix & ~acknowledge;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      acknowledge <= 1'b0;
      need        <= 1'b1;
      configured  <= 1'b0;
    end else begin
      acknowledge <= request_pix;
      if (load) begin
        need       <= 1'b0;
        configured <= 1'b1;
      end
    end
  end

  // SHADOW REGISTERS
  // Qualified crossing: the holding register is read only while the
  // synchronized request is high, when it cannot change.
  logic clk_shadow;

  dls_clock_gate u_shadow_gate (
    .clk       (clk_pix),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    width      <= hold_width;
    height     <= hold_height;
    grad_step  <= hold_grad_step;
    rear_floor <= hold_rear_floor;
  end

  // ALIGNMENT TOGGLE
  // Each change of the toggle carries the causes of the events that it merges
  // in a holding register, which stays still until the ring side has taken
  // the change. The toggle moves again only then, because two changes inside
  // one ring cycle would cancel. The toggle and the held causes have no reset
  // and never copy the ring side, so that a change in the crossing when a
  // pixel reset begins sets STATUS once. At power-up the ring reset's settling
  // cycles absorb whatever value the toggle takes.
  logic       align_pending;
  logic [2:0] align_pending_causes;
  logic [2:0] align_held_causes;
  logic       align_ready;

  assign align_ready   = (align_toggle == align_seen_pix);
  assign status_causes = align_held_causes;

  always_ff @(posedge clk_pix) begin
    if (rst_pix | need) begin
      align_pending        <= 1'b0;
      align_pending_causes <= 3'b000;
    end else if ((align_event | align_pending) & align_ready) begin
      align_toggle         <= ~align_toggle;
      align_held_causes    <= align_pending_causes | align_causes;
      align_pending        <= 1'b0;
      align_pending_causes <= 3'b000;
    end else begin
      if (align_event) begin
        align_pending <= 1'b1;
      end
      align_pending_causes <= align_pending_causes | align_causes;
    end
  end

endmodule
