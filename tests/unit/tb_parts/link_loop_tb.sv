// ============================================================================
// link_loop_tb.sv
// Link serializers checked by a testbench-side deserializer
// ============================================================================

`timescale 1ps/1ps

module link_checker #(
  parameter int LINK = 0
) (
  input logic line
);
  import tb_pkg::*;

  localparam int MAX = 4096;

  longint expected_index [MAX];
  int     expected_kind  [MAX];
  int     expected_value [MAX];
  int     expected_count = 0;
  longint dead_start [8];
  longint dead_end   [8];
  int     dead_count = 0;
  longint phase_ps   = 0;
  longint drift_limit = 0;
  longint wander_start = -1;
  longint wander_end   = -1;
  longint wander_ps    = 0;

  int checked = 0;
  int wrong = 0;
  int code_errors = 0;
  int disparity_errors = 0;
  int unexpected_errors = 0;
  int idle_wrong = 0;
  int timing_wrong = 0;
  int dead_edges = 0;
  longint max_offset = 0;
  longint last_index = -1;
  longint last_offset = 0;
  longint last_shift  = 0;

  initial begin
    string text;
    string tag;
    int    fd;
    longint a;
    longint b;
    longint d;
    fd = $fopen(stimulus_file($sformatf("link_%02d.txt", LINK)), "r");
    while (fd != 0 && $fgets(text, fd) > 0) begin
      if (text.substr(0, 0) == "#") continue;
      a = 0;
      b = 0;
      d = 0;
      void'($sscanf(text, "%s %d %d %d", tag, a, b, d));
      if (tag == "phase") phase_ps = a;
      if (tag == "drift") drift_limit = b;
      if (tag == "S") begin
        expected_index[expected_count] = a;
        expected_kind[expected_count]  = int'(b);
        expected_value[expected_count] = int'(d);
        expected_count++;
      end
      if (tag == "W") begin
        wander_start = a;
        wander_end   = b;
        wander_ps    = d;
      end
      if (tag == "Z") begin
        dead_start[dead_count] = a;
        dead_end[dead_count]   = b;
        dead_count++;
      end
    end
    if (fd != 0) $fclose(fd);
  end

  function automatic int find(input longint index);
    for (int n = 0; n < expected_count; n++) if (expected_index[n] == index) return n;
    return -1;
  endfunction

  function automatic longint wander(input longint index);
    if (wander_start < 0 || index < wander_start) return 0;
    if (index >= wander_end) return wander_ps;
    return wander_ps * (index - wander_start) / (wander_end - wander_start);
  endfunction

  function automatic bit in_dead(input longint index);
    for (int n = 0; n < dead_count; n++)
      if (index >= dead_start[n] && (dead_end[n] < 0 || index < dead_end[n])) return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Deserializer
  // --------------------------------------------------------------------------
  longint     last_edge = -1;
  logic       last_level = 1'b0;
  logic [9:0] shift = '0;
  int         phase = 0;
  bit         aligned = 0;
  bit         rd = 0;

  task automatic symbol_done(input longint end_time);
    logic [11:0] decoded;
    longint      index;
    longint      nominal;
    longint      offset;
    int          n;
    decoded = decode(shift, rd);
    rd      = decoded[11];
    if (zero_ps == 0 || end_time < zero_ps) return;
    index   = (end_time - zero_ps - phase_ps + LINK_SYMBOL_PS / 2) / LINK_SYMBOL_PS - 1;
    nominal = zero_ps + phase_ps + (index + 1) * LINK_SYMBOL_PS + wander(index);
    offset  = end_time - nominal;
    last_offset = offset;
    last_shift  = end_time - (zero_ps + phase_ps + (index + 1) * LINK_SYMBOL_PS);
    if (offset < 0) offset = -offset;
    if (offset > max_offset) max_offset = offset;
    if (offset > drift_limit + 1) timing_wrong++;
    last_index = index;
    n = find(index);
    if (n < 0) begin
      if (decoded[10] || decoded[9]) unexpected_errors++;
      else if (!(decoded[8] && decoded[7:0] == K28_5)) idle_wrong++;
      return;
    end
    checked++;
    case (expected_kind[n])
      0, 1: begin
        if (decoded[10] || decoded[9]) unexpected_errors++;
        if (decoded[8] != expected_kind[n][0] || decoded[7:0] != expected_value[n][7:0]) wrong++;
      end
      2: if (decoded[10]) code_errors++; else wrong++;
      default: begin
        if (decoded[9] && !decoded[10]) disparity_errors++;
        else wrong++;
      end
    endcase
  endtask

  always @(line) begin
    longint span;
    int     count;
    span  = $time - last_edge;
    count = int'((span + LINK_BIT_PS / 2) / LINK_BIT_PS);
    // the step to the dead level falls on the first symbol boundary
    if (zero_ps != 0 && $time > zero_ps + phase_ps && ($time - zero_ps - phase_ps) % LINK_SYMBOL_PS > 100 &&
        in_dead(($time - zero_ps - phase_ps) / LINK_SYMBOL_PS))
      dead_edges++;
    if (last_edge >= 0 && count > 12) aligned = 0;
    else if (last_edge >= 0) begin
      for (int k = 0; k < count; k++) begin
        shift = {shift[8:0], last_level};
        phase = (phase + 1) % 10;
        if (is_comma(shift) && (phase != 0 || !aligned)) begin
          phase   = 0;
          aligned = 1;
          rd      = shift[9];
        end
        if (aligned && phase == 0) symbol_done(last_edge + (k + 1) * LINK_BIT_PS);
      end
    end
    last_edge  = $time;
    last_level = line;
  end

endmodule


module link_loop_tb;
  import tb_pkg::*;

  wire [3:0] lines;
  int passed = 0;
  int failed = 0;
  longint drift_early;
  longint drift_late;
  longint wander_before;
  longint wander_after;

  tb_link_serializer #(.LINK(3))  first  (.line(lines[0]));
  tb_link_serializer #(.LINK(20)) second (.line(lines[1]));
  tb_link_serializer #(.LINK(30)) third  (.line(lines[2]));
  tb_link_serializer #(.LINK(31)) fourth (.line(lines[3]));
  link_checker       #(.LINK(3))  check_first  (.line(lines[0]));
  link_checker       #(.LINK(20)) check_second (.line(lines[1]));
  link_checker       #(.LINK(30)) check_third  (.line(lines[2]));
  link_checker       #(.LINK(31)) check_fourth (.line(lines[3]));

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  initial begin
    build_decode_table();
    zero_edge = 101;
    zero_ps   = REF_OFFSET_PS + zero_edge * REF_PERIOD_PS;

    // Link 30 rises at 10 ps/us from -100 ps, and link 31 moves by one bit
    // in 0.5 us from 10 us on.
    #(zero_ps + 5_000_000 - $time);
    drift_early   = check_third.last_offset;
    wander_before = check_fourth.last_shift;
    #(zero_ps + 25_000_000 - $time);
    drift_late    = check_third.last_offset;
    wander_after  = check_fourth.last_shift;
    #(zero_ps + 40_000_000 - $time);
    check("link 3 scheduled symbols", check_first.checked == check_first.expected_count - 0 &&
          check_first.wrong == 0, $sformatf("%0d of %0d decoded, %0d wrong", check_first.checked,
          check_first.expected_count, check_first.wrong));
    check("link 3 idle", check_first.idle_wrong == 0 && check_first.unexpected_errors == 0,
          $sformatf("%0d non-idle, %0d unexpected errors", check_first.idle_wrong, check_first.unexpected_errors));
    check("link 3 code error flagged", check_first.code_errors == 1, $sformatf("%0d", check_first.code_errors));
    check("link 3 disparity error flagged", check_first.disparity_errors == 1,
          $sformatf("%0d", check_first.disparity_errors));
    check("link 3 symbol timing", check_first.timing_wrong == 0 && check_first.max_offset >= 20,
          $sformatf("largest offset %0d ps, bound %0d ps", check_first.max_offset, check_first.drift_limit));
    check("link 20 scheduled symbols", check_second.checked == check_second.expected_count &&
          check_second.wrong == 0, $sformatf("%0d of %0d decoded, %0d wrong", check_second.checked,
          check_second.expected_count, check_second.wrong));
    check("link 20 dead period silent", check_second.dead_edges == 0, $sformatf("%0d edges", check_second.dead_edges));
    check("link 20 resumes after dead period", check_second.last_index > 1400,
          $sformatf("last symbol %0d", check_second.last_index));
    check("link 20 idle", check_second.idle_wrong == 0 && check_second.unexpected_errors == 0,
          $sformatf("%0d non-idle, %0d unexpected errors", check_second.idle_wrong, check_second.unexpected_errors));
    check("link 30 drift of 10 ps/us", drift_late - drift_early >= 198 && drift_late - drift_early <= 202,
          $sformatf("%0d ps at 5 us, %0d ps at 25 us after the zero", drift_early, drift_late));
    check("link 30 drift turns at its limit", check_third.timing_wrong == 0 && check_third.max_offset == 250,
          $sformatf("largest offset %0d ps, bound %0d ps", check_third.max_offset, check_third.drift_limit));
    check("link 31 wander of one bit", wander_before == 0 && wander_after == 2500 &&
          check_fourth.timing_wrong == 0 && check_fourth.max_offset <= 1,
          $sformatf("edges %0d ps late at 5 us, %0d ps at 25 us, within %0d ps of the ramp", wander_before, wander_after,
                    check_fourth.max_offset));
    check("link 31 idle through the wander", check_fourth.idle_wrong == 0 && check_fourth.unexpected_errors == 0,
          $sformatf("%0d non-idle, %0d unexpected errors", check_fourth.idle_wrong, check_fourth.unexpected_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
