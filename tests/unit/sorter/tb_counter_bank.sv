// ============================================================================
// tb_counter_bank.sv
// Random testbench of the sort-domain counter bank
// ============================================================================

`timescale 1ns / 100ps

module tb_counter_bank;
  import sorter_pkg::*;

  localparam int LINK_COUNT = LANES * LINKS;

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic                          por;
  logic [LANES-1:0][5:0]         lane_event;
  logic [4:0]                    global_event;
  logic [LANES-1:0][5:0]         retire_count;
  logic [LANES-1:0]              retire_stale;
  logic [LANES-1:0][13:0]        flush_count;
  logic                          discard_start;
  logic [LINK_COUNT-1:0][9:0]    discard_count;
  logic                          discard_busy;
  logic                          snapshot;
  logic                          clear;
  logic                          read_request;
  logic [7:0]                    read_index;
  logic                          read_snapshot;
  logic                          read_done;
  logic [31:0]                   read_data;

  counter_bank dut (.*);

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
  // Model: live and snapshot values by counter index
  // ==========================================================================

  longint live [256];
  longint copy [256];
  bit     valid_index [256];

  function automatic void add(input int index, input longint amount);
    live[index] = (live[index] + amount > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : live[index] + amount;
  endfunction

  // Events of one cycle, applied at its end
  task automatic apply_events();
    for (int k = 0; k < LANES; k++) begin
      for (int f = 0; f < 6; f++)
        if (lane_event[k][f])
          add(k * 32 + f, 1);
      add(k * 32 + 6, retire_count[k] + retire_stale[k]);
      add(k * 32 + 7, flush_count[k]);
    end
    for (int g = 0; g < 5; g++)
      if (global_event[g])
        add(128 + g, 1);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int     read_errors = 0;
  int     reads = 0;
  int     snapshot_reads = 0;
  bit     outstanding = 1'b0;
  int     outstanding_index;
  bit     outstanding_snapshot;
  longint outstanding_low;
  int     outstanding_age;
  int     walk_wait = 0;
  int     walk_left = 0;
  int     quiet_left = 0;
  int     late_answers = 0;

  function automatic int random_index();
    int index;
    do index = $urandom_range(255); while (!valid_index[index]);
    return index;
  endfunction

  initial begin
    int load;
    for (int i = 0; i < 256; i++) begin
      live[i] = 0;
      copy[i] = 0;
      valid_index[i] = (i >= 128) ? (i - 128 <= 4)
                     : ((i % 32) <= 7 || ((i % 32) >= 16 && (i % 32) <= 24));
    end
    por           = 1'b1;
    lane_event    = '0;
    global_event  = '0;
    retire_count  = '0;
    retire_stale  = '0;
    flush_count   = '0;
    discard_start = 1'b0;
    discard_count = '0;
    snapshot      = 1'b0;
    clear         = 1'b0;
    read_request  = 1'b0;
    read_index    = '0;
    read_snapshot = 1'b0;
    void'($urandom(3));
    repeat (4) @(posedge clk);
    #1;
    por = 1'b0;

    for (int cycle = 0; cycle < 60000; cycle++) begin
      // Load varies in phases, from idle to every source busy
      load = (cycle / 4000) % 4;

      // Events of this cycle
      for (int k = 0; k < LANES; k++) begin
        lane_event[k]   = '0;
        if (load > 0 && $urandom_range(3) < load)
          lane_event[k][$urandom_range(5)] = 1'b1;
        retire_count[k] = (load == 3 && $urandom_range(3) == 0) ? 6'($urandom_range(36)) : 6'd0;
        // An odd amount comes as its even part and a stale head
        retire_stale[k] = retire_count[k][0];
        retire_count[k][0] = 1'b0;
        flush_count[k]  = ($urandom_range(4999) == 0) ? 14'($urandom_range(9000)) : 14'd0;
      end
      global_event = '0;
      if (load > 0 && $urandom_range(3) < load)
        global_event[$urandom_range(2)] = 1'b1;
      if (load == 3)
        global_event[4:3] = 2'($urandom_range(3));

      // A snapshot or a CLEAR now and then, only while no read is outstanding
      snapshot = !outstanding && quiet_left == 0 && $urandom_range(1999) == 0;
      clear    = !outstanding && !snapshot && quiet_left == 0 && $urandom_range(9999) == 0;

      // A FIFO discard now and then; its counts stay until the walk ends
      discard_start = 1'b0;
      if (walk_wait == 0 && !discard_busy && quiet_left == 0 && !outstanding && $urandom_range(4999) == 0) begin
        for (int l = 0; l < LINK_COUNT; l++)
          discard_count[l] = 10'($urandom_range(512));
        discard_start = 1'b1;
        walk_wait     = 1;
        quiet_left    = 400;
      end

      // One register read at a time
      read_request = 1'b0;
      if (!outstanding && !snapshot && !clear && !discard_start && quiet_left == 0
          && $urandom_range(9) == 0) begin
        outstanding          = 1'b1;
        outstanding_index    = random_index();
        outstanding_snapshot = $urandom_range(1);
        outstanding_low      = outstanding_snapshot ? copy[outstanding_index] : live[outstanding_index];
        outstanding_age      = 0;
        read_request         = 1'b1;
        read_index           = 8'(outstanding_index);
        read_snapshot        = outstanding_snapshot;
      end

      @(negedge clk);
      if (read_done) begin
        longint high;
        high = outstanding_snapshot ? copy[outstanding_index] : live[outstanding_index];
        reads++;
        if (outstanding_snapshot)
          snapshot_reads++;
        // A live read returns a value the counter held between the request
        // and the answer; a snapshot read returns the copy exactly
        if (!outstanding || (outstanding_snapshot ? read_data != high
                             : (read_data < outstanding_low || read_data > high))) begin
          read_errors++;
          if (read_errors < 8)
            $display("cycle %0d read of %0h (snapshot %0d) = %0d, expected %0d to %0d", cycle,
                     outstanding_index, outstanding_snapshot, read_data, outstanding_low, high);
        end
        outstanding = 1'b0;
      end else if (outstanding) begin
        outstanding_age++;
        if (outstanding_age > 7)
          late_answers++;
      end

      @(posedge clk);
      // Model update at the edge: the snapshot copies the values before this
      // cycle's events, CLEAR drops this cycle's events and leaves the copies
      if (snapshot)
        for (int i = 0; i < 256; i++)
          copy[i] = live[i];
      if (clear) begin
        for (int i = 0; i < 256; i++)
          live[i] = 0;
      end else
        apply_events();
      if (discard_start)
        for (int l = 0; l < LINK_COUNT; l++)
          add((l / LINKS) * 32 + 16 + l % LINKS, discard_count[l]);
      if (walk_wait > 0 && !discard_busy && !discard_start)
        walk_wait = 0;
      if (quiet_left > 0)
        quiet_left--;
      #1;
    end

    check("reads", read_errors == 0, $sformatf("%0d reads, %0d of snapshot copies, %0d wrong", reads,
                                               snapshot_reads, read_errors));
    check("answer-time", late_answers == 0, $sformatf("%0d answers later than seven cycles", late_answers));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
