// ============================================================================
// output_framer.sv
// Output frames from the sorted hit FIFO, striped in slots
// ============================================================================

module output_framer #(
  parameter int DEADLINE_TICKS = 600,
  parameter int SWEEP_TICKS    = 590,
  parameter int DESKEW_SLOTS   = 64,
  parameter int GAP_SLOTS      = 16
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           por,
  input  logic           line_cut,

  input  logic [47:0]    now,
  input  logic           now_epoch,
  input  logic           now_valid,

  input  logic           fifo_valid,
  input  logic [35:0]    fifo_data,
  output logic           fifo_pop,

  input  logic [2:0]     phase,
  output logic [26:0]    slot_symbols,

  output logic           sent_event,
  output logic           deadline_event,
  output logic           epoch_event,
  output logic           frame_event,
  output logic           flush_event
);

  // ===========================================================================
  // Symbols
  // ===========================================================================

  // A symbol is {is_k, byte}
  typedef logic [8:0] symbol_t;

  localparam symbol_t K28_0 = 9'h11C;
  localparam symbol_t K28_1 = 9'h13C;
  localparam symbol_t K28_4 = 9'h19C;
  localparam symbol_t K28_5 = 9'h1BC;

  localparam int QUEUE_DEPTH = 8;
  localparam int PUSH_MAX    = 6;
  localparam int BUSY_WIDTH  = $clog2(DESKEW_SLOTS);

  function automatic symbol_t data_symbol(input logic [7:0] value);
    return {1'b0, value};
  endfunction

  // ===========================================================================
  // Time of the frame header
  // ===========================================================================

  // Registered from the same sample of now as the frame test of the buffered
  // words below, so the high part, its predecessor and that test always
  // belong together. Bits 36:13 of the high part go into the K28.0 symbols
  // and are registered per buffer entry with the test, bits 12:0 go into the
  // second half of the header through frame_time.

  logic [36:0] high_previous;
  logic        high_zero;
  logic [12:0] now_high;
  logic [12:0] now_high_previous;

  assign high_previous = now[47:11] - 1'b1;
  assign high_zero     = now[47:11] == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      now_high          <= '0;
      now_high_previous <= '0;
    end else begin
      now_high          <= now[23:11];
      now_high_previous <= high_previous[12:0];
    end

  // ===========================================================================
  // Input buffer
  // ===========================================================================

  typedef enum logic [1:0] {
    RELEASE,
    DRAIN,
    GAP,
    RUN
  } mode_t;

  // One input register and two buffered words between the FIFO and the
  // decision. The FIFO's head word comes straight from its block RAM, late in
  // the cycle, so it is written into the input register with no logic in
  // front, and fifo_pop and the move into the buffer depend on registers
  // alone. A take only moves the read index. The buffer is kept through a tx
  // reset and emptied with the FIFO after it.

  mode_t       mode;
  mode_t       mode_seen;
  logic        input_valid;
  logic [35:0] input_word;
  logic        move;
  logic [35:0] buffer_0;
  logic [35:0] buffer_1;
  logic [35:0] buffer_0_next;
  logic [35:0] buffer_1_next;
  logic        write_index;
  logic        read_index;
  logic [1:0]  buffer_count;
  logic        head_valid;
  logic [35:0] head_data;
  logic        take;

  // The reset clears the mode through a path that is not timed, while the
  // input register, the buffer and the counters are kept. They see the mode
  // through the reset itself, a timed register output, so none of them
  // takes a half-cleared decision.
  always_comb
    if (rst) mode_seen = RELEASE;
    else     mode_seen = mode;

  assign move       = input_valid && buffer_count != 2'd2;
  assign fifo_pop   = fifo_valid && (!input_valid || move) && mode_seen != RELEASE;
  assign head_valid = buffer_count != 2'd0;
  assign head_data  = read_index ? buffer_1 : buffer_0;

  assign buffer_0_next = move && !write_index ? input_word : buffer_0;
  assign buffer_1_next = move &&  write_index ? input_word : buffer_1;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      input_valid  <= 1'b0;
      write_index  <= 1'b0;
      read_index   <= 1'b0;
      buffer_count <= '0;
    end else begin
      input_valid <= fifo_pop || (input_valid && !move);
      if (move)
        write_index <= !write_index;
      if (take)
        read_index <= !read_index;
      buffer_count <= buffer_count + 2'(move) - 2'(take);
    end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      input_word <= fifo_data;
    buffer_0 <= buffer_0_next;
    buffer_1 <= buffer_1_next;
  end

  // ===========================================================================
  // Head word
  // ===========================================================================

  logic        word_marker;
  logic        marker_end;
  logic        marker_epoch;
  logic [3:0]  marker_frame;
  logic [5:0]  hit_link;
  logic [6:0]  hit_time;
  logic [21:0] hit_payload;
  logic [31:0] hit_word;

  assign word_marker  = head_data[35];
  assign marker_end   = head_data[34];
  assign marker_epoch = head_data[33];
  assign marker_frame = head_data[32:29];
  assign hit_link     = head_data[34:29];
  assign hit_time     = head_data[28:22];
  assign hit_payload  = head_data[21:0];
  assign hit_word     = {hit_link, hit_time[3:0], hit_payload};

  // ===========================================================================
  // Frame state
  // ===========================================================================

  typedef enum logic [1:0] {
    NO_FRAME,
    OPEN,
    SKIPPED
  } frame_t;

  frame_t      frame;
  logic [3:0]  frame_number;
  logic        frame_epoch;
  logic [16:0] frame_time;
  logic        header_pending;
  logic [2:0]  subframe;
  logic        subframe_open;
  logic [15:0] frame_sent;
  logic        sent_pending;
  logic [15:0] frame_dropped;
  logic [$clog2(GAP_SLOTS+1)-1:0] gap_count;

  // ---------------------------------------------------------------------------
  // Deadline
  // ---------------------------------------------------------------------------

  // A hit is late when its age exceeds DEADLINE_TICKS, that is when its tick
  // in the frame is at most the frame's age less DEADLINE_TICKS + 1. The
  // test of a buffered word is registered from a limit that is registered in
  // turn, so it sees the time of two cycles before, and the limit is set one
  // tick lower to make up for the second cycle. Each hit then needs only a
  // 7-bit compare. The frame number is loaded three cycles before the first
  // hit of its frame is tested, because the second half of the header is
  // decided in between and decisions that push are never in successive
  // cycles.

  // Outside the deciding cycles (phases 4 and 1) a hit is dropped once its
  // age exceeds SWEEP_TICKS. The framer then works ahead of the deadline and
  // a deciding cycle finds a hit that it can still push. With one limit the
  // head word sits at the deadline under overload, and up to half of the
  // deciding cycles drop a hit instead of pushing one. The limit is
  // registered two cycles before its test is used, so it takes the phase of
  // that cycle from the phase of this one.
  localparam int SWEEP_MARGIN = DEADLINE_TICKS - SWEEP_TICKS;

  logic        sweep;
  logic [10:0] late_limit;

  assign sweep = phase != 3'd2 && phase != 3'd4;

  always_ff @(posedge clk or posedge rst)
    if (rst) late_limit <= '0;
    else     late_limit <= now[10:0] - {frame_number, 7'b0} - 11'(DEADLINE_TICKS - 1) +
                           (sweep ? 11'(SWEEP_MARGIN) : 11'd0);

  // Frame ages from DEADLINE_TICKS + 1 to 2047 - SWEEP_MARGIN give limits up
  // to this value in every phase
  localparam logic [10:0] LIMIT_LAST = 11'(2047 - DEADLINE_TICKS - 1);

  function automatic logic late(input logic [6:0] tick, input logic [10:0] limit);
    return limit <= LIMIT_LAST && (limit[10:7] != '0 || tick <= limit[6:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Tests of the buffered words
  // ---------------------------------------------------------------------------

  // The tests are registered per buffer entry for the word that the entry
  // holds in the next cycle, so a word can be judged and taken in its first
  // cycle in the buffer, and stale words are dropped at one per cycle. The
  // frame test takes now from the same cycle as the high part of the time
  // below.

  // Each test is made on the input register and on both entries from their
  // registers, and the move then selects a result. Testing the moved word
  // instead put the move and the write multiplexer in front of the 7-bit
  // compare, the longest path of the framer.

  logic [1:0]  entry_late;
  logic [1:0]  entry_ahead;
  logic [1:0]  entry_subheader;
  logic [1:0]  entry_before_zero;
  logic [23:0] entry_high [2];
  logic [2:0]  word_late;
  logic [2:0]  word_ahead;
  logic [2:0]  word_subheader;
  logic [23:0] word_high [3];
  logic [1:0]  entry_load;
  logic        hit_late;
  logic        marker_ahead;
  logic        need_subheader;
  logic [16:0] marker_frame_time;
  logic [23:0] marker_high;
  logic        marker_before_zero;

  always_comb begin
    word_late      = {late(input_word[28:22], late_limit),
                      late(buffer_1[28:22],   late_limit),
                      late(buffer_0[28:22],   late_limit)};
    word_ahead     = {input_word[32:29] > now[10:7],
                      buffer_1[32:29]   > now[10:7],
                      buffer_0[32:29]   > now[10:7]};
    word_subheader = {!subframe_open || subframe != input_word[28:26],
                      !subframe_open || subframe != buffer_1[28:26],
                      !subframe_open || subframe != buffer_0[28:26]};
    for (int i = 0; i < 3; i++)
      word_high[i] = word_ahead[i] ? high_previous[36:13] : now[47:24];
  end

  assign entry_load = {move && write_index, move && !write_index};

  always_ff @(posedge clk)
    for (int i = 0; i < 2; i++) begin
      entry_late[i]      <= entry_load[i] ? word_late[2]      : word_late[i];
      entry_ahead[i]     <= entry_load[i] ? word_ahead[2]     : word_ahead[i];
      entry_subheader[i] <= entry_load[i] ? word_subheader[2] : word_subheader[i];
      entry_high[i]      <= entry_load[i] ? word_high[2]      : word_high[i];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 2; i++)
      entry_before_zero[i] <= (entry_load[i] ? word_ahead[2] : word_ahead[i]) && high_zero;

  assign hit_late     = entry_late[read_index];
  assign marker_ahead = entry_ahead[read_index];

  // The subframe test sees the subframe of the cycle before, which is
  // current because decisions that push are never in successive cycles
  assign need_subheader = entry_subheader[read_index];

  // Latest frame with this number that does not lie in the future
  assign marker_frame_time  = {marker_ahead ? now_high_previous : now_high, marker_frame};
  assign marker_high        = entry_high[read_index];
  assign marker_before_zero = entry_before_zero[read_index];

  // ===========================================================================
  // Symbol queue and slots
  // ===========================================================================

  symbol_t               queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_end;
  logic [QUEUE_DEPTH+5:0] cut_hits;
  logic [3:0]            queue_count;
  logic [3:0]            queue_base;
  logic [3:0]            queue_count_next;
  logic [3:0]            queue_base_next;
  logic [BUSY_WIDTH-1:0] busy_slots;
  logic                  force_idle;
  logic                  slot_idle;
  logic                  slot_pop;
  logic                  slot_shift;
  logic                  pop_next;
  logic                  pop_ready;
  logic                  shift_ready;
  logic                  room_next;
  logic                  slot_take;
  logic                  slot_take_next;

  // Item being decided, and the item decided in the previous cycle, pushed
  // in this one
  logic [2:0]            push_length;
  symbol_t               push_symbols [PUSH_MAX];
  logic [PUSH_MAX-1:0]   push_end;
  logic                  item_valid;
  logic [2:0]            item_length;
  symbol_t               item_symbols [PUSH_MAX];
  logic [PUSH_MAX-1:0]   item_end;

  // Two slots in five cycles, taken in phases 0 and 2
  assign slot_take      = phase == 3'd0 || phase == 3'd2;
  assign slot_take_next = phase == 3'd4 || phase == 3'd1;

  // A deskew slot is forced after DESKEW_SLOTS - 1 slots that carried data,
  // so every DESKEW_SLOTS consecutive slots hold at least one idle slot.
  // Whether a slot pops, and whether it shifts the queue, is registered in
  // the cycle before from the count and flag that the slot will see
  // (pop_next), so the queue's enables start at a register.
  assign slot_pop   = pop_ready && !line_cut;
  assign slot_idle  = slot_take && !slot_pop;
  assign slot_shift = shift_ready && !line_cut;

  // queue_base is the register copy of what is left after this cycle's slot.
  // Slots are never taken in successive cycles, so the next slot sees
  // force_idle as it is now.
  assign queue_count_next = queue_base + (item_valid ? 4'(item_length) : 4'd0);
  assign pop_next         = slot_take_next && !force_idle && queue_count_next != '0;

  always_comb begin
    if (pop_next && queue_count_next >= 4'd3) queue_base_next = queue_count_next - 4'd3;
    else if (pop_next)                        queue_base_next = '0;
    else                                      queue_base_next = queue_count_next;
  end

  // Items are decided only in the cycle before a slot and land in the queue
  // in the slot's cycle, after its symbols are taken. No item is in flight
  // when a decision is taken, so the room left after the slot follows from
  // the count alone. Room is counted for the longest item, so the decision
  // never waits on the length of what it pushes. One item of three symbols
  // or more per slot keeps every slot full while words wait to be read.
  // room_next is registered from the count and flag that the queue will
  // hold in the deciding cycle.
  logic force_idle_next;

  assign force_idle_next = slot_take ? !slot_idle && busy_slots == BUSY_WIDTH'(DESKEW_SLOTS - 2)
                                     : force_idle;

  // ===========================================================================
  // Item content
  // ===========================================================================

  // The content follows from the head word and the frame state alone. Room
  // and the drop tests only decide whether the item is pushed.

  always_comb begin
    push_end = '0;
    for (int j = 0; j < PUSH_MAX; j++)
      push_symbols[j] = K28_5;

    if (header_pending) begin
      push_length     = 3'd3;
      push_symbols[0] = data_symbol(frame_time[16:9]);
      push_symbols[1] = data_symbol(frame_time[8:1]);
      push_symbols[2] = data_symbol({frame_time[0], 7'b0});
    end else if (word_marker && frame == OPEN) begin
      push_length     = 3'd5;
      push_symbols[0] = K28_4;
      push_symbols[1] = data_symbol(frame_sent[15:8]);
      push_symbols[2] = data_symbol(frame_sent[7:0]);
      push_symbols[3] = data_symbol(frame_dropped[15:8]);
      push_symbols[4] = data_symbol(frame_dropped[7:0]);
    end else if (word_marker) begin
      push_length     = 3'd4;
      push_symbols[0] = K28_0;
      push_symbols[1] = data_symbol(marker_high[23:16]);
      push_symbols[2] = data_symbol(marker_high[15:8]);
      push_symbols[3] = data_symbol(marker_high[7:0]);
    end else if (need_subheader) begin
      push_length     = 3'd6;
      push_symbols[0] = K28_1;
      push_symbols[1] = data_symbol({5'b0, hit_time[6:4]});
      push_symbols[2] = data_symbol(hit_word[31:24]);
      push_symbols[3] = data_symbol(hit_word[23:16]);
      push_symbols[4] = data_symbol(hit_word[15:8]);
      push_symbols[5] = data_symbol(hit_word[7:0]);
      push_end[5]     = 1'b1;
    end else begin
      push_length     = 3'd4;
      push_symbols[0] = data_symbol(hit_word[31:24]);
      push_symbols[1] = data_symbol(hit_word[23:16]);
      push_symbols[2] = data_symbol(hit_word[15:8]);
      push_symbols[3] = data_symbol(hit_word[7:0]);
      push_end[3]     = 1'b1;
    end
  end

  // ===========================================================================
  // Decision on the head word
  // ===========================================================================

  mode_t  mode_next;
  frame_t frame_next;
  logic   push;
  logic   open_frame;
  logic   close_frame;
  logic   header_second;
  logic   hit_push;
  logic   drop_deadline;
  logic   drop_epoch;
  logic   drop_outside;
  logic   drop_in_frame;

  always_comb begin
    take          = 1'b0;
    mode_next     = mode;
    frame_next    = frame;
    push          = 1'b0;
    open_frame    = 1'b0;
    close_frame   = 1'b0;
    header_second = 1'b0;
    hit_push      = 1'b0;
    drop_deadline = 1'b0;
    drop_epoch    = 1'b0;
    drop_outside  = 1'b0;

    case (mode_seen)
      // Nothing is popped or taken while the reset holds the mode here, or
      // while the hits cut from the line are still being counted
      RELEASE:
        if (cut_hits == '0 && !line_cut) mode_next = DRAIN;

      // The FIFO and the buffer are emptied word by word rather than by a
      // discard request, because FLUSH counts hits and a discard count
      // includes markers.
      DRAIN:
        if (head_valid) begin
          take         = 1'b1;
          drop_outside = !word_marker;
        end else if (!fifo_valid && !input_valid) begin
          mode_next = GAP;
        end

      GAP:
        if (slot_idle && gap_count == $bits(gap_count)'(GAP_SLOTS - 1)) mode_next = RUN;

      default:
        if (header_pending) begin
          header_second = room_next;
          push          = room_next;
        end else if (head_valid && now_valid) begin
          if (word_marker) begin
            if (frame == OPEN) begin
              // An end marker closes the frame. A start marker without one
              // closes it too and is taken in the next cycle.
              close_frame = room_next;
              push        = room_next;
              take        = room_next && marker_end;
              if (room_next) frame_next = NO_FRAME;
            end else if (marker_end) begin
              take       = 1'b1;
              frame_next = NO_FRAME;
            end else if (marker_epoch != now_epoch || marker_before_zero) begin
              take       = 1'b1;
              frame_next = SKIPPED;
            end else begin
              open_frame = room_next;
              push       = room_next;
              take       = room_next;
              if (room_next) frame_next = OPEN;
            end
          end else begin
            case (frame)
              OPEN:
                if (frame_epoch != now_epoch) begin
                  take       = 1'b1;
                  drop_epoch = 1'b1;
                end else if (hit_late) begin
                  take          = 1'b1;
                  drop_deadline = 1'b1;
                end else begin
                  take     = room_next;
                  hit_push = room_next;
                  push     = room_next;
                end
              SKIPPED: begin
                take       = 1'b1;
                drop_epoch = 1'b1;
              end
              default: begin
                take         = 1'b1;
                drop_outside = 1'b1;
              end
            endcase
          end
        end
    endcase
  end

  assign drop_in_frame = drop_deadline || (drop_epoch && frame == OPEN);

  // ---------------------------------------------------------------------------
  // Frame registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode           <= RELEASE;
      frame          <= NO_FRAME;
      frame_number   <= '0;
      frame_epoch    <= 1'b0;
      frame_time     <= '0;
      header_pending <= 1'b0;
      subframe       <= '0;
      subframe_open  <= 1'b0;
      frame_sent     <= '0;
      sent_pending   <= 1'b0;
      frame_dropped  <= '0;
      gap_count      <= '0;
    end else begin
      mode  <= mode_next;
      frame <= frame_next;

      if (mode == GAP && slot_idle)
        gap_count <= gap_count + 1'b1;

      // Follows the head word until the second half of a header is due
      if (!header_pending)
        frame_time <= marker_frame_time;

      // Number and epoch follow the head word outside a frame, so they hold
      // the opening marker's fields once the frame opens. Neither is read
      // outside a frame, and the decision no longer enables them.
      if (frame != OPEN) begin
        frame_number <= marker_frame;
        frame_epoch  <= marker_epoch;
      end

      // The frame's counters and subframe are cleared while its header is
      // pending, a cycle after the opening decision. Nothing is pushed or
      // dropped in that state, and the subframe test is read two decisions
      // later.
      if (open_frame)
        header_pending <= 1'b1;
      else if (header_second)
        header_pending <= 1'b0;

      // A pushed hit is counted a cycle late. The trailer that reads the
      // count is pushed by a later decision, and pushes are never in
      // successive cycles.
      sent_pending <= hit_push;

      if (header_pending) begin
        subframe_open <= 1'b0;
        frame_sent    <= '0;
        frame_dropped <= '0;
      end else begin
        if (hit_push) begin
          subframe      <= hit_time[6:4];
          subframe_open <= 1'b1;
        end
        if (sent_pending)
          frame_sent <= frame_sent + 1'b1;
        if (drop_in_frame && frame_dropped != '1)
          frame_dropped <= frame_dropped + 1'b1;
      end
    end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  // Kept through a tx reset, as the queue is, so a decision taken in the
  // cycle before the reset is counted. SENT is counted from the slots below.
  always_ff @(posedge clk or posedge por)
    if (por) begin
      deadline_event <= 1'b0;
      epoch_event    <= 1'b0;
      frame_event    <= 1'b0;
      flush_event    <= 1'b0;
    end else begin
      deadline_event <= drop_deadline;
      epoch_event    <= drop_epoch;
      frame_event    <= close_frame;
      flush_event    <= drop_outside || cut_hits != '0;
    end

  // ===========================================================================
  // Item, queue and slot registers
  // ===========================================================================

  // The item, the queue and the slot register are kept through a tx reset,
  // so symbols already decided still leave whole. The framer decides nothing
  // during the reset, and the slots turn idle within four slots.

  // A PLL_CORE lock loss stops tx_clk and resets the output cells, which may
  // cut a word on the line. line_cut then holds through the first two cycles
  // after the restart, which empty the queue, the item and the slots still on
  // their way to the pins, so no fragment leaves after the restart. Every hit
  // among them is counted in FLUSH, one per cycle, before the drain of the
  // FIFO starts.

  always_ff @(posedge clk) begin
    for (int j = 0; j < PUSH_MAX; j++)
      item_symbols[j] <= push_symbols[j];
    item_end    <= push_end;
    item_length <= push_length;
  end

  // Entries from the base up hold nothing, so the item is written there
  // whether it is valid or not and whatever its length. A valid item always
  // lands on a base of at most two.
  logic [1:0] item_offset;

  assign item_offset = queue_base > 4'd2 ? 2'd2 : queue_base[1:0];

  always_ff @(posedge clk)
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (4'(i) < queue_base) begin
        if (slot_shift && i + 3 < QUEUE_DEPTH) begin
          queue[i]     <= queue[i + 3];
          queue_end[i] <= queue_end[i + 3];
        end
      end else begin
        for (int k = 0; k < 3; k++)
          if (item_offset == 2'(k) && i - k >= 0 && i - k < PUSH_MAX) begin
            queue[i]     <= item_symbols[i - k];
            queue_end[i] <= item_end[i - k];
          end
      end
    end

  // ---------------------------------------------------------------------------
  // Hits on the line
  // ---------------------------------------------------------------------------

  // A hit counts as sent when the output cells take the last bits of its last
  // symbol, five cycles after the slot holding that symbol is taken. A slot
  // holds at most one hit end.
  logic [2:0]             slot_filled;
  logic                   end_taken;
  logic [3:0]             sent_delay;
  logic                   sent_pulse;
  logic [QUEUE_DEPTH+5:0] cut_found;

  assign slot_filled = {queue_count > 4'd2, queue_count > 4'd1, queue_count > 4'd0};
  assign end_taken   = slot_pop && |(queue_end[2:0] & slot_filled);
  assign sent_event  = sent_pulse && !line_cut;

  // Hit ends cut by a stop, kept as a vector and counted by clearing its
  // lowest bit in each cycle, because a sum of them is too slow for tx_clk
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      cut_found[i] = queue_end[i] && 4'(i) < queue_count;
    cut_found[QUEUE_DEPTH]                 = item_valid && |item_end;
    cut_found[QUEUE_DEPTH+4:QUEUE_DEPTH+1] = sent_delay;
    cut_found[QUEUE_DEPTH+5]               = sent_pulse;
  end

  always_ff @(posedge clk or posedge por)
    if (por) begin
      room_next     <= 1'b0;
      pop_ready     <= 1'b0;
      shift_ready   <= 1'b0;
      item_valid    <= 1'b0;
      queue_count   <= '0;
      queue_base    <= '0;
      busy_slots    <= '0;
      force_idle    <= 1'b0;
      slot_symbols  <= {3{K28_5}};
      sent_delay    <= '0;
      sent_pulse    <= 1'b0;
      cut_hits      <= '0;
    end else begin
      room_next   <= (phase == 3'd3 || phase == 3'd0) &&
                     queue_count_next <= (force_idle_next ? 4'd2 : 4'd5);
      pop_ready   <= pop_next && !line_cut;
      shift_ready <= pop_next && !line_cut && queue_count_next >= 4'd3;
      item_valid  <= push;
      queue_count <= line_cut ? '0 : queue_count_next;
      queue_base  <= line_cut ? '0 : queue_base_next;
      force_idle  <= force_idle_next;

      if (slot_take)
        busy_slots <= slot_idle ? '0 : busy_slots + 1'b1;

      if (slot_take || line_cut) begin
        for (int j = 0; j < 3; j++)
          slot_symbols[9*j +: 9] <= (slot_pop && 4'(j) < queue_count) ? queue[j] : K28_5;
      end

      sent_delay    <= line_cut ? '0 : {sent_delay[2:0], end_taken};
      sent_pulse    <= line_cut ? 1'b0 : sent_delay[3];
      cut_hits      <= (line_cut ? cut_found : '0) | (cut_hits & (cut_hits - 1'b1));
    end

endmodule
