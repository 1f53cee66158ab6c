// ============================================================================
// tb_output_decoder.sv
// Output lanes: alignment, 8b/10b decode, deskew and frame records
// ============================================================================

`timescale 1ps/1ps

module tb_output_decoder #(
  parameter longint BIT_PS    = 2000,
  parameter longint SKEW_PS   = 4500,
  parameter int     GAP_SLOTS = 16
) (
  input logic [2:0] lanes,
  input logic       tx_reset
);
  import tb_pkg::*;

  localparam int DEPTH = 64;

  // --------------------------------------------------------------------------
  // Per-lane symbol queues
  // --------------------------------------------------------------------------
  logic [10:0] queue_symbol [3][DEPTH];
  longint      queue_time   [3][DEPTH];
  int          queue_head   [3];
  int          queue_count  [3];

  int          symbols_out  = 0;
  int          hits_out     = 0;
  int          cuts_out     = 0;
  int          frames_out   = 0;
  int          errors_out   = 0;

  // Symbol use for the efficiency figures, written at every frame header
  // when +stream names a file
  longint      slots_seen   = 0;
  longint      idle_slots   = 0;
  longint      fill_symbols = 0;
  longint      used_symbols [4];
  int          stream_fd    = 0;

  function automatic void report(input string text);
    errors_out++;
    error(text);
  endfunction

  // --------------------------------------------------------------------------
  // Bit recovery from edge times, alignment and decode
  // --------------------------------------------------------------------------
  // Each transition gives the number of bit periods since the previous one,
  // so no sampling clock is needed and slow phase changes are followed.
  longint     last_edge [3];
  logic       last_level [3];
  logic [9:0] shift [3];
  int         phase [3];
  bit         aligned [3];
  bit         rd [3];

  task automatic take_bit(input int lane, input logic value, input longint end_time);
    logic [11:0] decoded;
    logic [10:0] symbol;
    int          slot;
    shift[lane] = {shift[lane][8:0], value};
    phase[lane] = (phase[lane] + 1) % 10;
    if (is_comma(shift[lane]) && (phase[lane] != 0 || !aligned[lane])) begin
      if (aligned[lane]) begin
        report($sformatf("output lane %0d realigned", lane));
        line_lost();
      end
      phase[lane]   = 0;
      aligned[lane] = 1;
      rd[lane]      = shift[lane][9];
    end
    if (!aligned[lane] || phase[lane] != 0) return;
    decoded  = decode(shift[lane], rd[lane]);
    rd[lane] = decoded[11];
    symbol   = decoded[10:0];
    if (symbol[10]) report($sformatf("output lane %0d code error 0x%h", lane, shift[lane]));
    else if (symbol[9]) report($sformatf("output lane %0d disparity error 0x%h", lane, shift[lane]));
    if (queue_count[lane] == DEPTH) begin
      report($sformatf("output lane %0d queue overflow, lanes out of step", lane));
      return;
    end
    slot = (queue_head[lane] + queue_count[lane]) % DEPTH;
    queue_symbol[lane][slot] = symbol;
    queue_time[lane][slot]   = end_time;
    queue_count[lane]++;
  endtask

  task automatic take_edge(input int lane, input logic level);
    longint span;
    int     count;
    span  = $time - last_edge[lane];
    count = int'((span + BIT_PS / 2) / BIT_PS);
    if (last_edge[lane] >= 0 && count <= 12) begin
      for (int n = 0; n < count; n++) take_bit(lane, last_level[lane], last_edge[lane] + (n + 1) * BIT_PS);
    end else if (last_edge[lane] >= 0) begin
      // The line stopped. The shift register takes the level of the outage,
      // so the first comma after the restart is found where it starts and
      // no bits from before the stop can make up a false one.
      if (aligned[0] || aligned[1] || aligned[2]) line_stopped();
      shift[lane] = {10{last_level[lane]}};
    end
    last_edge[lane]  = $time;
    last_level[lane] = level;
    drain();
  endtask

  initial begin
    string stream_path;
    if ($value$plusargs("stream=%s", stream_path)) begin
      stream_fd = $fopen(stream_path, "w");
      $fdisplay(stream_fd, "# time_ps slots idle_slots fill header subheader hit trailer");
    end
    for (int kind = 0; kind < 4; kind++) used_symbols[kind] = 0;
    build_decode_table();
    for (int lane = 0; lane < 3; lane++) begin
      last_edge[lane]   = -1;
      last_level[lane]  = 1'b0;
      shift[lane]       = '0;
      phase[lane]       = 0;
      aligned[lane]     = 0;
      rd[lane]          = 0;
      queue_head[lane]  = 0;
      queue_count[lane] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Idle slots after a tx release
  // --------------------------------------------------------------------------
  // Every edge of the tx domain reset is recorded. From a release on, the
  // all-K28.5 slots that end after it are counted, and the next K28.0 must
  // follow at least GAP_SLOTS of them.
  longint release_time = -1;
  int     release_idle = 0;

  always @(tx_reset) begin
    if ($time > 0 && record_fd != 0 && !$isunknown(tx_reset))
      $fdisplay(record_fd, "TXR %0d %0d", $time, tx_reset);
    release_time = tx_reset === 1'b0 && $time > 0 ? $time : -1;
    release_idle = 0;
  end

  always @(lanes[0]) take_edge(0, lanes[0]);
  always @(lanes[1]) take_edge(1, lanes[1]);
  always @(lanes[2]) take_edge(2, lanes[2]);

  // --------------------------------------------------------------------------
  // Deskew and slots
  // --------------------------------------------------------------------------
  // Slots are taken in lockstep once a slot of three K28.5 has been seen
  // with the lanes within the allowed skew.
  bit     locked       = 0;
  int     since_deskew = 0;
  int     idle_run     = 0;
  longint last_when    = 0;

  function automatic bit is_idle(input logic [10:0] symbol);
    return symbol[8] && symbol[7:0] == K28_5 && !symbol[10] && !symbol[9];
  endfunction

  task automatic drain();
    logic [10:0] symbol [3];
    longint      when   [3];
    longint      early;
    longint      late;
    int          oldest;
    while (queue_count[0] > 0 && queue_count[1] > 0 && queue_count[2] > 0) begin
      for (int lane = 0; lane < 3; lane++) begin
        symbol[lane] = queue_symbol[lane][queue_head[lane]];
        when[lane]   = queue_time[lane][queue_head[lane]];
      end
      early  = when[0];
      late   = when[0];
      oldest = 0;
      for (int lane = 1; lane < 3; lane++) begin
        if (when[lane] < early) begin
          early  = when[lane];
          oldest = lane;
        end
        if (when[lane] > late) late = when[lane];
      end
      if (late - early > 10 * BIT_PS / 2) begin
        if (locked) report("output lanes lost step");
        locked = 0;
        pop(oldest);
        continue;
      end
      if (!locked) begin
        if (is_idle(symbol[0]) && is_idle(symbol[1]) && is_idle(symbol[2])) begin
          locked       = 1;
          since_deskew = 0;
        end
        for (int lane = 0; lane < 3; lane++) pop(lane);
        continue;
      end
      if (late - early > SKEW_PS) report($sformatf("output lane skew %0d ps", late - early));
      for (int lane = 0; lane < 3; lane++) pop(lane);
      slots_seen++;
      if (is_idle(symbol[0]) && is_idle(symbol[1]) && is_idle(symbol[2])) begin
        since_deskew = 0;
        idle_slots++;
        if (release_time >= 0 && late > release_time) release_idle++;
        // The framer sends at most one idle slot inside an item
        idle_run++;
        if (idle_run == 2 && item_open()) cut_item();
      end else begin
        idle_run = 0;
        since_deskew++;
        if (since_deskew == 64) report("no all-K28.5 slot in 64 slots");
        for (int lane = 0; lane < 3; lane++) fill_symbols += is_idle(symbol[lane]);
      end
      for (int lane = 0; lane < 3; lane++) parse(symbol[lane], when[lane]);
    end
  endtask

  task automatic pop(input int lane);
    queue_head[lane] = (queue_head[lane] + 1) % DEPTH;
    queue_count[lane]--;
  endtask

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------
  typedef enum int {IDLE, HEADER, BODY, SUBFRAME, TRAILER} state_t;
  state_t      state = IDLE;
  int          count = 0;
  logic [47:0] frame_time;
  logic [31:0] trailer;
  logic [31:0] hit;
  int          hit_bytes = 0;
  int          subframe = -1;

  task automatic parse(input logic [10:0] symbol, input longint when);
    bit control;
    control = symbol[8];
    symbols_out++;
    last_when = when;
    if (symbol[10]) return;
    if (control && symbol[7:0] == K28_5) return;
    if (control && symbol[7:0] == K28_0) begin
      if (stream_fd != 0)
        $fdisplay(stream_fd, "S %0d %0d %0d %0d %0d %0d %0d %0d", when, slots_seen, idle_slots, fill_symbols,
                  used_symbols[0], used_symbols[1], used_symbols[2], used_symbols[3]);
      used_symbols[0]++;
      if (release_time >= 0) begin
        if (record_fd != 0) $fdisplay(record_fd, "GAP %0d %0d", when, release_idle);
        if (release_idle < GAP_SLOTS)
          report($sformatf("output frame header after %0d idle slots following the tx release at %0d ps",
                           release_idle, release_time));
        release_time = -1;
      end
      if (state != IDLE) begin
        if (hit_bytes != 0) report("partial output hit before K28.0");
        report("output frame without trailer");
      end
      state      = HEADER;
      count      = 0;
      frame_time = '0;
      hit_bytes  = 0;
      subframe   = -1;
      return;
    end
    case (state)
      IDLE: report($sformatf("output symbol %s0x%h outside a frame", control ? "K " : "", symbol[7:0]));
      HEADER: begin
        if (control) begin
          report("control symbol in an output frame header");
          state = IDLE;
        end else begin
          used_symbols[0]++;
          frame_time = {frame_time[39:0], symbol[7:0]};
          count++;
          if (count == 6) begin
            state = BODY;
            frames_out++;
            if (record_fd != 0) $fdisplay(record_fd, "FH %0d %h", when, frame_time);
          end
        end
      end
      SUBFRAME: begin
        if (control) begin
          report("control symbol after K28.1");
          state = BODY;
        end else begin
          used_symbols[1]++;
          subframe  = symbol[7:0];
          hit_bytes = 0;
          state     = BODY;
          if (subframe > 7) report($sformatf("output subframe number %0d", subframe));
        end
      end
      BODY: begin
        if (control && symbol[7:0] == K28_1) begin
          used_symbols[1]++;
          if (hit_bytes != 0) report("partial output hit before K28.1");
          state = SUBFRAME;
        end else if (control && symbol[7:0] == K28_4) begin
          used_symbols[3]++;
          if (hit_bytes != 0) report("partial output hit before K28.4");
          state = TRAILER;
          count = 0;
        end else if (control) begin
          report($sformatf("unexpected K 0x%h in an output frame", symbol[7:0]));
        end else begin
          if (subframe < 0) report("output hit before any subheader");
          used_symbols[2]++;
          hit = {hit[23:0], symbol[7:0]};
          hit_bytes++;
          if (hit_bytes == 4) begin
            hit_bytes = 0;
            hits_out++;
            if (record_fd != 0) $fdisplay(record_fd, "H %0d %h %h", when, subframe[7:0], hit);
          end
        end
      end
      TRAILER: begin
        if (control) begin
          report("control symbol in an output trailer");
          state = IDLE;
        end else begin
          used_symbols[3]++;
          trailer = {trailer[23:0], symbol[7:0]};
          count++;
          if (count == 4) begin
            state = IDLE;
            if (record_fd != 0) $fdisplay(record_fd, "FT %0d %h %h", when, trailer[31:16], trailer[15:0]);
          end
        end
      end
      default: state = IDLE;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Line outage
  // --------------------------------------------------------------------------
  // A line that stops or loses alignment closes the open frame, which then
  // has no trailer. A partial item is recorded as a cut, never joined to
  // what follows. The symbols left on the other lanes belong to the same
  // cut slot and are dropped, and the lanes are deskewed again.
  function automatic bit item_open();
    return state == HEADER || state == SUBFRAME || state == TRAILER || (state == BODY && hit_bytes != 0);
  endfunction

  task automatic cut_item();
    string kind;
    int    bytes;
    if (item_open()) begin
      case (state)
        HEADER:   begin kind = "header";    bytes = count;     end
        SUBFRAME: begin kind = "subheader"; bytes = 0;         end
        TRAILER:  begin kind = "trailer";   bytes = count;     end
        default:  begin kind = "hit";       bytes = hit_bytes; end
      endcase
      cuts_out++;
      if (record_fd != 0)
        $fdisplay(record_fd, "C %0d %s %0d %h", last_when, kind, bytes,
                  kind == "hit" ? hit & ((32'd1 << (8 * bytes)) - 1) : 32'd0);
    end
    state     = IDLE;
    hit_bytes = 0;
  endtask

  task automatic line_lost();
    if (state != IDLE) cut_item();
    for (int lane = 0; lane < 3; lane++) queue_count[lane] = 0;
    locked   = 0;
    idle_run = 0;
  endtask

  // Every lane finishes the symbol under way at its level before the stop,
  // as a sampling receiver would, before the frame is closed.
  task automatic line_stopped();
    for (int lane = 0; lane < 3; lane++) begin
      if (aligned[lane] && last_edge[lane] >= 0)
        for (int n = 0; n < (10 - phase[lane]) % 10; n++)
          take_bit(lane, last_level[lane], last_edge[lane] + (n + 1) * BIT_PS);
    end
    drain();
    line_lost();
    for (int lane = 0; lane < 3; lane++) aligned[lane] = 0;
  endtask

endmodule
