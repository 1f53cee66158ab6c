// ============================================================================
// lane_loop_tb.sv
// Output decoder checked against a testbench-side three-lane encoder
// ============================================================================

`timescale 1ps/1ps

module lane_loop_tb;
  import tb_pkg::*;

  localparam int     MAX    = 8192;
  localparam longint START  = 1_000_700;
  localparam longint SLOT   = 20000;

  logic [2:0]  lanes = '0;
  logic        tx_reset = 1'b1;
  int          reset_slot [2];
  int          release_slot [2];
  logic [8:0]  stream [MAX];
  bit          dead   [MAX];
  int          length = 0;
  longint      skew [3];
  int          error_slot = -1;

  // sent hits
  logic [31:0] sent_word  [256];
  int          sent_sub   [256];
  longint      sent_frame [256];
  longint      sent_end   [256];
  int          sent_count = 0;
  int          frames_sent = 0;
  logic [31:0] cut_value  [4];
  int          cut_length [4];
  int          cut_count  = 0;
  int          passed = 0;
  int          failed = 0;

  tb_output_decoder decoder (.lanes(lanes), .tx_reset(tx_reset));

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  // --------------------------------------------------------------------------
  // Stream construction
  // --------------------------------------------------------------------------
  function automatic void put(input bit control, input logic [7:0] value);
    stream[length] = {control, value};
    dead[length]   = 0;
    length++;
  endfunction

  // Slots with the line held low, as while the output cells are in reset
  function automatic void dead_slots(input int count);
    while (length % 3) put(1, K28_5);
    for (int n = 0; n < 3 * count; n++) begin
      put(1, K28_5);
      dead[length - 1] = 1;
    end
  endfunction

  // A frame header, a subheader and the first bytes of a hit, which is
  // never finished
  function automatic void cut_frame(input logic [47:0] stamp, input int bytes);
    logic [31:0] word;
    put(1, K28_0);
    for (int n = 5; n >= 0; n--) put(0, stamp[8 * n +: 8]);
    put(1, K28_1);
    put(0, 8'd0);
    word = 32'h8a5c_3e71 + cut_count;
    for (int n = 3; n > 3 - bytes; n--) put(0, word[8 * n +: 8]);
    cut_value[cut_count]  = word >> (8 * (4 - bytes));
    cut_length[cut_count] = bytes;
    cut_count++;
  endfunction

  function automatic void idle_slots(input int count);
    while (length % 3) put(1, K28_5);
    for (int n = 0; n < 3 * count; n++) put(1, K28_5);
  endfunction

  function automatic void frame(input logic [47:0] stamp, input int hits, input bit deskew);
    int subframe;
    int last_deskew;
    last_deskew = length / 3;
    put(1, K28_0);
    for (int n = 5; n >= 0; n--) put(0, stamp[8 * n +: 8]);
    subframe = -1;
    for (int h = 0; h < hits; h++) begin
      if (deskew && length / 3 - last_deskew > 40) begin
        idle_slots(1);
        last_deskew = length / 3;
      end
      if (h % 3 == 0) begin
        subframe = (subframe + 1) % 8;
        put(1, K28_1);
        put(0, subframe[7:0]);
      end
      sent_word[sent_count]  = {6'(h % 36), 4'(h), 22'(h * 4099 + frames_sent)};
      sent_sub[sent_count]   = subframe;
      sent_frame[sent_count] = stamp;
      for (int n = 3; n >= 0; n--) put(0, sent_word[sent_count][8 * n +: 8]);
      sent_end[sent_count]   = START + ((length - 1) / 3 + 1) * SLOT + skew[(length - 1) % 3];
      sent_count++;
    end
    put(1, K28_4);
    put(0, 8'(hits >> 8));
    put(0, 8'(hits));
    put(0, 8'h00);
    put(0, 8'h02);
    frames_sent++;
  endfunction

  // --------------------------------------------------------------------------
  // Lane transmitters
  // --------------------------------------------------------------------------
  task automatic transmit(input int lane);
    bit          rd;
    logic [10:0] coded;
    logic [9:0]  group;
    rd = 0;
    for (int slot = 0; 3 * slot + lane < length; slot++) begin
      if (dead[3 * slot + lane]) begin
        #(START + slot * SLOT + skew[lane] - $time);
        lanes[lane] = 1'b0;
        rd = 0;
        continue;
      end
      coded = encode(stream[3 * slot + lane][7:0], stream[3 * slot + lane][8], rd);
      group = coded[9:0];
      if (lane == 1 && slot == error_slot) group = 10'b0000111101;
      else rd = coded[10];
      for (int b = 0; b < 10; b++) begin
        #(START + slot * SLOT + b * OUT_BIT_PS + skew[lane] - $time);
        lanes[lane] = group[9 - b];
      end
    end
  endtask

  // tx reset edges at the start of their slots
  task automatic play_reset();
    for (int n = 0; n < 2; n++) begin
      if (n > 0) begin
        #(START + reset_slot[n] * SLOT - $time);
        tx_reset = 1'b1;
      end
      #(START + release_slot[n] * SLOT - $time);
      tx_reset = 1'b0;
    end
  endtask

  initial begin
    skew[0] = 0;
    skew[1] = 1500;
    skew[2] = 3000;
    reset_slot[0]   = 0;
    release_slot[0] = 2;
    idle_slots(20);
    frame(48'h0000_0000_0080, 7, 1);
    idle_slots(5);
    error_slot = length / 3 + 2;
    idle_slots(8);
    frame(48'h0000_0000_0100, 0, 1);
    idle_slots(5);
    frame(48'h0012_3456_7880, 60, 0);
    idle_slots(5);
    frame(48'h0012_3456_7900, 24, 1);
    idle_slots(5);
    cut_frame(48'h0012_3456_7980, 3);
    dead_slots(60);
    idle_slots(16);
    frame(48'h0012_3456_7a80, 5, 1);
    idle_slots(5);
    cut_frame(48'h0012_3456_7b00, 2);
    idle_slots(3);
    frame(48'h0012_3456_7b80, 4, 1);
    idle_slots(10);
    reset_slot[1] = length / 3;
    idle_slots(14);
    release_slot[1] = length / 3 - 6;
    frame(48'h0012_3456_7c00, 2, 1);
    idle_slots(30);
    fork
      transmit(0);
      transmit(1);
      transmit(2);
      play_reset();
    join
    #(100_000);
    $fclose(record_fd);
    record_fd = 0;
    report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    string path;
    if (!$value$plusargs("record=%s", path)) path = "lane_record.txt";
    record_fd = $fopen(path, "w");
  end

  // --------------------------------------------------------------------------
  // Checks from the record
  // --------------------------------------------------------------------------
  task automatic report();
    string  path;
    string  text;
    string  tag;
    int     fd;
    longint time_ps;
    longint a;
    longint b;
    longint stamp;
    int     hits;
    int     frames;
    int     hits_ok;
    int     times_ok;
    int     trailers_ok;
    int     code_errors;
    int     deskew_errors;
    int     other_errors;
    int     cuts;
    int     cuts_ok;
    int     gap_errors;
    int     releases;
    int     gaps;
    int     gap_count [2];
    string  kind;
    int     bytes;
    if (!$value$plusargs("record=%s", path)) path = "lane_record.txt";
    fd = $fopen(path, "r");
    hits = 0;
    frames = 0;
    hits_ok = 0;
    times_ok = 0;
    trailers_ok = 0;
    code_errors = 0;
    deskew_errors = 0;
    other_errors = 0;
    cuts = 0;
    cuts_ok = 0;
    gap_errors = 0;
    releases = 0;
    gaps = 0;
    stamp = 0;
    while ($fgets(text, fd) > 0) begin
      void'($sscanf(text, "%s %d %h %h", tag, time_ps, a, b));
      if (tag == "FH") begin
        stamp = a;
        frames++;
      end else if (tag == "H") begin
        if (hits < sent_count && b == sent_word[hits] && a == sent_sub[hits] && stamp == sent_frame[hits])
          hits_ok++;
        if (hits < sent_count && time_ps == sent_end[hits]) times_ok++;
        hits++;
      end else if (tag == "C") begin
        void'($sscanf(text, "%s %d %s %d %h", tag, time_ps, kind, bytes, a));
        if (cuts < cut_count && kind == "hit" && bytes == cut_length[cuts] && a == cut_value[cuts]) cuts_ok++;
        cuts++;
      end else if (tag == "FT") begin
        if (b == 2) trailers_ok++;
      end else if (tag == "TXR") begin
        void'($sscanf(text, "%s %d %d", tag, time_ps, a));
        if (a == 0) releases++;
      end else if (tag == "GAP") begin
        void'($sscanf(text, "%s %d %d", tag, time_ps, a));
        if (gaps < 2) gap_count[gaps] = a;
        gaps++;
      end else if (tag == "E") begin
        if (text.len() > 0 && index_of(text, "code error") >= 0) code_errors++;
        else if (index_of(text, "all-K28.5") >= 0) deskew_errors++;
        else if (index_of(text, "following the tx release") >= 0) gap_errors++;
        else other_errors++;
      end
    end
    $fclose(fd);
    check("frames decoded", frames == 7 + cut_count, $sformatf("%0d of %0d", frames, 7 + cut_count));
    check("hit words, subframes and frame stamps", hits == sent_count && hits_ok == sent_count,
          $sformatf("%0d of %0d match, %0d decoded", hits_ok, sent_count, hits));
    check("hit end times", times_ok == sent_count, $sformatf("%0d of %0d exact", times_ok, sent_count));
    check("trailers", trailers_ok == 7, $sformatf("%0d of 7", trailers_ok));
    check("cut hits recorded as cuts", cuts == cut_count && cuts_ok == cut_count,
          $sformatf("%0d of %0d match, %0d recorded", cuts_ok, cut_count, cuts));
    check("injected code error reported", code_errors == 1, $sformatf("%0d", code_errors));
    check("missing deskew slot reported", deskew_errors == 1, $sformatf("%0d", deskew_errors));
    // Slot s ends after a release at the start of slot r when s >= r - 1,
    // because lane 2 lags by 3 ns
    check("idle slots after the tx releases", releases == 2 && gaps == 2 && gap_count[0] == 19 && gap_count[1] == 7,
          $sformatf("%0d releases, %0d counts, first %0d and %0d, expected 19 and 7", releases, gaps,
                    gap_count[0], gap_count[1]));
    check("short gap after a tx release reported", gap_errors == 1, $sformatf("%0d", gap_errors));
    check("no other decoder errors", other_errors == 0, $sformatf("%0d", other_errors));
  endtask

  function automatic int index_of(input string text, input string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part) return n;
    return -1;
  endfunction

endmodule
