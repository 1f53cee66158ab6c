// ============================================================================
// tb_sorter.sv
// Case-driven testbench of the sorter with a behavioural reference
// ============================================================================

`timescale 1ns / 100ps

module tb_sorter;
  import sorter_pkg::*;

  localparam int LINK_COUNT = LANES * LINKS;
  localparam int MAX_HITS   = 1 << 17;
  localparam int MAX_EVENTS = 4096;
  localparam int FIFO_DEPTH = 512;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic                                rst;
  logic                                por;
  logic [15:0]                         now;
  logic                                now_epoch;
  logic                                now_young;
  logic                                now_valid;
  logic                                snapshot;
  logic [LINK_COUNT-1:0]               in_valid;
  hit_t [LINK_COUNT-1:0]               in_data;
  logic [LINK_COUNT-1:0]               in_pop;
  logic [LINK_COUNT-1:0]               in_discard;
  logic [LINK_COUNT-1:0]               in_discard_done;
  logic [LINK_COUNT-1:0][9:0]          in_discard_count;
  logic                                out_write;
  logic [HIT_WIDTH-1:0]                out_data;
  logic [9:0]                          out_free;
  logic                                tx_in_reset;
  logic                                bus_request;
  logic                                bus_write;
  logic [14:0]                         bus_address;
  logic [31:0]                         bus_write_data;
  logic                                bus_done;
  logic [31:0]                         bus_read_data;

  sorter dut (.*);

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
  // Case description
  // ==========================================================================

  typedef enum int {
    EVENT_HIT, EVENT_RESET, EVENT_ZERO, EVENT_TX_RESET, EVENT_STALL, EVENT_SNAPSHOT, EVENT_WINDOW,
    EVENT_ENABLE
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          cycle;
    int          link;
    int          tick;
    bit          relative;
    bit          old_epoch;
    int          channel;
    int          length;
  } event_t;

  event_t events [MAX_EVENTS];
  int     event_count = 0;
  int     run_cycles  = 2000;
  int     start_tick  = 4000;
  int     drain       = 3;
  bit     framer_model = 1'b0;
  bit     expect_complete = 1'b0;
  string  expect_names  [$];
  longint expect_values [$];
  int     expect_bound  [$];

  // A timestamp is an absolute tick since the last zero, or now+N / now-N
  function automatic void parse_tick(input string text, output int value, output bit relative);
    relative = 1'b0;
    value    = text.atoi();
    if (text.len() > 3 && text.substr(0, 2) == "now") begin
      relative = 1'b1;
      value    = text.substr(4, text.len() - 1).atoi();
      if (text.getc(3) == "-")
        value = -value;
    end
  endfunction

  function automatic void add_event(input event_t e);
    if (event_count >= MAX_EVENTS) begin
      $display("FAIL case has more than %0d events", MAX_EVENTS);
      $finish;
    end
    events[event_count] = e;
    event_count++;
  endfunction

  // Whitespace-separated words of one line
  function automatic void split(input string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" || line.getc(i) == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(line.getc(i))};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  task automatic read_case(input string path);
    int     file;
    string  line;
    string  word;
    int     a;
    int     b;
    int     c;
    int     fields;
    event_t e;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    while (!$feof(file)) begin
      string words [$];
      line = "";
      void'($fgets(line, file));
      split(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      word = words[0];
      e = '{kind: EVENT_HIT, cycle: 0, link: 0, tick: 0, relative: 1'b0, old_epoch: 1'b0, channel: 0, length: 0};

      if (word == "cycles" && words.size() == 2)
        run_cycles = words[1].atoi();
      else if (word == "start" && words.size() == 2)
        start_tick = words[1].atoi();
      else if (word == "drain" && words.size() == 2)
        drain = words[1].atoi();
      else if (word == "complete" && words.size() == 1)
        expect_complete = 1'b1;
      else if (word == "framer" && words.size() == 1)
        framer_model = 1'b1;
      else if ((word == "expect" || word == "atleast" || word == "atmost") && words.size() == 3) begin
        expect_names.push_back(words[1]);
        expect_values.push_back(longint'(words[2].atoi()));
        expect_bound.push_back((word == "atleast") ? 1 : (word == "atmost") ? -1 : 0);
      end else if (word == "burst" && words.size() == 6) begin
        // burst <cycle> <link> <count> <period> <timestamp>
        a      = words[1].atoi();
        b      = words[2].atoi();
        c      = words[3].atoi();
        fields = words[4].atoi();
        for (int i = 0; i < c; i++) begin
          e.cycle = a + i * fields;
          e.link  = b;
          parse_tick(words[5], e.tick, e.relative);
          add_event(e);
        end
      end else if ((word == "reset" || word == "txreset" || word == "stall") && words.size() == 3) begin
        e.kind   = (word == "reset") ? EVENT_RESET : (word == "txreset") ? EVENT_TX_RESET : EVENT_STALL;
        e.cycle  = words[1].atoi();
        e.length = words[2].atoi();
        add_event(e);
      end else if ((word == "zero" || word == "snapshot") && words.size() == 2) begin
        e.kind  = (word == "zero") ? EVENT_ZERO : EVENT_SNAPSHOT;
        e.cycle = words[1].atoi();
        add_event(e);
      end else if ((word == "window" || word == "enable") && words.size() == 3) begin
        // FIBER_WINDOW or FIBER_FILTER_ENABLE written in a cycle
        e.kind   = (word == "window") ? EVENT_WINDOW : EVENT_ENABLE;
        e.cycle  = words[1].atoi();
        e.length = words[2].atoi();
        add_event(e);
      end else if (words.size() >= 3 && words.size() <= 5 && (words[0].atoi() > 0 || words[0] == "0")) begin
        // <cycle> <link> <timestamp> [old] [ch=<ASIC channel>]
        bit ok;
        ok          = 1'b1;
        e.cycle     = words[0].atoi();
        e.link      = words[1].atoi();
        parse_tick(words[2], e.tick, e.relative);
        for (int w = 3; w < words.size(); w++)
          if (words[w] == "old")
            e.old_epoch = 1'b1;
          else if (words[w].len() > 3 && words[w].substr(0, 2) == "ch=")
            e.channel = words[w].substr(3, words[w].len() - 1).atoi();
          else
            ok = 1'b0;
        if (!ok || e.channel < 0 || e.channel > 31) begin
          $display("FAIL unparsed case line: %s", line);
          failed++;
        end else if (e.link < 0 || e.link >= LINK_COUNT) begin
          $display("FAIL link out of range: %s", line);
          failed++;
        end else
          add_event(e);
      end else begin
        $display("FAIL unparsed case line: %s", line);
        failed++;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int     cycle = 0;
  longint ticks;
  bit     epoch_bit = 1'b0;
  int     hold_left = 0;
  int     reset_left = 0;
  int     valid_wait = 0;
  int     tx_reset_left = 0;
  int     stall_left = 0;
  int     zeros = 0;

  // Input FIFOs are ring buffers, not an array of queues, because pop_front
  // on an array of queues inside an automatic task empties the whole queue
  // in the simulator release in use (5.046).
  hit_t   fifo_memory [LINK_COUNT][FIFO_DEPTH];
  int     fifo_head   [LINK_COUNT];
  int     fifo_size   [LINK_COUNT];
  int     out_level = 0;
  int     drain_phase = 0;

  function automatic hit_t fifo_front(input int l);
    return fifo_memory[l][fifo_head[l]];
  endfunction

  // ==========================================================================
  // Reference hits
  // ==========================================================================

  typedef enum int {
    STATE_FIFO, STATE_PIPE, STATE_WRITTEN, STATE_OUTPUT, STATE_DROPPED, STATE_FLUSHED, STATE_DISCARDED,
    STATE_LOST, STATE_FILTERED, STATE_RETIRED
  } hit_state_t;

  hit_state_t hit_state     [MAX_HITS];
  int         hit_link      [MAX_HITS];
  longint     hit_bucket    [MAX_HITS];
  int         hit_ts        [MAX_HITS];
  bit         hit_epoch     [MAX_HITS];
  int         hit_fate      [MAX_HITS];
  int         hit_fate_cycle[MAX_HITS];
  int         hit_slot      [MAX_HITS];
  int         hit_channel   [MAX_HITS];
  longint     hit_tick      [MAX_HITS];
  int         hit_count = 0;

  int         pipe [$];
  int         popped_last [$];
  int         overflow_count [string];
  int         segment = 0;

  // Expected counters
  longint     fate_expected [LANES][6];
  longint     histogram_expected [LANES * LINKS][32];
  longint     fates_at_snapshot [LANES][6];
  longint     discard_expected [LINK_COUNT];
  longint     hits_delivered = 0;
  longint     outputs = 0;
  longint     outputs_lane [LANES];
  int         pass_cycle [1024];
  int         frontier_last = -1;
  longint     latency_lane [LANES];
  longint     outputs_at_snapshot = 0;

  // Release times against the output budget. Ages are in ns of the case's
  // time, which runs at 1.5 ticks per cycle from start_tick until a zero.
  int         reach_cycle [1024];
  longint     reach_bucket = -1;
  bit         bucket_written [longint];
  longint     pass_lag_most = -1;
  longint     pass_age_most = -1;
  longint     first_delay_most = -1;
  longint     first_write_most = -1;
  longint     write_age_most = -1;
  longint     release_most = -1;
  longint     framer_free = 0;
  longint     framer_taken = 0;
  bit         snapshot_taken = 1'b0;
  int         snapshot_cycle = -1;

  // Merge age of the first hit that reaches the merge: its bucket age in the
  // sort copy of the time, and the cycles since that copy first showed the
  // bucket at age R, when it first heads a merge input and when it is
  // written to the output FIFO
  int         first_merge_id = -1;
  longint     merge_head_age = -1;
  longint     merge_head_age_q = -1;
  longint     merge_head_cycles = -1;
  longint     merge_write_age = -1;
  longint     merge_write_cycles = -1;

  // Framer model reading the output FIFO. A hit in time takes 320/9 ns of
  // line time (28.125 Mhit/s), a marker or a hit past the 4.8 us deadline one
  // tx_clk cycle (8 ns). Times are in ninths of a ns.
  typedef struct {
    bit     marker;
    longint tick;
    longint written;
  } out_word_t;

  out_word_t  out_queue [$];
  int         out_queue_hits = 0;
  int         out_peak = 0;
  int         out_peak_hits = 0;
  longint     line_free = 0;
  longint     line_sent = 0;
  longint     line_deadline = 0;

  // Output stream checks
  int         order_errors = 0;
  int         stream_errors = 0;
  int         frame_errors = 0;
  longint     last_bucket;
  int         last_key;
  bit         order_valid = 1'b0;
  int         frame_current = -1;
  bit         frame_open = 1'b0;
  bit         frame_any = 1'b1;
  int         frames_started = 0;
  longint     last_start_tick = -1;

  // Previous-cycle copies of the time inputs, as the sorter registers them
  longint     now_previous;
  bit         epoch_q_model = 1'b0;
  bit         epoch_previous = 1'b0;

  function automatic int signed10(input longint value);
    int v;
    v = int'(value & 1023);
    return (v >= 512) ? v - 1024 : v;
  endfunction

  function automatic int lane_of(input int link);
    return link / LINKS;
  endfunction

  // Age in ns of a tick in a cycle, exact to 4 ns since the sort copy of
  // the time is the case time rounded down to a tick
  function automatic longint age_ns(input int at_cycle, input longint tick);
    return 4 * (2 * longint'(start_tick) + 3 * longint'(at_cycle + 1) - 2 * tick);
  endfunction

  // ==========================================================================
  // Fiber filter reference
  // ==========================================================================

  // Each judgement of a filter is compared, when the segment between two
  // datapath resets ends, with the pairwise rule over every fiber hit that
  // entered that filter in the segment. A pair is judged with the window in
  // force when the later of the two entered.
  int     window_setting = 2;
  bit     enable_setting = 1'b1;
  int     entered [2][$];
  int     judged [2][$];
  bit     judged_kept [MAX_HITS];
  bit     judged_enable [MAX_HITS];
  int     hit_window [MAX_HITS];
  int     hit_order [MAX_HITS];
  int     enter_count = 0;
  int     pending_drop [2] = '{-1, -1};
  longint filter_expected [2];
  longint filter_judged [2];
  int     filter_errors = 0;

  // Stale heads dropped at the merge inputs, and the sequencer's retirements
  int     pending_stale [LANES];
  longint stale_expected [LANES];
  longint retire_seen [LANES];
  int     stale_errors = 0;
  int     stale_cycles = 0;
  int     stale_busiest = 0;

  function automatic int module_of(input int link);
    return (link >= 14 && link <= 17) ? 0 : (link >= 32 && link <= 35) ? 1 : -1;
  endfunction

  function automatic int fiber_channel(input int id);
    return 32 * ((hit_link[id] % LINKS) - 5) + hit_channel[id];
  endfunction

  function automatic longint tick_distance(input longint a, input longint b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic bit expected_keep(input int m, input int id);
    int window;
    foreach (entered[m][j]) begin
      automatic int other = entered[m][j];
      if (other == id)
        continue;
      window = (hit_order[other] > hit_order[id]) ? hit_window[other] : hit_window[id];
      if (tick_distance(hit_tick[id], hit_tick[other]) <= longint'(window)
          && fiber_channel(id) - fiber_channel(other) <= 1 && fiber_channel(other) - fiber_channel(id) <= 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic close_segment();
    for (int m = 0; m < 2; m++) begin
      foreach (judged[m][i]) begin
        automatic int id       = judged[m][i];
        automatic bit expected = !judged_enable[id] || expected_keep(m, id);
        if (expected != judged_kept[id]) begin
          filter_errors++;
          if (filter_errors < 5)
            $display("filter %0d judged hit %0d (link %0d channel %0d tick %0d) kept %0d, expected %0d",
                     m, id, hit_link[id], fiber_channel(id), hit_ts[id], judged_kept[id], expected);
        end
      end
      entered[m].delete();
      judged[m].delete();
    end
  endtask

  // Items taken by a filter from its lane, and judgements of fiber hits
  task automatic observe_filter(input int m, input bit taken, input item_t item, input bit judging,
                                input bit discard, input item_t head);
    int id;
    if (taken && module_of(int'(item.link)) == m) begin
      id = int'(item.hit[16:0]);
      entered[m].push_back(id);
      hit_window[id] = window_setting;
      hit_order[id]  = enter_count;
      enter_count++;
    end
    if (judging) begin
      id = int'(head.hit[16:0]);
      judged[m].push_back(id);
      judged_kept[id]   = !discard;
      judged_enable[id] = enable_setting;
      filter_judged[m]++;
      if (discard)
        pending_drop[m] = id;
    end
  endtask

  // ==========================================================================
  // Reference writer, evaluated in the S1 cycle of each popped hit
  // ==========================================================================

  task automatic writer_reference(input int id, input longint now_s1, input bit epoch_s1,
                                  input int frontier_s1, input int pop_cycle);
    int    bucket;
    int    age;
    int    fate;
    string key;

    bucket = (hit_ts[id] >> 1) & 1023;
    age    = signed10((now_s1 >> 1) - bucket);
    if (hit_epoch[id] != epoch_s1)
      fate = FATE_EPOCH;
    else if (age < -FUTURE)
      fate = FATE_EARLY;
    else if (age > WRITE_AGE)
      fate = FATE_LATE;
    else if (signed10(frontier_s1 + RING - bucket) <= 0)
      fate = FATE_BUSY;
    else begin
      key = $sformatf("%0d/%0d/%0d", segment, hit_link[id], hit_bucket[id]);
      if (!overflow_count.exists(key))
        overflow_count[key] = 0;
      if (overflow_count[key] >= SLOTS)
        fate = FATE_OVERFLOW;
      else begin
        fate = FATE_WRITE;
        hit_slot[id] = overflow_count[key];
        overflow_count[key]++;
      end
    end
    hit_fate[id]       = fate;
    hit_fate_cycle[id] = pop_cycle + 4;
  endtask

  // ==========================================================================
  // Output word checks
  // ==========================================================================

  task automatic output_word(input logic [HIT_WIDTH-1:0] word, input longint now_ticks, input bit epoch_now);
    int id;
    int link;
    int key;
    int frame;
    longint start;

    if (word[35]) begin
      frame = int'(word[32:29]);
      if (word[33] != epoch_now) begin
        frame_errors++;
        if (frame_errors < 5) $display("frame marker with epoch %0d, expected %0d", word[33], epoch_now);
      end
      if (!word[34]) begin
        start = now_ticks - ((now_ticks - 128 * frame) & 2047);
        if (start < 0 && now_ticks < 32768) begin
          frame_errors++;
          if (frame_errors < 5) $display("start of frame %0d that began before the zero", frame);
        end
        if (!frame_any && (frame_open || frame != ((frame_current + 1) & 15))) begin
          frame_errors++;
          if (frame_errors < 5) $display("start of frame %0d after frame %0d, open %0d", frame, frame_current, frame_open);
        end
        frame_current   = frame;
        frame_open      = 1'b1;
        frame_any       = 1'b0;
        frames_started++;
        last_start_tick = start;
      end else begin
        if (!frame_open || frame != frame_current) begin
          frame_errors++;
          if (frame_errors < 5) $display("end of frame %0d while frame %0d open %0d", frame, frame_current, frame_open);
        end
        frame_open = 1'b0;
      end
      return;
    end

    id = int'(word[16:0]);
    if (id >= hit_count) begin
      stream_errors++;
      if (stream_errors < 5) $display("output of unknown hit %0d", id);
      return;
    end
    link = int'(word[34:29]);
    if (link != hit_link[id] || int'(word[28:22]) != (hit_ts[id] & 127)) begin
      stream_errors++;
      if (stream_errors < 5) $display("output hit %0d with link %0d ts %0d, expected %0d %0d", id, link,
                                       word[28:22], hit_link[id], hit_ts[id] & 127);
    end
    if (hit_state[id] != STATE_WRITTEN) begin
      stream_errors++;
      if (stream_errors < 5) $display("output of hit %0d in state %0d fate %0d", id, hit_state[id], hit_fate[id]);
      return;
    end
    hit_state[id] = STATE_OUTPUT;

    // Release time of the hit and of the first hit of its bucket, less one
    // cycle for every hit merged ahead of it. The cases that check these
    // hold nothing but the hits of one burst.
    if (zeros == 0) begin
      automatic int     ring  = int'(hit_bucket[id] & 1023);
      automatic longint age   = age_ns(cycle, hit_tick[id]);
      automatic longint first;
      write_age_most = (age > write_age_most) ? age : write_age_most;
      if (id == first_merge_id) begin
        merge_write_age    = signed10((longint'(now) >> 1) - hit_bucket[id]);
        merge_write_cycles = longint'(cycle - reach_cycle[ring]);
      end
      release_most   = (age - 12 * outputs > release_most) ? age - 12 * outputs : release_most;
      if (!bucket_written.exists(hit_bucket[id])) begin
        bucket_written[hit_bucket[id]] = 1'b1;
        first = age_ns(cycle, 2 * hit_bucket[id]) - 12 * outputs;
        first_write_most = (first > first_write_most) ? first : first_write_most;
        if (longint'(cycle - pass_cycle[ring]) - outputs > first_delay_most)
          first_delay_most = longint'(cycle - pass_cycle[ring]) - outputs;
        if (age_ns(pass_cycle[ring], 2 * hit_bucket[id]) > pass_age_most)
          pass_age_most = age_ns(pass_cycle[ring], 2 * hit_bucket[id]);
        if (longint'(pass_cycle[ring] - reach_cycle[ring]) > pass_lag_most)
          pass_lag_most = longint'(pass_cycle[ring] - reach_cycle[ring]);
      end

      // A framer at the output capacity (28.125 Mhit/s, 320/9 ns a hit)
      // takes the hit when free, or drops it past the 600-tick deadline.
      // Times are in ninths of a ns.
      begin
        automatic longint written = 9 * 12 * longint'(cycle + 1);
        automatic longint take    = (written > framer_free) ? written : framer_free;
        if (9 * age + take - written <= 9 * 4800) begin
          framer_taken++;
          framer_free = take + 320;
        end
      end
    end
    outputs++;
    outputs_lane[lane_of(link)]++;
    if (longint'(cycle - pass_cycle[int'(hit_bucket[id] & 1023)]) > latency_lane[lane_of(link)])
      latency_lane[lane_of(link)] = longint'(cycle - pass_cycle[int'(hit_bucket[id] & 1023)]);

    key = (lane_of(link) * LINKS + link % LINKS) * SLOTS + hit_slot[id];
    if (order_valid && (hit_bucket[id] < last_bucket || (hit_bucket[id] == last_bucket && key <= last_key))) begin
      order_errors++;
      if (order_errors < 5) $display("hit %0d of bucket %0d key %0d after bucket %0d key %0d", id,
                                     hit_bucket[id], key, last_bucket, last_key);
    end
    order_valid = 1'b1;
    last_bucket = hit_bucket[id];
    last_key    = key;

    if (frame_open && int'((hit_bucket[id] >> 6) & 15) != frame_current) begin
      frame_errors++;
      if (frame_errors < 5) $display("hit %0d of bucket %0d inside frame %0d", id, hit_bucket[id], frame_current);
    end else if (!frame_open && !frame_any) begin
      frame_errors++;
      if (frame_errors < 5) $display("hit %0d between frames", id);
    end
  endtask

  // ==========================================================================
  // Stale merge heads
  // ==========================================================================

  // Every merge input whose head is RETIRE_AGE or more buckets old must pop
  // it in this cycle, by the merge node or as a stale drop, and an input
  // whose head is younger must not drop it.
  task automatic observe_stale();
    int stale_now;
    stale_now = 0;
    for (int k = 0; k < LANES; k++) begin
      automatic item_t head = dut.merge_item[k];
      automatic int    id   = int'(head.hit[16:0]);
      automatic int    age;
      automatic bit    old;
      automatic bit    dropped;
      if (!dut.merge_valid[k])
        continue;
      age     = signed10(longint'(dut.now_q >> 1) - longint'(head.hit[BUCKET_TOP:BUCKET_LOW]));
      old     = age >= RETIRE_AGE;
      dropped = dut.merge_pop[k] && !dut.merge.node_pop[k];
      stale_now += int'(old);
      if ((old && !dut.merge_pop[k]) || (!old && dropped)) begin
        stale_errors++;
        if (stale_errors < 5)
          $display("merge input %0d head %0d at age %0d: pop %0d, dropped %0d", k, id, age, dut.merge_pop[k],
                   dropped);
      end
      if (dropped) begin
        if (id >= hit_count || hit_state[id] != STATE_WRITTEN || lane_of(int'(head.link)) != k) begin
          stale_errors++;
          if (stale_errors < 5)
            $display("stale drop of hit %0d in state %0d on input %0d", id, hit_state[id], k);
        end else
          pending_stale[k] = id;
      end
    end
    if (stale_now > 0)
      stale_cycles++;
    if (stale_now > stale_busiest)
      stale_busiest = stale_now;
  endtask

  // ==========================================================================
  // Per-cycle model
  // ==========================================================================

  int     pending_discard [LINK_COUNT];
  bit     discard_answer = 1'b0;
  longint ticks_at [8];

  // Called in the middle of the cycle, when every DUT signal holds its value
  // of that cycle.
  task automatic monitor_cycle();
    bit datapath_reset;
    int frontier_now;

    datapath_reset = dut.datapath_reset;
    frontier_now   = int'(dut.frontier);
    begin

      // Cycle in which the frontier passed each bucket, for the latency
      // from the pass to the output write
      if (!dut.running)
        frontier_last = -1;
      else begin
        if (frontier_last >= 0)
          for (int b = frontier_last; b != frontier_now; b = (b + 1) & 1023)
            pass_cycle[b] = cycle;
        frontier_last = frontier_now;
      end

      // Cycle in which the sort copy of the time first shows each bucket at
      // age R
      if (reach_bucket < 0)
        reach_bucket = (longint'(now) >> 1) - READ_AGE;
      for (; reach_bucket <= (longint'(now) >> 1) - READ_AGE; reach_bucket++)
        reach_cycle[int'(reach_bucket & 1023)] = cycle;

      // ----------------------------------------------------------------------
      // Drop pulses of the filters' previous judgements
      // ----------------------------------------------------------------------
      // A drop pulse that meets the datapath reset is cleared with it, and
      // its hit is counted in FLUSH with the rest of the segment.
      for (int m = 0; m < 2; m++)
        if (pending_drop[m] >= 0) begin
          if (!datapath_reset) begin
            hit_state[pending_drop[m]] = STATE_FILTERED;
            filter_expected[m]++;
          end
          pending_drop[m] = -1;
        end

      // Stale drops of the previous cycle count in RETIRE unless the reset
      // meets them, which moves them to FLUSH
      for (int k = 0; k < LANES; k++) begin
        if (pending_stale[k] >= 0) begin
          if (!datapath_reset) begin
            hit_state[pending_stale[k]] = STATE_RETIRED;
            stale_expected[k]++;
          end else
            hit_state[pending_stale[k]] = STATE_FLUSHED;
          pending_stale[k] = -1;
        end
        if (!datapath_reset)
          retire_seen[k] += longint'(dut.retire_count[k]);
      end

      // ----------------------------------------------------------------------
      // Flush of everything in flight
      // ----------------------------------------------------------------------
      if (datapath_reset) begin
        foreach (pipe[i])
          hit_state[pipe[i]] = STATE_FLUSHED;
        pipe.delete();
        foreach (popped_last[i])
          hit_state[popped_last[i]] = STATE_FLUSHED;
        popped_last.delete();
        for (int id = 0; id < hit_count; id++)
          if (hit_state[id] == STATE_WRITTEN)
            hit_state[id] = STATE_FLUSHED;
        overflow_count.delete();
        close_segment();
        segment++;
        order_valid   = 1'b0;
        frame_any     = 1'b1;
        frame_open    = 1'b0;
      end

      // ----------------------------------------------------------------------
      // Writer outcome of the hits popped in the previous cycle
      // ----------------------------------------------------------------------
      foreach (popped_last[i]) begin
        writer_reference(popped_last[i], now_previous, epoch_q_model, frontier_now, cycle - 1);
        pipe.push_back(popped_last[i]);
      end
      popped_last.delete();

      for (int i = pipe.size() - 1; i >= 0; i--)
        if (hit_fate_cycle[pipe[i]] == cycle) begin
          automatic int id = pipe[i];
          fate_expected[lane_of(hit_link[id])][hit_fate[id]]++;
          if (hit_fate[id] == FATE_WRITE)
            histogram_expected[hit_link[id]][id % 32]++;
          hit_state[id] = (hit_fate[id] == FATE_WRITE) ? STATE_WRITTEN : STATE_DROPPED;
          pipe.delete(i);
        end

      // ----------------------------------------------------------------------
      // Pops, discards and output writes of the ending cycle
      // ----------------------------------------------------------------------
      for (int l = 0; l < LINK_COUNT; l++) begin
        if (in_pop[l]) begin
          automatic int id;
          if (fifo_size[l] == 0) begin
            stream_errors++;
            $display("pop of empty link %0d", l);
          end else begin
            id = int'(fifo_front(l)[16:0]);
            fifo_head[l] = (fifo_head[l] + 1) % FIFO_DEPTH;
            fifo_size[l]--;
            hit_state[id] = STATE_PIPE;
            popped_last.push_back(id);
          end
        end
        if (in_discard[l]) begin
          pending_discard[l] = fifo_size[l];
          discard_expected[l] += fifo_size[l];
          for (int i = 0; i < fifo_size[l]; i++)
            hit_state[int'(fifo_memory[l][(fifo_head[l] + i) % FIFO_DEPTH][16:0])] = STATE_DISCARDED;
          fifo_size[l] = 0;
        end
      end
      discard_answer = in_discard[0];

      if (!datapath_reset) begin
        if (first_merge_id < 0 && zeros == 0)
          for (int k = 0; k < LANES; k++)
            if (first_merge_id < 0 && dut.merge_valid[k]) begin
              automatic int id = int'(dut.merge_item[k].hit[16:0]);
              first_merge_id    = id;
              merge_head_age    = signed10((longint'(now) >> 1) - hit_bucket[id]);
              merge_head_age_q  = signed10((longint'(dut.now_q) >> 1) - hit_bucket[id]);
              merge_head_cycles = longint'(cycle - reach_cycle[int'(hit_bucket[id] & 1023)]);
            end
        observe_stale();
        observe_filter(0, dut.read_valid[1] && dut.read_pop[1], dut.read_item[1],
                       dut.filter[0].filter.ready && dut.filter[0].filter.head_fiber,
                       dut.filter[0].filter.discard, dut.filter[0].filter.head_item);
        observe_filter(1, dut.read_valid[3] && dut.read_pop[3], dut.read_item[3],
                       dut.filter[1].filter.ready && dut.filter[1].filter.head_fiber,
                       dut.filter[1].filter.discard, dut.filter[1].filter.head_item);
      end

      if (out_write) begin
        if (out_level >= FIFO_DEPTH) begin
          stream_errors++;
          $display("output FIFO written while full");
        end else
          out_level++;
        if (framer_model) begin
          automatic int id = int'(out_data[16:0]);
          out_queue.push_back('{marker: out_data[35], tick: (out_data[35] || id >= hit_count) ? 0 : hit_tick[id],
                                written: 9 * 12 * longint'(cycle + 1)});
          out_queue_hits += int'(!out_data[35]);
          out_peak      = (out_level > out_peak) ? out_level : out_peak;
          out_peak_hits = (out_queue_hits > out_peak_hits) ? out_queue_hits : out_peak_hits;
        end
        output_word(out_data, ticks_at[(cycle + 6) % 8], epoch_previous);
      end

      // A snapshot holds the events of the cycles before its own
      if (snapshot) begin
        snapshot_taken      = 1'b1;
        outputs_at_snapshot = outputs - longint'(out_write && !out_data[35]);
        for (int k = 0; k < LANES; k++)
          for (int f = 0; f < 6; f++)
            fates_at_snapshot[k][f] = fate_expected[k][f];
        for (int k = 0; k < LANES; k++)
          if (dut.fate_valid[k] && !datapath_reset)
            fates_at_snapshot[k][dut.fate[k]]--;
      end

      // The framer starts afresh after a transmit reset
      if (tx_in_reset) begin
        frame_any  = 1'b1;
        frame_open = 1'b0;
      end

      now_previous   = longint'(now);
      epoch_previous = epoch_q_model;
      if (now_valid)
        epoch_q_model = now_epoch;
    end
  endtask

  // ==========================================================================
  // Framer model
  // ==========================================================================

  // Takes every word written up to the start of this cycle that the line has
  // room for. Ages follow age_ns, so the model holds only before a zero.
  task automatic framer_read();
    longint limit;
    limit = 9 * 12 * longint'(cycle);
    while (stall_left == 0 && out_queue.size() > 0) begin
      automatic out_word_t word = out_queue[0];
      automatic longint    take = (word.written > line_free) ? word.written : line_free;
      if (take > limit)
        break;
      if (word.marker)
        line_free = take + 72;
      else if (72 * (longint'(start_tick) - word.tick) + take > 9 * 4800) begin
        line_deadline++;
        line_free = take + 72;
      end else begin
        line_sent++;
        line_free = take + 320;
      end
      out_queue_hits -= int'(!word.marker);
      void'(out_queue.pop_front());
      out_level--;
    end
  endtask

  // ==========================================================================
  // Stimulus, one cycle at a time
  // ==========================================================================

  bit zero_now = 1'b0;

  task automatic apply_cycle();

    // Time: 1.5 ticks per 12 ns cycle, frozen by the hold for the four
    // cycles before a zero
    for (int i = 0; i < event_count; i++)
      if (events[i].kind == EVENT_ZERO && events[i].cycle == cycle + 4)
        hold_left = 4;
    if (hold_left > 0) begin
      hold_left--;
      zero_now = hold_left == 0;
    end else if (zero_now) begin
      zero_now  = 1'b0;
      ticks     = 0;
      epoch_bit = !epoch_bit;
      zeros++;
    end else
      ticks += (cycle % 2 == 0) ? 1 : 2;
    ticks_at[cycle % 8] = ticks;

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        valid_wait = 3;
    end else if (valid_wait > 0)
      valid_wait--;
    if (tx_reset_left > 0) tx_reset_left--;
    if (stall_left > 0)    stall_left--;

    snapshot    <= 1'b0;
    bus_request <= 1'b0;

    for (int i = 0; i < event_count; i++) begin
      if (events[i].cycle != cycle)
        continue;
      case (events[i].kind)
        EVENT_HIT: begin
          automatic int     id   = hit_count;
          automatic longint tick = events[i].relative ? ticks + events[i].tick : longint'(events[i].tick);
          automatic int     l    = events[i].link;
          automatic bit     e    = events[i].old_epoch ? !epoch_bit : epoch_bit;
          if (id >= MAX_HITS) begin
            $display("FAIL case has more than %0d hits", MAX_HITS);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
          end
          hit_count++;
          hit_link[id]    = l;
          hit_channel[id] = events[i].channel;
          hit_ts[id]     = int'(tick & 2047);
          hit_bucket[id] = (longint'(zeros) << 40) + (tick >>> 1);
          hit_tick[id]   = (longint'(zeros) << 40) + tick;
          hit_epoch[id]  = e;
          hit_slot[id]   = 0;
          if (reset_left > 0 || fifo_size[l] >= FIFO_DEPTH)
            hit_state[id] = STATE_LOST;
          else begin
            hit_state[id] = STATE_FIFO;
            hits_delivered++;
            fifo_memory[l][(fifo_head[l] + fifo_size[l]) % FIFO_DEPTH] =
              {1'b0, e, (l % 18) >= 14, 11'(tick & 2047), 5'(events[i].channel), 17'(id)};
            fifo_size[l]++;
          end
        end
        EVENT_RESET:    reset_left    = events[i].length;
        EVENT_TX_RESET: tx_reset_left = events[i].length;
        EVENT_STALL:    stall_left    = events[i].length;
        EVENT_SNAPSHOT: begin
          snapshot       <= 1'b1;
          snapshot_cycle  = cycle;
        end
        EVENT_WINDOW, EVENT_ENABLE: begin
          bus_request    <= 1'b1;
          bus_write      <= 1'b1;
          bus_address    <= (events[i].kind == EVENT_WINDOW) ? 15'h3801 : 15'h3802;
          bus_write_data <= 32'(events[i].length);
          if (events[i].kind == EVENT_WINDOW)
            window_setting = (events[i].length > 2) ? 2 : events[i].length;
          else
            enable_setting = events[i].length[0];
        end
        default: ;
      endcase
    end

    // Output FIFO read by the framer
    if (framer_model)
      framer_read();
    else begin
      drain_phase++;
      if (stall_left == 0 && drain_phase >= drain && out_level > 0) begin
        drain_phase = 0;
        out_level--;
      end
    end

    for (int l = 0; l < LINK_COUNT; l++) begin
      in_valid[l]         <= fifo_size[l] > 0;
      in_data[l]          <= (fifo_size[l] > 0) ? fifo_front(l) : hit_t'(0);
      in_discard_done[l]  <= discard_answer;
      in_discard_count[l] <= 10'(pending_discard[l]);
    end

    rst         <= reset_left > 0;
    now         <= 16'(ticks);
    now_epoch   <= epoch_bit;
    now_young   <= ticks < 32768;
    now_valid   <= reset_left == 0 && valid_wait == 0;
    tx_in_reset <= tx_reset_left > 0;
    out_free    <= 10'(FIFO_DEPTH - out_level);
  endtask

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic bus_read(input logic [14:0] address, output logic [31:0] data, output bit answered);
    @(posedge clk);
    #1;
    bus_request = 1'b1;
    bus_write   = 1'b0;
    bus_address = address;
    @(posedge clk);
    #1;
    bus_request = 1'b0;
    answered = 1'b0;
    data     = '0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      if (bus_done) begin
        answered = 1'b1;
        data     = bus_read_data;
        break;
      end
      @(posedge clk);
    end
    if (!answered)
      @(posedge clk);
  endtask

  task automatic bus_write_register(input logic [14:0] address, input logic [31:0] data);
    @(posedge clk);
    #1;
    bus_request    = 1'b1;
    bus_write      = 1'b1;
    bus_address    = address;
    bus_write_data = data;
    @(posedge clk);
    #1;
    bus_request = 1'b0;
    bus_write   = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  function automatic logic [14:0] lane_address(input int lane, input int offset);
    return 15'(16'h3000 + 16'h100 * lane + offset);
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string  case_path;
  string  fate_names [6] = '{"WRITES", "EPOCH", "EARLY", "LATE", "BUSY", "OVERFLOW"};

  initial begin
    logic [31:0] value;
    logic [31:0] snap_value;
    bit          answered;
    longint      live [LANES][32];
    longint      global_live [5];
    bit          all_answered;
    bit          ok;
    string       detail;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL no +case= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("case %s", case_path);
    read_case(case_path);
    ticks = start_tick;

    // Power-up
    rst            = 1'b1;
    por            = 1'b1;
    now            = 16'(ticks);
    now_epoch      = 1'b0;
    now_young      = 1'b1;
    now_valid      = 1'b0;
    snapshot       = 1'b0;
    in_valid       = '0;
    in_data        = '0;
    in_discard_done  = '0;
    in_discard_count = '0;
    out_free       = 10'(FIFO_DEPTH);
    tx_in_reset    = 1'b0;
    bus_request    = 1'b0;
    bus_write      = 1'b0;
    bus_address    = '0;
    bus_write_data = '0;
    now_previous   = ticks;
    for (int l = 0; l < LINK_COUNT; l++) begin
      pending_discard[l] = 0;
      fifo_head[l]       = 0;
      fifo_size[l]       = 0;
    end
    for (int k = 0; k < LANES; k++)
      pending_stale[k] = -1;
    repeat (5) @(posedge clk);
    #1;
    por = 1'b0;
    repeat (3) @(posedge clk);

    // Case and quiet tail
    // Inputs change 1 ns after a rising edge and outputs are sampled at the
    // falling edge, so no input moves in the same time step as the clock.
    for (cycle = 0; cycle < run_cycles + 2500; cycle++) begin
      @(posedge clk);
      #1;
      apply_cycle();
      @(negedge clk);
      monitor_cycle();
    end

    // ------------------------------------------------------------------------
    // Counters, live and after a final snapshot
    // ------------------------------------------------------------------------
    all_answered = 1'b1;
    for (int k = 0; k < LANES; k++)
      for (int r = 0; r < 32; r++)
        if (r <= 7 || (r >= 16 && r <= 24)) begin
          bus_read(lane_address(k, r), value, answered);
          all_answered &= answered;
          live[k][r] = value;
        end
    for (int g = 0; g < 5; g++) begin
      bus_read(15'(16'h3400 + g), value, answered);
      all_answered &= answered;
      global_live[g] = value;
    end
    check("bus", all_answered, "every counter answered within eight cycles");
    for (int k = 0; k < LANES; k++)
      $display("lane %0d: WRITES %0d EPOCH %0d EARLY %0d LATE %0d BUSY %0d OVERFLOW %0d RETIRE %0d FLUSH %0d",
               k, live[k][0], live[k][1], live[k][2], live[k][3], live[k][4], live[k][5], live[k][6], live[k][7]);
    $display("pass to output, most cycles per lane: %0d %0d %0d %0d",
             latency_lane[0], latency_lane[1], latency_lane[2], latency_lane[3]);
    $display("age R to pass %0d cycles, oldest tick at the pass %0d ns, pass to first write %0d cycles",
             pass_lag_most, pass_age_most, first_delay_most);
    $display("first write %0d ns after the oldest tick, latest write %0d ns, release %0d ns + 12 ns a hit ahead",
             first_write_most, write_age_most, release_most);
    $display("framer at the output capacity takes %0d of %0d hits within 4800 ns", framer_taken, outputs);
    if (first_merge_id >= 0)
      $display("first hit at the merge: bucket age %0d (%0d in now_q) %0d cycles after age R, written at age %0d %0d cycles after",
               merge_head_age, merge_head_age_q, merge_head_cycles, merge_write_age, merge_write_cycles);
    if (framer_model)
      $display("framer model: %0d sent, %0d past the deadline, output FIFO at most %0d words, %0d of them hits",
               line_sent, line_deadline, out_peak, out_peak_hits);
    $display("MERGED %0d OUT_FULL %0d OUT_REFUSED %0d FILTER_A %0d FILTER_B %0d",
             global_live[0], global_live[1], global_live[2], global_live[3], global_live[4]);
    begin
      longint discarded;
      discarded = 0;
      for (int l = 0; l < LINK_COUNT; l++)
        discarded += live[l / LINKS][16 + l % LINKS];
      $display("FIFO_DISCARD %0d in all, hits delivered %0d, sent %0d", discarded, hits_delivered, outputs);
    end

    // Snapshot copies taken during the case
    if (snapshot_taken) begin
      ok = 1'b1;
      for (int k = 0; k < LANES; k++)
        for (int f = 0; f < 6; f++) begin
          bus_read(lane_address(k, 8'h20 + f), value, answered);
          if (!answered || longint'(value) != fates_at_snapshot[k][f]) begin
            ok = 1'b0;
            $display("snapshot lane %0d %s = %0d, expected %0d", k, fate_names[f], value, fates_at_snapshot[k][f]);
          end
        end
      bus_read(15'h3420, value, answered);
      if (!answered || longint'(value) != outputs_at_snapshot) begin
        ok = 1'b0;
        $display("snapshot MERGED = %0d, expected %0d", value, outputs_at_snapshot);
      end
      check("snapshot-in-run", ok, $sformatf("copies of cycle %0d", snapshot_cycle));

      // The histogram copies of a lane add up to its WRITES copy
      ok = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        longint sum;
        sum = 0;
        for (int l = k * LINKS; l < (k + 1) * LINKS; l++)
          for (int t = 0; t < 32; t++) begin
            bus_read(15'(16'h5800 + 16'(32 * l + t)), value, answered);
            ok &= answered;
            sum += longint'(value);
          end
        if (sum != fates_at_snapshot[k][FATE_WRITE]) begin
          ok = 1'b0;
          $display("snapshot histograms of lane %0d add up to %0d, WRITES %0d", k, sum,
                   fates_at_snapshot[k][FATE_WRITE]);
        end
      end
      check("histogram-snapshot-in-run", ok, "each lane's histogram copies add up to its WRITES copy");
    end

    @(posedge clk);
    #1;
    snapshot = 1'b1;
    @(posedge clk);
    #1;
    snapshot = 1'b0;
    ok = 1'b1;
    for (int k = 0; k < LANES; k++)
      for (int r = 0; r < 32; r++)
        if (r <= 7 || (r >= 16 && r <= 24)) begin
          bus_read(lane_address(k, 8'h20 + r), snap_value, answered);
          if (!answered || longint'(snap_value) != live[k][r]) begin
            ok = 1'b0;
            $display("snapshot of lane %0d register %0h = %0d, live %0d", k, r, snap_value, live[k][r]);
          end
        end
    for (int g = 0; g < 5; g++) begin
      bus_read(15'(16'h3420 + g), snap_value, answered);
      if (!answered || longint'(snap_value) != global_live[g]) begin
        ok = 1'b0;
        $display("snapshot of global %0d = %0d, live %0d", g, snap_value, global_live[g]);
      end
    end
    check("snapshot-quiet", ok, "snapshot copies equal the live counters");

    // Histograms of the written hits, whose payload bits 4:0 are their id
    begin
      int errors;
      int unanswered;
      longint sum;
      errors     = 0;
      unanswered = 0;
      sum        = 0;
      for (int s = 0; s < 2; s++)
        for (int l = 0; l < LINK_COUNT; l++)
          for (int t = 0; t < 32; t++) begin
            bus_read(15'(16'h5000 + 16'(s) * 16'h800 + 16'(32 * l + t)), value, answered);
            unanswered += !answered;
            if (longint'(value) != histogram_expected[l][t]) begin
              errors++;
              if (errors < 5)
                $display("HISTOGRAM[%0d][%0d]%s = %0d, expected %0d", l, t, s ? " snapshot" : "", value,
                         histogram_expected[l][t]);
            end
            sum += (s == 0) ? longint'(value) : 0;
          end
      check("histograms", errors == 0 && unanswered == 0,
            $sformatf("%0d bins live and snapshot, %0d mismatches, %0d unanswered, %0d hits", 2 * 32 * LINK_COUNT,
                      errors, unanswered, sum));
    end

    // ------------------------------------------------------------------------
    // Configuration registers, histograms, decode errors and CLEAR
    // ------------------------------------------------------------------------
    begin
      logic [31:0] window;
      logic [31:0] enable;
      logic [31:0] status;
      logic [31:0] histogram;
      bit          answers [6];
      bit          write_answered;
      bus_read(15'h3801, window, answers[0]);
      bus_read(15'h3802, enable, answers[1]);
      bus_read(15'h3803, status, answers[2]);
      bus_read(15'h5000 + 15'd32 * 15'd35 + 15'd31, histogram, answers[3]);
      bus_read(15'h3FFF, value, answers[4]);
      bus_read(15'h5480, value, answers[5]);
      check("registers", answers[0] && answers[1] && answers[2] && answers[3] && !answers[4] && !answers[5]
                         && window == 32'(window_setting) && enable == 32'(enable_setting)
                         && histogram == histogram_expected[35][31] && status >= READ_AGE - 1 && status <= 255,
            $sformatf("window %0d enable %0d status %0d histogram %0d, undecoded answered %0d %0d",
                      window, enable, status, histogram, answers[4], answers[5]));
      bus_write_register(15'h3801, 32'd7);
      bus_write_register(15'h3802, 32'd0);
      bus_read(15'h3801, window, answers[0]);
      bus_read(15'h3802, enable, answers[1]);
      check("register-write", window == 2 && enable == 0, $sformatf("window %0d enable %0d", window, enable));

      // Write to the read-only STATUS offset
      write_answered = 1'b0;
      fork
        bus_write_register(15'h3803, 32'd1);
        repeat (10) begin
          @(negedge clk);
          if (bus_done) write_answered = 1'b1;
        end
      join
      bus_read(15'h3801, window, answers[0]);
      bus_read(15'h3802, enable, answers[1]);
      check("register-write-undecoded", !write_answered && window == 2 && enable == 0,
            $sformatf("answered %0d, window %0d enable %0d", write_answered, window, enable));
    end

    // CLEAR zeroes the live counters and leaves their snapshot copies
    begin
      logic [31:0] kept_lane [LANES][32];
      logic [31:0] kept_global [5];
      for (int k = 0; k < LANES; k++)
        for (int r = 0; r < 32; r++)
          if (r <= 7 || (r >= 16 && r <= 24))
            bus_read(lane_address(k, r + 32), kept_lane[k][r], answered);
      for (int g = 0; g < 5; g++)
        bus_read(15'(16'h3420 + g), kept_global[g], answered);

      bus_write_register(15'h3800, 32'd0);
      ok = 1'b1;
      for (int k = 0; k < LANES; k++)
        for (int r = 0; r < 64; r++)
          if ((r & 31) <= 7 || ((r & 31) >= 16 && (r & 31) <= 24)) begin
            bus_read(lane_address(k, r), value, answered);
            if (!answered || value != (r >= 32 ? kept_lane[k][r & 31] : 32'd0)) begin
              ok = 1'b0;
              $display("after CLEAR lane %0d register %0h = %0d", k, r, value);
            end
          end
      for (int g = 0; g < 5; g++) begin
        bus_read(15'(16'h3400 + g), value, answered);
        ok &= answered && value == 0;
        bus_read(15'(16'h3420 + g), value, answered);
        ok &= answered && value == kept_global[g];
      end
    end
    check("clear", ok, "every live counter reads 0 and every snapshot copy keeps its value after CLEAR");

    // CLEAR leaves the histogram snapshot copies
    begin
      int errors;
      errors = 0;
      for (int l = 0; l < LINK_COUNT; l++)
        for (int t = 0; t < 32; t += 3) begin
          bus_read(15'(16'h5000 + 16'(32 * l + t)), value, answered);
          errors += !answered || value != 0;
          bus_read(15'(16'h5800 + 16'(32 * l + t)), value, answered);
          errors += !answered || longint'(value) != histogram_expected[l][t];
        end
      check("histogram-clear", errors == 0, $sformatf("%0d bins wrong after CLEAR", errors));
    end

    // ------------------------------------------------------------------------
    // Writer outcomes against the reference
    // ------------------------------------------------------------------------
    for (int k = 0; k < LANES; k++) begin
      ok     = 1'b1;
      detail = "";
      for (int f = 0; f < 6; f++) begin
        detail = {detail, $sformatf(" %s %0d/%0d", fate_names[f], live[k][f], fate_expected[k][f])};
        ok &= live[k][f] == fate_expected[k][f];
      end
      check($sformatf("fates-lane%0d", k), ok, detail);
    end

    ok = 1'b1;
    for (int l = 0; l < LINK_COUNT; l++)
      if (live[l / LINKS][16 + l % LINKS] != discard_expected[l]) begin
        ok = 1'b0;
        $display("FIFO_DISCARD link %0d = %0d, expected %0d", l, live[l / LINKS][16 + l % LINKS], discard_expected[l]);
      end
    check("fifo-discard", ok, "per link");

    close_segment();
    check("filter", filter_errors == 0,
          $sformatf("%0d judgements against the pairwise rule, %0d and %0d fiber hits judged",
                    filter_errors, filter_judged[0], filter_judged[1]));
    check("filter-count", global_live[3] == filter_expected[0] && global_live[4] == filter_expected[1],
          $sformatf("FILTER_A %0d/%0d FILTER_B %0d/%0d", global_live[3], filter_expected[0],
                    global_live[4], filter_expected[1]));
    begin
      string retire_detail;
      ok = stale_errors == 0;
      retire_detail = "";
      for (int k = 0; k < LANES; k++) begin
        ok &= longint'(live[k][6]) == retire_seen[k] + stale_expected[k];
        retire_detail = {retire_detail, $sformatf(" lane %0d %0d = %0d + %0d", k, live[k][6], retire_seen[k],
                                                  stale_expected[k])};
      end
      check("stale", ok, $sformatf("%0d drain errors, stale heads in %0d cycles, at most %0d at once; RETIRE%s",
                                   stale_errors, stale_cycles, stale_busiest, retire_detail));
    end
    check("merged", global_live[0] == outputs, $sformatf("MERGED %0d, hits written to the output FIFO %0d",
                                                          global_live[0], outputs));
    check("stream", stream_errors == 0, $sformatf("%0d unknown, duplicate or unwritten outputs", stream_errors));
    check("order", order_errors == 0, $sformatf("%0d order violations in %0d hits", order_errors, outputs));
    check("frames", frame_errors == 0 && (run_cycles < 1000 || frames_started > 0),
          $sformatf("%0d marker errors, %0d frames started", frame_errors, frames_started));
    check("frames-keep-up", last_start_tick >= 0 && ticks - last_start_tick <= 520,
          $sformatf("last frame start %0d ticks behind the time", ticks - last_start_tick));

    begin
      longint dropped;
      longint fifo_left;
      dropped = global_live[0] + global_live[1] + global_live[2] + global_live[3] + global_live[4];
      for (int k = 0; k < LANES; k++) begin
        for (int f = 1; f <= 7; f++)
          dropped += live[k][f];
        for (int i = 0; i < LINKS; i++)
          dropped += live[k][16 + i];
      end
      fifo_left = 0;
      for (int l = 0; l < LINK_COUNT; l++)
        fifo_left += fifo_size[l];
      check("identity", hits_delivered == dropped && fifo_left == 0,
            $sformatf("HITS %0d, counted %0d, left in FIFOs %0d", hits_delivered, dropped, fifo_left));
    end

    if (framer_model)
      check("framer-drained", out_queue.size() == 0 && line_sent + line_deadline == outputs && zeros == 0,
            $sformatf("%0d words left, %0d sent and %0d past the deadline of %0d written, %0d zeros", out_queue.size(),
                      line_sent, line_deadline, outputs, zeros));

    if (expect_complete) begin
      longint written_left;
      written_left = 0;
      for (int id = 0; id < hit_count; id++)
        if (hit_state[id] == STATE_WRITTEN)
          written_left++;
      check("complete", written_left == 0, $sformatf("%0d written hits never sent", written_left));
    end

    foreach (expect_names[i]) begin
      longint actual;
      string  name;
      name   = expect_names[i];
      actual = -1;
      if (name == "outputs")
        actual = outputs;
      else if (name == "hits")
        actual = hits_delivered;
      else if (name == "MERGED")
        actual = global_live[0];
      else if (name == "OUT_FULL")
        actual = global_live[1];
      else if (name == "OUT_REFUSED")
        actual = global_live[2];
      else if (name == "FILTER_A")
        actual = global_live[3];
      else if (name == "FILTER_B")
        actual = global_live[4];
      else if (name == "FIFO_DISCARD") begin
        actual = 0;
        for (int l = 0; l < LINK_COUNT; l++)
          actual += live[l / LINKS][16 + l % LINKS];
      end
      else if (name.len() > 1) begin
        automatic int    lane = name.getc(name.len() - 1) - "0";
        automatic string base = name.substr(0, name.len() - 2);
        automatic string lane_names [8] = '{"WRITES", "EPOCH", "EARLY", "LATE", "BUSY", "OVERFLOW", "RETIRE", "FLUSH"};
        for (int r = 0; r < 8; r++)
          if (base == lane_names[r] && lane >= 0 && lane < LANES)
            actual = live[lane][r];
        if (base == "outputs" && lane >= 0 && lane < LANES)
          actual = outputs_lane[lane];
        if (base == "latency" && lane >= 0 && lane < LANES)
          actual = latency_lane[lane];
        if (base == "stale" && lane >= 0 && lane < LANES)
          actual = stale_expected[lane];
      end
      if (name == "pass_lag")
        actual = pass_lag_most;
      else if (name == "pass_age_ns")
        actual = pass_age_most;
      else if (name == "first_delay")
        actual = first_delay_most;
      else if (name == "first_write_ns")
        actual = first_write_most;
      else if (name == "time_left_ns")
        actual = (first_write_most < 0) ? -1 : 4800 - first_write_most;
      else if (name == "write_age_ns")
        actual = write_age_most;
      else if (name == "release_ns")
        actual = release_most;
      else if (name == "framer_taken")
        actual = (write_age_most < 0) ? -1 : framer_taken;
      else if (name == "merge_head_age")
        actual = merge_head_age;
      else if (name == "merge_head_cycles")
        actual = merge_head_cycles;
      else if (name == "merge_write_age")
        actual = merge_write_age;
      else if (name == "merge_write_cycles")
        actual = merge_write_cycles;
      else if (name == "out_peak" && framer_model)
        actual = out_peak;
      else if (name == "out_peak_hits" && framer_model)
        actual = out_peak_hits;
      else if (name == "line_sent" && framer_model)
        actual = line_sent;
      else if (name == "line_deadline" && framer_model)
        actual = line_deadline;
      if (expect_bound[i] < 0)
        check($sformatf("atmost-%s", name), actual >= 0 && actual <= expect_values[i],
              $sformatf("%0d, expected at most %0d", actual, expect_values[i]));
      else if (expect_bound[i] > 0)
        check($sformatf("atleast-%s", name), actual >= expect_values[i],
              $sformatf("%0d, expected at least %0d", actual, expect_values[i]));
      else
        check($sformatf("expect-%s", name), actual == expect_values[i],
              $sformatf("%0d, expected %0d", actual, expect_values[i]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
