// ============================================================================
// sorter.sv
// Sort-domain top: lanes, sequencer, merge, flush and registers
// ============================================================================

module sorter
  import sorter_pkg::*;
(
  input  logic                          clk,
  // Both resets are also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          rst,
  input  logic                          por,
  /* verilator lint_on SYNCASYNCNET */

  // Time receiver
  input  logic [15:0]                   now,
  input  logic                          now_epoch,
  input  logic                          now_young,
  input  logic                          now_valid,
  input  logic                          snapshot,

  // Input FIFO read ports, link order
  input  logic [LANES*LINKS-1:0]        in_valid,
  input  hit_t [LANES*LINKS-1:0]        in_data,
  output logic [LANES*LINKS-1:0]        in_pop,
  output logic [LANES*LINKS-1:0]        in_discard,
  input  logic [LANES*LINKS-1:0]        in_discard_done,
  input  logic [LANES*LINKS-1:0][9:0]   in_discard_count,

  // Output FIFO write port
  output logic                          out_write,
  output logic [HIT_WIDTH-1:0]          out_data,
  input  logic [9:0]                    out_free,
  input  logic                          tx_in_reset,

  // Local register bus
  input  logic                          bus_request,
  input  logic                          bus_write,
  input  logic [14:0]                   bus_address,
  input  logic [31:0]                   bus_write_data,
  output logic                          bus_done,
  output logic [31:0]                   bus_read_data
);

  // ==========================================================================
  // Time and epoch
  // ==========================================================================

  logic [15:0] now_q;
  logic        now_young_q;
  logic        epoch_q;
  logic        epoch_change;
  bucket_t     now_bucket;
  bucket_t     now_bucket_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      now_q       <= '0;
      now_young_q <= 1'b1;
      epoch_q     <= 1'b0;
    end else begin
      now_q       <= now;
      now_young_q <= now_young;
      if (now_valid)
        epoch_q <= now_epoch;
    end

  assign epoch_change    = now_valid && now_epoch != epoch_q;
  assign now_bucket      = now_q[10:1];
  assign now_bucket_next = now[10:1];

  // ==========================================================================
  // Datapath reset: sort reset, FIFO discard, time not valid, new epoch
  // ==========================================================================

  // The datapath runs on its own reset, which holds it through the FIFO
  // discard after a sort reset and pulses for one cycle on a new epoch, so
  // that a new epoch flushes exactly as a sort reset does.
  // The held counters sample the datapath reset synchronously on purpose
  /* verilator lint_off SYNCASYNCNET */
  logic datapath_reset;
  logic datapath_reset_sequencer;
  /* verilator lint_on SYNCASYNCNET */
  logic released;
  logic histogram_flush;
  logic discard_pending;
  logic discard_busy;
  logic discard_issue;

  // The discard is requested once, in the first cycle after release in which
  // the counter bank has finished counting the previous one.
  assign discard_issue = released && discard_pending && !discard_busy;
  assign in_discard    = {(LANES*LINKS){discard_issue}};

  // Kept, like the sequencer's copy below, so that synthesis merges neither
  // into the other
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      released        <= 1'b0;
      datapath_reset  <= 1'b1;
      discard_pending <= 1'b1;
    end else begin
      released <= 1'b1;
      if (discard_issue)
        discard_pending <= 1'b0;
      datapath_reset <= discard_pending || !now_valid || epoch_change;
    end

  // The read sequencer takes an identical copy of the datapath reset, so
  // that neither net reaches every register of the datapath.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      datapath_reset_sequencer <= 1'b1;
    else
      datapath_reset_sequencer <= discard_pending || !now_valid || epoch_change;

  // The histograms' tap takes a copy of the datapath reset, whose own net
  // spans the whole domain. The discard stays pending until after release,
  // so the extra term changes nothing, and it keeps synthesis from merging
  // the copy with the original.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      histogram_flush <= 1'b1;
    else
      histogram_flush <= discard_pending || !released || !now_valid || epoch_change;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                              running;
  bucket_t                           frontier;
  bucket_t [LANES-1:0]               frontier_lane;
  bucket_t                           frontier_merge;
  logic [7:0]                        frontier_age;

  logic [4:0]                        group_select;
  logic [LANES-1:0][7:0]             occupancy_group;
  logic [LANES-1:0]                  set_valid;
  ring_t [LANES-1:0]                 set_index;
  logic [RING-1:0]                   occupancy_clear;
  logic [LANES-1:0]                  count_read;
  ring_t [LANES-1:0]                 count_read_address;
  count_word_t [LANES-1:0]           count_read_data;
  total_t [LANES-1:0]                count_read_total;
  logic [LANES-1:0]                  count_read_single;
  logic [LANES-1:0]                  hit_read;
  link_t [LANES-1:0]                 hit_read_link;
  logic [LANES-1:0][RING_WIDTH+1:0]  hit_read_address;
  hit_t [LANES-1:0]                  hit_read_data;
  logic [LANES-1:0]                  fate_valid;
  fate_t [LANES-1:0]                 fate;
  logic [LANES-1:0]                  write_tap_valid;
  link_t [LANES-1:0]                 write_tap_link;
  logic [LANES-1:0][4:0]             write_tap_bin;
  logic [LANES-1:0]                  popping;
  logic [LANES*LINKS-1:0]            lane_pop;

  // The FIFO pointers and the output FIFO are reset only at power-up, while
  // the datapath reset clears the lane and merge registers through a path
  // that is not timed. Their enables therefore pass the datapath reset
  // itself, which is a timed register output, and the sort reset at the
  // FIFOs.
  assign in_pop = lane_pop & {(LANES*LINKS){!datapath_reset}};

  for (genvar k = 0; k < LANES; k++) begin : lane
    sorter_lane lane (
      .clk                (clk),
      .rst                (datapath_reset),
      .run                (running),
      .now_bucket         (now_bucket),
      .epoch              (epoch_q),
      .frontier           (frontier_lane[k]),
      .in_valid           (in_valid[k*LINKS +: LINKS]),
      .in_data            (in_data[k*LINKS +: LINKS]),
      .in_pop             (lane_pop[k*LINKS +: LINKS]),
      .in_popping         (popping[k]),
      .group_select       (group_select),
      .occupancy_group    (occupancy_group[k]),
      .set_valid          (set_valid[k]),
      .set_index          (set_index[k]),
      .occupancy_clear    (occupancy_clear),
      .count_read         (count_read[k]),
      .count_read_address (count_read_address[k]),
      .count_read_data    (count_read_data[k]),
      .count_read_total   (count_read_total[k]),
      .count_read_single  (count_read_single[k]),
      .hit_read           (hit_read[k]),
      .hit_read_link      (hit_read_link[k]),
      .hit_read_address   (hit_read_address[k]),
      .hit_read_data      (hit_read_data[k]),
      .fate_valid         (fate_valid[k]),
      .fate               (fate[k]),
      .write_tap_valid    (write_tap_valid[k]),
      .write_tap_link     (write_tap_link[k]),
      .write_tap_bin      (write_tap_bin[k])
    );
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic [LANES-1:0]       read_valid;
  item_t [LANES-1:0]      read_item;
  logic [LANES-1:0]       read_pop;
  logic [LANES-1:0]       read_busy_valid;
  bucket_t [LANES-1:0]    read_busy_bucket;
  logic [LANES-1:0][5:0]  retire_count;

  read_sequencer sequencer (
    .clk                (clk),
    .rst                (datapath_reset_sequencer),
    .now_bucket         (now_bucket),
    .now_bucket_next    (now_bucket_next),
    .running            (running),
    .frontier           (frontier),
    .frontier_lane      (frontier_lane),
    .frontier_merge     (frontier_merge),
    .frontier_age       (frontier_age),
    .group_select       (group_select),
    .occupancy_group    (occupancy_group),
    .set_valid          (set_valid),
    .set_index          (set_index),
    .occupancy_clear    (occupancy_clear),
    .count_read         (count_read),
    .count_read_address (count_read_address),
    .count_read_data    (count_read_data),
    .count_read_total   (count_read_total),
    .count_read_single  (count_read_single),
    .hit_read           (hit_read),
    .hit_read_link      (hit_read_link),
    .hit_read_address   (hit_read_address),
    .hit_read_data      (hit_read_data),
    .stream_valid       (read_valid),
    .stream_item        (read_item),
    .stream_pop         (read_pop),
    .busy_valid         (read_busy_valid),
    .busy_bucket        (read_busy_bucket),
    .retire_count       (retire_count)
  );

  // ==========================================================================
  // Fiber cluster filters
  // ==========================================================================

  // Module A is filtered on lane 1 and module B on lane 3, lanes 0 and 2
  // pass straight to the merge
  logic [LANES-1:0]       merge_valid;
  item_t [LANES-1:0]      merge_item;
  logic [LANES-1:0]       merge_pop;
  logic [LANES-1:0]       merge_busy_valid;
  bucket_t [LANES-1:0]    merge_busy_bucket;
  logic [1:0]             filter_drop;
  logic [1:0]             fiber_window;
  logic                   fiber_filter_enable;

  for (genvar k = 0; k < LANES; k += 2) begin : straight
    assign merge_valid[k]       = read_valid[k];
    assign merge_item[k]        = read_item[k];
    assign read_pop[k]          = merge_pop[k];
    assign merge_busy_valid[k]  = read_busy_valid[k];
    assign merge_busy_bucket[k] = read_busy_bucket[k];
  end

  for (genvar m = 0; m < 2; m++) begin : filter
    localparam int K = 2 * m + 1;

    fiber_filter #(
      .FIRST_LINK (K * LINKS + 5)
    ) filter (
      .clk             (clk),
      .rst             (datapath_reset),
      .enable          (fiber_filter_enable),
      .window          (fiber_window),
      .frontier        (frontier),
      .in_valid        (read_valid[K]),
      .in_item         (read_item[K]),
      .in_pop          (read_pop[K]),
      .in_busy_valid   (read_busy_valid[K]),
      .in_busy_bucket  (read_busy_bucket[K]),
      .out_valid       (merge_valid[K]),
      .out_item        (merge_item[K]),
      .out_pop         (merge_pop[K]),
      .out_busy_valid  (merge_busy_valid[K]),
      .out_busy_bucket (merge_busy_bucket[K]),
      .drop            (filter_drop[m])
    );
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  out_event_t        out_event;
  logic [1:0]        out_event_lane;
  logic [LANES-1:0]  stale_drop;
  logic              merge_write;

  assign out_write = merge_write && !datapath_reset;

  lane_merge merge (
    .clk            (clk),
    .rst            (datapath_reset),
    .running        (running),
    .frontier       (frontier_merge),
    .now            (now_q),
    .now_bucket_next (now_bucket_next),
    .now_young      (now_young_q),
    .epoch          (epoch_q),
    .stream_valid   (merge_valid),
    .stream_item    (merge_item),
    .stream_pop     (merge_pop),
    .busy_valid     (merge_busy_valid),
    .busy_bucket    (merge_busy_bucket),
    .out_free       (out_free),
    .tx_in_reset    (tx_in_reset),
    .out_write      (merge_write),
    .out_data       (out_data),
    .out_event      (out_event),
    .out_event_lane (out_event_lane),
    .stale_drop     (stale_drop)
  );

  // ==========================================================================
  // Hits held per lane, counted in FLUSH when the datapath resets
  // ==========================================================================

  // held counts every hit a lane popped that has not yet been written to the
  // output FIFO or dropped. It lives on por, and in the first cycle of a
  // datapath reset, when every event source is already cleared, it moves
  // to FLUSH.
  //
  // The count is kept as two sums, each with one adder from registered
  // terms. held_single takes the hits that leave one at a time, as a negated
  // count formed in one LUT level, with the popped hit as the carry in, and
  // held_retired takes the retire counts. Both wrap alike, so their
  // difference is exact while fewer than 2^14 hits are held.
  logic [LANES-1:0][13:0] held;
  logic [LANES-1:0][13:0] held_single;
  logic [LANES-1:0][13:0] held_retired;
  logic [LANES-1:0][13:0] held_leaving;
  logic [LANES-1:0][13:0] flush_count;
  logic [LANES-1:0][5:0]  lane_event;
  logic [4:0]             global_event;

  // Minus the number of set flags, written without an adder so that every
  // bit is one LUT of the four flags
  function automatic logic [13:0] minus_count(input logic [3:0] flags);
    logic odd;
    logic two_or_three;
    odd          = ^flags;
    two_or_three = (flags[0] & flags[1]) ^ (flags[2] & flags[3])
                 ^ ((flags[0] ^ flags[1]) & (flags[2] ^ flags[3]));
    return {{12{|flags}}, !(&flags) && (two_or_three ^ odd), odd};
  endfunction

  // The counters and the resident counts are kept through a sort reset,
  // while the events come from registers that the datapath reset clears
  // through a path that is not timed. They are taken through the datapath
  // reset and the sort reset themselves, both timed register outputs.
  logic                   datapath_hold;
  logic [LANES-1:0]       fate_seen;
  logic [LANES-1:0][5:0]  retire_seen;
  logic [LANES-1:0]       stale_seen;
  logic [1:0]             filter_seen;
  out_event_t             out_event_seen;
  logic                   snapshot_seen;

  assign datapath_hold  = datapath_reset || rst;
  assign fate_seen      = fate_valid & {LANES{!datapath_hold}};
  assign retire_seen    = datapath_hold ? '0 : retire_count;
  assign stale_seen     = stale_drop & {LANES{!datapath_hold}};
  assign filter_seen    = filter_drop & {2{!datapath_hold}};
  assign snapshot_seen  = snapshot && !rst;

  always_comb
    if (datapath_hold) out_event_seen = OUT_NONE;
    else               out_event_seen = out_event;

  always_comb
    for (int k = 0; k < LANES; k++) begin
      lane_event[k] = fate_seen[k] ? 6'(1) << fate[k] : 6'(0);
      held[k] = held_single[k] - held_retired[k];
      held_leaving[k] = minus_count({fate_seen[k] && fate[k] != FATE_WRITE,
                                     stale_seen[k],
                                     out_event_seen != OUT_NONE && out_event_lane == 2'(k),
                                     (k == 1 && filter_seen[0]) || (k == 3 && filter_seen[1])});
      flush_count[k] = datapath_hold ? held[k] : 14'd0;
    end

  assign global_event = {filter_seen,
                         out_event_seen == OUT_REFUSED,
                         out_event_seen == OUT_FULL,
                         out_event_seen == OUT_MERGED};

  always_ff @(posedge clk or posedge por)
    if (por) begin
      held_single  <= '0;
      held_retired <= '0;
    end else
      for (int k = 0; k < LANES; k++)
        if (datapath_hold) begin
          held_single[k]  <= '0;
          held_retired[k] <= '0;
        end else begin
          held_single[k]  <= 14'(({held_single[k], 1'b1} + {held_leaving[k], popping[k]}) >> 1);
          held_retired[k] <= held_retired[k] + 14'(retire_count[k]);
        end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic       clear;
  logic       counter_read;
  logic [7:0] counter_index;
  logic       counter_snapshot;
  logic       counter_done;
  logic [31:0] counter_data;

  counter_bank counters (
    .clk           (clk),
    .por           (por),
    .lane_event    (lane_event),
    .global_event  (global_event),
    .retire_count  (retire_seen),
    .retire_stale  (stale_seen),
    .flush_count   (flush_count),
    .discard_start (in_discard_done[0]),
    .discard_count (in_discard_count),
    .discard_busy  (discard_busy),
    .snapshot      (snapshot_seen),
    .clear         (clear),
    .read_request  (counter_read),
    .read_index    (counter_index),
    .read_snapshot (counter_snapshot),
    .read_done     (counter_done),
    .read_data     (counter_data)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  localparam logic [2:0]  SORT_DOMAIN      = 3'd3;
  localparam logic [2:0]  HISTOGRAM_DOMAIN = 3'd5;
  localparam logic [11:0] CLEAR_OFFSET     = 12'h800;
  localparam logic [11:0] WINDOW_OFFSET    = 12'h801;
  localparam logic [11:0] ENABLE_OFFSET    = 12'h802;
  localparam logic [11:0] STATUS_OFFSET    = 12'h803;

  logic [11:0] offset;
  logic        sort_access;
  logic        lane_counter;
  logic        global_counter;
  logic [4:0]  lane_register;
  logic        histogram;

  assign offset      = bus_address[11:0];
  assign sort_access = bus_request && bus_address[14:12] == SORT_DOMAIN;

  // Lane counters at 0x00 to 0x07 and 0x10 to 0x18, snapshots at + 0x20
  assign lane_register  = offset[4:0];
  assign lane_counter   = offset[11:10] == 2'b00 && offset[7:6] == 2'b00
                        && (lane_register <= 5'h07 || (lane_register >= 5'h10 && lane_register <= 5'h18));
  assign global_counter = offset[11:6] == 6'b0100_00 && lane_register <= 5'h04;

  // Histograms of 36 links x 32 bins at 0x5000, snapshots at 0x5800
  assign histogram = bus_request && bus_address[14:12] == HISTOGRAM_DOMAIN
                   && offset[10:0] < 11'h480;

  assign counter_read     = sort_access && !bus_write && (lane_counter || global_counter);
  assign counter_index    = {global_counter, global_counter ? 2'b00 : offset[9:8], lane_register};
  assign counter_snapshot = offset[5];
  assign clear            = sort_access && bus_write && offset == CLEAR_OFFSET;

  logic        register_done;
  logic [31:0] register_data;
  logic        histogram_done;
  logic [31:0] histogram_data;

  tot_histogram histograms (
    .clk           (clk),
    .por           (por),
    .write_valid   (write_tap_valid & {LANES{!rst}}),
    .write_link    (write_tap_link),
    .write_bin     (write_tap_bin),
    .write_flush   (histogram_flush || rst),
    .snapshot      (snapshot_seen),
    .clear         (clear),
    .read_request  (histogram && !bus_write),
    .read_snapshot (offset[11]),
    .read_link     (offset[10:5]),
    .read_bin      (offset[4:0]),
    .read_done     (histogram_done),
    .read_data     (histogram_data)
  );

  // Counter and histogram reads are answered by their blocks, the rest here
  assign bus_done      = counter_done | histogram_done | register_done;
  assign bus_read_data = counter_data | histogram_data | register_data;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      fiber_window        <= 2'd2;
      fiber_filter_enable <= 1'b1;
      register_done       <= 1'b0;
      register_data       <= '0;
    end else begin
      register_done <= 1'b0;
      register_data <= '0;

      if (sort_access && bus_write) begin
        case (offset)
          CLEAR_OFFSET:
            register_done <= 1'b1;
          WINDOW_OFFSET: begin
            register_done <= 1'b1;
            fiber_window  <= (bus_write_data > 32'd2) ? 2'd2 : bus_write_data[1:0];
          end
          ENABLE_OFFSET: begin
            register_done       <= 1'b1;
            fiber_filter_enable <= bus_write_data[0];
          end
          default: ;
        endcase
      end

      if (sort_access && !bus_write) begin
        case (offset)
          WINDOW_OFFSET: begin
            register_done <= 1'b1;
            register_data <= 32'(fiber_window);
          end
          ENABLE_OFFSET: begin
            register_done <= 1'b1;
            register_data <= 32'(fiber_filter_enable);
          end
          STATUS_OFFSET: begin
            register_done <= 1'b1;
            register_data <= 32'(frontier_age);
          end
          default: ;
        endcase
      end
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic discard_issued;
  logic [LANES-1:0][RING-1:0] lane_occupancy;

  assign lane_occupancy[0] = lane[0].lane.occupancy;
  assign lane_occupancy[1] = lane[1].lane.occupancy;
  assign lane_occupancy[2] = lane[2].lane.occupancy;
  assign lane_occupancy[3] = lane[3].lane.occupancy;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      discard_issued <= 1'b0;
    else
      discard_issued <= discard_issue;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (in_discard_done == {(LANES*LINKS){discard_issued}})
        else $error("sorter FIFO discard answered out of step: done %h issued %0d", in_discard_done, discard_issued);
      for (int k = 0; k < LANES; k++)
        assert (int'(retire_count[k]) + int'(stale_drop[k]) < 64)
          else $error("sorter lane %0d RETIRE term wraps", k);
      assert (histogram_flush == datapath_reset)
        else $error("sorter histogram flush copy disagrees with the datapath reset");
      assert (datapath_reset_sequencer == datapath_reset)
        else $error("sorter sequencer copy disagrees with the datapath reset");
      assert (!(datapath_reset && in_pop != '0))
        else $error("sorter pops an input FIFO during its reset");
      if (running)
        for (int k = 0; k < LANES; k++)
          assert ((sequencer.group_bits[k] & sequencer.from_position)
                  == (lane_occupancy[k][{frontier[7:3], 3'b000} +: 8] & sequencer.from_position))
            else $error("sequencer group view of lane %0d disagrees with its occupancy", k);
    end
`endif

  // The flush and sequencer copies are also proved equal to the datapath
  // reset for any inputs
`ifdef FORMAL
  always_ff @(posedge clk) begin
    assert (histogram_flush == datapath_reset);
    assert (datapath_reset_sequencer == datapath_reset);
  end
`endif

endmodule
