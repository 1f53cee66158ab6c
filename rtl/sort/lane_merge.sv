// ============================================================================
// lane_merge.sv
// Bucket-ordered merge of the lane streams with frame markers
// ============================================================================

module lane_merge
  import sorter_pkg::*;
(
  input  logic                   clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   running,
  input  bucket_t                frontier,
  input  logic [15:0]            now,
  input  bucket_t                now_bucket_next,
  input  logic                   now_young,
  input  logic                   epoch,

  // Lane streams, and the oldest bucket each lane has not yet streamed
  input  logic [LANES-1:0]       stream_valid,
  input  item_t [LANES-1:0]      stream_item,
  output logic [LANES-1:0]       stream_pop,
  input  logic [LANES-1:0]       busy_valid,
  input  bucket_t [LANES-1:0]    busy_bucket,

  // Output FIFO
  input  logic [9:0]             out_free,
  input  logic                   tx_in_reset,
  output logic                   out_write,
  output logic [HIT_WIDTH-1:0]   out_data,

  // Outcome of the hit presented in the previous cycle
  output out_event_t             out_event,
  output logic [1:0]             out_event_lane,

  // Stale heads dropped in the previous cycle, one per input
  output logic [LANES-1:0]       stale_drop
);

  localparam int OUT_RESERVE = 16;

  // The busy bucket reaches the root three cycles after the lane took the
  // bucket into its queue, and four through a fiber filter, so an idle merge
  // follows the frontier of four cycles before.
  localparam int BUSY_DELAY = 4;

  // ==========================================================================
  // Stale heads
  // ==========================================================================

  // Every input drops a head of age A or more in the cycle it shows it,
  // unless its merge node takes it then, so each input drains at least one
  // hit per cycle while its head is stale. The node still sees the head,
  // which keeps the age compare out of the merge decision. The limit bucket
  // is registered, so the compare starts at flip-flops.
  logic [LANES-1:0] node_pop;
  logic [LANES-1:0] stale;
  bucket_t          stale_limit;

  always_ff @(posedge clk)
    stale_limit <= now_bucket_next - bucket_t'(RETIRE_AGE);

  // An item reaches an input at least R old, so a negative distance can
  // only mean an age below A
  for (genvar k = 0; k < LANES; k++) begin : input_head
    bucket_t distance;

    assign distance      = stale_limit - stream_item[k].hit[BUCKET_TOP:BUCKET_LOW];
    assign stale[k]      = stream_valid[k] && !distance[BUCKET_WIDTH-1];
    assign stream_pop[k] = node_pop[k] || stale[k];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stale_drop <= '0;
    else
      stale_drop <= stale & ~node_pop;

  // ==========================================================================
  // Merge tree: lanes 0 and 1, lanes 2 and 3, then both pairs
  // ==========================================================================

  logic    low_valid;
  item_t   low_item;
  logic    low_busy_valid;
  bucket_t low_busy_bucket;
  logic    low_pop;
  logic    high_valid;
  item_t   high_item;
  logic    high_busy_valid;
  bucket_t high_busy_bucket;
  logic    high_pop;
  logic    root_valid;
  item_t   root_item;
  logic    root_busy_valid;
  bucket_t root_busy_bucket;
  logic    root_pop;

  merge_node low (
    .clk           (clk),
    .rst           (rst),
    .a_valid       (stream_valid[0]),
    .a_item        (stream_item[0]),
    .a_busy_valid  (busy_valid[0]),
    .a_busy_bucket (busy_bucket[0]),
    .a_pop         (node_pop[0]),
    .b_valid       (stream_valid[1]),
    .b_item        (stream_item[1]),
    .b_busy_valid  (busy_valid[1]),
    .b_busy_bucket (busy_bucket[1]),
    .b_pop         (node_pop[1]),
    .valid         (low_valid),
    .item          (low_item),
    .busy_valid    (low_busy_valid),
    .busy_bucket   (low_busy_bucket),
    .pop           (low_pop)
  );

  merge_node high (
    .clk           (clk),
    .rst           (rst),
    .a_valid       (stream_valid[2]),
    .a_item        (stream_item[2]),
    .a_busy_valid  (busy_valid[2]),
    .a_busy_bucket (busy_bucket[2]),
    .a_pop         (node_pop[2]),
    .b_valid       (stream_valid[3]),
    .b_item        (stream_item[3]),
    .b_busy_valid  (busy_valid[3]),
    .b_busy_bucket (busy_bucket[3]),
    .b_pop         (node_pop[3]),
    .valid         (high_valid),
    .item          (high_item),
    .busy_valid    (high_busy_valid),
    .busy_bucket   (high_busy_bucket),
    .pop           (high_pop)
  );

  merge_node root (
    .clk           (clk),
    .rst           (rst),
    .a_valid       (low_valid),
    .a_item        (low_item),
    .a_busy_valid  (low_busy_valid),
    .a_busy_bucket (low_busy_bucket),
    .a_pop         (low_pop),
    .b_valid       (high_valid),
    .b_item        (high_item),
    .b_busy_valid  (high_busy_valid),
    .b_busy_bucket (high_busy_bucket),
    .b_pop         (high_pop),
    .valid         (root_valid),
    .item          (root_item),
    .busy_valid    (root_busy_valid),
    .busy_bucket   (root_busy_bucket),
    .pop           (root_pop)
  );

  bucket_t                 root_bucket;
  bucket_t                 frontier_delayed [BUSY_DELAY-1];
  bucket_t                 last_passed;
  logic [BUSY_DELAY-1:0]   warm;

  assign root_bucket = root_item.hit[BUCKET_TOP:BUCKET_LOW];

  // The merge starts once the delayed frontier holds values of this run
  always_ff @(posedge clk or posedge rst)
    if (rst)
      warm <= '0;
    else
      warm <= {warm[BUSY_DELAY-2:0], running};

  // The last stage holds the bucket before the delayed frontier, the one it
  // last passed, so that no subtractor lies in front of the crossing test
  always_ff @(posedge clk) begin
    frontier_delayed[0] <= frontier;
    for (int i = 1; i < BUSY_DELAY - 1; i++)
      frontier_delayed[i] <= frontier_delayed[i-1];
    last_passed <= frontier_delayed[BUSY_DELAY-2] - 1'b1;
  end

  // ==========================================================================
  // Frame progression
  // ==========================================================================

  // frame is the frame period being merged. started says whether its start
  // marker was written since the last reset of either side; after a reset
  // the merge joins the current period without a start marker and closes no
  // frame it did not open.
  logic                  initialized;
  logic [3:0]            frame;
  logic                  started;
  logic                  end_done;

  bucket_t               position;
  logic                  crossing;
  logic [3:0]            next_frame;
  logic                  next_frame_before_zero;

  // The frame test is made on each source of the position, which the valid
  // flags then select
  assign position   = root_valid      ? root_bucket
                    : root_busy_valid ? root_busy_bucket
                    : last_passed;
  assign crossing   = initialized && (root_valid      ? root_bucket[9:6] != frame
                                    : root_busy_valid ? root_busy_bucket[9:6] != frame
                                    :                   last_passed[9:6] != frame);
  assign next_frame = frame + 1'b1;

  // A frame began before the last zero when its first tick lies further back
  // than the whole time elapsed since that zero. That can only happen in the
  // first 2,048 ticks, and there it means that the next frame starts after
  // the time's own frame, so the frame numbers are compared without an
  // adder. After frame 15 the number wraps to 0, which starts after no frame.
  assign next_frame_before_zero = now_young && now[15:11] == '0 && frame != 4'hF && frame >= now[10:7];

  // ==========================================================================
  // Hit selection
  // ==========================================================================

  // The frontier must have passed the bucket after the root's. The test
  // reads the sign and the upper bits of one difference, so that no second
  // carry chain compares it with 2.
  logic    take;
  bucket_t lead;

  assign lead     = frontier - root_bucket;
  assign take     = initialized && !crossing && root_valid && !lead[BUCKET_WIDTH-1] && lead[BUCKET_WIDTH-2:1] != '0;
  assign root_pop = take;

  // ==========================================================================
  // Output word
  // ==========================================================================

  logic [1:0] lane;

  assign lane = (root_item.link >= 6'd27) ? 2'd3
              : (root_item.link >= 6'd18) ? 2'd2
              : (root_item.link >= 6'd9)  ? 2'd1
              :                              2'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      initialized    <= 1'b0;
      frame          <= '0;
      started        <= 1'b0;
      end_done       <= 1'b0;
      out_write      <= 1'b0;
      out_data       <= '0;
      out_event      <= OUT_NONE;
      out_event_lane <= '0;
    end else begin
      out_write      <= 1'b0;
      out_event      <= OUT_NONE;
      out_event_lane <= lane;

      // The framer abandons any open frame in its reset
      if (tx_in_reset)
        started <= 1'b0;

      if (!initialized) begin
        if (warm[BUSY_DELAY-1]) begin
          initialized <= 1'b1;
          frame       <= 4'(position >> 6);
        end
      end else if (crossing && !end_done) begin
        end_done  <= 1'b1;
        out_write <= started && !tx_in_reset;
        out_data  <= {1'b1, 1'b1, epoch, frame, 29'b0};
      end else if (crossing) begin
        end_done  <= 1'b0;
        frame     <= next_frame;
        started   <= !next_frame_before_zero && !tx_in_reset;
        out_write <= !next_frame_before_zero && !tx_in_reset;
        out_data  <= {1'b1, 1'b0, epoch, next_frame, 29'b0};
      end else if (take) begin
        out_data <= {1'b0, root_item.link, root_item.hit[28:22], root_item.hit[21:0]};
        if (tx_in_reset)
          out_event <= OUT_REFUSED;
        else if (out_free < 10'(OUT_RESERVE))
          out_event <= OUT_FULL;
        else begin
          out_event <= OUT_MERGED;
          out_write <= 1'b1;
        end
      end
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  bucket_t     last_bucket;
  logic        last_valid;
  logic [9:0]  idle_cycles;

  // The bucket number wraps every 1,024 buckets, so the order check forgets
  // the last hit after 512 idle cycles (6.1 us), well before half a wrap
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_valid  <= 1'b0;
      idle_cycles <= '0;
    end else if (take) begin
      last_valid  <= 1'b1;
      last_bucket <= root_bucket;
      idle_cycles <= '0;
      assert (!last_valid || signed'(bucket_t'(root_bucket - last_bucket)) >= 0)
        else $error("merge output out of bucket order: %0d after %0d", root_bucket, last_bucket);
    end else if (idle_cycles == 10'd512) begin
      last_valid <= 1'b0;
    end else begin
      idle_cycles <= idle_cycles + 1'b1;
    end

  // Heads are read at age R or later, and none outlives the stale limit
  always_ff @(posedge clk)
    if (!rst)
      for (int k = 0; k < LANES; k++)
        if (stream_valid[k]) begin
          assert (age_of(now[10:1], stream_item[k].hit[BUCKET_TOP:BUCKET_LOW]) >= READ_AGE)
            else $error("merge input %0d head of bucket %0d at age %0d", k,
                        stream_item[k].hit[BUCKET_TOP:BUCKET_LOW],
                        age_of(now[10:1], stream_item[k].hit[BUCKET_TOP:BUCKET_LOW]));
          assert (stale[k] == (age_of(now[10:1], stream_item[k].hit[BUCKET_TOP:BUCKET_LOW]) >= RETIRE_AGE))
            else $error("merge input %0d stale flag disagrees with the head age", k);
        end

  always_ff @(posedge clk)
    if (!rst)
      assert (next_frame_before_zero == (now_young && {5'b0, 11'(now[10:0] - {next_frame, 7'b0})} > now))
        else $error("merge frame start before zero disagrees with the elapsed time");

  always_ff @(posedge clk)
    if (!rst && initialized)
      assert (!crossing || signed'(bucket_t'({position[9:6], 6'b0} - {frame, 6'b0})) > 0)
        else $error("merge position %0d lies before frame %0d", position, frame);
`endif

endmodule
