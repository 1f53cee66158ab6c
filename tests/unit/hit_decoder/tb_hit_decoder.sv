// ============================================================================
// tb_hit_decoder.sv
// Symbol-level checks for frame_parser and hit_decoder
// ============================================================================

`timescale 1ns / 1ps

module tb_hit_decoder;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [15:0] now           = 16'd1000;
  logic        now_young     = 1'b0;
  logic        now_epoch     = 1'b0;
  logic        link_up       = 1'b1;
  logic        link_enabled  = 1'b1;
  logic        sort_in_reset = 1'b0;
  logic        fifo_full     = 1'b0;

  logic [1:0]  selected      = 2'b01;

  logic        symbol_valid  = 1'b0;
  logic [7:0]  symbol_data   = '0;
  logic        symbol_is_k   = 1'b0;
  logic        symbol_error  = 1'b0;

  logic        walk_write      = 1'b0;
  logic        walk_read       = 1'b0;
  logic [4:0]  walk_address    = '0;
  logic [4:0]  walk_write_data = '0;

  // ==========================================================================
  // Two links, pixel (0) and fiber (1)
  // ==========================================================================

  logic [1:0]  hit_valid;
  logic [39:0] hit_data    [2];
  logic [1:0]  hit_damaged;
  logic [1:0]  frame_event;
  logic [1:0]  protocol_error_event;
  logic [1:0]  lost_frames_event;
  logic [15:0] lost_frames [2];
  logic [1:0]  walk_read_done;
  logic [4:0]  walk_read_data [2];
  logic [1:0]  fifo_write;
  logic [35:0] fifo_data   [2];
  logic [1:0]  hit_error_event;
  logic [1:0]  pre_reset_event;
  logic [1:0]  late_event;
  logic [1:0]  early_event;
  logic [1:0]  lost_event;
  logic [1:0]  written_event;

  for (genvar l = 0; l < 2; l++) begin : chain
    frame_parser parser (
      .clk                  (clk),
      .rst                  (rst),
      .link_up              (link_up),
      .link_enabled         (link_enabled),
      .symbol_valid         (symbol_valid && selected[l]),
      .symbol_data          (symbol_data),
      .symbol_is_k          (symbol_is_k),
      .symbol_error         (symbol_error),
      .hit_valid            (hit_valid[l]),
      .hit_data             (hit_data[l]),
      .hit_damaged          (hit_damaged[l]),
      .frame_event          (frame_event[l]),
      .protocol_error_event (protocol_error_event[l]),
      .lost_frames_event    (lost_frames_event[l]),
      .lost_frames          (lost_frames[l])
    );

    hit_decoder #(
      .FIBER (l == 1)
    ) decoder (
      .clk             (clk),
      .rst             (rst),
      .hit_valid       (hit_valid[l]),
      .hit_data        (hit_data[l]),
      .hit_damaged     (hit_damaged[l]),
      .now             (now),
      .now_young       (now_young),
      .now_epoch       (now_epoch),
      .walk_write      (walk_write && selected[l]),
      .walk_read       (walk_read && selected[l]),
      .walk_address    (walk_address),
      .walk_write_data (walk_write_data),
      .walk_read_done  (walk_read_done[l]),
      .walk_read_data  (walk_read_data[l]),
      .sort_in_reset   (sort_in_reset),
      .fifo_full       (fifo_full),
      .fifo_write      (fifo_write[l]),
      .fifo_data       (fifo_data[l]),
      .hit_error_event (hit_error_event[l]),
      .pre_reset_event (pre_reset_event[l]),
      .late_event      (late_event[l]),
      .early_event     (early_event[l]),
      .lost_event      (lost_event[l]),
      .written_event   (written_event[l])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input longint actual, input longint expected);
    if (actual == expected) begin
      passed++;
      $display("PASS %s = %0d", name, actual);
    end else begin
      failed++;
      $display("FAIL %s = %0d, expected %0d", name, actual, expected);
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int          frames          [2];
  int          protocol_errors [2];
  longint      lost            [2];
  int          hit_errors      [2];
  int          pre_resets      [2];
  int          lates           [2];
  int          earlies         [2];
  int          losts           [2];
  int          hits            [2];
  int          outcomes        [2];
  int          words           [2];
  int          word_mismatches [2];
  logic [35:0] expected_words  [2][$];

  initial
    for (int l = 0; l < 2; l++) begin
      frames[l] = 0; protocol_errors[l] = 0; lost[l] = 0; hit_errors[l] = 0; pre_resets[l] = 0;
      lates[l] = 0; earlies[l] = 0; losts[l] = 0; hits[l] = 0; outcomes[l] = 0;
      words[l] = 0; word_mismatches[l] = 0;
    end

  always @(posedge clk)
    for (int l = 0; l < 2; l++) begin
      int count;
      if (frame_event[l])          frames[l]++;
      if (protocol_error_event[l]) protocol_errors[l]++;
      if (lost_frames_event[l])    lost[l] += lost_frames[l];
      if (hit_error_event[l])      hit_errors[l]++;
      if (pre_reset_event[l])      pre_resets[l]++;
      if (late_event[l])           lates[l]++;
      if (early_event[l])          earlies[l]++;
      if (lost_event[l])           losts[l]++;
      if (written_event[l])        hits[l]++;

      // Exactly one outcome per hit, and a write exactly with HITS
      count = hit_error_event[l] + pre_reset_event[l] + late_event[l] + early_event[l]
            + lost_event[l] + written_event[l];
      outcomes[l] += count;
      if (count > 1) begin
        failed++;
        $display("FAIL link %0d: %0d outcomes in one cycle", l, count);
      end
      if (fifo_write[l] != written_event[l]) begin
        failed++;
        $display("FAIL link %0d: FIFO write without HITS or the reverse", l);
      end

      if (fifo_write[l]) begin
        words[l]++;
        if (expected_words[l].size() == 0) begin
          word_mismatches[l]++;
          $display("link %0d word %09h not expected", l, fifo_data[l]);
        end else begin
          logic [35:0] e;
          e = expected_words[l].pop_front();
          if (e != fifo_data[l]) begin
            word_mismatches[l]++;
            $display("link %0d word %09h, expected %09h", l, fifo_data[l], e);
          end
        end
      end
    end

  // ==========================================================================
  // Symbol source
  // ==========================================================================

  typedef struct {
    logic [7:0] value;
    bit         control;
    bit         error;
  } symbol_t;

  symbol_t queue [$];

  // One symbol per 2.5 cycles on average, as from the gearbox
  initial begin
    bit long_gap = 1'b0;
    forever begin
      @(posedge clk);
      if (queue.size() > 0) begin
        symbol_t s;
        s = queue.pop_front();
        symbol_valid <= 1'b1;
        symbol_data  <= s.value;
        symbol_is_k  <= s.control;
        symbol_error <= s.error;
        @(posedge clk);
        symbol_valid <= 1'b0;
        if (long_gap) @(posedge clk);
        long_gap = !long_gap;
      end
    end
  end

  task automatic push(input logic [7:0] value, input bit control, input bit error);
    queue.push_back('{value: value, control: control, error: error});
  endtask

  function automatic logic [39:0] make_hit(input int timestamp, input int kind,
                                           input logic [21:0] payload, input bit bad_parity);
    logic [39:0] hit;
    logic [14:0] t;
    t         = 15'(timestamp);
    hit       = {t[10:0], t[14:11], 2'(kind), payload, 1'b0};
    hit[0]    = ^hit[39:1] ^ bad_parity;
    return hit;
  endfunction

  task automatic push_hit(input logic [39:0] hit, input int damaged_byte);
    for (int i = 4; i >= 0; i--)
      push(hit[8*i +: 8], 1'b0, damaged_byte == 4 - i);
  endtask

  task automatic drain();
    while (queue.size() > 0) @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  function automatic int link_index();
    return selected[1] ? 1 : 0;
  endfunction

  function automatic longint value_of(input string name);
    int l = link_index();
    case (name)
      "frames":          return frames[l];
      "protocol_errors": return protocol_errors[l];
      "lost_frames":     return lost[l];
      "hit_errors":      return hit_errors[l];
      "pre_reset":       return pre_resets[l];
      "late":            return lates[l];
      "early":           return earlies[l];
      "lost":            return losts[l];
      "hits":            return hits[l];
      "outcomes":        return outcomes[l];
      "words":           return words[l];
      "word_mismatches": return word_mismatches[l];
      "words_left":      return expected_words[l].size();
      default: begin
        $display("unknown value %s", name);
        return -1;
      end
    endcase
  endfunction

  // ==========================================================================
  // Scenario
  // ==========================================================================

  logic [4:0] walk_model [2][32];

  initial
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 32; i++)
        walk_model[l][i] = '0;

  // Expected FIFO word of a hit that passes
  task automatic expect_word(input logic [39:0] hit);
    int          l = link_index();
    logic [10:0] corrected;
    corrected = hit[39:29] - (l == 1 ? 11'd0 : 11'(walk_model[l][hit[5:1]]));
    expected_words[l].push_back({1'b0, now_epoch, l == 1, corrected, hit[22:1]});
  endtask

  initial begin
    string       path;
    int          file;
    string       word;
    int          a;
    int          b;
    int          c;
    logic [21:0] payload;

    if (!$value$plusargs("case=%s", path)) begin
      $display("FAIL no +case= given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $display("case %s", path);

    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    while ($fscanf(file, "%s", word) == 1) begin
      if (word[0] == "#") begin
        void'($fgets(word, file));
        continue;
      end
      case (word)
        "link": begin
          void'($fscanf(file, "%s", word));
          drain();
          selected = word == "fiber" ? 2'b10 : 2'b01;
        end
        "time":     begin void'($fscanf(file, "%d", a)); drain(); now = 16'(a); end
        "young":    begin void'($fscanf(file, "%d", a)); drain(); now_young = a[0]; end
        "epoch":    begin void'($fscanf(file, "%d", a)); drain(); now_epoch = a[0]; end
        "up":       begin void'($fscanf(file, "%d", a)); drain(); link_up = a[0]; end
        "enabled":  begin void'($fscanf(file, "%d", a)); drain(); link_enabled = a[0]; end
        "reset": begin
          drain();
          @(negedge clk);
          rst = 1'b1;
          @(negedge clk);
          rst = 1'b0;
        end
        "full":     begin void'($fscanf(file, "%d", a)); drain(); fifo_full = a[0]; end
        "sort_reset": begin
          void'($fscanf(file, "%d", a)); drain(); sort_in_reset = a[0];
        end
        "walk": begin
          void'($fscanf(file, "%d %d", a, b));
          drain();
          @(negedge clk);
          walk_write      = 1'b1;
          walk_address    = 5'(a);
          walk_write_data = 5'(b);
          walk_model[link_index()][a] = 5'(b);
          @(negedge clk);
          walk_write = 1'b0;
        end
        "walk_read", "walk_read_during": begin
          int waited = 0;
          void'($fscanf(file, "%d %d", a, b));
          if (word == "walk_read") drain();
          else repeat (20) @(posedge clk);
          @(negedge clk);
          walk_read    = 1'b1;
          walk_address = 5'(a);
          @(negedge clk);
          walk_read = 1'b0;
          while (!walk_read_done[link_index()] && waited < 8) begin
            @(negedge clk);
            waited++;
          end
          check($sformatf("walk[%0d] read within 8 cycles", a), waited < 8, 1);
          check($sformatf("walk[%0d]", a), walk_read_data[link_index()], b);
        end
        "k":     begin void'($fscanf(file, "%h", a)); push(8'(a), 1'b1, 1'b0); end
        "d":     begin void'($fscanf(file, "%h", a)); push(8'(a), 1'b0, 1'b0); end
        "e":     begin push(8'($urandom_range(0, 255)), 1'b0, 1'b1); end
        "idle":  begin void'($fscanf(file, "%d", a)); repeat (a) push(8'hBC, 1'b1, 1'b0); end
        "bytes": begin
          void'($fscanf(file, "%d", a));
          repeat (a) push(8'($urandom_range(0, 255)), 1'b0, 1'b0);
        end
        "frame": begin
          void'($fscanf(file, "%h", a));
          push(8'h1C, 1'b1, 1'b0);
          push(8'(a >> 8), 1'b0, 1'b0);
          push(8'(a), 1'b0, 1'b0);
        end
        "end": push(8'h9C, 1'b1, 1'b0);

        // damaged_frame COUNTER BYTE: frame start and counter, byte 0 (high)
        // or 1 (low) with a code error
        "damaged_frame": begin
          void'($fscanf(file, "%h %d", a, b));
          push(8'h1C, 1'b1, 1'b0);
          push(8'(a >> 8), 1'b0, b == 0);
          push(8'(a), 1'b0, b == 1);
        end

        // hit TIMESTAMP TYPE PAYLOAD: a hit that must pass
        // drop TIMESTAMP TYPE PAYLOAD: a hit that must not reach the FIFO
        // parity TIMESTAMP TYPE PAYLOAD: a hit with its parity bit inverted
        // damaged TIMESTAMP TYPE PAYLOAD BYTE: byte 0 to 4 has a code error
        "hit", "drop", "parity", "damaged": begin
          logic [39:0] hit;
          c = -1;
          void'($fscanf(file, "%d %d %h", a, b, payload));
          if (word == "damaged") void'($fscanf(file, "%d", c));
          hit = make_hit(a, b, payload, word == "parity");
          if (word == "hit") expect_word(hit);
          push_hit(hit, c);
        end
        "split": begin
          // split TIMESTAMP TYPE PAYLOAD BYTES K: a K code after BYTES bytes
          logic [39:0] hit;
          void'($fscanf(file, "%d %d %h %d %s", a, b, payload, c, word));
          hit = make_hit(a, b, payload, 1'b0);
          expect_word(hit);
          for (int i = 4; i >= 0; i--) begin
            if (4 - i == c) push(8'(word.atohex()), 1'b1, 1'b0);
            push(hit[8*i +: 8], 1'b0, 1'b0);
          end
        end
        "hits": begin
          // hits COUNT FIRST_TIMESTAMP: passing pixel or fiber hits
          void'($fscanf(file, "%d %d", a, b));
          for (int i = 0; i < a; i++) begin
            logic [39:0] hit;
            hit = make_hit(b + i, link_index(), 22'($urandom()), 1'b0);
            expect_word(hit);
            push_hit(hit, -1);
          end
        end
        "wait": begin void'($fscanf(file, "%d", a)); drain(); repeat (a) @(posedge clk); end
        "expect": begin
          string name;
          void'($fscanf(file, "%s %d", name, a));
          drain();
          check($sformatf("%s %s", link_index() == 1 ? "fiber" : "pixel", name),
                value_of(name), a);
        end
        "expect_words": begin
          drain();
          check("word_mismatches", word_mismatches[link_index()], 0);
          check("words_left", expected_words[link_index()].size(), 0);
        end
        default: begin
          failed++;
          $display("FAIL unknown command %s", word);
        end
      endcase
    end

    drain();
    check("final words left pixel", expected_words[0].size(), 0);
    check("final words left fiber", expected_words[1].size(), 0);
    check("final word mismatches", word_mismatches[0] + word_mismatches[1], 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
