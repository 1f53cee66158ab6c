// ============================================================================
// framer_miter.sv
// Output framer against its reference, outputs compared
// ============================================================================

module framer_miter #(
  parameter int DESKEW_SLOTS = 4,
  parameter int GAP_SLOTS    = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        por,
  input  logic        line_cut,
  input  logic [47:0] now,
  input  logic        now_epoch,
  input  logic        now_valid,
  input  logic        fifo_valid,
  input  logic [35:0] fifo_data
);

  // ===========================================================================
  // Slot phase, as in transmit
  // ===========================================================================

  logic [2:0] phase;

  always_ff @(posedge clk or posedge por)
    if (por)                phase <= '0;
    else if (phase == 3'd4) phase <= '0;
    else                    phase <= phase + 1'b1;

  // ===========================================================================
  // Both framers
  // ===========================================================================

  logic        pop       [2];
  logic [26:0] symbols   [2];
  logic [4:0]  events    [2];

  output_framer_reference #(
    .DESKEW_SLOTS (DESKEW_SLOTS),
    .GAP_SLOTS    (GAP_SLOTS)
  ) reference (
    .clk            (clk),
    .rst            (rst),
    .por            (por),
    .line_cut       (line_cut),
    .now            (now),
    .now_epoch      (now_epoch),
    .now_valid      (now_valid),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (pop[0]),
    .phase          (phase),
    .slot_symbols   (symbols[0]),
    .sent_event     (events[0][0]),
    .deadline_event (events[0][1]),
    .epoch_event    (events[0][2]),
    .frame_event    (events[0][3]),
    .flush_event    (events[0][4])
  );

  output_framer #(
    .DESKEW_SLOTS (DESKEW_SLOTS),
    .GAP_SLOTS    (GAP_SLOTS)
  ) revised (
    .clk            (clk),
    .rst            (rst),
    .por            (por),
    .line_cut       (line_cut),
    .now            (now),
    .now_epoch      (now_epoch),
    .now_valid      (now_valid),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (pop[1]),
    .phase          (phase),
    .slot_symbols   (symbols[1]),
    .sent_event     (events[1][0]),
    .deadline_event (events[1][1]),
    .epoch_event    (events[1][2]),
    .frame_event    (events[1][3]),
    .flush_event    (events[1][4])
  );

  // ===========================================================================
  // Properties
  // ===========================================================================

  // Both resets are asserted in the first cycle. The soft reset may come
  // again at any time, and a power-up reset always brings it along, as
  // domain_reset does.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (por && rst);
    if (por)
      assume (rst);
  end

  // The outputs are compared at the clock edge that takes them. The framer
  // sees its reset through the reset itself as well as through the cleared
  // mode, so a reset raised between edges reaches pop a delta cycle earlier
  // than in the reference.
  always @(posedge clk)
    if (started) begin
      assert (pop[0] == pop[1]);
      assert (symbols[0] == symbols[1]);
      assert (events[0] == events[1]);
    end

endmodule
