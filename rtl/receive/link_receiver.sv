// ============================================================================
// link_receiver.sv
// Link training, word alignment and 8b/10b decoding
// ============================================================================

module link_receiver (
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] rx_bits,
  output logic       delay_load_n,
  output logic       delay_move,
  output logic       delay_direction,

  input  logic       enable,
  input  logic       retrain,
  input  logic [4:0] step_setting,
  input  logic [3:0] dwell_setting,
  input  logic [7:0] loss_setting,

  output logic       symbol_valid,
  output logic [7:0] symbol_data,
  output logic       symbol_is_k,
  output logic       symbol_error,

  output logic       synced,
  output logic       training,
  output logic [6:0] tap,
  output logic [6:0] window,
  output logic       code_error_event,
  output logic       disparity_error_event,
  output logic       sync_loss_event
);

  // K28.5 with bit a in bit 0, at negative and positive running disparity
  localparam logic [9:0] K28_5_NEGATIVE = 10'b01_0111_1100;
  localparam logic [9:0] K28_5_POSITIVE = 10'b10_1000_0011;
  localparam logic [7:0] K28_5_DATA     = 8'hBC;

  localparam int LOAD_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int SEARCH_LIMIT  = 12;   // log2 of symbols searched for a boundary
  localparam int WATCHDOG      = 12;   // log2 of symbols allowed without K28.5

  typedef enum logic [3:0] {
    DISABLED,
    LOAD,
    MOVE,
    SETTLE,
    SEARCH,
    DWELL,
    EVALUATE,
    FINISH,
    LOCKED
  } state_t;

  state_t state;

  // A register that is high in SEARCH until the first comma aligns the
  // gearbox, so the alignment path starts at a flop
  logic   align_enable;

  // Settings, registered here because they come from one register per side
  logic [4:0] train_step;
  logic [3:0] train_dwell;
  logic [7:0] loss_threshold;

  always_ff @(posedge clk) begin
    train_step     <= step_setting;
    train_dwell    <= dwell_setting;
    loss_threshold <= loss_setting;
  end

  // ==========================================================================
  // Gearbox, 4 to 10 bits
  // ==========================================================================

  // bit_window holds the last 13 bits with the newest in bit 12. fill counts
  // the bits of the pending symbol, newest first, and stays within 4 to 13.

  logic [12:0] bit_window;
  logic [12:0] next_window;
  logic [3:0]  fill;
  logic [3:0]  comma_at;
  logic [1:0]  comma_start;
  logic        align;
  logic        emit;
  logic [1:0]  start;
  logic [9:0]  code;
  logic        code_valid;
  logic        code_aligned;

  assign next_window = {rx_bits, bit_window[12:4]};

  // Comma positions are found in the incoming window and registered beside
  // it, which keeps the compares out of the alignment path.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      comma_at <= '0;
    else
      for (int s = 0; s < 4; s++)
        comma_at[s] <= next_window[s +: 10] == K28_5_NEGATIVE
                    || next_window[s +: 10] == K28_5_POSITIVE;

  always_comb begin
    comma_start = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (comma_at[s]) comma_start = 2'(s);
  end

  assign align = align_enable && |comma_at;

  // Word boundary modulo 10 against a free-running count of received bits.
  // A delay change that moves the stream by a bit moves the boundary, which
  // marks a data edge between two settings.
  logic [3:0] bit_phase;
  logic [3:0] boundary_sum;
  logic [3:0] boundary;

  assign boundary_sum = bit_phase + 4'(comma_start);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bit_phase <= '0;
      boundary  <= '0;
    end else begin
      bit_phase <= bit_phase >= 4'd6 ? bit_phase - 4'd6 : bit_phase + 4'd4;
      if (align)
        boundary <= boundary_sum >= 4'd10 ? boundary_sum - 4'd10 : boundary_sum;
    end
  assign emit  = align || fill >= 4'd10;
  assign start = align ? comma_start : 2'(4'd13 - fill);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bit_window   <= '0;
      fill         <= 4'd4;
      code         <= '0;
      code_valid   <= 1'b0;
      code_aligned <= 1'b0;
    end else begin
      bit_window   <= next_window;
      code_valid   <= emit;
      code_aligned <= align;

      if (emit)
        code <= bit_window[4'(start) +: 10];

      if (align)
        fill <= 4'd7 - 4'(comma_start);
      else if (emit)
        fill <= fill - 4'd6;
      else
        fill <= fill + 4'd4;
    end

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic [7:0] decoded_data;
  logic       decoded_is_k;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic       decoded_error;
  logic       decoded_valid;
  logic       decoded_aligned;

  // Running disparity is checked inside the decoder and not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic       decoded_disparity;
  /* verilator lint_on UNUSEDSIGNAL */

  decoder_8b10b decoder (
    .clk               (clk),
    .reset             (rst),
    .enable            (code_valid),
    .code              (code),
    .data              (decoded_data),
    .is_k              (decoded_is_k),
    .code_error        (decoded_code_error),
    .disparity_error   (decoded_disparity_error),
    .error             (decoded_error),
    .running_disparity (decoded_disparity)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decoded_valid   <= 1'b0;
      decoded_aligned <= 1'b0;
    end else begin
      decoded_valid   <= code_valid;
      decoded_aligned <= code_valid && code_aligned;
    end

  // The aligning K28.5 is decoded with an unknown running disparity, so it is
  // never counted and never passed on.
  logic counted;
  logic decoded_comma;

  assign counted       = decoded_valid && !decoded_aligned;
  assign decoded_comma = decoded_is_k && !decoded_code_error && decoded_data == K28_5_DATA;

  // ==========================================================================
  // Training and synchronization
  // ==========================================================================

  logic [4:0]  timer;
  logic [1:0]  move_phase;
  logic [6:0]  target;
  logic        approach;
  logic [14:0] symbol_count;
  logic        dirty;

  logic        in_run;
  logic [6:0]  run_first;
  logic        best_valid;
  logic [6:0]  best_first;
  logic [6:0]  best_span;

  logic [7:0]  loss_window;
  logic [7:0]  loss_errors;

  // Setting evaluation, one carry chain per cycle: the span of the current
  // run at the end of the setting, the compare with the widest run in
  // EVALUATE, and the middle of the widest run in FINISH.
  logic        setting_end;
  logic        setting_clean;
  logic        run_continues;
  logic [3:0]  run_boundary;
  logic        clean;
  logic [6:0]  span;
  logic [7:0]  next_tap;

  // The dwell ends a cycle after its last symbol, on a registered compare
  logic dwell_reached;

  always_ff @(posedge clk)
    dwell_reached <= state == DWELL && symbol_count[train_dwell];

  assign setting_end   = (state == SEARCH && !approach && symbol_count[SEARCH_LIMIT])
                      || (state == DWELL && dwell_reached);
  assign setting_clean = state == DWELL && !dirty;
  assign run_continues = in_run && boundary == run_boundary;

  // Sync loss
  logic error_loss;
  logic comma_loss;
  logic at_limit;

  // The limit compare is registered. loss_errors changes at most once per
  // symbol, and symbols are at least two cycles apart, so the registered
  // result is current whenever a symbol arrives.
  always_ff @(posedge clk)
    at_limit <= loss_errors >= loss_threshold;

  assign error_loss = counted && decoded_error && at_limit;
  assign comma_loss = symbol_count[WATCHDOG];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= DISABLED;
      timer           <= '0;
      move_phase      <= '0;
      tap             <= '0;
      target          <= '0;
      approach        <= 1'b0;
      align_enable    <= 1'b0;
      symbol_count    <= '0;
      dirty           <= 1'b0;
      in_run          <= 1'b0;
      run_first       <= '0;
      run_boundary    <= '0;
      clean           <= 1'b0;
      span            <= '0;
      next_tap        <= '0;
      best_valid      <= 1'b0;
      best_first      <= '0;
      best_span       <= '0;
      window          <= '0;
      loss_window     <= '0;
      loss_errors     <= '0;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      sync_loss_event <= 1'b0;
      synced          <= 1'b0;
    end else begin
      delay_move      <= 1'b0;
      sync_loss_event <= 1'b0;
      align_enable    <= 1'b0;

      if (!enable) begin
        state        <= DISABLED;
        synced       <= 1'b0;
        tap          <= '0;
        delay_load_n <= 1'b0;
      end else if (state == DISABLED || (retrain && state != LOAD)) begin
        state        <= LOAD;
        synced       <= 1'b0;
        timer        <= '0;
        target       <= '0;
        approach     <= 1'b0;
        in_run       <= 1'b0;
        best_valid   <= 1'b0;
        delay_load_n <= 1'b0;
      end else begin
        case (state)

          // Tap 0
          LOAD: begin
            tap          <= '0;
            timer        <= timer + 1'b1;
            delay_load_n <= 1'b0;
            if (timer == 5'(LOAD_CYCLES - 1)) begin
              delay_load_n <= 1'b1;
              move_phase   <= '0;
              timer        <= '0;
              if (target == '0) state <= SETTLE;
              else              state <= MOVE;
            end
          end

          // One tap per three cycles
          MOVE: begin
            move_phase <= move_phase == 2'd2 ? 2'd0 : move_phase + 1'b1;
            if (move_phase == 2'd0) begin
              if (tap == target) begin
                timer <= '0;
                state <= SETTLE;
              end else begin
                delay_move <= 1'b1;
                tap        <= tap + 1'b1;
              end
            end
          end

          // Delay line and deserializer flush
          SETTLE: begin
            timer <= timer + 1'b1;
            if (timer == 5'(SETTLE_CYCLES - 1)) begin
              align_enable <= 1'b1;
              symbol_count <= '0;
              state        <= SEARCH;
            end
          end

          // Word boundary
          SEARCH: begin
            align_enable <= align_enable && !align;
            if (decoded_valid)
              symbol_count <= symbol_count + 1'b1;

            if (decoded_aligned) begin
              align_enable <= 1'b0;
              symbol_count <= '0;
              dirty        <= 1'b0;
              loss_window  <= '0;
              loss_errors  <= '0;
              if (approach) begin
                state  <= LOCKED;
                synced <= 1'b1;
              end else begin
                state <= DWELL;
              end
            end else if (symbol_count[SEARCH_LIMIT] && approach) begin
              align_enable <= 1'b0;
              target       <= '0;
              approach     <= 1'b0;
              timer        <= '0;
              state        <= LOAD;
            end
          end

          // Error count at one setting
          DWELL: begin
            if (counted) begin
              symbol_count <= symbol_count + 1'b1;
              dirty        <= dirty || decoded_error;
            end
          end

          // Synchronized
          LOCKED: begin
            if (counted) begin
              symbol_count <= decoded_comma ? '0 : symbol_count + 1'b1;
              loss_window  <= loss_window + 1'b1;
              if (loss_window == 8'hFF)
                loss_errors <= '0;
              else if (decoded_error)
                loss_errors <= loss_errors + 1'b1;
            end

            if (error_loss || comma_loss) begin
              sync_loss_event <= 1'b1;
              synced          <= 1'b0;
              timer           <= '0;
              target          <= '0;
              approach        <= 1'b0;
              in_run          <= 1'b0;
              best_valid      <= 1'b0;
              delay_load_n    <= 1'b0;
              state           <= LOAD;
            end
          end

          // Widest run and the next setting
          EVALUATE: begin
            if (clean && (!best_valid || span > best_span)) begin
              best_valid <= 1'b1;
              best_first <= run_first;
              best_span  <= span;
            end
            timer      <= '0;
            move_phase <= '0;
            if (next_tap[7]) begin
              state <= FINISH;
            end else begin
              target <= next_tap[6:0];
              state  <= MOVE;
            end
          end

          // Middle of the widest run, or a new sweep
          FINISH: begin
            delay_load_n <= 1'b0;
            timer        <= '0;
            state        <= LOAD;
            if (best_valid) begin
              window   <= best_span;
              target   <= best_first + (best_span >> 1);
              approach <= 1'b1;
            end else begin
              target <= '0;
              in_run <= 1'b0;
            end
          end

          default: state <= DISABLED;
        endcase

        // Setting result, a run ends where the word boundary moves
        if (setting_end) begin
          align_enable <= 1'b0;
          clean        <= setting_clean;
          in_run       <= setting_clean;
          span         <= run_continues ? tap - run_first : '0;
          next_tap     <= {1'b0, tap} + {3'b000, train_step};
          if (setting_clean && !run_continues)
            run_first <= tap;
          if (setting_clean)
            run_boundary <= boundary;
          state <= EVALUATE;
        end
      end
    end

  // synced is a register equal to state == LOCKED, so the parser and the
  // counters see it straight from a flop

  // Taps are only stepped up, from tap 0 after LOADN
  assign delay_direction = 1'b0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign training              = state != LOCKED && state != DISABLED;
  assign symbol_valid          = synced && counted;
  assign symbol_data           = decoded_data;
  assign symbol_is_k           = decoded_is_k;
  assign symbol_error          = decoded_error;
  assign code_error_event      = synced && counted && decoded_code_error;
  assign disparity_error_event = synced && counted && decoded_disparity_error;

endmodule
