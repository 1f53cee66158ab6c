// ============================================================================
// tb_sorter_lane.sv
// Self-checking testbench of one sorter lane
// ============================================================================

`timescale 1ns / 100ps

module tb_sorter_lane;
  import sorter_pkg::*;

  localparam int MAX_HITS = 1 << 16;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic                  rst;
  logic                  run;
  bucket_t               now_bucket;
  logic                  epoch;
  bucket_t               frontier;
  logic [LINKS-1:0]      in_valid;
  hit_t [LINKS-1:0]      in_data;
  logic [LINKS-1:0]      in_pop;
  logic                  in_popping;
  logic [4:0]            group_select;
  logic [7:0]            occupancy_group;
  logic                  set_valid;
  ring_t                 set_index;
  logic [RING-1:0]       occupancy_clear;
  logic                  count_read;
  ring_t                 count_read_address;
  count_word_t           count_read_data;
  total_t                count_read_total;
  logic                  count_read_single;
  logic                  hit_read;
  link_t                 hit_read_link;
  logic [RING_WIDTH+1:0] hit_read_address;
  hit_t                  hit_read_data;
  logic                  fate_valid;
  fate_t                 fate;
  logic                  write_tap_valid;
  link_t                 write_tap_link;
  logic [4:0]            write_tap_bin;

  sorter_lane dut (.*);

  // ==========================================================================
  // Checks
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
  // Input FIFOs, ring buffers per link
  // ==========================================================================

  hit_t fifo_memory [LINKS][256];
  int   fifo_head   [LINKS];
  int   fifo_size   [LINKS];

  // ==========================================================================
  // Reference lane
  // ==========================================================================

  hit_t        hit_word  [MAX_HITS];
  int          hit_link  [MAX_HITS];
  int          hit_count = 0;

  bit          model_occupied [RING];
  int          model_count    [RING][LINKS];
  int          model_slot_id  [RING][LINKS][SLOTS];

  int          expected_fates [$];
  int          fate_errors = 0;
  int          fates_seen = 0;
  bit          tap_last = 1'b0;
  int          tap_errors = 0;
  longint      taps = 0;
  longint      total_writes = 0;
  int          fate_totals [6];
  int          popped_last [$];
  int          pop_order   [$];
  int          protocol_errors = 0;

  function automatic int signed10(input int value);
    int v;
    v = value & 1023;
    return (v >= 512) ? v - 1024 : v;
  endfunction

  // Writer reference in the S1 cycle of a hit
  function automatic int writer_reference(input int id);
    int bucket;
    int ring;
    int age;
    int link;
    int c;

    bucket = int'(hit_word[id][BUCKET_TOP:BUCKET_LOW]);
    ring   = bucket & 255;
    link   = hit_link[id];
    age    = signed10(int'(now_bucket) - bucket);
    if (hit_word[id][EPOCH_BIT] != epoch)           return FATE_EPOCH;
    if (age < -FUTURE)                              return FATE_EARLY;
    if (age > WRITE_AGE)                            return FATE_LATE;
    if (signed10(int'(frontier) + RING - bucket) <= 0) return FATE_BUSY;

    if (!model_occupied[ring]) begin
      model_occupied[ring] = 1'b1;
      for (int k = 0; k < LINKS; k++)
        model_count[ring][k] = 0;
    end
    c = model_count[ring][link];
    if (c >= SLOTS)
      return FATE_OVERFLOW;
    model_slot_id[ring][link][c] = id;
    model_count[ring][link]      = c + 1;
    return FATE_WRITE;
  endfunction

  // ==========================================================================
  // Per-cycle driver and monitor
  // ==========================================================================

  int         cycle = 0;
  int         passes = 0;
  bit         clear_request = 1'b0;
  int         clear_ring;
  bit         advance = 1'b0;

  // Called in the middle of each cycle
  task automatic monitor_cycle();
    // Writer outcomes of the hits popped in the previous cycle
    foreach (popped_last[i])
      expected_fates.push_back(writer_reference(popped_last[i]));
    popped_last.delete();

    // Pops of this cycle
    if ($countones(in_pop) > 1) begin
      protocol_errors++;
      $display("more than one pop in cycle %0d", cycle);
    end
    for (int l = 0; l < LINKS; l++)
      if (in_pop[l]) begin
        if (fifo_size[l] == 0) begin
          protocol_errors++;
          $display("pop of empty link %0d", l);
        end else begin
          popped_last.push_back(int'(fifo_memory[l][fifo_head[l]][21:0]));
          pop_order.push_back(l);
          fifo_head[l] = (fifo_head[l] + 1) % 256;
          fifo_size[l]--;
        end
      end

    // The histogram tap leads every WRITE outcome by one cycle
    if ((fate_valid && fate == FATE_WRITE) != tap_last)
      tap_errors++;
    tap_last = write_tap_valid;
    if (write_tap_valid)
      taps++;
    if (fate_valid && fate == FATE_WRITE)
      total_writes++;

    // Outcomes in pop order
    if (fate_valid) begin
      fates_seen++;
      fate_totals[fate]++;
      if (expected_fates.size() == 0) begin
        fate_errors++;
        $display("outcome %0d with no hit in flight", fate);
      end else begin
        automatic int e = expected_fates.pop_front();
        if (e != int'(fate)) begin
          fate_errors++;
          if (fate_errors < 8) $display("cycle %0d outcome %0d, expected %0d", cycle, fate, e);
        end
      end
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;

    // Time advances by one bucket, and the frontier passes the bucket that
    // reaches the read age
    if (advance) begin
      automatic int passed_ring = (int'(now_bucket) - READ_AGE + 1) & 255;
      advance    = 1'b0;
      now_bucket = now_bucket + 1'b1;
      frontier   = frontier + 1'b1;
      if (model_occupied[passed_ring]) begin
        clear_request = 1'b1;
        clear_ring    = passed_ring;
        model_occupied[passed_ring] = 1'b0;
        passes++;
      end
    end

    occupancy_clear = '0;
    if (clear_request) begin
      occupancy_clear[clear_ring] = 1'b1;
      clear_request = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) begin
      in_valid[l] = fifo_size[l] > 0;
      in_data[l]  = (fifo_size[l] > 0) ? fifo_memory[l][fifo_head[l]] : hit_t'(0);
    end
    @(negedge clk);
    monitor_cycle();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // A hit for a bucket age relative to now_bucket, queued on a link
  task automatic push_hit(input int link, input int age, input bit old_epoch = 1'b0);
    int   id;
    int   bucket;
    hit_t word;
    id     = hit_count;
    bucket = (int'(now_bucket) - age) & 1023;
    word   = {1'b0, old_epoch ? !epoch : epoch, 1'b0, 10'(bucket), 1'b0, 22'(id)};
    hit_count++;
    hit_word[id] = word;
    hit_link[id] = link;
    fifo_memory[link][(fifo_head[link] + fifo_size[link]) % 256] = word;
    fifo_size[link]++;
  endtask

  task automatic drain();
    int busy;
    do begin
      next_cycle();
      busy = 0;
      for (int l = 0; l < LINKS; l++)
        busy += fifo_size[l];
    end while (busy > 0);
    idle(6);
  endtask

  // Sequencer's pass of a bucket: its bit is cleared one cycle later
  task automatic pass_bucket(input int ring);
    clear_request = 1'b1;
    clear_ring    = ring;
    model_occupied[ring] = 1'b0;
    next_cycle();
  endtask

  // ==========================================================================
  // Reads through the lane's sequencer ports
  // ==========================================================================

  task automatic read_count(input int ring, output count_word_t word);
    @(posedge clk);
    #1;
    count_read         = 1'b1;
    count_read_address = ring_t'(ring);
    @(posedge clk);
    #1;
    count_read = 1'b0;
    @(negedge clk);
    word = count_read_data;
  endtask

  task automatic read_hit(input int ring, input int link, input int slot, output hit_t word);
    @(posedge clk);
    #1;
    hit_read         = 1'b1;
    hit_read_link    = link_t'(link);
    hit_read_address = {ring_t'(ring), 2'(slot)};
    @(posedge clk);
    #1;
    hit_read = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    word = hit_read_data;
  endtask

  // Compares count words and slots of every occupied ring position
  task automatic compare_ring(input string name);
    count_word_t word;
    hit_t        data;
    int          errors;
    int          slots;
    int          total;
    errors = 0;
    slots  = 0;
    for (int r = 0; r < RING; r++) begin
      group_select = 5'(r / 8);
      #1;
      if (occupancy_group[r % 8] != model_occupied[r]) begin
        errors++;
        if (errors < 6) $display("ring %0d occupancy %0d, expected %0d", r, occupancy_group[r % 8], model_occupied[r]);
      end
      if (!model_occupied[r])
        continue;
      read_count(r, word);
      total = 0;
      for (int k = 0; k < LINKS; k++)
        total += model_count[r][k];
      if (int'(count_read_total) != total || count_read_single != (total == 1)) begin
        errors++;
        if (errors < 6) $display("ring %0d total %0d single %0d, expected %0d", r, count_read_total,
                                 count_read_single, total);
      end
      for (int k = 0; k < LINKS; k++) begin
        if (int'(word[k*COUNT_WIDTH +: COUNT_WIDTH]) != model_count[r][k]) begin
          errors++;
          if (errors < 6) $display("ring %0d link %0d count %0d, expected %0d", r, k,
                                   word[k*COUNT_WIDTH +: COUNT_WIDTH], model_count[r][k]);
        end
        for (int s = 0; s < model_count[r][k]; s++) begin
          read_hit(r, k, s, data);
          slots++;
          if (data != hit_word[model_slot_id[r][k][s]]) begin
            errors++;
            if (errors < 6) $display("ring %0d link %0d slot %0d holds %h, expected %h", r, k, s, data,
                                     hit_word[model_slot_id[r][k][s]]);
          end
        end
      end
    end
    check(name, errors == 0, $sformatf("%0d slots compared, %0d mismatches", slots, errors));
  endtask

  task automatic check_fates(input string name);
    check(name, fate_errors == 0 && expected_fates.size() == 0 && protocol_errors == 0,
          $sformatf("%0d outcomes, %0d mismatches, %0d outstanding, %0d protocol errors", fates_seen,
                    fate_errors, expected_fates.size(), protocol_errors));
    fate_errors     = 0;
    protocol_errors = 0;
    fates_seen      = 0;
    for (int f = 0; f < 6; f++)
      fate_totals[f] = 0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    count_word_t word;
    int          totals_ok;

    rst                = 1'b1;
    run                = 1'b0;
    now_bucket         = 10'd500;
    epoch              = 1'b0;
    frontier           = now_bucket - bucket_t'(READ_AGE);
    in_valid           = '0;
    in_data            = '0;
    occupancy_clear    = '0;
    group_select       = '0;
    count_read         = 1'b0;
    count_read_address = '0;
    hit_read           = 1'b0;
    hit_read_link      = '0;
    hit_read_address   = '0;
    for (int l = 0; l < LINKS; l++) begin
      fifo_head[l] = 0;
      fifo_size[l] = 0;
    end
    for (int r = 0; r < RING; r++)
      model_occupied[r] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    run = 1'b1;
    idle(2);

    // ------------------------------------------------------------------------
    // Back-to-back hits of one link in one bucket
    // ------------------------------------------------------------------------
    for (int i = 0; i < 4; i++)
      push_hit(3, 20);
    drain();
    check_fates("one-link-fates");
    compare_ring("one-link-ring");

    // ------------------------------------------------------------------------
    // One bucket from every link, twice, popped back to back
    // ------------------------------------------------------------------------
    for (int l = 0; l < LINKS; l++) begin
      push_hit(l, 30);
      push_hit(l, 30);
    end
    push_hit(0, 30);
    push_hit(8, 30);
    drain();
    check_fates("links-fates");
    compare_ring("links-ring");

    // ------------------------------------------------------------------------
    // Nine hits of one link in one bucket: four written, five overflow
    // ------------------------------------------------------------------------
    for (int i = 0; i < 9; i++)
      push_hit(5, 40);
    drain();
    totals_ok = fate_totals[FATE_WRITE] == 4 && fate_totals[FATE_OVERFLOW] == 5;
    check("nine-totals", totals_ok, $sformatf("WRITE %0d OVERFLOW %0d", fate_totals[FATE_WRITE],
                                               fate_totals[FATE_OVERFLOW]));
    check_fates("nine-fates");
    compare_ring("nine-ring");

    // ------------------------------------------------------------------------
    // Forwarding patterns: S3 and S4 sources, two buckets interleaved
    // ------------------------------------------------------------------------
    push_hit(1, 50);
    idle(1);
    push_hit(1, 50);
    idle(3);
    push_hit(2, 51);
    push_hit(3, 52);
    idle(1);
    push_hit(2, 52);
    push_hit(2, 51);
    push_hit(4, 52);
    push_hit(4, 51);
    drain();
    check_fates("forward-fates");
    compare_ring("forward-ring");

    // ------------------------------------------------------------------------
    // Age limits, epoch and busy
    // ------------------------------------------------------------------------
    push_hit(0, -FUTURE);
    push_hit(1, -FUTURE - 1);
    push_hit(2, WRITE_AGE);
    push_hit(3, WRITE_AGE + 1);
    push_hit(4, 60, 1'b1);
    push_hit(5, 0);
    drain();
    totals_ok = fate_totals[FATE_EARLY] == 1 && fate_totals[FATE_LATE] == 1 && fate_totals[FATE_EPOCH] == 1
              && fate_totals[FATE_WRITE] == 3;
    check("limits-totals", totals_ok, $sformatf("WRITE %0d EARLY %0d LATE %0d EPOCH %0d", fate_totals[FATE_WRITE],
                                                 fate_totals[FATE_EARLY], fate_totals[FATE_LATE], fate_totals[FATE_EPOCH]));
    check_fates("limits-fates");

    // Busy: the frontier has not passed the previous turn of bucket now - 10
    frontier = now_bucket - bucket_t'(10) - bucket_t'(RING);
    push_hit(6, 10);
    push_hit(7, 11);
    drain();
    frontier = now_bucket - bucket_t'(READ_AGE);
    totals_ok = fate_totals[FATE_BUSY] == 1 && fate_totals[FATE_WRITE] == 1;
    check("busy-totals", totals_ok, $sformatf("WRITE %0d BUSY %0d", fate_totals[FATE_WRITE], fate_totals[FATE_BUSY]));
    check_fates("busy-fates");
    compare_ring("limits-ring");

    // ------------------------------------------------------------------------
    // Stale count of an earlier turn (DR-02 in one lane)
    // ------------------------------------------------------------------------
    push_hit(3, 100);
    push_hit(3, 100);
    drain();
    pass_bucket((int'(now_bucket) - 100) & 255);
    now_bucket = now_bucket + bucket_t'(RING);
    frontier   = now_bucket - bucket_t'(READ_AGE);
    for (int r = 0; r < RING; r++)
      if (model_occupied[r] && r != ((int'(now_bucket) - 100) & 255)) begin
        model_occupied[r] = 1'b0;
        clear_request = 1'b1;
        clear_ring    = r;
        next_cycle();
      end
    push_hit(5, 100);
    drain();
    read_count((int'(now_bucket) - 100) & 255, word);
    check("stale-count", word == count_word_t'(1) << (5 * COUNT_WIDTH) && count_read_total == total_t'(1)
          && count_read_single, $sformatf("count word %h total %0d single %0d after a new turn with one hit of link 5",
                                          word, count_read_total, count_read_single));
    check_fates("stale-fates");
    compare_ring("stale-ring");

    // ------------------------------------------------------------------------
    // Round-robin order with every link waiting
    // ------------------------------------------------------------------------
    pop_order.delete();
    for (int l = 0; l < LINKS; l++)
      for (int i = 0; i < 3; i++)
        push_hit(l, 70 + i);
    drain();
    begin
      bit ok;
      ok = pop_order.size() == 27;
      for (int i = 1; i < pop_order.size(); i++)
        ok &= pop_order[i] == (pop_order[i-1] + 1) % LINKS;
      check("round-robin", ok, $sformatf("%0d pops, each after the link served last", pop_order.size()));
    end
    check_fates("round-robin-fates");

    // ------------------------------------------------------------------------
    // Random traffic with time moving and the sequencer passing buckets
    // ------------------------------------------------------------------------
    begin
      int seed;
      seed   = 1;
      passes = 0;
      void'($urandom(seed));
      for (int step = 0; step < 6000; step++) begin
        // Time advances 0.75 buckets per cycle
        advance = step % 4 != 3;
        for (int l = 0; l < LINKS; l++)
          if ($urandom_range(99) < 8 && fifo_size[l] < 200)
            push_hit(l, $urandom_range(WRITE_AGE + 4) - FUTURE - 2);
        if ($urandom_range(99) < 3)
          for (int i = 0; i < 6; i++)
            push_hit($urandom_range(LINKS - 1), 90);
        next_cycle();
      end
      drain();
      check("random-passes", passes > 100, $sformatf("%0d occupied buckets passed", passes));
      check_fates("random-fates");
      compare_ring("random-ring");
    end

    check("write-tap", tap_errors == 0 && taps == total_writes,
          $sformatf("%0d taps, %0d WRITE outcomes, %0d out of step", taps, total_writes, tap_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
