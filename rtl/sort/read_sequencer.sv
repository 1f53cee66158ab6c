// ============================================================================
// read_sequencer.sv
// Read frontier and per-lane read generators
// ============================================================================

module read_sequencer
  import sorter_pkg::*;
#(
  parameter int QUEUE_LOG2  = 6,
  parameter int STREAM_LOG2 = 4
) (
  input  logic                                clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst,
  /* verilator lint_on SYNCASYNCNET */
  input  bucket_t                             now_bucket,
  input  bucket_t                             now_bucket_next,
  output logic                                running,
  output bucket_t                             frontier,
  output bucket_t [LANES-1:0]                 frontier_lane,
  output bucket_t                             frontier_merge,
  output logic [7:0]                          frontier_age,

  // Lane occupancy, one group of eight buckets per lane
  output logic [4:0]                          group_select,
  input  logic [LANES-1:0][7:0]               occupancy_group,
  input  logic [LANES-1:0]                    set_valid,
  input  ring_t [LANES-1:0]                   set_index,
  output logic [RING-1:0]                     occupancy_clear,

  // Lane count copy S and hit memory reads
  output logic [LANES-1:0]                    count_read,
  output ring_t [LANES-1:0]                   count_read_address,
  input  count_word_t [LANES-1:0]             count_read_data,
  input  total_t [LANES-1:0]                  count_read_total,
  input  logic [LANES-1:0]                    count_read_single,
  output logic [LANES-1:0]                    hit_read,
  output link_t [LANES-1:0]                   hit_read_link,
  output logic [LANES-1:0][RING_WIDTH+1:0]    hit_read_address,
  input  hit_t [LANES-1:0]                    hit_read_data,

  // Lane read streams, and the oldest bucket each lane has not yet streamed,
  // as it was one cycle before
  output logic [LANES-1:0]                    stream_valid,
  output item_t [LANES-1:0]                   stream_item,
  input  logic [LANES-1:0]                    stream_pop,
  output logic [LANES-1:0]                    busy_valid,
  output bucket_t [LANES-1:0]                 busy_bucket,

  // Hits retired per lane
  output logic [LANES-1:0][5:0]               retire_count
);

  localparam int QUEUE_DEPTH  = 2**QUEUE_LOG2;
  localparam int STREAM_DEPTH = 2**STREAM_LOG2;

  // Reads of an old turn must end before the next turn's writes can start
  localparam int LAST_READ_AGE = RING - FUTURE - 1;

  // Bits with a set bit below them
  function automatic logic [LINKS-1:0] any_below(input logic [LINKS-1:0] bits);
    logic [LINKS-1:0] result;
    result[0] = 1'b0;
    for (int k = 1; k < LINKS; k++)
      result[k] = result[k-1] | bits[k-1];
    return result;
  endfunction

  function automatic logic [7:0] set_bits(input logic valid, input ring_t index, input logic [4:0] group);
    return (valid && index[7:3] == group) ? (8'b1 << index[2:0]) : 8'b0;
  endfunction

  // ==========================================================================
  // Frontier
  // ==========================================================================

  // avail is the read point now - R less the frontier, so avail + 1 buckets
  // may be passed and the frontier age is avail + R. avail_end is the same
  // figure for the last bucket of the frontier's group, avail + position - 7.
  // Both are kept as running sums so that the frontier loop holds no
  // subtractor.
  logic signed [10:0]               avail;
  logic signed [10:0]               avail_end;
  logic [4:0]                       group_next;
  logic [4:0]                       group_ahead;
  logic [LANES-1:0][7:0]            group_bits;
  logic [LANES-1:0][7:0]            next_bits;

  logic [2:0]                       position;
  logic [7:0]                       here;
  logic [4:0]                       group;
  logic [7:0]                       from_position;
  logic                             occupied_here;
  logic [LANES-1:0]                 own_here;
  logic [LANES-1:0]                 own_ahead;
  logic                             passable;
  logic [LANES-1:0]                 queue_room;
  logic                             pass_occupied;
  logic                             moving;
  logic                             restart;
  bucket_t                          restart_bucket;

  assign restart        = !running;
  assign restart_bucket = now_bucket_next - bucket_t'(READ_AGE);

  assign position     = frontier[2:0];
  assign group        = frontier[7:3];
  assign group_select = group_ahead;

  // Decision
  // The decision reads registered flags only. own_here tells that a lane
  // holds the frontier's bucket and own_ahead that it holds a bucket from
  // there to the end of the group, and both already include the writer's
  // sets of the cycle before.
  logic rest_clear;
  logic rest_passable;
  logic jump_ready;
  logic jump;
  logic step_one;
  logic to_next;

  assign occupied_here = |own_here;
  assign passable      = !avail[10];
  assign rest_clear    = own_ahead == '0;
  assign rest_passable = !avail_end[10];

  // In one cycle the frontier stays, passes one bucket, or passes the rest
  // of its group of eight when every bucket there is clear and old enough.
  // An occupied bucket waits only for room in the bucket queues, which are
  // deep enough to hold every bucket between the read and retire ages.
  // A jump is always a step, so a step selects between the two next
  // values that to_next chooses, each formed ahead of the decision.
  assign step_one      = running && passable && (&(queue_room | ~own_here));
  assign pass_occupied = step_one && occupied_here;
  assign jump_ready    = rest_clear && rest_passable;
  assign jump          = running && jump_ready;
  assign to_next       = here[7] || jump_ready;
  assign moving        = step_one && to_next;

  // Running sums
  // The time advances at most two buckets per cycle, so its two low bits
  // give the step.
  logic [1:0]         time_step;
  bucket_t            delta;
  logic signed [10:0] avail_stay;
  logic signed [10:0] avail_step;
  logic signed [10:0] avail_jump;
  logic signed [10:0] avail_end_stay;
  logic signed [10:0] avail_end_move;

  assign time_step      = now_bucket_next[1:0] - now_bucket[1:0];
  assign delta          = bucket_t'(time_step);
  assign avail_stay     = avail + 11'(delta);
  assign avail_step     = avail + 11'(delta) - 11'sd1;
  assign avail_jump     = avail_end + 11'(delta) - 11'sd1;
  assign avail_end_stay = avail_end + 11'(delta);
  assign avail_end_move = avail_end + 11'(delta) - 11'sd8;

  // Next flags
  // Each lane's flags are formed for the three outcomes from the group
  // views and the writer's set of this cycle. The view of the group after
  // the frontier's (next_bits) is read from the lane a group early, so that
  // a move takes its flags from flip-flops.
  logic [LANES-1:0] set_group;
  logic [LANES-1:0] set_next;
  logic [LANES-1:0] own_stay;
  logic [LANES-1:0] own_step;
  logic [LANES-1:0] own_move;
  logic [LANES-1:0] ahead_stay;
  logic [LANES-1:0] ahead_step;
  logic [LANES-1:0] ahead_move;

  for (genvar k = 0; k < LANES; k++) begin : flags
    assign set_group[k]  = set_valid[k] && set_index[k][7:3] == group;
    assign set_next[k]   = set_valid[k] && set_index[k][7:3] == group_next;
    assign own_stay[k]   = own_here[k] || (set_group[k] && set_index[k][2:0] == position);
    assign own_step[k]   = |(group_bits[k] & {here[6:0], 1'b0})
                           || (set_group[k] && set_index[k][2:0] == position + 1'b1);
    assign own_move[k]   = next_bits[k][0] || (set_next[k] && set_index[k][2:0] == 3'd0);
    assign ahead_stay[k] = own_ahead[k] || (set_group[k] && set_index[k][2:0] >= position);
    assign ahead_step[k] = |(group_bits[k] & {from_position[6:0], 1'b0})
                           || (set_group[k] && set_index[k][2:0] > position);
    assign ahead_move[k] = next_bits[k] != '0 || set_next[k];
  end

  // State
  // The step is tested ahead of the restart, which never comes with a step,
  // because the step arrives last.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running     <= 1'b0;
      frontier    <= '0;
      avail       <= '0;
      avail_end   <= -11'sd7;
      group_next  <= '0;
      group_ahead <= 5'd1;
      group_bits  <= '0;
      next_bits   <= '0;
      own_here    <= '0;
      own_ahead   <= '0;
    end else begin
      running <= 1'b1;

      if (step_one) begin
        frontier  <= to_next ? {frontier[9:3] + 1'b1, 3'b000} : frontier + 1'b1;
        avail     <= jump_ready ? avail_jump : avail_step;
        avail_end <= to_next ? avail_end_move : avail_end_stay;
        own_here  <= to_next ? own_move : own_step;
        own_ahead <= to_next ? ahead_move : ahead_step;
      end else if (restart) begin
        frontier  <= restart_bucket;
        avail     <= '0;
        avail_end <= 11'(restart_bucket[2:0]) - 11'sd7;
        own_here  <= '0;
        own_ahead <= '0;
      end else begin
        avail     <= avail_stay;
        avail_end <= avail_end_stay;
        own_here  <= own_stay;
        own_ahead <= ahead_stay;
      end

      if (moving) begin
        group_next  <= group_next + 1'b1;
        group_ahead <= group_ahead + 1'b1;
      end else if (restart) begin
        group_next  <= 5'(restart_bucket >> 3) + 5'd1;
        group_ahead <= 5'(restart_bucket >> 3) + 5'd2;
      end

      // Track the frontier's group and the next group in every lane, with
      // the writer's set of this cycle folded in, so that each view equals
      // the lane's register after the edge.
      for (int k = 0; k < LANES; k++)
        if (moving) begin
          group_bits[k] <= next_bits[k] | set_bits(set_valid[k], set_index[k], group_next);
          next_bits[k]  <= occupancy_group[k] | set_bits(set_valid[k], set_index[k], group_ahead);
        end else if (restart) begin
          group_bits[k] <= '0;
          next_bits[k]  <= '0;
        end else begin
          group_bits[k] <= group_bits[k] | set_bits(set_valid[k], set_index[k], group);
          next_bits[k]  <= next_bits[k] | set_bits(set_valid[k], set_index[k], group_next);
        end
    end

  // The frontier's place in its group is also held one-hot (here) and as a
  // mask of it and the buckets above (from_position), so that the flags
  // read the group bits through an AND-OR instead of a multiplexer.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      here          <= 8'd1;
      from_position <= 8'hFF;
    end else if (step_one) begin
      here          <= to_next ? 8'd1 : here << 1;
      from_position <= to_next ? 8'hFF : from_position << 1;
    end else if (restart) begin
      here          <= 8'd1 << restart_bucket[2:0];
      from_position <= 8'hFF << restart_bucket[2:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      frontier_age <= '0;
    else if (!running || avail < -11'(READ_AGE))
      frontier_age <= '0;
    else if (avail > 11'(255 - READ_AGE))
      frontier_age <= 8'd255;
    else
      frontier_age <= 8'(avail + 11'(READ_AGE));

  // ==========================================================================
  // Frontier copies
  // ==========================================================================

  // Every lane and the merge take a copy of the frontier, so that their
  // compares need not reach the decision's own register.
  // A copy steps from its own value under the same decision, which keeps it
  // equal to the frontier and stops synthesis from merging the two.
  for (genvar k = 0; k <= LANES; k++) begin : copy
    bucket_t value;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        value <= '0;
      else if (step_one)
        value <= to_next ? {value[9:3] + 1'b1, 3'b000} : value + 1'b1;
      else if (restart)
        value <= restart_bucket;

    if (k < LANES) begin : lane_copy
      assign frontier_lane[k] = value;
    end else begin : merge_copy
      assign frontier_merge = value;
    end
  end

  // ==========================================================================
  // Occupied bucket: clear
  // ==========================================================================

  // The clear is registered as a row and a column of the ring and decoded
  // in the lanes, so that the pass decision drives 16 flops instead of 256.
  logic [15:0] clear_row;
  logic [15:0] clear_column;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_row    <= '0;
      clear_column <= '0;
    end else begin
      clear_row    <= 16'(pass_occupied) << frontier[7:4];
      clear_column <= 16'd1 << frontier[3:0];
    end

  // Every lane's bit is cleared, since clearing a clear bit is harmless. The
  // clear lands one cycle after the pass, long before the next turn's write.
  always_comb
    for (int i = 0; i < RING; i++)
      occupancy_clear[i] = clear_row[i/16] & clear_column[i%16];

  // ==========================================================================
  // Bucket queue push
  // ==========================================================================

  // A passed bucket enters the queues one cycle after the pass, so that the
  // frontier decision drives no distributed RAM. The busy bucket covers the
  // pending push, so the merge sees the bucket as early as before.
  logic [LANES-1:0] passed;
  bucket_t          passed_bucket;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      passed <= '0;
    else
      passed <= own_here & {LANES{pass_occupied}};

  always_ff @(posedge clk)
    passed_bucket <= frontier;

  // ==========================================================================
  // Read generators
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : generator

    // ------------------------------------------------------------------------
    // Bucket queue and count fetch
    // ------------------------------------------------------------------------

    logic                   head_valid;
    bucket_t                head_bucket;
    logic [QUEUE_LOG2:0]    level;
    logic                   fetch;
    logic                   staged;
    bucket_t                staged_bucket;
    logic                   load;

    lut_fifo #(
      .WIDTH      (BUCKET_WIDTH),
      .DEPTH_LOG2 (QUEUE_LOG2)
    ) queue (
      .clk        (clk),
      .rst        (rst),
      .push       (passed[k]),
      .push_data  (passed_bucket),
      .pop        (fetch),
      .head_valid (head_valid),
      .head_data  (head_bucket),
      .level      (level)
    );

    // Room is kept in two flags of the next level, with and without the
    // pending push, so that the frontier decision takes no compare on the
    // level. The level moves by one at most, so the flags follow from three
    // equality tests and the late fetch enters only the last gate.
    logic room_one;
    logic room_two;
    logic level_up;
    logic level_down;
    logic at_full;
    logic at_one_below;
    logic at_two_below;

    assign queue_room[k] = passed[k] ? room_two : room_one;
    assign level_up      = passed[k] && !fetch;
    assign level_down    = fetch && !passed[k];
    assign at_full       = level == (QUEUE_LOG2+1)'(QUEUE_DEPTH);
    assign at_one_below  = level == (QUEUE_LOG2+1)'(QUEUE_DEPTH - 1);
    assign at_two_below  = level == (QUEUE_LOG2+1)'(QUEUE_DEPTH - 2);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        room_one <= 1'b1;
        room_two <= 1'b1;
      end else begin
        room_one <= !((at_full && !level_down) || (at_one_below && level_up));
        room_two <= !(at_full || (at_one_below && !level_down) || (at_two_below && level_up));
      end

    // The count word stays in the lane's read register until the next fetch
    assign fetch                 = head_valid && (!staged || load);
    assign count_read[k]         = fetch;
    assign count_read_address[k] = head_bucket[RING_WIDTH-1:0];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        staged        <= 1'b0;
        staged_bucket <= '0;
      end else if (fetch) begin
        staged        <= 1'b1;
        staged_bucket <= head_bucket;
      end else if (load)
        staged <= 1'b0;

    // ------------------------------------------------------------------------
    // Active bucket
    // ------------------------------------------------------------------------

    logic                   active;
    bucket_t                active_bucket;
    count_word_t            counts;
    logic [LINKS-1:0]       links_left;
    logic [1:0]             slot;
    total_t                 remaining;
    logic [STREAM_LOG2:0]   reserved;
    logic                   expired;
    logic                   stream_room;
    logic [LINKS-1:0]       current;
    link_t                  current_link;
    logic [5:0]             current_image_link;
    logic                   issue_read;
    logic                   retire;
    logic                   finishing;
    logic [LINKS-1:0]       staged_links;
    logic [2:0]             active_age_next;
    logic [2:0]             staged_age_next;
    logic [2:0]             age_at_least;
    logic [1:0]             step;

    // A read issued now takes place in the next cycle, at the age of the
    // next cycle. The age of the active bucket against the current time is
    // kept in three flags computed a cycle ahead (at least A, A - 1, A - 2),
    // from the staged bucket when it is loaded, and the time step to the
    // next cycle, at most two buckets, selects among them.
    assign step    = now_bucket_next[1:0] - now_bucket[1:0];
    assign expired = age_at_least[0] || (age_at_least[1] && step != 2'd0)
                   || (age_at_least[2] && step[1]);

    always_comb
      for (int j = 0; j < 3; j++) begin
        active_age_next[j] = age_of(now_bucket_next, active_bucket) >= RETIRE_AGE - j;
        staged_age_next[j] = age_of(now_bucket_next, staged_bucket) >= RETIRE_AGE - j;
      end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        age_at_least <= '0;
      else
        age_at_least <= load ? staged_age_next : active_age_next;

    assign stream_room = reserved < (STREAM_LOG2+1)'(STREAM_DEPTH);

    // Reads go link by link and slot by slot. The lowest link with reads
    // left comes from a prefix OR, and the last-slot test of every link runs
    // beside it, so that the walk's decision holds no carry chain.
    logic [LINKS-1:0] below;
    logic [LINKS-1:0] last_slot;
    logic             link_done;

    assign below = any_below(links_left);

    always_comb
      for (int link = 0; link < LINKS; link++)
        last_slot[link] = 3'(slot) + 3'd1 == counts[link*COUNT_WIDTH +: COUNT_WIDTH];

    assign current   = links_left & ~below;
    assign link_done = |(current & last_slot);

    // The image's link number is encoded directly, without an adder, and
    // is that of the lane's first link when no link is left
    always_comb begin
      current_link       = '0;
      current_image_link = 6'(k * LINKS);
      for (int link = 0; link < LINKS; link++)
        if (current[link]) begin
          current_link       |= link_t'(link);
          current_image_link  = 6'(k * LINKS + link);
        end
    end

    // The count word leaves the block RAM 5.1 ns after the clock at speed
    // grade 7, so a load takes the counts, the total and the single flag
    // that the writer keeps with them, and the nonzero links one LUT behind
    // the block RAM. The flags of the remaining count are registered one
    // cycle ahead, so control starts at flip-flops.
    logic single_q;
    logic any_left_q;

    // Control takes the remaining count, not the link walk, to stay short.
    // An overdue bucket is dropped at once, without a stream item.
    assign issue_read = active && !expired && any_left_q && stream_room;
    assign retire     = active && (expired || !any_left_q);
    assign finishing  = retire || (issue_read && single_q);

    // The time step arrives last, so the load is formed from a term without
    // it and the step's own term, each of at most four inputs, kept apart so
    // that synthesis does not fold the step into a deeper tree.
    (* keep *) logic load_held;
    (* keep *) logic load_aged;

    assign load_held = staged && (!active || !any_left_q || (stream_room && single_q) || age_at_least[0]);
    assign load_aged = (age_at_least[1] && step != 2'd0) || (age_at_least[2] && step[1]);
    assign load      = load_held || (staged && load_aged);

    always_comb
      for (int link = 0; link < LINKS; link++)
        staged_links[link] = count_read_data[k][link*COUNT_WIDTH +: COUNT_WIDTH] != '0;

    // An owned bucket always holds at least one hit, so a loaded bucket has
    // reads left
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        active        <= 1'b0;
        active_bucket <= '0;
        counts        <= '0;
        links_left    <= '0;
        slot          <= '0;
        remaining     <= '0;
        single_q      <= 1'b0;
        any_left_q    <= 1'b0;
      end else if (load) begin
        active        <= 1'b1;
        active_bucket <= staged_bucket;
        counts        <= count_read_data[k];
        links_left    <= staged_links;
        slot          <= '0;
        remaining     <= count_read_total[k];
        single_q      <= count_read_single[k];
        any_left_q    <= 1'b1;
      end else begin
        if (finishing)
          active <= 1'b0;
        if (active && issue_read)
          remaining <= remaining - 1'b1;
        single_q   <= issue_read ? remaining == total_t'(2) : remaining == total_t'(1);
        any_left_q <= issue_read ? remaining >= total_t'(2) : remaining != '0;
        if (issue_read) begin
          if (link_done) begin
            links_left <= links_left & ~current;
            slot       <= '0;
          end else
            slot <= slot + 1'b1;
        end
      end

    always_ff @(posedge clk or posedge rst)
      if (rst)
        retire_count[k] <= '0;
      else
        retire_count[k] <= retire ? remaining : 6'd0;


    // ------------------------------------------------------------------------
    // Read request and item pipeline
    // ------------------------------------------------------------------------

    logic                   request_valid;
    logic [5:0]             request_link;
    bucket_t                request_bucket;
    logic [2:0]             item_valid;
    logic [5:0]             item_link [3];
    bucket_t                item_bucket [3];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        request_valid <= 1'b0;
        hit_read[k]   <= 1'b0;
        item_valid    <= '0;
      end else begin
        request_valid <= issue_read;
        hit_read[k]   <= issue_read;
        item_valid    <= {item_valid[1:0], request_valid};
      end

    always_ff @(posedge clk) begin
      request_link        <= current_image_link;
      request_bucket      <= active_bucket;
      hit_read_link[k]    <= current_link;
      hit_read_address[k] <= {active_bucket[RING_WIDTH-1:0], slot};
      item_link[0]        <= request_link;
      item_link[1]        <= item_link[0];
      item_link[2]        <= item_link[1];
      item_bucket[0]      <= request_bucket;
      item_bucket[1]      <= item_bucket[0];
      item_bucket[2]      <= item_bucket[1];
    end

    // ------------------------------------------------------------------------
    // Stream buffer
    // ------------------------------------------------------------------------

    logic [STREAM_LOG2:0] stream_level;

    // The merge's pop reaches the reservation count one cycle late, which
    // keeps the long merge decision out of this counter and only delays room
    logic                 stream_popped;
    logic [STREAM_LOG2:0] reserved_kept;
    logic [STREAM_LOG2:0] reserved_up;

    // Both sums are formed ahead of the read decision, which only selects
    assign reserved_kept = reserved - (STREAM_LOG2+1)'(stream_popped);
    assign reserved_up   = reserved + 1'b1 - (STREAM_LOG2+1)'(stream_popped);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        reserved      <= '0;
        stream_popped <= 1'b0;
      end else begin
        stream_popped <= stream_pop[k];
        reserved      <= issue_read ? reserved_up : reserved_kept;
      end

    lut_fifo #(
      .WIDTH           ($bits(item_t)),
      .DEPTH_LOG2      (STREAM_LOG2),
      .REGISTERED_HEAD (1'b1)
    ) stream (
      .clk        (clk),
      .rst        (rst),
      .push       (item_valid[2]),
      .push_data  ({item_link[2], hit_read_data[k][ITEM_HIT_WIDTH-1:0]}),
      .pop        (stream_pop[k]),
      .head_valid (stream_valid[k]),
      .head_data  (stream_item[k]),
      .level      (stream_level)
    );

    // ------------------------------------------------------------------------
    // Oldest bucket not yet fully in the stream, one cycle old
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        busy_valid[k]  <= 1'b0;
        busy_bucket[k] <= '0;
      end else begin
        busy_valid[k]  <= 1'b1;
        busy_bucket[k] <= head_bucket;
        if (item_valid[2])
          busy_bucket[k] <= item_bucket[2];
        else if (item_valid[1])
          busy_bucket[k] <= item_bucket[1];
        else if (item_valid[0])
          busy_bucket[k] <= item_bucket[0];
        else if (request_valid)
          busy_bucket[k] <= request_bucket;
        else if (active)
          busy_bucket[k] <= active_bucket;
        else if (staged)
          busy_bucket[k] <= staged_bucket;
        else if (!head_valid) begin
          busy_valid[k]  <= passed[k];
          busy_bucket[k] <= passed_bucket;
        end
      end

`ifndef SYNTHESIS
    int word_total;

    always_comb begin
      word_total = 0;
      for (int link = 0; link < LINKS; link++)
        word_total += int'(count_read_data[k][link*COUNT_WIDTH +: COUNT_WIDTH]);
    end

    always_ff @(posedge clk)
      if (!rst) begin
        assert (!(load && (int'(count_read_total[k]) != word_total || word_total == 0
                           || count_read_single[k] != (word_total == 1))))
          else $error("lane %0d count word of bucket %0d carries total %0d single %0d for %0d hits", k,
                      staged_bucket, count_read_total[k], count_read_single[k], word_total);
        assert (!(hit_read[k] && age_of(now_bucket, request_bucket) >= RETIRE_AGE))
          else $error("lane %0d hit memory read of bucket %0d at age %0d", k, request_bucket,
                      age_of(now_bucket, request_bucket));
        assert (!(hit_read[k] && age_of(now_bucket, request_bucket) < READ_AGE))
          else $error("lane %0d hit memory read of bucket %0d before age R", k, request_bucket);
        assert (!(fetch && age_of(now_bucket, head_bucket) > LAST_READ_AGE))
          else $error("lane %0d count read of bucket %0d at age %0d", k, head_bucket,
                      age_of(now_bucket, head_bucket));
        assert (stream_level <= reserved)
          else $error("lane %0d stream level exceeds reservations", k);
        assert (!(pass_occupied && own_here[k] && !queue_room[k]))
          else $error("lane %0d bucket queue full", k);
        assert (room_one == (level < (QUEUE_LOG2+1)'(QUEUE_DEPTH))
                && room_two == (level < (QUEUE_LOG2+1)'(QUEUE_DEPTH - 1)))
          else $error("lane %0d queue room flags disagree with level %0d", k, level);
      end
`endif

  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && running) begin
      assert (int'(avail) == age_of(now_bucket, frontier) - READ_AGE)
        else $error("sequencer avail %0d disagrees with the frontier age %0d", avail,
                    age_of(now_bucket, frontier));
      assert (!(occupied_here && passable && !pass_occupied))
        else $error("sequencer frontier held at bucket %0d by a full queue", frontier);
      assert (here == 8'd1 << position && from_position == 8'hFF << position)
        else $error("sequencer position flags %b %b disagree with the frontier %0d", here, from_position, frontier);
      assert (frontier_lane == {LANES{frontier}} && frontier_merge == frontier)
        else $error("sequencer frontier copies disagree with the frontier %0d", frontier);
      assert (!(jump && !step_one))
        else $error("sequencer jump at bucket %0d without a step", frontier);
      assert (rest_passable == (!avail[10] && (avail[9:3] != '0 || {1'b0, avail[2:0]} + {1'b0, position} >= 4'd7)))
        else $error("sequencer group end age disagrees with avail %0d at bucket %0d", avail, frontier);
    end
`endif

  // The copies and the decision's flags are also proved equal to their
  // sources for any inputs
`ifdef FORMAL
  always_ff @(posedge clk) begin
    assert (frontier_lane == {LANES{frontier}} && frontier_merge == frontier);
    assert (avail_end == avail + 11'(position) - 11'sd7 && group_ahead == group_next + 1'b1);
    for (int k = 0; k < LANES; k++)
      assert (own_here[k] == |(group_bits[k] & here) && own_ahead[k] == |(group_bits[k] & from_position));
  end
`endif

endmodule
