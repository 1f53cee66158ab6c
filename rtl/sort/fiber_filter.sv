// ============================================================================
// fiber_filter.sv
// Fiber cluster filter on one sorter lane stream
// ============================================================================

module fiber_filter
  import sorter_pkg::*;
#(
  parameter int FIRST_LINK = 14
) (
  input  logic       clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst,
  /* verilator lint_on SYNCASYNCNET */

  // Settings
  input  logic       enable,
  input  logic [1:0] window,
  input  bucket_t    frontier,

  // Lane read stream and the lane's oldest busy bucket
  input  logic       in_valid,
  input  item_t      in_item,
  output logic       in_pop,
  input  logic       in_busy_valid,
  input  bucket_t    in_busy_bucket,

  // Filtered stream to the merge and the filter's oldest busy bucket
  output logic       out_valid,
  output item_t      out_item,
  input  logic       out_pop,
  output logic       out_busy_valid,
  output bucket_t    out_busy_bucket,

  // One pulse per dropped fiber hit
  output logic       drop
);

  // A new hit can only meet hits of its own and the previous bucket, at most
  // 16 + 15 of them, so 32 window entries hold every possible partner.
  localparam int ENTRIES    = 32;

  // Buckets b and b + 1 of one lane hold at most 2 x 36 items, and b must be
  // held until b + 1 is complete, so the limit leaves room for both and more.
  localparam int HELD_LIMIT = 120;
  localparam int STORE_LOG2 = 9;
  localparam int FLAG_LOG2  = 7;
  localparam int AHEAD_LOG2 = 2;

  typedef logic [ITEM_HIT_WIDTH+6:0] stored_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bucket_t bucket_of_item(input item_t item);
    return item.hit[BUCKET_TOP:BUCKET_LOW];
  endfunction

  function automatic logic tick_of_item(input item_t item);
    return item.hit[BUCKET_LOW-1];
  endfunction

  function automatic logic [6:0] channel_of_item(input item_t item);
    return {2'(item.link - 6'(FIRST_LINK)), item.hit[21:17]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic fiber_link(input logic [5:0] link);
    return link >= 6'(FIRST_LINK) && link <= 6'(FIRST_LINK + 3);
  endfunction

  // ==========================================================================
  // Oldest bucket still to arrive
  // ==========================================================================

  // The lane's busy bucket describes the cycle before, so the frontier is
  // taken one cycle late to match it. When the lane is idle every bucket
  // older than that frontier has arrived. The stream head needs no term of
  // its own. In its first cycle the lane's busy bucket still covers it, and
  // it waits longer only while the filter refuses input, which it does only
  // when it holds far more than two buckets of older hits.
  logic    s0_valid;
  item_t   s0_item;
  bucket_t frontier_q;
  logic    upstream_valid;
  bucket_t upstream_bucket;
  bucket_t arrived_below;

  assign upstream_valid  = s0_valid || in_busy_valid;
  assign upstream_bucket = s0_valid      ? bucket_of_item(s0_item)
                         : in_busy_valid ? in_busy_bucket
                         :                 frontier_q;

  // arrived_below only moves forward, so taking it a cycle late is safe
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frontier_q    <= '0;
      arrived_below <= '0;
    end else begin
      frontier_q    <= frontier;
      arrived_below <= upstream_bucket;
    end

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic       accepting;
  logic       s0_fiber;
  logic [5:0] s0_even_pair;
  logic [6:0] s0_odd_pair;
  logic [1:0] s0_step;
  bucket_t    last_bucket;
  bucket_t    previous_bucket;
  bucket_t    step_distance;
  logic [6:0] in_channel;
  logic       insert;

  assign in_pop = in_valid && accepting;

  // Buckets from the latest fiber hit ahead of the lane head to the head,
  // as 0, 1 or 2 for two and more
  assign previous_bucket = insert ? bucket_of_item(s0_item) : last_bucket;
  assign step_distance   = bucket_of_item(in_item) - previous_bucket;
  assign in_channel      = channel_of_item(in_item);

  // The insert flag has a flop of its own, because it starts the window
  // shift and the judgement's wait for a falling entry.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s0_valid    <= 1'b0;
      insert      <= 1'b0;
      last_bucket <= '0;
    end else begin
      s0_valid <= in_pop;
      insert   <= in_pop && fiber_link(in_item.link);
      if (insert)
        last_bucket <= bucket_of_item(s0_item);
    end

  always_ff @(posedge clk)
    if (in_pop) begin
      s0_item      <= in_item;
      s0_fiber     <= fiber_link(in_item.link);
      s0_even_pair <= in_channel[6:1];
      s0_odd_pair  <= 7'((8'(in_channel) + 8'd1) >> 1);
      s0_step      <= (step_distance == '0) ? 2'd0 : (step_distance == bucket_t'(1)) ? 2'd1 : 2'd2;
    end

  // ==========================================================================
  // Partner window
  // ==========================================================================

  // Channels c and d are equal or adjacent exactly when c / 2 = d / 2 or
  // (c + 1) / 2 = (d + 1) / 2. Ages count buckets back from the latest fiber
  // hit and stop at 2, beyond every partner.
  // Each entry field is a packed array of its own, because Icarus 13 aborts
  // on a member select of an unpacked array of packed structs.
  logic [ENTRIES-1:0][5:0] entry_even_pair;
  logic [ENTRIES-1:0][6:0] entry_odd_pair;
  logic [ENTRIES-1:0]      entry_tick;
  logic [ENTRIES-1:0][1:0] entry_age;
  logic [ENTRIES-1:0]      keep;
  logic [ENTRIES-1:0]      resident;
  logic [ENTRIES-1:0]      oldest;
  logic [ENTRIES-1:0]      reach;
  logic [ENTRIES-1:0]      match;
  logic [1:0]              aged [ENTRIES];
  logic                    take_window;
  logic                    fall;

  // Reach of the new hit into entries of its own bucket (same) and of the
  // bucket before (next), by entry tick. FIBER_WINDOW 3 acts as 2.
  logic [1:0] width;
  logic       tick_new;
  logic [1:0] same;
  logic [1:0] next;
  logic [1:0] reach_age0;
  logic [1:0] reach_age1;

  assign width    = (window == 2'd3) ? 2'd2 : window;
  assign tick_new = tick_of_item(s0_item);

  always_comb
    for (int x = 0; x < 2; x++) begin
      same[x]       = width != 2'd0 || tick_new == 1'(x);
      next[x]       = (width == 2'd2) ? (!tick_new || x == 1) : (width == 2'd1 && !tick_new && x == 1);
      reach_age0[x] = (s0_step == 2'd0) ? same[x] : (s0_step == 2'd1) ? next[x] : 1'b0;
      reach_age1[x] = (s0_step == 2'd0) && next[x];
    end

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      reach[i] = (entry_age[i] == 2'd0) ? reach_age0[entry_tick[i]]
               : (entry_age[i] == 2'd1) ? reach_age1[entry_tick[i]]
               :                          1'b0;
      match[i] = resident[i] && reach[i]
              && (entry_even_pair[i] == s0_even_pair || entry_odd_pair[i] == s0_odd_pair);
      aged[i]  = (s0_step == 2'd0) ? entry_age[i]
               : (s0_step == 2'd1 && entry_age[i] == 2'd0) ? 2'd1
               :                                             2'd2;
    end

  always_ff @(posedge clk)
    if (insert) begin
      entry_even_pair[0] <= s0_even_pair;
      entry_odd_pair[0]  <= s0_odd_pair;
      entry_tick[0]      <= tick_new;
      entry_age[0]       <= 2'd0;
      for (int i = 1; i < ENTRIES; i++) begin
        entry_even_pair[i] <= entry_even_pair[i-1];
        entry_odd_pair[i]  <= entry_odd_pair[i-1];
        entry_tick[i]      <= entry_tick[i-1];
        entry_age[i]       <= aged[i-1];
      end
    end

  // Keep flags take the matches one cycle late, at the entries' new places,
  // so that no OR of all matches lies in the compare cycle. A judged hit's
  // last match is at least two cycles older than its release, and the
  // assertions check that no update is pending for it.
  logic [ENTRIES-1:0] match_q;
  logic               matched_q;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] keep_now;

  assign pending  = {ENTRIES{matched_q}} & {match_q[ENTRIES-2:0], match_q != '0};
  assign keep_now = keep | pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      matched_q <= 1'b0;
      match_q   <= '0;
    end else begin
      matched_q <= insert;
      match_q   <= match;
    end

  always_ff @(posedge clk)
    if (insert)
      keep <= {keep_now[ENTRIES-2:0], 1'b0};
    else
      keep <= keep_now;

  // The newest entries are resident, and oldest marks the last of them. The
  // oldest leaves when its hit is judged, or falls into the flag FIFO when a
  // new hit pushes it out of a full window.
  assign fall = insert && resident[ENTRIES-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      resident <= '0;
      oldest   <= '0;
    end else
      case ({insert, take_window})
        2'b10: begin
          resident <= {resident[ENTRIES-2:0], 1'b1};
          if (!resident[ENTRIES-1])
            oldest <= resident[0] ? {oldest[ENTRIES-2:0], 1'b0} : ENTRIES'(1);
        end
        2'b01: begin
          resident <= {1'b0, resident[ENTRIES-1:1]};
          oldest   <= {1'b0, oldest[ENTRIES-1:1]};
        end
        default: ;
      endcase

  // The keep flags of the oldest entry and the one after it are registered
  // with this cycle's updates. A hit judged in the next cycle takes the
  // second when the oldest has just left. Its flag has been final for at
  // least a cycle by then.
  logic oldest_keep;
  logic second_keep;
  logic shifted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      oldest_keep <= 1'b0;
      second_keep <= 1'b0;
      shifted     <= 1'b0;
    end else begin
      oldest_keep <= |(oldest & keep_now);
      second_keep <= |({1'b0, oldest[ENTRIES-1:1]} & keep_now);
      shifted     <= take_window || fall;
    end

  // ==========================================================================
  // Final flags of hits that left the window
  // ==========================================================================

  // The oldest flag waits in a register in front of the distributed RAM, so
  // that the judgement reads it without the RAM's read multiplexer.
  logic flag_valid;
  logic flag_head;
  logic flag_pop;
  logic fall_keep;
  logic behind_valid;
  logic behind_head;
  logic behind_push;
  logic behind_pop;
  logic head_load;
  logic direct;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLAG_LOG2:0] behind_level;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fall_keep   = keep_now[ENTRIES-1];
  assign head_load   = !flag_valid || flag_pop;
  assign direct      = fall && !flag_valid && !behind_valid;
  assign behind_pop  = head_load && behind_valid;
  assign behind_push = fall && !direct;

  lut_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (FLAG_LOG2)
  ) flags (
    .clk        (clk),
    .rst        (rst),
    .push       (behind_push),
    .push_data  (fall_keep),
    .pop        (behind_pop),
    .head_valid (behind_valid),
    .head_data  (behind_head),
    .level      (behind_level)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flag_valid <= 1'b0;
      flag_head  <= 1'b0;
    end else if (head_load) begin
      flag_valid <= behind_valid || direct;
      flag_head  <= behind_valid ? behind_head : fall_keep;
    end

  // ==========================================================================
  // Item store
  // ==========================================================================

  (* ram_style = "block" *)
  stored_t               store [2**STORE_LOG2];
  logic [STORE_LOG2-1:0] write_pointer;
  logic [STORE_LOG2-1:0] read_pointer;
  logic                  flight;
  stored_t               read_data;
  logic                  issue;
  logic                  stored;
  logic [AHEAD_LOG2:0]   ahead_level;

  always_ff @(posedge clk)
    if (s0_valid)
      store[write_pointer] <= {s0_fiber, s0_item};

  always_ff @(posedge clk)
    if (issue)
      read_data <= store[read_pointer];

  // The read is issued on registered levels only, so that no judgement
  // reaches the block RAM address
  assign issue  = write_pointer != read_pointer && {1'b0, ahead_level} + 4'(flight) < 4'(2**AHEAD_LOG2);
  assign stored = write_pointer != read_pointer || flight;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      flight        <= 1'b0;
    end else begin
      if (s0_valid)
        write_pointer <= write_pointer + 1'b1;
      if (issue)
        read_pointer <= read_pointer + 1'b1;
      flight <= issue;
    end

  // ==========================================================================
  // Read-ahead buffer
  // ==========================================================================

  // The items wait in distributed RAM, and their buckets and fiber bits in
  // flops with the head at entry 0, so that the judgement starts from a
  // register.
  localparam int AHEAD = 2**AHEAD_LOG2;

  logic                  ahead_valid;
  item_t                 ahead_data;
  logic                  ahead_pop;
  item_t                 head_item;
  logic                  head_fiber;
  bucket_t               head_bucket;
  logic [BUCKET_WIDTH:0] head_tag [AHEAD];
  logic [BUCKET_WIDTH:0] new_tag;

  lut_fifo #(
    .WIDTH      ($bits(item_t)),
    .DEPTH_LOG2 (AHEAD_LOG2)
  ) ahead (
    .clk        (clk),
    .rst        (rst),
    .push       (flight),
    .push_data  (read_data[$bits(item_t)-1:0]),
    .pop        (ahead_pop),
    .head_valid (ahead_valid),
    .head_data  (ahead_data),
    .level      (ahead_level)
  );

  assign new_tag = {read_data[$bits(stored_t)-1], bucket_of_item(read_data[$bits(item_t)-1:0])};

  // An arriving tag goes behind the last one. The pop arrives last, so the
  // place is found for both of its values and the pop only selects.
  always_ff @(posedge clk)
    for (int i = 0; i < AHEAD; i++)
      if (ahead_pop) begin
        if (flight && ahead_level == (AHEAD_LOG2+1)'(i + 1))
          head_tag[i] <= new_tag;
        else if (i < AHEAD - 1)
          head_tag[i] <= head_tag[(i + 1) % AHEAD];
      end else if (flight && ahead_level == (AHEAD_LOG2+1)'(i))
        head_tag[i] <= new_tag;

  assign head_item                = ahead_data;
  assign {head_fiber, head_bucket} = head_tag[0];

  // ==========================================================================
  // Judgement
  // ==========================================================================

  // Bucket b leaves when everything older than b + 2 has arrived, so the
  // frontier has passed b + 1 and every hit of b + 1 has met the window.
  // The test is registered for entries 0 and 1. An entry that arrives, or
  // moves up from entry 2, is tested in its first cycle there.
  function automatic logic release_due(input bucket_t bound, input bucket_t bucket);
    bucket_t distance;
    distance = bound - bucket;
    return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:1] != '0;
  endfunction

  logic [1:0] released;
  logic [1:0] due;
  logic       kept;
  logic       discard;
  logic       move;
  logic       out_room;

  assign due[0] = ahead_valid && release_due(arrived_below, head_bucket);
  assign due[1] = ahead_level > (AHEAD_LOG2+1)'(1) && release_due(arrived_below, head_tag[1][BUCKET_WIDTH-1:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      released <= '0;
    else if (ahead_pop) begin
      released <= {1'b0, released[1] || due[1]};
      for (int i = 0; i < 2; i++)
        if (flight && ahead_level == (AHEAD_LOG2+1)'(i + 1))
          released[i] <= 1'b0;
    end else begin
      released <= released | due;
      for (int i = 0; i < 2; i++)
        if (flight && ahead_level == (AHEAD_LOG2+1)'(i))
          released[i] <= 1'b0;
    end

  // A fiber hit waits a cycle while its flag is on the move, when a new hit
  // pushes the oldest window entry out and while the flag register reloads
  // from the distributed RAM behind it, so that the flag FIFO push never
  // depends on the judgement. Every judgement waits for room in the output
  // buffer, a dropped hit too, so that no flag or window move depends on
  // the flag's value. A hit whose flag already waits in the register never
  // stalls, so the flag pop, and with it the flag FIFO pop, is formed
  // without the stall term and does not wait for the insert flag.
  logic ready;
  logic judge_ready;
  logic flag_moving;

  assign judge_ready      = ahead_valid && released[0] && out_room;
  assign flag_moving      = head_fiber && !flag_valid && (behind_valid || fall);
  assign ready            = judge_ready && !flag_moving;
  assign kept             = flag_valid ? flag_head : (shifted ? second_keep : oldest_keep);
  assign discard          = ready && head_fiber && enable && !kept;
  assign move             = ready && !discard;
  assign ahead_pop        = ready;
  assign flag_pop         = judge_ready && head_fiber && flag_valid;
  assign take_window      = judge_ready && head_fiber && !flag_valid && !flag_moving;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drop <= 1'b0;
    else
      drop <= discard;

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries and a room test on the level alone keep the merge's pop out
  // of the judgement
  logic [1:0] out_count;
  item_t      out_buffer [2];

  assign out_room  = out_count != 2'd2;
  assign out_valid = out_count != 2'd0;
  assign out_item  = out_buffer[0];

  logic [1:0] count_kept;
  logic [1:0] count_popped;

  assign count_kept   = out_count + 2'(move);
  assign count_popped = out_count + 2'(move) - 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_count <= '0;
    else
      out_count <= out_pop ? count_popped : count_kept;

  // The head item is written to the first free entry in every cycle, judged
  // or not, and an entry beyond the count is never read. Only the count then
  // waits for the verdict, and the merge's pop reaches the entries through
  // their enable.
  always_ff @(posedge clk) begin
    if (out_pop || out_count == 2'd0)
      out_buffer[0] <= (out_count == 2'd2) ? out_buffer[1] : head_item;
    if (out_count == 2'd1)
      out_buffer[1] <= head_item;
  end

  // ==========================================================================
  // Oldest busy bucket behind the output head
  // ==========================================================================

  // The floor is never newer than an item in the store or in flight. It is
  // the bucket of the last item read, or the upstream bound while none is
  // stored.
  bucket_t floor_bucket;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      floor_bucket <= '0;
    else if (flight)
      floor_bucket <= bucket_of_item(read_data[$bits(item_t)-1:0]);
    else if (!stored)
      floor_bucket <= upstream_bucket;

  // The whole busy pair is registered from the cycle before, so that the
  // merge decision starts at flip-flops. Items only move towards the output,
  // so the bucket is never newer than any item still held or still to
  // arrive. An idle filter can turn busy only with a bucket that the
  // frontier passed two cycles earlier, which is newer than every item the
  // other merge input can show for several more cycles, so the late rise
  // lets no younger item overtake it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_busy_valid  <= 1'b0;
      out_busy_bucket <= '0;
    end else if (out_count == 2'd2) begin
      out_busy_valid  <= 1'b1;
      out_busy_bucket <= bucket_of_item(out_buffer[1]);
    end else if (ahead_valid) begin
      out_busy_valid  <= 1'b1;
      out_busy_bucket <= head_bucket;
    end else if (stored) begin
      out_busy_valid  <= 1'b1;
      out_busy_bucket <= floor_bucket;
    end else begin
      out_busy_valid  <= upstream_valid;
      out_busy_bucket <= upstream_bucket;
    end

  // ==========================================================================
  // Held items and the input limit
  // ==========================================================================

  // The count takes the merge's pops a cycle late and drops with the drop
  // pulse, so it may exceed the items held by two and never falls short.
  // The limit is tested a cycle late against a bound one lower.
  logic [7:0] held;
  logic       taken;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held      <= '0;
      taken     <= 1'b0;
      accepting <= 1'b0;
    end else begin
      taken     <= out_pop;
      held      <= held + 8'(in_pop) - 8'(taken) - 8'(drop);
      accepting <= held < 8'(HELD_LIMIT - 1);
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(out_pop && !out_valid))
        else $error("fiber_filter pop while empty");
      assert (insert == (s0_valid && s0_fiber))
        else $error("fiber_filter insert flag disagrees with the input stage");
      assert (!(take_window && resident == '0))
        else $error("fiber_filter judges a fiber hit with no window entry");
      assert (!(take_window && (oldest & pending) != '0))
        else $error("fiber_filter judges a fiber hit with a keep update pending");
      assert (!(take_window && kept != |(oldest & keep)))
        else $error("fiber_filter registered keep flag differs from the oldest entry's");
      assert (!(fall && match[ENTRIES-1]))
        else $error("fiber_filter entry matched as it falls out of the window");
      assert (held <= 8'(HELD_LIMIT))
        else $error("fiber_filter holds %0d items", held);
      assert (!(s0_valid && write_pointer + 1'b1 == read_pointer))
        else $error("fiber_filter store overrun");
      assert (!(in_valid && !in_pop && held < 8'(2 * LINKS * SLOTS)))
        else $error("fiber_filter leaves a stream head waiting while it holds %0d items", held);
    end
`endif

endmodule
