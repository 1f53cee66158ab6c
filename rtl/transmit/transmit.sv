// ============================================================================
// transmit.sv
// Transmit domain: framer, encoders, gearboxes and registers
// ============================================================================

module transmit #(
  parameter int DESKEW_SLOTS = 64
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           por,
  input  logic           line_reset,

  input  logic [47:0]    now,
  input  logic           now_epoch,
  input  logic           now_young,
  input  logic           now_valid,
  input  logic           snapshot,

  input  logic           fifo_valid,
  input  logic [35:0]    fifo_data,
  output logic           fifo_pop,

  output logic [3*4-1:0] lane_bits,

  input  logic           bus_request,
  input  logic           bus_write,
  input  logic [14:0]    bus_address,
  input  logic [31:0]    bus_write_data,
  output logic           bus_done,
  output logic [31:0]    bus_read_data
);

  // The full 48-bit time tells a frame before the last zero by itself.
  // Any write to CLEAR clears, whatever its data.
  logic unused;
  assign unused = ^{now_young, bus_write_data};

  // ===========================================================================
  // Slot phase
  // ===========================================================================

  // Two slots of three symbols take five cycles of four bits per lane. Slots
  // are taken in phases 0 and 2 and encoded in phases 1 and 3.

  logic [2:0] phase;
  logic       encode;

  always_ff @(posedge clk or posedge por)
    if (por)                phase <= '0;
    else if (phase == 3'd4) phase <= '0;
    else                    phase <= phase + 1'b1;

  assign encode = phase == 3'd1 || phase == 3'd3;

  // ===========================================================================
  // Framer
  // ===========================================================================

  // line_reset is the reset of the output cells, which also stops tx_clk
  logic line_cut;

  reset_sync line_sync (
    .clk       (clk),
    .reset_in  (line_reset),
    .reset_out (line_cut)
  );

  logic [26:0] slot_symbols;
  logic        sent_event;
  logic        deadline_event;
  logic        epoch_event;
  logic        frame_event;
  logic        flush_event;

  output_framer #(
    .DESKEW_SLOTS (DESKEW_SLOTS)
  ) framer (
    .clk            (clk),
    .rst            (rst),
    .por            (por),
    .line_cut       (line_cut),
    .now            (now),
    .now_epoch      (now_epoch),
    .now_valid      (now_valid),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .phase          (phase),
    .slot_symbols   (slot_symbols),
    .sent_event     (sent_event),
    .deadline_event (deadline_event),
    .epoch_event    (epoch_event),
    .frame_event    (frame_event),
    .flush_event    (flush_event)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Encoders and gearboxes are reset at power-up and after a stop of tx_clk
  // only, so the lanes keep sending K28.5 through a tx soft reset.

  for (genvar lane = 0; lane < 3; lane++) begin : lanes
    logic [9:0] code;
    logic       invalid_k;
    logic       running_disparity;

    encoder_8b10b encoder (
      .clk               (clk),
      .reset             (por || line_cut),
      .enable            (encode),
      .data              (slot_symbols[9*lane +: 8]),
      .is_k              (slot_symbols[9*lane + 8]),
      .code              (code),
      .invalid_k         (invalid_k),
      .running_disparity (running_disparity)
    );

    lane_gearbox gearbox (
      .clk   (clk),
      .reset (por || line_cut),
      .phase (phase),
      .code  (code),
      .bits  (lane_bits[4*lane +: 4])
    );

    // The framer sends only K28.0, K28.1, K28.4 and K28.5
    logic unused_lane;
    assign unused_lane = ^{invalid_k, running_disparity};
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam logic [14:0] SENT_ADDRESS     = 15'h4000;
  localparam logic [14:0] CLEAR_ADDRESS    = 15'h4010;
  localparam logic [14:0] SNAPSHOT_OFFSET  = 15'h0020;

  logic        clear;
  logic [31:0] sent;
  logic [31:0] deadline;
  logic [31:0] epoch;
  logic [31:0] flush;
  logic [31:0] frames;
  logic [31:0] sent_copy;
  logic [31:0] deadline_copy;
  logic [31:0] epoch_copy;
  logic [31:0] flush_copy;
  logic [31:0] frames_copy;

  // The strobe is decoded into registers first, because the bus target
  // can be placed far from these counters.
  always_ff @(posedge clk or posedge por)
    if (por) clear <= 1'b0;
    else     clear <= bus_request && bus_write && bus_address == CLEAR_ADDRESS;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // SENT and FRAMES wrap, the drop counters saturate. A clear wins over an
  // increment in the same cycle.

  always_ff @(posedge clk or posedge por)
    if (por) begin
      sent     <= '0;
      deadline <= '0;
      epoch    <= '0;
      flush    <= '0;
      frames   <= '0;
    end else if (clear) begin
      sent     <= '0;
      deadline <= '0;
      epoch    <= '0;
      flush    <= '0;
      frames   <= '0;
    end else begin
      if (sent_event)                        sent     <= sent + 1'b1;
      if (deadline_event && deadline != '1)  deadline <= deadline + 1'b1;
      if (epoch_event && epoch != '1)        epoch    <= epoch + 1'b1;
      if (flush_event && flush != '1)        flush    <= flush + 1'b1;
      if (frame_event)                       frames   <= frames + 1'b1;
    end

  always_ff @(posedge clk or posedge por)
    if (por) begin
      sent_copy     <= '0;
      deadline_copy <= '0;
      epoch_copy    <= '0;
      flush_copy    <= '0;
      frames_copy   <= '0;
    end else if (snapshot) begin
      sent_copy     <= sent;
      deadline_copy <= deadline;
      epoch_copy    <= epoch;
      flush_copy    <= flush;
      frames_copy   <= frames;
    end

  // ---------------------------------------------------------------------------
  // Bus answer
  // ---------------------------------------------------------------------------

  // Only reads of counters and writes to CLEAR are answered. Every other
  // access stays silent and becomes a decode error at the bus target. A
  // read is decoded into one-hot selects, as a write into clear, and answered
  // from them in the next cycle.

  localparam int COUNTERS = 5;
  localparam int READABLE = 2 * COUNTERS;

  logic [READABLE-1:0][31:0] read_words;
  logic [READABLE-1:0]       read_select;
  logic [31:0]               read_value;

  assign read_words = {frames_copy, flush_copy, epoch_copy, deadline_copy, sent_copy,
                       frames, flush, epoch, deadline, sent};

  // The live counters lie at SENT_ADDRESS onwards in the order above, and
  // their copies one snapshot offset higher
  always_ff @(posedge clk or posedge por)
    if (por)
      read_select <= '0;
    else
      for (int index = 0; index < COUNTERS; index++) begin
        read_select[index]            <= bus_request && !bus_write
                                         && bus_address == SENT_ADDRESS + 15'(index);
        read_select[COUNTERS + index] <= bus_request && !bus_write
                                         && bus_address == SENT_ADDRESS + SNAPSHOT_OFFSET + 15'(index);
      end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < READABLE; index++)
      if (read_select[index])
        read_value = read_value | read_words[index];
  end

  always_ff @(posedge clk or posedge por)
    if (por) begin
      bus_done      <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done      <= clear || read_select != '0;
      bus_read_data <= read_value;
    end

endmodule
