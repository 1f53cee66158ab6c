// ============================================================================
// frame_parser.sv
// Link frame protocol checks and hit byte assembly
// ============================================================================

module frame_parser (
  input  logic        clk,
  input  logic        rst,

  input  logic        link_up,
  input  logic        link_enabled,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_data,
  input  logic        symbol_is_k,
  input  logic        symbol_error,

  output logic        hit_valid,
  output logic [39:0] hit_data,
  output logic        hit_damaged,

  output logic        frame_event,
  output logic        protocol_error_event,
  output logic        lost_frames_event,
  output logic [15:0] lost_frames
);

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;

  localparam int FRAME_BYTES = 60;

  // ==========================================================================
  // Symbol stage
  // ==========================================================================

  // The symbol and link_up are registered once, with the symbol classes
  // decoded ahead of the register. This keeps the route from the link
  // receiver's decoder off the parser's enables, and the parser runs one
  // cycle behind the symbol. A symbol with a code or disparity error is a
  // data byte of unknown value.
  logic       symbol_control;
  logic       link_up_q;
  logic       symbol_valid_q;
  logic [7:0] symbol_data_q;
  logic       symbol_error_q;
  logic       control;
  logic       frame_start;
  logic       frame_end;
  logic       idle;
  logic       data_byte;

  assign symbol_control = symbol_valid && symbol_is_k && !symbol_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_up_q      <= 1'b0;
      symbol_valid_q <= 1'b0;
      symbol_data_q  <= '0;
      symbol_error_q <= 1'b0;
      control        <= 1'b0;
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;
      idle           <= 1'b0;
      data_byte      <= 1'b0;
    end else begin
      link_up_q      <= link_up;
      symbol_valid_q <= symbol_valid;
      symbol_data_q  <= symbol_data;
      symbol_error_q <= symbol_error;
      control        <= symbol_control;
      frame_start    <= symbol_control && symbol_data == K28_0;
      frame_end      <= symbol_control && symbol_data == K28_4;
      idle           <= symbol_control && symbol_data == K28_5;
      data_byte      <= symbol_valid && !symbol_control;
    end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [1:0] {
    COUNTER_HIGH,
    COUNTER_LOW,
    HITS
  } field_t;

  logic        in_frame;
  field_t      field;
  logic [7:0]  counter_high;
  logic        counter_high_damaged;
  logic        counter_known;
  logic [15:0] counter_expected;
  logic [6:0]  frame_bytes;
  logic        frame_full;
  logic        too_long;
  logic [2:0]  hit_byte;
  logic        hit_last;

  // frame_bytes counts from 64 - FRAME_BYTES, so its bit 6 marks a full
  // frame, and hit_last holds hit_byte == 4. Both keep compares off the
  // path from the symbol.
  assign frame_full = frame_bytes[6];
  logic [31:0] hit_shift;
  logic        damaged;

  logic [15:0] counter_received;
  logic        counter_match;
  logic        high_match;
  logic        header_open;
  logic        header_cut;

  // The high byte is compared as it arrives. counter_expected is written only
  // with a low byte, so the result still holds when the low byte follows.
  assign counter_received = {counter_high, symbol_data_q};
  assign counter_match    = high_match && symbol_data_q == counter_expected[7:0];
  assign header_open      = field != HITS;
  assign header_cut       = in_frame && header_open;

  // ==========================================================================
  // Lost frames
  // ==========================================================================

  // counter_expected also serves LOST_FRAMES, which keeps it across sync
  // losses. It is written only when a counter is read, so the protocol check
  // sees the same value as before whenever counter_known is set.
  logic        expected_known;
  logic        counter_unread;

  // Bit 0 of the difference is the borrow bit and is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] counter_gap;
  /* verilator lint_on UNUSEDSIGNAL */

  // A frame without a readable counter since the last one read takes one
  // off the gap. It enters as the borrow of a bit below the counters, which
  // keeps the subtraction to one carry chain.
  assign counter_gap = {counter_received, 1'b0} - {counter_expected, counter_unread};

  // The gap is zero outside the cycle of its event, as the receive side's
  // adder needs. It has no asynchronous reset, so that the clear is the
  // flip-flops' own synchronous reset.
  logic counter_read;

  assign counter_read = link_up_q && data_byte && in_frame && field == COUNTER_LOW
                        && !counter_high_damaged && !symbol_error_q;

  always_ff @(posedge clk)
    lost_frames <= counter_read ? counter_gap[16:1] : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame             <= 1'b0;
      field                <= COUNTER_HIGH;
      counter_high         <= '0;
      counter_high_damaged <= 1'b0;
      high_match           <= 1'b1;
      counter_known        <= 1'b0;
      counter_expected     <= '0;
      too_long             <= 1'b0;
      frame_event          <= 1'b0;
      protocol_error_event <= 1'b0;
      expected_known       <= 1'b0;
      counter_unread       <= 1'b0;
      lost_frames_event    <= 1'b0;
    end else begin
      frame_event          <= 1'b0;
      protocol_error_event <= 1'b0;
      lost_frames_event    <= 1'b0;

      if (!link_up_q) begin
        in_frame      <= 1'b0;
        counter_known <= 1'b0;
        if (header_cut)
          counter_unread <= 1'b1;

      // K codes are told apart inside their own branch, which keeps the code
      // compares off the enables of the data byte registers
      end else if (control) begin

        // K28.0 opens a frame and closes an open one
        if (frame_start) begin
          frame_event          <= 1'b1;
          protocol_error_event <= in_frame;
          if (header_cut) begin
            counter_known  <= 1'b0;
            counter_unread <= 1'b1;
          end
          in_frame <= 1'b1;
          field    <= COUNTER_HIGH;
          too_long <= 1'b0;

        // K28.4 closes a frame, and a partial hit or header is an error
        end else if (frame_end) begin
          protocol_error_event <= !in_frame || header_open || hit_byte != '0;
          if (header_cut) begin
            counter_known  <= 1'b0;
            counter_unread <= 1'b1;
          end
          in_frame <= 1'b0;

        // K28.5 idles are allowed anywhere, every other K code is an error
        end else begin
          protocol_error_event <= !idle;
        end

      end else if (data_byte) begin
        if (!in_frame)
          protocol_error_event <= 1'b1;

        // Frame counter, not checked after an unknown reference
        else if (field == COUNTER_HIGH) begin
          counter_high         <= symbol_data_q;
          counter_high_damaged <= symbol_error_q;
          high_match           <= symbol_data_q == counter_expected[15:8];
          field                <= COUNTER_LOW;
        end else if (field == COUNTER_LOW) begin
          field <= HITS;
          if (counter_high_damaged || symbol_error_q) begin
            counter_known  <= 1'b0;
            counter_unread <= 1'b1;
          end else begin
            protocol_error_event <= counter_known && !counter_match;
            counter_known        <= 1'b1;
            counter_expected     <= counter_received + 1'b1;
            lost_frames_event    <= expected_known && !(counter_unread && counter_match);
            expected_known       <= 1'b1;
            counter_unread       <= 1'b0;
          end

        // Hit bytes, taken below. The 61st is an error.
        end else if (!too_long && frame_full) begin
          protocol_error_event <= 1'b1;
          too_long             <= 1'b1;
        end
      end

      // A disabled link forgets the expected counter
      if (!link_enabled)
        expected_known <= 1'b0;
    end

  // ==========================================================================
  // Hit bytes
  // ==========================================================================

  // hit_ready holds the frame state that lets a data byte into a hit, taken
  // from the cycle before, which keeps the state decode off the symbol's path
  // to the hit registers. The state changes only with a symbol or while
  // link_up_q is low, and symbols are at least two cycles apart, so the flag
  // is current whenever a data byte arrives.
  logic hit_ready;
  logic take_byte;

  assign take_byte = link_up_q && data_byte && hit_ready && !frame_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit_ready   <= 1'b0;
      frame_bytes <= 7'(64 - FRAME_BYTES);
      hit_byte    <= '0;
      hit_last    <= 1'b0;
      hit_shift   <= '0;
      damaged     <= 1'b0;
      hit_valid   <= 1'b0;
      hit_data    <= '0;
      hit_damaged <= 1'b0;
    end else begin
      hit_ready <= link_up_q && in_frame && field == HITS && !too_long;
      hit_valid <= 1'b0;

      if (link_up_q && frame_start) begin
        frame_bytes <= 7'(64 - FRAME_BYTES);
        hit_byte    <= '0;
        hit_last    <= 1'b0;
        damaged     <= 1'b0;
      end else if (take_byte) begin
        frame_bytes <= frame_bytes + 1'b1;
        hit_shift   <= {hit_shift[23:0], symbol_data_q};
        if (hit_last) begin
          hit_byte    <= '0;
          hit_last    <= 1'b0;
          damaged     <= 1'b0;
          hit_valid   <= 1'b1;
          hit_data    <= {hit_shift, symbol_data_q};
          hit_damaged <= damaged || symbol_error_q;
        end else begin
          hit_byte <= hit_byte + 1'b1;
          hit_last <= hit_byte == 3'd3;
          damaged  <= damaged || symbol_error_q;
        end
      end
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic symbol_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) symbol_before <= 1'b0;
    else     symbol_before <= symbol_valid_q;

  always_ff @(posedge clk)
    if (!rst) begin
      if (field == COUNTER_LOW)
        assert (high_match == (counter_high == counter_expected[15:8]))
          else $error("frame_parser high counter byte compare is stale");
      assert (hit_last == (hit_byte == 3'd4))
        else $error("frame_parser last hit byte flag differs from the count");
      assert (!(symbol_valid_q && symbol_before))
        else $error("frame_parser symbols in two cycles in a row");
      assert (!(link_up_q && symbol_valid_q) || hit_ready == (in_frame && field == HITS && !too_long))
        else $error("frame_parser hit byte state is stale");
    end
`endif

  // The flags are also proved equal to their compares for any inputs
`ifdef FORMAL
  always_ff @(posedge clk)
    if (!rst) begin
      if (field == COUNTER_LOW)
        assert (high_match == (counter_high == counter_expected[15:8]));
      assert (hit_last == (hit_byte == 3'd4));
      assert (!(link_up_q && symbol_valid_q) || hit_ready == (in_frame && field == HITS && !too_long));
    end
`endif

endmodule
