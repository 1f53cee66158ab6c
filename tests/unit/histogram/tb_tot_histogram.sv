// ============================================================================
// tb_tot_histogram.sv
// Histogram testbench against a behavioural reference
// ============================================================================

`timescale 1ns / 100ps

module tb_tot_histogram;
  import sorter_pkg::*;

  parameter int VALUE_WIDTH = 32;
  parameter int HOLD_DEPTH  = 2;

  localparam int  BINS      = LINKS * 32;
  localparam longint LIMIT  = (longint'(1) << VALUE_WIDTH) - 1;
  localparam int  LATENCY   = 6;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic                  por;
  logic [LANES-1:0]      write_valid;
  link_t [LANES-1:0]     write_link;
  logic [LANES-1:0][4:0] write_bin;
  logic                  write_flush;
  logic                  snapshot;
  logic                  clear;
  logic                  read_request;
  logic                  read_snapshot;
  logic [5:0]            read_link;
  logic [4:0]            read_bin;
  logic                  read_done;
  logic [31:0]           read_data;

  tot_histogram #(.VALUE_WIDTH(VALUE_WIDTH), .HOLD_DEPTH(HOLD_DEPTH)) dut (.*);

  // Lookup stage of each lane, where the reference applies writes and reads
  logic [LANES-1:0]      probe_valid;
  logic [LANES-1:0]      probe_read;
  logic [LANES-1:0][8:0] probe_index;

  for (genvar k = 0; k < LANES; k++) begin : probe
    assign probe_valid[k] = dut.lane[k].lookup_valid;
    assign probe_read[k]  = dut.lane[k].lookup_read;
    assign probe_index[k] = dut.lane[k].lookup_index;
  end

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  longint live     [LANES][BINS];
  longint snapshot_copy [LANES][BINS];

  typedef struct {
    int index;
    int cycle;
  } tap_t;

  tap_t   taps [LANES][$];
  int     cycle = 0;

  always @(posedge clk)
    cycle++;

  // Read in flight
  bit     read_busy = 1'b0;
  bit     read_expected_valid = 1'b0;
  longint read_expected;
  int     read_cycle;
  int     read_answer_cycle;
  longint read_answer;
  bit     read_answered = 1'b0;

  // Error counts of the running scenario
  int     read_errors = 0;
  int     order_errors = 0;
  int     latency_errors = 0;
  int     reads_done = 0;
  int     writes_taken = 0;
  int     writes_held = 0;

  function automatic void reset_reference();
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < BINS; b++) begin
        live[k][b]          = 0;
        snapshot_copy[k][b] = 0;
      end
      taps[k].delete();
    end
    read_busy           = 1'b0;
    read_expected_valid = 1'b0;
    read_answered       = 1'b0;
  endfunction

  function automatic int bin_of(input int link, input int bin);
    return (link % LINKS) * 32 + bin;
  endfunction

  // Sampled at the falling edge, in the order the DUT acts at the next rising
  // edge: lookups of the cycle, then CLEAR, then SNAPSHOT
  always @(negedge clk) begin
    if (por) begin
      reset_reference();
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (probe_valid[k] && probe_read[k]) begin
          automatic int b = int'(probe_index[k]);
          if (read_expected_valid)
            order_errors++;
          read_expected       = read_snapshot_q ? snapshot_copy[k][b] : live[k][b];
          read_expected_valid = 1'b1;
        end else if (probe_valid[k]) begin
          automatic int b = int'(probe_index[k]);
          if (taps[k].size() == 0) begin
            order_errors++;
            $display("cycle %0d lane %0d takes bin %0d with no write", cycle, k, b);
          end else begin
            automatic tap_t t = taps[k].pop_front();
            if (t.index != b || cycle - t.cycle < 2 || cycle - t.cycle > 2 + HOLD_DEPTH) begin
              order_errors++;
              if (order_errors < 8)
                $display("cycle %0d lane %0d takes bin %0d, expected bin %0d written at %0d",
                         cycle, k, b, t.index, t.cycle);
            end
            if (cycle - t.cycle > 2)
              writes_held++;
          end
          writes_taken++;
          if (live[k][b] < LIMIT)
            live[k][b]++;
        end
      end

      if (dut.clear_q)
        for (int k = 0; k < LANES; k++)
          for (int b = 0; b < BINS; b++)
            live[k][b] = 0;

      if (snapshot)
        for (int k = 0; k < LANES; k++)
          for (int b = 0; b < BINS; b++)
            snapshot_copy[k][b] = live[k][b];

      for (int k = 0; k < LANES; k++)
        if (write_valid[k])
          taps[k].push_back('{index: bin_of(int'(write_link[k]), int'(write_bin[k])), cycle: cycle});

      if (read_done) begin
        reads_done++;
        read_answered     = 1'b1;
        read_answer       = longint'(read_data);
        read_answer_cycle = cycle;
        if (!read_busy || !read_expected_valid || longint'(read_data) != read_expected) begin
          read_errors++;
          if (read_errors < 8)
            $display("cycle %0d read of link %0d bin %0d%s = %0d, expected %0d", cycle, read_link_q,
                     read_bin_q, read_snapshot_q ? " snapshot" : "", read_data, read_expected);
        end
        read_busy           = 1'b0;
        read_expected_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int  read_link_q;
  int  read_bin_q;
  bit  read_snapshot_q;

  // Write traffic: every cycle a lane writes with probability density/100,
  // a share of writes on a few hot bins
  int  density  = 0;
  int  hot_share = 0;
  int  hot_bins [4] = '{0, 1, 16, 287};

  task automatic drive_cycle();
    @(posedge clk);
    #1;
    for (int k = 0; k < LANES; k++) begin
      write_valid[k] = $urandom_range(99) < density;
      if ($urandom_range(99) < hot_share) begin
        automatic int b = hot_bins[$urandom_range(3)];
        write_link[k] = link_t'(b / 32);
        write_bin[k]  = 5'(b % 32);
      end else begin
        write_link[k] = link_t'($urandom_range(LINKS - 1));
        write_bin[k]  = 5'($urandom_range(31));
      end
    end
    snapshot     = 1'b0;
    clear        = 1'b0;
    read_request = 1'b0;
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) drive_cycle();
  endtask

  // A read of one bin, answered within limit cycles
  task automatic read_bin_of(input int link, input int bin, input bit from_snapshot, input int limit,
                             output longint value, output bit answered);
    drive_cycle();
    read_request    = 1'b1;
    read_link       = 6'(link);
    read_bin        = 5'(bin);
    read_snapshot   = from_snapshot;
    read_link_q     = link;
    read_bin_q      = bin;
    read_snapshot_q = from_snapshot;
    read_busy       = 1'b1;
    read_answered   = 1'b0;
    read_cycle      = cycle;
    for (int i = 0; i < limit && !read_answered; i++)
      drive_cycle();
    answered = read_answered;
    value    = read_answer;
    if (answered && read_answer_cycle - read_cycle != LATENCY)
      latency_errors++;
  endtask

  task automatic start_scenario();
    read_errors    = 0;
    order_errors   = 0;
    latency_errors = 0;
    reads_done     = 0;
    writes_taken   = 0;
    writes_held    = 0;
  endtask

  // Every write taken, every read answered as the reference expects
  task automatic end_scenario(input string name, input bit expect_held);
    automatic int left = 0;
    density = 0;
    idle_cycles(12);
    for (int k = 0; k < LANES; k++)
      left += taps[k].size();
    check(name, read_errors == 0 && order_errors == 0 && left == 0 && (!expect_held || writes_held > 0),
          $sformatf("%0d writes taken (%0d held), %0d reads, %0d read errors, %0d order errors, %0d not taken",
                    writes_taken, writes_held, reads_done, read_errors, order_errors, left));
  endtask

  // Every bin, live and snapshot, against the reference
  task automatic sweep(input string name);
    automatic int errors = 0;
    automatic int unanswered = 0;
    longint value;
    bit     answered;
    density = 0;
    idle_cycles(12);
    latency_errors = 0;
    for (int s = 0; s < 2; s++)
      for (int link = 0; link < LANES * LINKS; link++)
        for (int bin = 0; bin < 32; bin++) begin
          read_bin_of(link, bin, bit'(s), 12, value, answered);
          if (!answered)
            unanswered++;
          else if (value != (s == 1 ? snapshot_copy[link / LINKS][bin_of(link, bin)]
                                      : live[link / LINKS][bin_of(link, bin)]))
            errors++;
        end
    check(name, errors == 0 && unanswered == 0 && read_errors == 0 && latency_errors == 0,
          $sformatf("%0d bins compared live and snapshot, %0d mismatches, %0d unanswered, %0d late",
                    2 * BINS * LANES, errors, unanswered, latency_errors));
  endtask

  // Random traffic with reads, SNAPSHOT and CLEAR in its midst
  task automatic traffic(input int cycles, input int read_gap, input int event_rate);
    longint value;
    bit     answered;
    int     end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      if ($urandom_range(read_gap) == 0) begin
        automatic int link = $urandom_range(LANES * LINKS - 1);
        automatic int bin  = $urandom_range(31);
        if ($urandom_range(99) < hot_share) begin
          automatic int b = hot_bins[$urandom_range(3)];
          bin  = b % 32;
          link = 9 * $urandom_range(LANES - 1) + b / 32;
        end
        read_bin_of(link, bin, bit'($urandom_range(1)), 400, value, answered);
        if (!answered)
          read_errors++;
      end else begin
        drive_cycle();
        if ($urandom_range(999) < event_rate)
          snapshot = 1'b1;
        if ($urandom_range(999) < event_rate)
          clear = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    longint value;
    bit     answered;

    por           = 1'b1;
    write_valid   = '0;
    write_link    = '0;
    write_bin     = '0;
    write_flush   = 1'b0;
    snapshot      = 1'b0;
    clear         = 1'b0;
    read_request  = 1'b0;
    read_snapshot = 1'b0;
    read_link     = '0;
    read_bin      = '0;
    reset_reference();
    repeat (4) @(posedge clk);
    #1;
    por = 1'b0;

    // ------------------------------------------------------------------------
    // Power-up: a read in the first cycle, then every bin
    // ------------------------------------------------------------------------
    start_scenario();
    read_request    = 1'b1;
    read_link       = 6'd35;
    read_bin        = 5'd31;
    read_snapshot   = 1'b1;
    read_link_q     = 35;
    read_bin_q      = 31;
    read_snapshot_q = 1'b1;
    read_busy       = 1'b1;
    read_answered   = 1'b0;
    read_cycle      = cycle;
    idle_cycles(10);
    check("first-cycle-read", read_answered && read_answer == 0 && read_errors == 0,
          $sformatf("answered %0d value %0d", read_answered, read_answer));
    sweep("power-up");

    // ------------------------------------------------------------------------
    // Single bins, one write at a time, with SNAPSHOT and CLEAR between
    // ------------------------------------------------------------------------
    start_scenario();
    density = 0;
    for (int n = 0; n < 5; n++) begin
      drive_cycle();
      write_valid[2] = 1'b1;
      write_link[2]  = link_t'(4);
      write_bin[2]   = 5'd7;
    end
    idle_cycles(6);
    read_bin_of(22, 7, 1'b0, 12, value, answered);
    check("five-writes", answered && value == 5, $sformatf("link 22 bin 7 = %0d", value));
    drive_cycle();
    snapshot = 1'b1;
    drive_cycle();
    clear = 1'b1;
    idle_cycles(4);
    read_bin_of(22, 7, 1'b0, 12, value, answered);
    check("clear-live", answered && value == 0, $sformatf("live %0d", value));
    read_bin_of(22, 7, 1'b1, 12, value, answered);
    check("clear-keeps-snapshot", answered && value == 5, $sformatf("snapshot %0d", value));
    drive_cycle();
    snapshot = 1'b1;
    idle_cycles(4);
    read_bin_of(22, 7, 1'b1, 12, value, answered);
    check("snapshot-after-clear", answered && value == 0, $sformatf("snapshot %0d", value));
    end_scenario("single-bin", 1'b0);

    // ------------------------------------------------------------------------
    // Random traffic at full rate on every lane, reads colliding with writes
    // ------------------------------------------------------------------------
    start_scenario();
    density   = 94;
    hot_share = 0;
    traffic(6000, 12, 4);
    end_scenario("full-rate", 1'b1);
    sweep("full-rate-bins");

    // Hot bins: back-to-back writes of one bin and reads of the bins written
    start_scenario();
    density   = 94;
    hot_share = 70;
    traffic(6000, 10, 6);
    end_scenario("hot-bins", 1'b1);
    sweep("hot-bins-bins");
    hot_share = 0;

    // ------------------------------------------------------------------------
    // Saturation of one bin per lane, snapshot and CLEAR of a full count
    // ------------------------------------------------------------------------
    if (VALUE_WIDTH < 16) begin
      automatic int full = 0;
      start_scenario();
      density = 0;
      for (int n = 0; n < 3 * LIMIT; n++) begin
        drive_cycle();
        for (int k = 0; k < LANES; k++) begin
          write_valid[k] = n % 3 != 2 || k == 0;
          write_link[k]  = link_t'(k + 1);
          write_bin[k]   = 5'(30 - k);
        end
        if (n == 2 * int'(LIMIT))
          snapshot = 1'b1;
      end
      idle_cycles(8);
      for (int k = 0; k < LANES; k++) begin
        read_bin_of(9 * k + k + 1, 30 - k, 1'b0, 12, value, answered);
        full += answered && value == LIMIT;
        read_bin_of(9 * k + k + 1, 30 - k, 1'b1, 12, value, answered);
        full += answered && value == LIMIT;
      end
      check("saturated", full == 2 * LANES, $sformatf("%0d of %0d reads at %0d", full, 2 * LANES, LIMIT));
      drive_cycle();
      clear = 1'b1;
      end_scenario("saturation", 1'b0);
      sweep("saturation-bins");
    end

    // ------------------------------------------------------------------------
    // Reads of a bin written in every cycle
    // ------------------------------------------------------------------------
    start_scenario();
    begin
      int errors;
      errors = 0;
      for (int n = 0; n < 40; n++) begin
        fork
          begin
            read_bin_of(9 + 3, 17, bit'(n % 2), 40, value, answered);
          end
          begin
            repeat (12) begin
              @(posedge clk);
              #2;
              write_valid[1] = 1'b1;
              write_link[1]  = link_t'(3);
              write_bin[1]   = 5'd17;
            end
          end
        join
        if (!answered)
          errors++;
        if (n % 7 == 3)
          snapshot = 1'b1;
      end
      check("read-meets-write-answered", errors == 0, $sformatf("%0d of 40 reads unanswered", errors));
      end_scenario("read-meets-write", 1'b1);
    end

    // ------------------------------------------------------------------------
    // Events against writes in the same cycle
    // ------------------------------------------------------------------------
    start_scenario();
    density = 100;
    for (int n = 0; n < 200; n++) begin
      drive_cycle();
      case (n % 5)
        0: snapshot = 1'b1;
        1: clear = 1'b1;
        2: begin snapshot = 1'b1; clear = 1'b1; end
        default: ;
      endcase
      if (n % 4 == 0) begin
        write_link = '0;
        write_bin  = '0;
      end
    end
    end_scenario("events-meet-writes", 1'b0);
    sweep("events-bins");

    // Snapshots and clears with some bins left untouched for many events
    start_scenario();
    for (int n = 0; n < 30; n++) begin
      density = (n % 3 == 0) ? 50 : 0;
      idle_cycles(5);
      drive_cycle();
      if (n % 4 != 1)
        snapshot = 1'b1;
      if (n % 5 == 2)
        clear = 1'b1;
    end
    end_scenario("many-events", 1'b0);
    sweep("many-events-bins");

    // ------------------------------------------------------------------------
    // Writes in every cycle: the third read waits for an idle write cycle
    // ------------------------------------------------------------------------
    start_scenario();
    begin
      int latency [3];
      bit all_answered;
      all_answered = 1'b1;
      density = 100;
      idle_cycles(5);
      for (int n = 0; n < 3; n++) begin
        if (n == 2)
          fork
            begin
              repeat (30) @(posedge clk);
              density = 0;
              @(posedge clk);
              density = 100;
            end
          join_none
        read_bin_of(18 + n, n, 1'b0, 80, value, answered);
        all_answered &= answered;
        latency[n] = read_answer_cycle - read_cycle;
      end
      idle_cycles(20);
      latency_errors = 0;
      end_scenario("sustained", 1'b1);
      check("sustained-wait", all_answered && latency[0] == LATENCY && latency[1] == LATENCY
                              && latency[2] > LATENCY + 20,
            $sformatf("read latencies %0d, %0d and %0d cycles", latency[0], latency[1], latency[2]));
    end
    sweep("sustained-bins");

    // ------------------------------------------------------------------------
    // Power-up reset in mid-traffic, then a read in its first cycle
    // ------------------------------------------------------------------------
    start_scenario();
    density = 90;
    traffic(500, 15, 5);
    @(posedge clk);
    #1;
    por = 1'b1;
    @(posedge clk);
    #1;
    por = 1'b0;
    write_valid     = '0;
    read_request    = 1'b1;
    read_link       = 6'd14;
    read_bin        = 5'd3;
    read_snapshot   = 1'b0;
    read_link_q     = 14;
    read_bin_q      = 3;
    read_snapshot_q = 1'b0;
    read_busy       = 1'b1;
    read_answered   = 1'b0;
    read_cycle      = cycle;
    density         = 90;
    idle_cycles(10);
    check("por-first-read", read_answered && read_answer == 0,
          $sformatf("answered %0d value %0d", read_answered, read_answer));
    traffic(800, 12, 5);
    end_scenario("after-por", 1'b0);
    sweep("after-por-bins");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
