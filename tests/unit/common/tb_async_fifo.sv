// ============================================================================
// tb_async_fifo.sv
// Dual-clock FIFO against a scoreboard on unrelated clocks
// ============================================================================
`timescale 1ps / 1ps

module tb_async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
);
  import common_check_pkg::*;

  localparam int     DEPTH = 1 << DEPTH_LOG2;
  localparam int     RING  = 4 * DEPTH + 64;
  localparam longint NONE  = -1;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string  label         = "fifo";
  longint write_period  = 10_000;
  longint read_period   = 12_000;
  real    drift_ppm     = 0.0;
  real    wander_ppm    = 0.0;
  int     traffic_reads = 20_000;
  int     long_reads    = 0;
  bit     quick         = 1'b0;

  // Worst-case periods for the documented bounds
  longint write_slow;
  longint read_slow;
  longint release_bound;
  longint discard_bound;
  longint overlap_bound;
  longint overlap_window;

  // --------------------------------------------------------------------------
  // Clocks and device under test
  // --------------------------------------------------------------------------
  logic   write_clk;
  logic   read_clk;
  longint write_edges;
  longint read_edges;

  tb_clock_pair clocks (
    .clk_a   (write_clk),
    .clk_b   (read_clk),
    .edges_a (write_edges),
    .edges_b (read_edges)
  );

  logic                  write_reset  = 1'b0;
  logic                  write_enable = 1'b0;
  logic [WIDTH-1:0]      write_data   = '0;
  logic                  full;
  logic [DEPTH_LOG2:0]   write_level;
  logic                  read_reset   = 1'b0;
  logic                  read_enable  = 1'b0;
  logic                  read_valid;
  logic [WIDTH-1:0]      read_data;
  logic [DEPTH_LOG2:0]   read_level;
  logic                  discard      = 1'b0;
  logic                  discard_done;
  logic [DEPTH_LOG2:0]   discard_count;

  async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) dut (
    .write_clk     (write_clk),
    .write_reset   (write_reset),
    .write_hold    (1'b0),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .full          (full),
    .write_level   (write_level),
    .read_clk      (read_clk),
    .read_reset    (read_reset),
    .read_hold     (1'b0),
    .read_enable   (read_enable),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_level    (read_level),
    .discard       (discard),
    .discard_done  (discard_done),
    .discard_count (discard_count)
  );

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  // Word n carries n in its low 32 bits and a check pattern in the top four,
  // which toggles every top bit. A word offered while the FIFO must refuse it
  // has the pattern inverted, so it can be recognised if it is ever stored.
  function automatic logic [3:0] pattern_of(logic [31:0] low);
    return low[3:0] ^ low[7:4] ^ low[31:28] ^ 4'b0101;
  endfunction

  function automatic logic [WIDTH-1:0] word_of(longint number);
    return {pattern_of(number[31:0]), number[31:0]};
  endfunction

  function automatic logic [WIDTH-1:0] refused_word(longint number);
    return {~pattern_of(number[31:0]), number[31:0]};
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Sequence numbers run on across power-ups, so that a word from before a
  // power-up is told apart from every later one.
  longint next_write     = 0;
  longint next_read      = 0;
  longint written        = 0;
  longint taken          = 0;
  longint dropped        = 0;
  longint refused        = 0;
  longint active_reads   = 0;
  longint seen_edge [RING];

  // Releases: true count for the lower level bound, and pending deadlines
  // for the upper bound
  longint released        = 0;
  longint release_due     = 0;
  longint pending_time  [$];
  longint pending_count [$];
  longint last_discard    = NONE;
  longint last_bound      = 0;
  longint last_head       = NONE;

  // Traffic settings, changed by the sequence
  int  write_percent   = 0;
  int  read_percent    = 0;
  int  discard_permil  = 0;
  bit  write_checks    = 1'b1;
  bit  offer_in_reset  = 1'b0;
  longint total_taken   = 0;
  longint total_dropped = 0;
  bit  read_checks     = 1'b1;

  function automatic void add_release(longint time_now, longint count, longint due);
    if (count == 0) return;
    released += count;
    pending_time.push_back(due);
    pending_count.push_back(count);
  endfunction

  // Forget every word and release after both sides were reset together
  function automatic void power_up_model();
    next_read = next_write;
    released = 0;
    release_due = 0;
    written = 0;
    taken = 0;
    dropped = 0;
    pending_time.delete();
    pending_count.delete();
    last_head = NONE;
    last_discard = NONE;
    last_bound = 0;
  endfunction

  // A discard that follows another within the window may wait for the
  // handshake of the earlier one to finish
  function automatic longint bound_of_discard(longint time_now);
    if (last_discard != NONE && time_now - last_discard < overlap_window) return overlap_bound;
    return discard_bound;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  longint write_tick = 0;

  always @(posedge write_clk) begin
    bit accepted;
    write_tick++;
    accepted = write_enable && !full && !write_reset;

    if (accepted) begin
      if (write_data != word_of(next_write))
        $fatal(1, "testbench drove %h for word %0d", write_data, next_write);
      seen_edge[next_write % RING] = active_reads;
      next_write++;
      written++;
    end else if (write_enable && full && !write_reset) begin
      refused++;
    end

    #1;
    if (write_reset) begin
      `CHECK({label, ".write_reset_values"}, write_level == '0 && full == 1'b0,
           $sformatf("write_level %0d full %0d in write reset", write_level, full));
    end else if (write_checks) begin
      longint low;
      longint high;

      // Deadlines that have passed
      for (int i = pending_time.size() - 1; i >= 0; i--) begin
        if (pending_time[i] <= $time - 1) begin
          release_due += pending_count[i];
          pending_time.delete(i);
          pending_count.delete(i);
        end
      end
      low = written - released;
      high = written - release_due;
      `CHECK({label, ".full_flag"}, full == (write_level == DEPTH),
           $sformatf("full %0d with write_level %0d at %0t", full, write_level, $time));
      `CHECK({label, ".write_level_low"}, write_level >= low,
           write_level >= low ? "" : $sformatf("write_level %0d below the %0d words held in the RAM at %0t",
                                                write_level, low, $time));
      `CHECK({label, ".write_level_high"}, write_level <= high,
           write_level <= high ? "" : $sformatf("write_level %0d above %0d, a release is late at %0t",
                                                 write_level, high, $time));
    end

    // Next write, marked when it will be refused
    write_enable = write_reset ? (offer_in_reset && $urandom_range(1) == 1) : ($urandom_range(99) < write_percent);
    write_data = (full || write_reset) ? refused_word(next_write) : word_of(next_write);

    // No path from write_enable to full or write_level
    if ($urandom_range(15) == 0) begin
      automatic logic [DEPTH_LOG2:0] level = write_level;
      automatic logic flag = full;
      #(write_period / 3);
      write_enable = ~write_enable;
      #1;
      `CHECK({label, ".no_enable_path"}, write_level == level && full == flag,
           "full or write_level followed write_enable between edges");
      write_enable = ~write_enable;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [DEPTH_LOG2:0] count_held = '0;
  bit                  discard_before = 1'b0;

  // Scans at most DEPTH + 2 words, since no more can be stored
  function automatic longint visible_count(int edges_needed);
    longint count = 0;
    for (longint n = next_read; n < next_write && count <= DEPTH + 1; n++) begin
      if (seen_edge[n % RING] + edges_needed > active_reads) break;
      count++;
    end
    return count;
  endfunction

  always @(posedge read_clk) begin
    bit                  in_reset;
    bit                  valid_before;
    logic [WIDTH-1:0]    data_before;
    bit                  took;
    bit                  dropping;
    logic [DEPTH_LOG2:0] level_before;

    in_reset = read_reset;
    if (!in_reset) active_reads++;
    valid_before = read_valid;
    data_before = read_data;
    took = read_enable && read_valid && !in_reset;
    dropping = discard && !in_reset;
    level_before = read_level;

    #1;
    if (in_reset) begin
      `CHECK({label, ".read_reset_values"},
           read_valid == 1'b0 && read_level == '0 && discard_done == 1'b0 && discard_count == '0,
           $sformatf("read_valid %0d read_level %0d discard_done %0d discard_count %0d in read reset",
                     read_valid, read_level, discard_done, discard_count));
      count_held = '0;
      discard_before = 1'b0;
    end else if (read_checks) begin
      longint low;
      longint high;

      // Taken word
      if (took) begin
        `CHECK({label, ".order"}, data_before == word_of(next_read),
             data_before == word_of(next_read) ? "" :
             $sformatf("took %h, expected word %0d (%h)", data_before, next_read, word_of(next_read)));
        `CHECK({label, ".no_refused_word"}, data_before[WIDTH-1:32] != ~pattern_of(data_before[31:0]),
             $sformatf("took refused word %h", data_before));
        next_read++;
        taken++;
        total_taken++;
      end

      // Discard
      if (dropping) begin
        automatic longint expected = longint'(level_before) - (took ? 1 : 0);
        automatic longint from_ram = longint'(discard_count) - ((valid_before && !took) ? 1 : 0);
        `CHECK({label, ".discard_count"}, discard_done && discard_count == expected,
             $sformatf("discard_done %0d count %0d, expected %0d (read_level %0d, read %0d) at %0t",
                       discard_done, discard_count, expected, level_before, took, $time));
        `CHECK({label, ".discard_clears_valid"}, !read_valid, "read_valid high in the cycle after a discard");
        if (level_before == 0)
          `CHECK({label, ".discard_empty"}, discard_done && discard_count == 0,
               $sformatf("count %0d with nothing visible", discard_count));
        if (took)
          `CHECK({label, ".discard_with_read"}, discard_count == expected,
               $sformatf("count %0d with the head word read, expected %0d", discard_count, expected));
        if (discard_before)
          `CHECK({label, ".discard_consecutive"}, discard_done && discard_count == expected,
               $sformatf("second discard: done %0d count %0d, expected %0d", discard_done, discard_count,
                         expected));

        // Pending releases near a discard wait for its handshake
        last_bound = bound_of_discard($time);
        foreach (pending_time[i])
          if (pending_time[i] < $time + last_bound) pending_time[i] = $time + last_bound;
        add_release($time, from_ram, $time + last_bound);
        last_discard = $time;
        if (write_reset)
          `CHECK({label, ".discard_in_write_reset"}, discard_done && discard_count == 0,
               $sformatf("discard_done %0d count %0d while the write side is in reset", discard_done,
                         discard_count));
        next_read += discard_count;
        dropped += discard_count;
        total_dropped += discard_count;
        count_held = discard_count;
      end else begin
        `CHECK({label, ".discard_done_pulse"}, !discard_done && discard_count == count_held,
             $sformatf("discard_done %0d count %0d (held %0d) without a discard at %0t", discard_done,
                       discard_count, count_held, $time));
      end
      discard_before = dropping;

      // Head word and its release from the RAM
      if (read_valid) begin
        automatic longint shown = next_read;
        `CHECK({label, ".head_word"}, read_data == word_of(shown),
             read_data == word_of(shown) ? "" :
             $sformatf("head %h, expected word %0d (%h) at %0t", read_data, shown, word_of(shown), $time));
        if (shown != last_head) begin
          automatic longint due = $time + release_bound;
          if (last_discard != NONE && $time - last_discard <= last_bound && last_discard + last_bound > due)
            due = last_discard + last_bound;
          add_release($time, 1, due);
          last_head = shown;
          `CHECK({label, ".valid_not_early"}, shown < next_write && seen_edge[shown % RING] + 3 <= active_reads,
               $sformatf("word %0d shown on read edge %0d after its write", shown,
                         active_reads - seen_edge[shown % RING]));
        end
      end else begin
        automatic bit waiting = next_read < next_write && seen_edge[next_read % RING] + 4 <= active_reads;
        automatic bit settled = !dropping && (last_discard == NONE || $time - last_discard > 2 * read_slow);
        `CHECK({label, ".valid_not_late"}, !(waiting && settled),
             $sformatf("word %0d not shown %0d read edges after its write at %0t", next_read,
                       active_reads - seen_edge[next_read % RING], $time));
        `CHECK({label, ".read_data_hold"}, read_data == data_before, "read_data moved while read_valid was low");
      end

      // Level: visible after the second read edge, or the third when late
      low = visible_count(3);
      high = visible_count(2);
      `CHECK({label, ".read_level"}, read_level >= low && read_level <= high,
           (read_level >= low && read_level <= high) ? "" :
           $sformatf("read_level %0d outside %0d to %0d at %0t", read_level, low, high, $time));
    end

    // Next read and discard
    read_enable = ($urandom_range(99) < read_percent);
    discard = ($urandom_range(999) < discard_permil);
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic write_cycles(input int count);
    repeat (count) @(posedge write_clk);
    #2;
  endtask

  task automatic read_cycles(input int count);
    repeat (count) @(posedge read_clk);
    #2;
  endtask

  task automatic traffic(input int reads, input int write_chance, input int read_chance, input int discard_chance);
    write_percent = write_chance;
    read_percent = read_chance;
    discard_permil = discard_chance;
    read_cycles(reads);
  endtask

  // Stop writing, read everything and check that every word is accounted for
  task automatic drain(input string phase);
    write_percent = 0;
    discard_permil = 0;
    read_percent = 100;
    read_cycles(8);
    for (int n = 0; n < 4 * DEPTH + 100 && (next_read < next_write || read_valid); n++) read_cycles(1);
    read_cycles(8);
    `CHECK({label, ".conservation"}, written == taken + dropped && read_level == 0 && !read_valid,
         $sformatf("%s: %0d written, %0d read, %0d dropped, read_level %0d", phase, written, taken, dropped,
                   read_level));
    write_cycles(8);
    `CHECK({label, ".drained_levels"}, write_level == 0 && !full,
         $sformatf("%s: write_level %0d full %0d after draining", phase, write_level, full));
  endtask

  // Assert both resets together, as a power-up does
  task automatic power_up(input bit write_first, input longint gap);
    write_percent = 100;
    read_percent = 100;
    discard_permil = 0;
    write_reset = 1'b1;
    read_reset = 1'b1;
    #5;
    power_up_model();
    offer_in_reset = 1'b1;
    write_cycles(6);
    read_cycles(4);
    if (write_first) begin
      offer_in_reset = 1'b0;
      write_cycles(2);
      @(posedge write_clk);
      #1;
      write_reset = 1'b0;
      #(gap);
      @(posedge read_clk);
      #1;
      read_reset = 1'b0;
    end else begin
      @(posedge read_clk);
      #1;
      read_reset = 1'b0;
      #(gap);
      offer_in_reset = 1'b0;
      write_cycles(2);
      @(posedge write_clk);
      #1;
      write_reset = 1'b0;
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  // Fill with the reader stopped: DEPTH words in the RAM and one in the head
  task automatic capacity();
    longint start = written;
    drain("before capacity");
    start = written;
    read_percent = 0;
    write_percent = 100;
    write_cycles(2 * DEPTH + 40);
    read_cycles(8);
    `CHECK({label, ".capacity"}, written - start == DEPTH + 1 && full && write_level == DEPTH &&
                          read_level == DEPTH + 1 && read_valid,
         $sformatf("%0d words accepted, full %0d write_level %0d read_level %0d read_valid %0d",
                   written - start, full, write_level, read_level, read_valid));
    `CHECK({label, ".full_refuses"}, refused > 0, "no write was offered while full");
  endtask

  // Discard a full FIFO with writes stopped and time the freed space
  task automatic discard_full_timing(output longint elapsed);
    longint start;
    capacity();
    write_percent = 0;
    @(posedge read_clk);
    #1;
    discard = 1'b1;
    @(posedge read_clk);
    start = $time;
    #1;
    discard = 1'b0;
    elapsed = -1;
    for (int n = 0; n < 200; n++) begin
      @(posedge write_clk);
      #1;
      if (write_level == 0 && !full) begin
        elapsed = $time - 1 - start;
        break;
      end
    end
  endtask

  // Second discard while the first is crossing
  task automatic discard_pair(input int gap, output longint elapsed);
    longint second;
    longint released_at;
    write_percent = 100;
    read_percent = 0;
    discard_permil = 0;
    write_cycles(40);
    read_cycles(1);
    discard = 1'b1;
    read_cycles(gap);
    discard = 1'b1;
    @(posedge read_clk);
    second = $time;
    #2;
    released_at = released;
    elapsed = -1;
    for (int n = 0; n < 300; n++) begin
      @(posedge write_clk);
      #2;
      if (write_level <= written - released_at) begin
        elapsed = $time - 2 - second;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint longest;
    longint elapsed;
    int     worst_gap;

    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("drift_ppm=%f", drift_ppm));
    void'($value$plusargs("wander_ppm=%f", wander_ppm));
    void'($value$plusargs("traffic_reads=%d", traffic_reads));
    void'($value$plusargs("long_reads=%d", long_reads));
    quick = $test$plusargs("quick");

    write_slow = write_period + 2;
    read_slow = longint'(real'(read_period) * (1.0 + (drift_ppm + wander_ppm) * 1.0e-6)) + 4;
    release_bound = read_slow + 3 * write_slow;
    discard_bound = 7 * write_slow + 4 * read_slow;
    overlap_bound = 10 * write_slow + 8 * read_slow;
    overlap_window = 9 * write_slow + 12 * read_slow;

    foreach (seen_edge[i]) seen_edge[i] = 0;
    clocks.period_a = real'(write_period);
    clocks.period_b = real'(read_period) * (1.0 + drift_ppm * 1.0e-6);
    clocks.phase_b = real'($urandom_range(1, int'(read_period) - 1));
    clocks.wander_ppm = wander_ppm;
    clocks.wander_cycles = 50_000.0;

    // Power-up, write side first, words written while the read side is held
    #1;
    write_reset = 1'b1;
    read_reset = 1'b1;
    #1;
    clocks.running = 1'b1;
    power_up(1'b1, 1_000_000);
    traffic(2_000, 60, 60, 0);
    drain("power-up write side first");

    // Power-up, read side first, discard while the write side is held
    fork
      power_up(1'b0, 1_000_000);
      begin
        wait (!read_reset);
        read_cycles(20);
        discard = 1'b1;
        read_cycles(20);
        discard = 1'b1;
      end
    join
    traffic(2_000, 60, 60, 0);
    drain("power-up read side first");

    // Power-up in mid-traffic: nothing from before reaches the reader
    traffic(1_000, 70, 30, 0);
    power_up($urandom_range(1), longint'($urandom_range(0, 200_000)));
    traffic(2_000, 50, 50, 0);
    drain("power-up in mid-traffic");

    // Random traffic: filling, emptying, balanced, streaming, with discards
    traffic(traffic_reads, 90, 25, 0);
    traffic(traffic_reads, 25, 90, 0);
    traffic(traffic_reads, 50, 50, 0);
    traffic(traffic_reads, 100, 100, 0);
    traffic(traffic_reads, 80, 40, 3);
    traffic(traffic_reads, 60, 60, 10);
    traffic(traffic_reads, 100, 100, 50);
    traffic(traffic_reads / 4, 100, 100, 500);
    drain("random traffic");

    // Capacity and freed-space timing
    longest = 0;
    for (int n = 0; n < (quick ? 4 : 20); n++) begin
      discard_full_timing(elapsed);
      `CHECK({label, ".discard_free_time"}, elapsed >= 0 && elapsed <= discard_bound,
           $sformatf("space freed %0d ps after the discard, bound %0d ps", elapsed, discard_bound));
      if (elapsed > longest) longest = elapsed;
      drain("capacity");
    end
    describe({label, ".discard_free_time"}, $sformatf("longest %0d ps against %0d ps", longest, discard_bound));

    // Discard during the handshake of an earlier one
    longest = 0;
    worst_gap = 0;
    for (int gap = 1; gap <= 16; gap++) begin
      repeat (quick ? ((gap >= 3 && gap <= 6) ? 3 : 1) : ((gap >= 3 && gap <= 6) ? 10 : 3)) begin
        discard_pair(gap, elapsed);
        `CHECK({label, ".discard_pair_free_time"}, elapsed >= 0 && elapsed <= overlap_bound,
             $sformatf("second discard %0d read cycles after the first: space freed after %0d ps, bound %0d ps",
                       gap, elapsed, overlap_bound));
        if (elapsed > longest) begin
          longest = elapsed;
          worst_gap = gap;
        end
        drain("discard pair");
      end
    end
    describe({label, ".discard_pair_free_time"},
             $sformatf("longest %0d ps at %0d read cycles apart, against %0d ps", longest, worst_gap, overlap_bound));

    // Long run with drifting phases
    if (long_reads > 0) begin
      for (int done = 0; done < long_reads; done += 10_000)
        traffic(10_000, $urandom_range(30, 100), $urandom_range(30, 100), $urandom_range(0, 4));
      drain("long run");
    end

    describe({label, ".order"}, $sformatf("%0d words read in order, %0d dropped by discards", total_taken,
                                     total_dropped));
    report();
  end

endmodule
