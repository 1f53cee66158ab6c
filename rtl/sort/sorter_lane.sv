// ============================================================================
// sorter_lane.sv
// Nine-link sorter lane: arbiter, write pipeline, ring memories
// ============================================================================

module sorter_lane
  import sorter_pkg::*;
(
  input  logic                  clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  run,
  input  bucket_t               now_bucket,
  input  logic                  epoch,
  input  bucket_t               frontier,

  // Input FIFO read ports
  input  logic [LINKS-1:0]      in_valid,
  input  hit_t [LINKS-1:0]      in_data,
  output logic [LINKS-1:0]      in_pop,
  output logic                  in_popping,

  // Occupancy: one group of eight buckets for the sequencer's view
  input  logic [4:0]            group_select,
  output logic [7:0]            occupancy_group,
  output logic                  set_valid,
  output ring_t                 set_index,
  input  logic [RING-1:0]       occupancy_clear,

  // Count copy S
  input  logic                  count_read,
  input  ring_t                 count_read_address,
  output count_word_t           count_read_data,
  output total_t                count_read_total,
  output logic                  count_read_single,

  // Hit memory read, data three cycles after the request
  input  logic                  hit_read,
  input  link_t                 hit_read_link,
  input  logic [RING_WIDTH+1:0] hit_read_address,
  output hit_t                  hit_read_data,

  // Writer outcome of every popped hit
  output logic                  fate_valid,
  output fate_t                 fate,

  // Hit written at S3, for the histograms
  output logic                  write_tap_valid,
  output link_t                 write_tap_link,
  output logic [4:0]            write_tap_bin
);

  // ==========================================================================
  // S0: round-robin arbiter
  // ==========================================================================

  // The grant is chosen one cycle ahead from the FIFO valid flags and pops in
  // the next cycle, so that the pop and the data multiplexer take a
  // registered select. A chosen link stays valid until this lane pops it.
  // The run flag is shared by every lane, so it gates only the registers.
  logic                   run_q;
  logic [LINKS-1:0]       request;
  logic [LINKS-1:0]       above_last;
  logic [LINKS-1:0]       masked;
  logic [LINKS-1:0]       choice;
  logic [LINKS-1:0]       grant;
  hit_t                   granted_hit;

  function automatic logic [LINKS-1:0] lowest(input logic [LINKS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Links above the lowest set bit
  function automatic logic [LINKS-1:0] above(input logic [LINKS-1:0] bits);
    logic [LINKS-1:0] result;
    result[0] = 1'b0;
    for (int k = 1; k < LINKS; k++)
      result[k] = result[k-1] | bits[k-1];
    return result;
  endfunction

  // A link popped in this cycle waits for the next decision unless its FIFO
  // shows a further word, which the flag of the next cycle tells.
  assign request = in_valid & ~grant;
  assign masked  = request & above_last;
  assign choice  = (masked != '0) ? lowest(masked) : lowest(request);
  assign in_pop  = grant & in_valid;

  always_comb begin
    granted_hit = '0;
    for (int k = 0; k < LINKS; k++)
      granted_hit |= in_data[k] & {HIT_WIDTH{grant[k]}};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      run_q      <= 1'b0;
      grant      <= '0;
      in_popping <= 1'b0;
      above_last <= '0;
    end else begin
      run_q      <= run;
      grant      <= choice & {LINKS{run_q}};
      in_popping <= run_q && request != '0;
      if (run_q && request != '0)
        above_last <= (masked != '0) ? above(masked) : above(request);
    end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // A count word holds the count of each link and their total. The writer
  // keeps the total, and copy S also whether it is one, so that the
  // sequencer takes both straight from the block RAM.
  typedef struct packed {
    total_t      total;
    count_word_t counts;
  } count_entry_t;

  logic [RING-1:0]  occupancy;

  logic             s1_valid;
  hit_t             s1_hit;
  logic [LINKS-1:0] s1_link;

  logic             s2_valid;
  hit_t             s2_hit;
  logic [LINKS-1:0] s2_link;
  ring_t            s2_ring;
  fate_t            s2_fate;
  logic             s2_pass;
  logic [15:0]      s2_occupancy_row;
  logic             s2_occupied;
  logic             s2_from_s3;
  logic             s2_from_s4;

  logic             s3_valid;
  hit_t             s3_hit;
  logic [LINKS-1:0] s3_link;
  ring_t            s3_ring;
  fate_t            s3_fate;
  logic             s3_pass;
  logic             s3_occupied;
  count_entry_t     s3_word;

  count_entry_t     s4_word;
  hit_t             s4_hit;
  logic [RING_WIDTH+1:0] s4_address;
  logic [LINKS-1:0] s4_write;

  // ==========================================================================
  // S1: age tests, count W and occupancy read, forwarding compare
  // ==========================================================================

  bucket_t                        s1_bucket;
  ring_t                          s1_ring;
  int                             s1_age;
  logic signed [BUCKET_WIDTH-1:0] s1_busy_distance;
  fate_t                          s1_fate;
  logic                           s1_pass;

  // The age tests take their own inverted copy of the bucket, so that the
  // ring index, which also drives the occupancy and count reads, does not
  // have to reach them. The inversion keeps synthesis from merging the
  // copy, and the subtractions take it as ~bucket + 1.
  bucket_t s1_bucket_inverse;

  assign s1_bucket = bucket_of(s1_hit);
  assign s1_ring   = s1_bucket[RING_WIDTH-1:0];
  assign s1_age    = int'(signed'(bucket_t'(now_bucket + s1_bucket_inverse + 1'b1)));

  // The previous turn of the bucket is unpassed while the frontier is at or
  // behind it, that is while frontier - (bucket - 256) <= 0.
  assign s1_busy_distance = signed'(bucket_t'(frontier + bucket_t'(RING + 1) + s1_bucket_inverse));

  always_comb begin
    if (s1_hit[EPOCH_BIT] != epoch)
      s1_fate = FATE_EPOCH;
    else if (s1_age < -FUTURE)
      s1_fate = FATE_EARLY;
    else if (s1_age > WRITE_AGE)
      s1_fate = FATE_LATE;
    else if (s1_busy_distance <= 0)
      s1_fate = FATE_BUSY;
    else
      s1_fate = FATE_WRITE;
  end

  assign s1_pass = s1_valid && s1_fate == FATE_WRITE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_pass  <= 1'b0;
      s3_valid <= 1'b0;
      s3_pass  <= 1'b0;
    end else begin
      s1_valid <= in_pop != '0;
      s2_valid <= s1_valid;
      s2_pass  <= s1_pass;
      s3_valid <= s2_valid;
      s3_pass  <= s2_pass;
    end

  always_ff @(posedge clk) begin
    s1_hit            <= granted_hit;
    s1_bucket_inverse <= ~bucket_of(granted_hit);
    s1_link           <= in_pop;

    s2_hit            <= s1_hit;
    s2_link           <= s1_link;
    s2_ring           <= s1_ring;
    s2_fate           <= s1_fate;
    s2_occupancy_row  <= occupancy[{s1_ring[7:4], 4'b0000} +: 16];
    s2_from_s3        <= s2_pass && s2_ring == s1_ring;
    s2_from_s4        <= s3_pass && s3_ring == s1_ring;
  end

  // ==========================================================================
  // Count memories
  // ==========================================================================

  // Both copies take the same write. Read-during-write ordering is free,
  // because the write pipeline forwards every write still in flight.
  (* no_rw_check *) count_entry_t                count_w [RING];
  (* no_rw_check *) logic [$bits(count_entry_t):0] count_s [RING];

  count_entry_t count_w_data;
  logic         count_write;
  count_entry_t count_write_data;
  logic         count_write_single;

  always_ff @(posedge clk) begin
    if (count_write) begin
      count_w[s3_ring] <= count_write_data;
      count_s[s3_ring] <= {count_write_single, count_write_data};
    end
    count_w_data <= count_w[s1_ring];
    if (count_read)
      {count_read_single, count_read_total, count_read_data} <= count_s[count_read_address];
  end

  // ==========================================================================
  // S2: take the count word from the newest write in flight
  // ==========================================================================

  count_entry_t s3_new_word;

  // The occupancy bit is read as a row of 16 at S1 and a bit of that row at
  // S2, so that neither stage holds the whole 256-way multiplexer. The row
  // is taken at S1, so the bit is the one that S1 sees.
  assign s2_occupied = s2_occupancy_row[s2_ring[3:0]];

  always_ff @(posedge clk) begin
    s3_hit      <= s2_hit;
    s3_link     <= s2_link;
    s3_ring     <= s2_ring;
    s3_fate     <= s2_fate;
    s3_occupied <= s2_from_s3 || s2_from_s4 || s2_occupied;
    s3_word     <= s2_from_s3 ? s3_new_word
                 : s2_from_s4 ? s4_word
                 : count_w_data;
    s4_word     <= s3_new_word;
  end

  // ==========================================================================
  // S3: slot, saturating count, writes
  // ==========================================================================

  logic [COUNT_WIDTH-1:0] s3_count;
  logic                   s3_overflow;
  logic                   s3_write;

  function automatic logic [COUNT_WIDTH-1:0] saturating_increment(input logic [COUNT_WIDTH-1:0] count);
    return (count >= COUNT_WIDTH'(SLOTS)) ? COUNT_WIDTH'(SLOTS) : count + 1'b1;
  endfunction

  // Icarus takes no variable part-select of a struct member
  count_word_t s3_counts;

  assign s3_counts = s3_word.counts;

  always_comb begin
    s3_count = '0;
    for (int k = 0; k < LINKS; k++)
      if (s3_link[k] && s3_occupied)
        s3_count |= s3_counts[k*COUNT_WIDTH +: COUNT_WIDTH];
  end

  // A clear occupancy bit means the word holds an earlier turn, so every
  // other count is written as zero and the total restarts at one.
  count_word_t s3_new_counts;
  total_t      s3_total_up;
  total_t      s3_new_total;

  always_comb
    for (int k = 0; k < LINKS; k++) begin
      if (s3_link[k])
        s3_new_counts[k*COUNT_WIDTH +: COUNT_WIDTH] =
          s3_occupied ? saturating_increment(s3_counts[k*COUNT_WIDTH +: COUNT_WIDTH]) : COUNT_WIDTH'(1);
      else
        s3_new_counts[k*COUNT_WIDTH +: COUNT_WIDTH] =
          s3_occupied ? s3_counts[k*COUNT_WIDTH +: COUNT_WIDTH] : '0;
    end

  // Total of the lane's hits in the bucket
  assign s3_total_up  = s3_word.total + 1'b1;
  assign s3_new_total = !s3_occupied ? total_t'(1) : s3_overflow ? s3_word.total : s3_total_up;
  assign s3_new_word  = {s3_new_total, s3_new_counts};

  // An overflowing hit writes its count word back unchanged, so the count
  // write enable does not wait for the overflow test
  assign s3_overflow      = s3_count >= COUNT_WIDTH'(SLOTS);
  assign s3_write         = s3_pass && !s3_overflow;
  assign count_write        = s3_pass;
  assign count_write_data   = s3_new_word;
  assign count_write_single = !s3_occupied;

  // An overflowing hit finds its bit already set, so the pass alone sets it
  assign set_valid = s3_pass;
  assign set_index = s3_ring;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fate_valid <= 1'b0;
      fate       <= FATE_WRITE;
    end else begin
      fate_valid <= s3_valid;
      fate       <= fate_t'(!s3_pass    ? s3_fate
                          : s3_overflow ? FATE_OVERFLOW
                          : FATE_WRITE);
    end

  // ==========================================================================
  // Occupancy register
  // ==========================================================================

  logic [15:0] set_high;
  logic [15:0] set_low;

  always_comb begin
    set_high = '0;
    set_low  = '0;
    set_high[set_index[7:4]] = set_valid;
    set_low[set_index[3:0]]  = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      occupancy <= '0;
    else
      for (int i = 0; i < RING; i++)
        occupancy[i] <= (occupancy[i] | (set_high[i/16] & set_low[i%16])) & ~occupancy_clear[i];

  assign occupancy_group = occupancy[{group_select, 3'b000} +: 8];

  // ==========================================================================
  // Hit memory, one 1024 x 36 memory per link
  // ==========================================================================

  hit_t [LINKS-1:0]      hit_read_word;
  hit_t [LINKS-1:0]      hit_read_held;
  logic [LINKS-1:0]      hit_read_select [2];

  // The hit is written one cycle after S3 from registers, so that the
  // overflow test drives no block RAM. The sequencer reads a hit at least
  // two cycles after the count word that makes it visible.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      s4_write <= '0;
    else
      s4_write <= s3_link & {LINKS{s3_write}};

  always_ff @(posedge clk) begin
    s4_hit     <= s3_hit;
    s4_address <= {s3_ring, s3_count[1:0]};
  end

  for (genvar k = 0; k < LINKS; k++) begin : link_memory
    (* no_rw_check *) hit_t memory [RING*SLOTS];

    always_ff @(posedge clk) begin
      if (s4_write[k])
        memory[s4_address] <= s4_hit;
      if (hit_read)
        hit_read_word[k] <= memory[hit_read_address];
    end
  end

  // The block RAM output takes 4.3 ns after the clock, so it is caught in
  // flops next to each memory and the link is chosen one cycle later.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++)
      hit_read_select[0][k] <= hit_read && hit_read_link == link_t'(k);
    hit_read_select[1] <= hit_read_select[0];
    hit_read_held      <= hit_read_word;
  end

  always_ff @(posedge clk) begin
    hit_t selected;
    selected = '0;
    for (int k = 0; k < LINKS; k++)
      selected |= hit_read_held[k] & {HIT_WIDTH{hit_read_select[1][k]}};
    hit_read_data <= selected;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  bucket_t s3_bucket;
  assign s3_bucket = bucket_of(s3_hit);

  always_ff @(posedge clk)
    if (!rst) begin
      assert (s1_bucket_inverse == ~s1_bucket)
        else $error("lane inverted bucket copy disagrees with the bucket %0d", s1_bucket);
      assert (in_popping == (in_pop != '0))
        else $error("lane granted link %b lost its valid flag before the pop", grant);
      assert (!(s3_pass && occupancy_clear[s3_ring]))
        else $error("lane writer sets and sequencer clears occupancy of ring %0d", s3_ring);
      assert (!(s1_pass && occupancy_clear[s1_ring]))
        else $error("lane writer reads occupancy that the sequencer clears, ring %0d", s1_ring);
      assert (!(s3_pass && count_read && count_read_address == s3_ring))
        else $error("lane writer writes count word that the sequencer reads, ring %0d", s3_ring);
      assert (!(s1_pass && count_read && count_read_address == s1_ring))
        else $error("lane writer reads count word that the sequencer reads, ring %0d", s1_ring);
      assert (!(s3_pass && signed'(frontier + bucket_t'(RING) - s3_bucket) <= 0))
        else $error("lane write to bucket %0d before the frontier passed its previous turn", s3_bucket);
      assert (!(s3_pass && age_of(now_bucket, s3_bucket) > WRITE_AGE + 3))
        else $error("lane write to bucket %0d at age %0d", s3_bucket, age_of(now_bucket, s3_bucket));
    end
`endif

  // The inverted bucket copy is also proved equal to its source for any
  // inputs, once the first edge has loaded both
`ifdef FORMAL
  logic formal_loaded = 1'b0;

  always_ff @(posedge clk) begin
    formal_loaded <= 1'b1;
    if (formal_loaded)
      assert (s1_bucket_inverse == ~s1_bucket);
  end
`endif

  // ==========================================================================
  // Histogram tap
  // ==========================================================================

  always_comb begin
    write_tap_link = '0;
    for (int k = 0; k < LINKS; k++)
      if (s3_link[k])
        write_tap_link |= link_t'(k);
  end

  assign write_tap_valid = s3_write;
  assign write_tap_bin   = s3_hit[4:0];

endmodule
