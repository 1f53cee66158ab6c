// ============================================================================
// tb_fiber_filter.sv
// Self-checking testbench of the fiber cluster filter
// ============================================================================

`timescale 1ns / 100ps

module tb_fiber_filter;
  import sorter_pkg::*;

  parameter int FIRST_LINK = 14;

  localparam int BASE_LINK     = FIRST_LINK - 5;
  localparam int STREAM_DEPTH  = 16;
  localparam int LATENCY_LIMIT = 6;
  localparam int TIMEOUT       = 40000;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic       rst;
  logic       enable;
  logic [1:0] window;
  bucket_t    frontier;
  logic       in_valid;
  item_t      in_item;
  logic       in_pop;
  logic       in_busy_valid;
  bucket_t    in_busy_bucket;
  logic       out_valid;
  item_t      out_item;
  logic       out_pop;
  logic       out_busy_valid;
  bucket_t    out_busy_bucket;
  logic       drop;

  fiber_filter #(.FIRST_LINK(FIRST_LINK)) dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    passed = 0;
  int    failed = 0;
  string scenario;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s.%s %s", scenario, name, detail);
    end else begin
      failed++;
      $display("FAIL %s.%s %s", scenario, name, detail);
    end
  endfunction

  // ==========================================================================
  // Scenario hits and the behavioural rule
  // ==========================================================================

  typedef struct {
    int    order;
    int    bucket;
    int    tick;
    int    local_link;
    int    asic;
    bit    fiber;
    item_t item;
    bit    kept;
  } lane_hit_t;

  lane_hit_t hits [$];
  int        expected [$];
  int        expected_drops;
  int        id_counter;
  int        window_setting;
  bit        enable_setting;

  function automatic int channel_of(input lane_hit_t hit);
    return 32 * (hit.local_link - 5) + hit.asic;
  endfunction

  function automatic int absolute_tick(input lane_hit_t hit);
    return 2 * hit.bucket + hit.tick;
  endfunction

  function automatic int distance(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Adds one hit, a fiber hit on local links 5 to 8
  function automatic void add(input int bucket, input int tick, input int local_link, input int asic);
    lane_hit_t hit;
    logic [21:0] payload;
    id_counter++;
    hit.order      = id_counter;
    hit.bucket     = bucket;
    hit.tick       = tick;
    hit.local_link = local_link;
    hit.asic       = asic;
    hit.fiber      = local_link >= 5;
    hit.kept       = 1'b0;
    if (hit.fiber)
      payload = {5'(asic), 5'($urandom_range(0, 31)), 12'(id_counter)};
    else
      payload = {10'($urandom), 12'(id_counter)};
    hit.item.link = 6'(BASE_LINK + local_link);
    hit.item.hit  = {hit.fiber, 11'(2 * bucket + tick), payload};
    hits.push_back(hit);
  endfunction

  // Lane order is bucket, then link, then slot (order of addition)
  function automatic void lane_order(input int from);
    lane_hit_t tail [$];
    for (int i = from; i < hits.size(); i++)
      tail.push_back(hits[i]);
    tail.sort(h) with ((longint'(h.bucket) * 16 + h.local_link) * 65536 + h.order);
    foreach (tail[i])
      hits[from + i] = tail[i];
  endfunction

  function automatic bit slots_valid();
    int count [string];
    foreach (hits[i]) begin
      string key = $sformatf("%0d.%0d", hits[i].bucket, hits[i].local_link);
      count[key] = count.exists(key) ? count[key] + 1 : 1;
      if (count[key] > SLOTS)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A fiber hit is kept when another fiber hit lies within the window in
  // the same or an adjacent channel
  function automatic void judge(input int from);
    expected.delete();
    expected_drops = 0;
    for (int i = from; i < hits.size(); i++) begin
      hits[i].kept = !hits[i].fiber || !enable_setting;
      if (hits[i].fiber && enable_setting)
        for (int j = from; j < hits.size(); j++)
          if (j != i && hits[j].fiber
              && distance(channel_of(hits[i]), channel_of(hits[j])) <= 1
              && distance(absolute_tick(hits[i]), absolute_tick(hits[j])) <= window_setting)
            hits[i].kept = 1'b1;
      if (hits[i].kept)
        expected.push_back(i);
      else
        expected_drops++;
    end
  endfunction

  // ==========================================================================
  // Lane model: frontier, bucket queue, generator, stream buffer
  // ==========================================================================

  // The frontier follows a time that moves three buckets in four cycles. It
  // stops one cycle at every occupied bucket (of this lane or, at random, of
  // another), and passes up to eight empty buckets in one cycle. A passed
  // bucket of this lane is queued at that edge and streamed after a delay.
  // Busy is registered from the state before each edge, as in the sequencer.
  bit       lane_running;
  int       cycle;
  int       frontier_abs;
  int       time_quarters;
  int       other_percent;
  int       ready_percent;
  int       gap_percent;
  int       first_index;
  int       queue_bucket [$];
  int       queue_ready [$];
  int       generator_bucket;
  int       generator_items [$];
  int       stream [$];
  int       popped;
  int       pop_cycle [$];
  int       pass_cycle [int];
  int       bucket_items [int][$];
  int       lead_limit;
  int       hold_percent;
  int       hold_left;
  int       delay_low;
  int       delay_high;

  function automatic bit other_lane_occupied(input int bucket);
    return ((bucket * 2654435761) >>> 7) % 100 < other_percent;
  endfunction

  function automatic bit occupied(input int bucket);
    return bucket_items.exists(bucket) || other_lane_occupied(bucket);
  endfunction

  function automatic bucket_t ring(input int bucket);
    return bucket_t'(bucket);
  endfunction

  // Absolute bucket of a 10-bit bucket that is not newer than the frontier
  function automatic int unwrap(input bucket_t value);
    return frontier_abs - int'(bucket_t'(ring(frontier_abs) - value));
  endfunction

  // ==========================================================================
  // Merge side: consumer and monitors
  // ==========================================================================

  int outputs [$];
  int out_cycle [$];
  bit head_present;
  int refused;
  int fallen;
  int flags_taken;
  int waits;
  int drops_seen;
  int early_release;
  int busy_violation;
  int empty_pop;
  int head_index;
  int promise;
  int frontier_before;
  int frontier_older;
  bit consumer_ready;
  int max_latency;
  int over_latency;
  int first_bad;

  assign out_pop = out_valid && consumer_ready;

  // Index of the first hit newer than bucket b among the lane-ordered hits
  function automatic int first_after(input int b);
    for (int i = first_index; i < hits.size(); i++)
      if (hits[i].bucket > b)
        return i;
    return hits.size();
  endfunction

  // Bucket of the oldest expected hit not yet out
  function automatic int oldest_waiting();
    if (outputs.size() < expected.size())
      return hits[expected[outputs.size()]].bucket;
    return frontier_abs;
  endfunction

  // A new head must be released, and no older than any busy bucket
  // promised before it became the head. An idle filter promises the
  // frontier of two cycles before, because its busy pair is registered
  // behind the lane's.
  function automatic void monitor();
    if (in_pop && !in_valid)
      empty_pop++;
    if (drop)
      drops_seen++;

    // Coverage of the window overflow, the flag FIFO and the input limit
    if (in_valid && !in_pop)
      refused++;
    if (dut.fall)
      fallen++;
    if (dut.flag_pop)
      flags_taken++;
    if (dut.ahead_valid && dut.released[0] && !dut.ready)
      waits++;

    if (out_valid && !head_present) begin
      automatic int bucket = unwrap(bucket_t'(out_item.hit[BUCKET_TOP:BUCKET_LOW]));
      head_present = 1'b1;
      if (frontier_abs - bucket < 2 || popped + first_index < first_after(bucket + 1)) begin
        if (early_release == 0)
          first_bad = bucket;
        early_release++;
      end
      if (bucket < promise)
        busy_violation++;
    end

    begin
      automatic int bound = out_busy_valid ? unwrap(out_busy_bucket) : frontier_older;
      if (bound > promise)
        promise = bound;
    end

    if (out_pop) begin
      head_present = 1'b0;
      outputs.push_back(-1);
      out_cycle.push_back(cycle);
      for (int i = first_index; i < hits.size(); i++)
        if (hits[i].item == out_item) begin
          outputs[$] = i;
          break;
        end
    end

    frontier_older  = frontier_before;
    frontier_before = frontier_abs;
  endfunction

  // Monitors run first in the edge, on the values of the cycle that ends
  always @(posedge clk) begin
    automatic logic    busy_valid_next;
    automatic bucket_t busy_bucket_next;

    cycle++;

    if (lane_running) begin
      monitor();

      busy_valid_next  = generator_items.size() != 0 || queue_bucket.size() != 0;
      busy_bucket_next = ring(generator_items.size() != 0 ? generator_bucket
                             : (queue_bucket.size() != 0 ? queue_bucket[0] : 0));

      if (in_pop) begin
        void'(stream.pop_front());
        pop_cycle.push_back(cycle);
        popped++;
      end

      if (generator_items.size() == 0 && queue_bucket.size() != 0 && cycle >= queue_ready[0]) begin
        generator_bucket = queue_bucket.pop_front();
        void'(queue_ready.pop_front());
        generator_items  = bucket_items[generator_bucket];
      end
      if (generator_items.size() != 0 && stream.size() < STREAM_DEPTH
          && $urandom_range(0, 99) >= gap_percent)
        stream.push_back(generator_items.pop_front());

      // The time stands still while hits far behind wait, as retirement
      // would bound their age in the sorter, and for a few cycles at random,
      // as the sort copy of the time does through a hold
      if (hold_left > 0)
        hold_left--;
      else if ($urandom_range(0, 99) < hold_percent)
        hold_left = $urandom_range(4, 24);
      else if (frontier_abs - oldest_waiting() < lead_limit)
        time_quarters += 3;
      if (frontier_abs < time_quarters / 4) begin
        automatic int start = frontier_abs;
        if (occupied(frontier_abs)) begin
          if (bucket_items.exists(frontier_abs)) begin
            queue_bucket.push_back(frontier_abs);
            queue_ready.push_back(cycle + $urandom_range(delay_low, delay_high));
          end
          frontier_abs++;
        end else begin
          automatic int limit = $urandom_range(1, 8);
          for (int step = 0; step < limit && frontier_abs < time_quarters / 4 && !occupied(frontier_abs); step++)
            frontier_abs++;
        end
        for (int b = start; b < frontier_abs; b++)
          pass_cycle[b] = cycle + 1;
      end

      in_valid       <= stream.size() != 0;
      in_item        <= stream.size() != 0 ? hits[stream[0]].item : '0;
      in_busy_valid  <= busy_valid_next;
      in_busy_bucket <= busy_bucket_next;
      frontier       <= ring(frontier_abs);
      consumer_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // ==========================================================================
  // Scenario control
  // ==========================================================================

  task automatic reset_filter();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic setup(input string name, input int window_ticks, input bit filter_on);
    scenario       = name;
    hits.delete();
    expected.delete();
    id_counter     = 0;
    window_setting = window_ticks;
    enable_setting = filter_on;
    window         = 2'(window_ticks);
    enable         = filter_on;
    other_percent  = 20;
    ready_percent  = 100;
    gap_percent    = 0;
    first_index    = 0;
    lead_limit     = 300;
    hold_percent   = 2;
    delay_low      = 3;
    delay_high     = 8;
  endtask

  // Clears the lane model and starts the frontier some buckets before start
  task automatic start_lane(input int start);
    queue_bucket.delete();
    queue_ready.delete();
    generator_items.delete();
    stream.delete();
    pop_cycle.delete();
    pass_cycle.delete();
    bucket_items.delete();
    outputs.delete();
    out_cycle.delete();
    popped          = 0;
    drops_seen      = 0;
    early_release   = 0;
    busy_violation  = 0;
    empty_pop       = 0;
    head_index      = first_index - 1;
    promise         = -1000000;
    max_latency     = 0;
    over_latency    = 0;
    refused         = 0;
    fallen          = 0;
    flags_taken     = 0;
    waits           = 0;
    for (int i = first_index; i < hits.size(); i++)
      bucket_items[hits[i].bucket].push_back(i);
    head_present    = 1'b0;
    frontier_abs    = start;
    frontier_before = start;
    frontier_older  = start;
    time_quarters   = 4 * start + 40;
    hold_left       = 0;
    frontier        = ring(start);
    in_valid        = 1'b0;
    in_busy_valid   = 1'b0;
    consumer_ready  = ready_percent >= 100;
    lane_running    = 1'b1;
  endtask

  // Runs until every expected hit is out and the filter stays idle
  task automatic run_until_quiet(input int silence);
    int idle = 0;
    int waited = 0;
    while (waited < TIMEOUT && idle < silence) begin
      @(negedge clk);
      waited++;
      if (outputs.size() >= expected.size() && drops_seen >= expected_drops && !out_valid && !out_busy_valid)
        idle++;
      else
        idle = 0;
    end
  endtask

  // Wait of each output beyond the later of its bucket's release (frontier
  // past b + 1 and every hit up to b + 1 taken) and the previous output,
  // plus one judgement cycle per dropped hit in between
  function automatic void measure_latency();
    int previous = 0;
    int previous_index = first_index - 1;
    foreach (outputs[k]) begin
      automatic int index   = outputs[k];
      automatic int bucket  = hits[index].bucket;
      automatic int last    = first_after(bucket + 1) - 1;
      automatic int release_at = pass_cycle.exists(bucket + 1) ? pass_cycle[bucket + 1] : 0;
      automatic int ready;
      automatic int between = 0;
      if (last >= first_index && last - first_index < pop_cycle.size())
        release_at = (pop_cycle[last - first_index] > release_at) ? pop_cycle[last - first_index] : release_at;
      for (int i = previous_index + 1; i < index; i++)
        if (!hits[i].kept)
          between++;
      ready = ((previous + 1 > release_at) ? previous + 1 : release_at) + between;
      if (out_cycle[k] - ready > max_latency)
        max_latency = out_cycle[k] - ready;
      if (out_cycle[k] - ready > LATENCY_LIMIT)
        over_latency++;
      previous       = out_cycle[k];
      previous_index = index;
    end
  endfunction

  function automatic string describe(input int index);
    if (index < 0)
      return "a hit of no scenario";
    return $sformatf("hit %0d (bucket %0d tick %0d local link %0d channel %0d kept %0d)", index,
                     hits[index].bucket, hits[index].tick, hits[index].local_link,
                     hits[index].fiber ? channel_of(hits[index]) : -1, hits[index].kept);
  endfunction

  function automatic bit outputs_match();
    if (outputs.size() != expected.size())
      return 1'b0;
    foreach (expected[k])
      if (outputs[k] != expected[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_checks(input bit with_latency);
    int mismatch = -1;
    foreach (expected[k])
      if (mismatch < 0 && (k >= outputs.size() || outputs[k] != expected[k]))
        mismatch = k;
    check("order", outputs_match(),
          $sformatf("%0d of %0d hits out%s", outputs.size(), expected.size(),
                    mismatch >= 0 ? $sformatf(", first difference at output %0d", mismatch) : ""));
    if (mismatch >= 0)
      for (int k = mismatch; k < mismatch + 3 && k < expected.size(); k++)
        $display("  output %0d: expected %s, seen %s", k, describe(expected[k]),
                 k < outputs.size() ? describe(outputs[k]) : "nothing");
    check("drops", drops_seen == expected_drops,
          $sformatf("%0d drop pulses, %0d expected", drops_seen, expected_drops));
    check("release", early_release == 0 && empty_pop == 0,
          $sformatf("%0d heads before their release%s, %0d pops of an empty stream", early_release,
                    early_release != 0 ? $sformatf(" (first in bucket %0d)", first_bad) : "", empty_pop));
    check("busy", busy_violation == 0,
          $sformatf("%0d heads older than a busy bucket promised before", busy_violation));
    check("drained", outputs.size() == expected.size() && !out_valid && !out_busy_valid,
          $sformatf("idle after %0d hits out, out_valid %0d busy_valid %0d", outputs.size(), out_valid,
                    out_busy_valid));
    if (with_latency) begin
      measure_latency();
      check("latency", over_latency == 0 && outputs.size() == expected.size(),
            $sformatf("largest wait after release %0d cycles, %0d above %0d", max_latency, over_latency,
                      LATENCY_LIMIT));
    end
  endtask

  function automatic void check_coverage(input bit need_refusal);
    check("coverage", fallen != 0 && flags_taken != 0 && (refused != 0 || !need_refusal),
          $sformatf("%0d window entries fell into the flag FIFO, %0d flags taken from it, %0d hits refused at the limit, %0d judgements waited",
                    fallen, flags_taken, refused, waits));
  endfunction

  task automatic run_scenario(input int start, input bit with_latency, input int silence);
    lane_order(0);
    if (!slots_valid())
      $fatal(1, "scenario %s has more than four hits of a link in a bucket", scenario);
    judge(0);
    reset_filter();
    start_lane(start);
    run_until_quiet(silence);
    finish_checks(with_latency);
    lane_running = 1'b0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Channel c of the module on fiber local link 5 + c / 32
  function automatic void add_channel(input int bucket, input int tick, input int channel);
    add(bucket, tick, 5 + channel / 32, channel % 32);
  endfunction

  task automatic straddle_then_silence();
    setup("straddle_silence", 2, 1'b1);
    // DR-01: channel 31 on link 5 at tick 2b + 1, channel 32 on link 6 at 2b + 2
    add_channel(1020, 1, 31);
    add_channel(1021, 0, 32);
    add_channel(1030, 1, 64);
    add_channel(1031, 0, 63);
    add_channel(1040, 1, 95);
    add_channel(1041, 1, 96);
    add_channel(1050, 0, 0);
    run_scenario(1000, 1'b1, 400);
  endtask

  task automatic asic_boundaries();
    setup("asic_boundaries", 2, 1'b1);
    add_channel(100, 0, 31);  add_channel(100, 0, 32);
    add_channel(110, 0, 63);  add_channel(110, 0, 64);
    add_channel(120, 0, 95);  add_channel(120, 0, 96);
    add_channel(130, 0, 0);   add_channel(130, 0, 127);
    add_channel(140, 0, 31);  add_channel(140, 0, 33);
    add_channel(150, 1, 32);  add_channel(150, 1, 33);
    add_channel(160, 0, 62);  add_channel(160, 0, 64);
    add_channel(170, 1, 126); add_channel(170, 1, 127);
    run_scenario(90, 1'b1, 100);
  endtask

  task automatic same_channel_pairs();
    setup("same_channel", 2, 1'b1);
    add_channel(200, 0, 40); add_channel(200, 0, 40);
    add_channel(210, 0, 41); add_channel(210, 1, 41);
    add_channel(220, 1, 42); add_channel(221, 1, 42);
    add_channel(230, 1, 43); add_channel(232, 0, 43);
    add_channel(240, 0, 44); add_channel(240, 0, 44); add_channel(240, 1, 44); add_channel(240, 1, 44);
    add_channel(250, 0, 45); add_channel(251, 1, 45);
    run_scenario(190, 1'b1, 100);
  endtask

  // Pairs in adjacent channels at time distances 0 to 3, inside a bucket
  // and across bucket boundaries
  task automatic window_sweep(input int window_ticks);
    setup($sformatf("window_%0d", window_ticks), window_ticks, 1'b1);
    add_channel(300, 0, 10); add_channel(300, 0, 11);
    add_channel(310, 0, 20); add_channel(310, 1, 21);
    add_channel(320, 1, 30); add_channel(321, 0, 31);
    add_channel(330, 0, 40); add_channel(331, 0, 41);
    add_channel(340, 1, 50); add_channel(341, 1, 51);
    add_channel(350, 0, 60); add_channel(351, 1, 61);
    add_channel(360, 1, 70); add_channel(362, 0, 71);
    add_channel(370, 1, 31); add_channel(371, 1, 32);
    add_channel(380, 1, 63); add_channel(381, 0, 64);
    run_scenario(290, 1'b1, 100);
  endtask

  task automatic isolated_hits();
    setup("isolated", 2, 1'b1);
    add_channel(400, 0, 5);
    add_channel(401, 1, 7);
    add_channel(402, 0, 5);
    add_channel(404, 0, 6);
    add_channel(404, 1, 100);
    add(404, 0, 2, 0);
    add_channel(420, 0, 127);
    add(425, 1, 0, 0);
    run_scenario(395, 1'b1, 100);
  endtask

  task automatic pixels_interleaved();
    setup("pixels_interleaved", 2, 1'b1);
    for (int b = 500; b < 540; b++) begin
      for (int link = 0; link < 5; link++)
        if ($urandom_range(0, 2) == 0)
          for (int s = $urandom_range(1, 4); s > 0; s--)
            add(b, $urandom_range(0, 1), link, 0);
      if (b % 3 == 0) begin
        add_channel(b, 1, 31 + (b % 2));
        add_channel(b + 1, 0, 32 - (b % 2));
      end
      if (b % 5 == 1)
        add_channel(b, $urandom_range(0, 1), 80 + b % 20);
    end
    run_scenario(490, 1'b1, 100);
  endtask

  function automatic void random_fiber(input int first, input int last, input int percent, input int pixel_percent);
    for (int b = first; b < last; b++) begin
      for (int link = 0; link < 5; link++)
        if ($urandom_range(0, 99) < pixel_percent)
          for (int s = $urandom_range(1, 4); s > 0; s--)
            add(b, $urandom_range(0, 1), link, 0);
      for (int link = 5; link < 9; link++)
        for (int s = 0; s < 4; s++)
          if ($urandom_range(0, 99) < percent)
            add(b, $urandom_range(0, 1), link, $urandom_range(0, 31));
    end
  endfunction

  task automatic enable_off();
    setup("enable_off", 2, 1'b0);
    random_fiber(600, 700, 4, 6);
    run_scenario(590, 1'b1, 100);
  endtask

  task automatic random_dense(input int window_ticks, input int ready);
    setup($sformatf("random_w%0d_ready%0d", window_ticks, ready), window_ticks, 1'b1);
    // Clustered channels make partners likely
    for (int b = 700; b < 900; b++)
      for (int link = 0; link < 9; link++)
        for (int s = 0; s < 4; s++)
          if ($urandom_range(0, 99) < ((b / 20) % 2 == 0 ? 45 : 8))
            add(b, $urandom_range(0, 1), link, link < 5 ? 0 : (link == 5 ? 28 + $urandom_range(0, 3) : $urandom_range(0, 5)));
    ready_percent = ready;
    gap_percent   = 10;
    run_scenario(690, ready == 100, 200);
    if (ready < 100)
      check_coverage(1'b1);
  endtask

  task automatic burst_full(input int ready);
    setup($sformatf("burst_full_ready%0d", ready), 2, 1'b1);
    for (int b = 1010; b < 1030; b++)
      for (int link = 0; link < 9; link++)
        for (int s = 0; s < 4; s++)
          add(b, s % 2, link, link < 5 ? 0 : (b * 7 + link * 5 + s * 9) % 32);
    ready_percent = ready;
    run_scenario(1000, ready == 100, 200);
    check_coverage(ready < 50);
  endtask

  // Buckets of 16 fiber hits each, all alone but for channels 95 and 96 in
  // the first two. Channel 96 comes 28 hits after 95, so it finds its
  // partner only in a window of 29 entries or more.
  task automatic window_full();
    setup("window_full", 2, 1'b1);
    for (int link = 5; link < 9; link++)
      for (int s = 0; s < 4; s++) begin
        add(1100, 1, link, (link == 7 && s == 3) ? 31 : 8 * s + 2);
      end
    for (int link = 5; link < 9; link++)
      for (int s = 0; s < 4; s++)
        add(1101, 0, link, (link == 8 && s == 0) ? 0 : 8 * s + 5);
    for (int b = 1102; b < 1106; b++)
      for (int link = 5; link < 9; link++)
        for (int s = 0; s < 4; s++)
          add(b, b % 2, link, 8 * s + 2 + 4 * (b % 2));
    run_scenario(1090, 1'b1, 100);
  endtask

  // Groups of three buckets, with 16 fiber hits in b, kept and dropped in
  // turn, 16 lone ones in b + 1, then some pixel hits and k lone fiber hits
  // in b + 2. The judgement of b meets the window overflow caused by b + 2 at
  // every phase, so that each flag hand-over from the window through the
  // flag register and the RAM behind it occurs.
  task automatic flag_handover();
    setup("flag_handover", 2, 1'b1);
    for (int g = 0; g < 40; g++) begin
      automatic int b = 1300 + 80 * g;
      for (int link = 5; link < 9; link++) begin
        add(b, 0, link, 0);
        add(b, 0, link, 10);
        add(b, 1, link, 1);
        add(b, 1, link, 20);
      end
      for (int link = 5; link < 9; link++)
        for (int s = 0; s < 4; s++)
          add(b + 1, s % 2, link, 5 + 8 * s);
      for (int n = 0; n < 2 * ((g / 4) % 10); n++)
        add(b + 2, 0, n % 5, 0);
      for (int n = 0; n <= g % 4; n++)
        add(b + 2, 1, 5 + n, 30 - 2 * n);
    end
    hold_percent = 0;
    delay_low    = 3;
    delay_high   = 3;
    run_scenario(1290, 1'b1, 100);
  endtask

  // ==========================================================================
  // Flush in mid-bucket
  // ==========================================================================

  // Bucket b = 802 + shift holds hits whose partners in b + 1 are not yet
  // taken when the datapath reset comes. After the reset, hits next to those
  // held ones have no partner and must be dropped, and the held hits never
  // come out. A shift of 221 puts b at 1023, so that b + 1 is ring bucket 0,
  // the value the filter's bucket registers take in reset.
  task automatic flush_mid_bucket(input int reset_cycles, input int shift);
    int flush_at = 0;
    int out_before;
    int drops_before;
    int quiet_violation = 0;
    bit prefix_ok = 1'b1;
    int held_bucket = 802 + shift;
    setup($sformatf("flush_%0d_at_%0d", reset_cycles, held_bucket), 2, 1'b1);
    hold_percent = 0;
    for (int b = held_bucket - 22; b < held_bucket; b++) begin
      add(b, 0, 1, 0);
      add_channel(b, 1, 40 + b % 8);
      add_channel(b + 1, 0, 41 + b % 8);
    end
    add(held_bucket, 0, 0, 0);
    add_channel(held_bucket, 1, 70);
    add_channel(held_bucket, 0, 51);
    add_channel(held_bucket + 1, 0, 71);
    add_channel(held_bucket + 1, 1, 50);
    add(held_bucket + 1, 1, 2, 0);
    lane_order(0);
    judge(0);
    reset_filter();
    start_lane(held_bucket - 32);

    // Wait until the first hit of bucket b + 1 is in the stream, not yet taken
    for (int waited = 0; waited < TIMEOUT && flush_at == 0; waited++) begin
      @(negedge clk);
      if (popped < hits.size() && hits[popped].bucket == held_bucket + 1 && stream.size() != 0)
        flush_at = cycle;
    end
    out_before   = outputs.size();
    drops_before = drops_seen;
    foreach (outputs[k])
      if (k >= expected.size() || outputs[k] != expected[k])
        prefix_ok = 1'b0;

    // Datapath reset: the lane's stream, busy bucket and frontier clear too
    lane_running  = 1'b0;
    rst           = 1'b1;
    in_valid      = 1'b0;
    in_busy_valid = 1'b0;
    frontier      = '0;
    repeat (reset_cycles) begin
      @(negedge clk);
      if (drop || out_valid)
        quiet_violation++;
    end
    rst = 1'b0;

    // New hits after the flush, next to the held ones
    first_index = hits.size();
    add_channel(held_bucket + 1, 1, 70);
    add_channel(held_bucket + 1, 0, 52);
    add_channel(held_bucket + 4, 0, 90);
    add_channel(held_bucket + 4, 1, 91);
    add(held_bucket + 4, 0, 3, 0);
    lane_order(first_index);
    judge(first_index);
    repeat (3) begin
      @(negedge clk);
      if (drop || out_valid)
        quiet_violation++;
    end
    start_lane(held_bucket - 2);
    run_until_quiet(150);

    check("before", flush_at != 0 && prefix_ok && out_before > 0,
          $sformatf("%0d hits and %0d drops before the flush at cycle %0d, all as expected", out_before,
                    drops_before, flush_at));
    check("quiet", quiet_violation == 0,
          $sformatf("%0d cycles with a hit or drop during and just after the reset", quiet_violation));
    finish_checks(1'b1);
    lane_running = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed;

  initial begin
    rst           = 1'b1;
    enable        = 1'b1;
    window        = 2'd2;
    frontier      = '0;
    in_valid      = 1'b0;
    in_item       = '0;
    in_busy_valid = 1'b0;
    in_busy_bucket = '0;
    lane_running  = 1'b0;
    consumer_ready = 1'b0;
    cycle         = 0;
    seed = FIRST_LINK;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    straddle_then_silence();
    asic_boundaries();
    same_channel_pairs();
    window_sweep(0);
    window_sweep(1);
    window_sweep(2);
    isolated_hits();
    pixels_interleaved();
    enable_off();
    random_dense(2, 100);
    random_dense(2, 40);
    random_dense(1, 70);
    random_dense(0, 55);
    random_dense(2, 80);
    burst_full(35);
    burst_full(90);
    window_full();
    flag_handover();
    flush_mid_bucket(1, 0);
    flush_mid_bucket(6, 221);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fiber_filter testbench failed");
    $finish;
  end

endmodule
