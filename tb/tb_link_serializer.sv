// ============================================================================
// tb_link_serializer.sv
// One sensor link: 8b/10b bit stream with phase and drift
// ============================================================================

`timescale 1ps/1ps

module tb_link_serializer #(
  parameter int LINK = 0
) (
  output logic line
);
  import tb_pkg::*;

  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_DEAD    = 64;

  longint symbol_index [MAX_SYMBOLS];
  int     symbol_kind  [MAX_SYMBOLS];
  int     symbol_value [MAX_SYMBOLS];
  int     symbol_count = 0;
  longint dead_start   [MAX_DEAD];
  longint dead_end     [MAX_DEAD];
  int     dead_level   [MAX_DEAD];
  int     dead_count   = 0;

  longint phase_ps     = 0;
  longint drift_rate   = 0;
  longint drift_limit  = 0;
  longint drift_as     = 0;
  int     drift_sign   = 1;
  longint max_drift_ps = 0;
  longint wander_start = -1;
  longint wander_end   = -1;
  longint wander_ps    = 0;

  // --------------------------------------------------------------------------
  // Stimulus file
  // --------------------------------------------------------------------------
  task automatic load();
    string path;
    string text;
    string tag;
    int    fd;
    longint a;
    longint b;
    longint d;
    longint e;
    path = stimulus_file($sformatf("link_%02d.txt", LINK));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("setup: cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text.substr(0, 0) == "#") continue;
      a = 0;
      b = 0;
      d = 0;
      e = 0;
      void'($sscanf(text, "%s %d %d %d %d", tag, a, b, d, e));
      if (tag == "phase") phase_ps = a;
      else if (tag == "drift") begin
        drift_sign  = a < 0 ? -1 : 1;
        drift_rate  = a < 0 ? -a : a;
        drift_limit = b;
        drift_as    = d * 1_000_000;
      end else if (tag == "W") begin
        wander_start = a;
        wander_end   = b;
        wander_ps    = d;
      end else if (tag == "S") begin
        if (symbol_count == MAX_SYMBOLS) begin
          error($sformatf("setup: link %0d has more than %0d symbols", LINK, MAX_SYMBOLS));
          break;
        end
        symbol_index[symbol_count] = a;
        symbol_kind[symbol_count]  = int'(b);
        symbol_value[symbol_count] = int'(d);
        symbol_count++;
      end else if (tag == "Z") begin
        dead_start[dead_count] = a;
        dead_end[dead_count]   = b;
        dead_level[dead_count] = int'(d);
        dead_count++;
      end
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Drift, a triangle bounded by drift_limit
  // --------------------------------------------------------------------------
  // The rate is in fs per us and one symbol lasts 0.025 us, so a symbol adds
  // rate x 25 attoseconds. A negative rate in the stimulus starts falling.
  function automatic longint drift_step();
    drift_as += drift_sign * drift_rate * 25;
    if (drift_as > drift_limit * 1_000_000) begin
      drift_as   = drift_limit * 1_000_000;
      drift_sign = -1;
    end else if (drift_as < -drift_limit * 1_000_000) begin
      drift_as   = -drift_limit * 1_000_000;
      drift_sign = 1;
    end
    if (drift_as / 1_000_000 > max_drift_ps) max_drift_ps = drift_as / 1_000_000;
    if (-drift_as / 1_000_000 > max_drift_ps) max_drift_ps = -drift_as / 1_000_000;
    return drift_as / 1_000_000;
  endfunction

  // Wander, a ramp of wander_ps over symbols wander_start to wander_end after
  // the zero, held from then on
  function automatic longint wander_offset(input longint relative);
    if (wander_start < 0 || relative < wander_start) return 0;
    if (relative >= wander_end) return wander_ps;
    return wander_ps * (relative - wander_start) / (wander_end - wander_start);
  endfunction

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------
  longint origin;
  longint absolute;
  longint relative;
  longint first;
  longint start;
  longint offset;
  int     next_symbol;
  int     dead;
  bit     rd;
  logic [10:0] coded;
  logic [9:0]  group;

  initial begin
    line = 1'b0;
    load();
    origin      = REF_OFFSET_PS + REF_PERIOD_PS + phase_ps;
    absolute    = 0;
    next_symbol = 0;
    rd          = 1'b0;
    forever begin
      relative = -1;
      if (zero_ps != 0) begin
        first    = (zero_ps - REF_OFFSET_PS - REF_PERIOD_PS) / LINK_SYMBOL_PS;
        relative = absolute - first;
      end
      offset = drift_step() + wander_offset(relative);
      start  = origin + absolute * LINK_SYMBOL_PS + offset;

      // dead line
      dead = -1;
      for (int n = 0; n < dead_count; n++) begin
        if (relative >= dead_start[n] && (dead_end[n] < 0 || relative < dead_end[n])) dead = n;
      end
      if (dead >= 0) begin
        if (start > $time) #(start - $time);
        line = dead_level[dead][0];
        absolute++;
        continue;
      end

      // scheduled symbol or idle
      while (next_symbol < symbol_count && relative >= 0 && symbol_index[next_symbol] < relative) begin
        error($sformatf("link %0d symbol %0d was due in the past", LINK, symbol_index[next_symbol]));
        next_symbol++;
      end
      if (next_symbol < symbol_count && relative >= 0 && symbol_index[next_symbol] == relative) begin
        // The wrong-disparity form (kind 3) leaves the disparity that the
        // sent group implies, so only one group is in error.
        case (symbol_kind[next_symbol])
          0:       coded = encode(symbol_value[next_symbol][7:0], 1'b0, rd);
          1:       coded = encode(symbol_value[next_symbol][7:0], 1'b1, rd);
          2:       coded = {rd, symbol_value[next_symbol][9:0]};
          default: coded = encode(symbol_value[next_symbol][7:0], 1'b1, !rd);
        endcase
        next_symbol++;
      end else begin
        coded = encode(K28_5, 1'b1, rd);
      end
      rd    = coded[10];
      group = coded[9:0];

      for (int b = 0; b < 10; b++) begin
        if (line !== group[9 - b]) begin
          if (start + b * LINK_BIT_PS > $time) #(start + b * LINK_BIT_PS - $time);
          line = group[9 - b];
        end
      end
      absolute++;
      if (origin + absolute * LINK_SYMBOL_PS + offset - 2 * LINK_BIT_PS > $time)
        #(origin + absolute * LINK_SYMBOL_PS + offset - 2 * LINK_BIT_PS - $time);
    end
  end

endmodule
