// ============================================================================
// counter_bank.sv
// Sort-domain counters in block RAM with pre-counters
// ============================================================================

// Each counter is a 32-bit saturating word in block RAM. Counters that count
// events also have a small pre-counter in flops. A sweep visits every counter
// in turn and folds its pre-counter, plus the event of the visit's own cycle,
// into the RAM word. A register read adds the pre-counter to the RAM word
// without writing back, so it returns the exact value of its cycle. A
// snapshot copies every pre-counter into a frozen pre-counter and marks every
// counter, and the next visit writes the RAM word plus the frozen pre-counter
// to the snapshot half of the RAM. CLEAR zeroes the pre-counters and marks
// every counter so that its next visit starts from zero. A snapshot still
// pending keeps its frozen pre-counter through a CLEAR, and a second mark
// records whether its live word had been cleared when it was taken.
//
// Counter index {global, lane[1:0], offset[4:0]}:
//   lane    offset 0 WRITES, 1 EPOCH, 2 EARLY, 3 LATE, 4 BUSY, 5 OVERFLOW,
//           6 RETIRE, 7 FLUSH, 16 + i FIFO_DISCARD[i]
//   global  offset 0 MERGED, 1 OUT_FULL, 2 OUT_REFUSED, 3 FILTER_A, 4 FILTER_B

module counter_bank
  import sorter_pkg::*;
(
  input  logic                        clk,
  // Power-up also resets the pre-counters and marks synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        por,
  /* verilator lint_on SYNCASYNCNET */

  // Events of the current cycle
  input  logic [LANES-1:0][5:0]       lane_event,
  input  logic [4:0]                  global_event,
  input  logic [LANES-1:0][5:0]       retire_count,
  input  logic [LANES-1:0]            retire_stale,
  input  logic [LANES-1:0][13:0]      flush_count,

  // FIFO discard counts, stable from discard_start until the next discard
  input  logic                        discard_start,
  input  logic [LANES*LINKS-1:0][9:0] discard_count,
  output logic                        discard_busy,

  input  logic                        snapshot,
  input  logic                        clear,

  // Register read, answered within seven cycles of the request
  input  logic                        read_request,
  input  logic [7:0]                  read_index,
  input  logic                        read_snapshot,
  output logic                        read_done,
  output logic [31:0]                 read_data
);

  localparam int UNIT_WIDTH   = 10;
  localparam int AMOUNT_WIDTH = 16;
  localparam int UNITS        = LANES * 6 + 5;
  localparam int AMOUNTS      = LANES * 2;
  localparam int COUNTERS     = LANES * 17 + 5;

  typedef logic [7:0]              index_t;
  typedef logic [AMOUNT_WIDTH-1:0] amount_t;

  // ==========================================================================
  // Counter table
  // ==========================================================================

  // Counter n of the table, in sweep order
  function automatic index_t counter_index(input int n);
    int lane;
    int offset;
    if (n >= LANES * 17)
      return index_t'(128 + n - LANES * 17);
    lane   = n / 17;
    offset = n % 17;
    return index_t'(lane * 32 + ((offset < 8) ? offset : offset + 8));
  endfunction

  function automatic index_t unit_index(input int u);
    if (u >= LANES * 6)
      return index_t'(128 + u - LANES * 6);
    return index_t'((u / 6) * 32 + u % 6);
  endfunction

  function automatic index_t amount_index(input int a);
    return index_t'((a / 2) * 32 + 6 + a % 2);
  endfunction

  // ==========================================================================
  // Engine state
  // ==========================================================================

  // A visit takes CAPTURE (RAM read, pre-counter taken), HOLD (RAM word into
  // a flop, because the block RAM output comes 4.1 ns after the clock),
  // UPDATE (live word written) and, when a snapshot is due, SNAP. A register
  // read takes CAPTURE, HOLD and UPDATE and writes nothing. The next
  // operation is chosen in the last step of the current one.
  typedef enum logic [1:0] {
    STEP_CAPTURE = 2'd0,
    STEP_HOLD    = 2'd1,
    STEP_UPDATE  = 2'd2,
    STEP_SNAP    = 2'd3
  } step_t;

  step_t          step;
  index_t         op_index;
  logic           op_bus;
  logic           op_bus_snapshot;
  logic           op_walk;
  logic [5:0]     op_link;
  logic           op_base_zero;
  logic           op_snap_base_zero;
  logic           op_snap_write;
  amount_t        op_add;
  logic           op_pending;
  amount_t        op_snap_add;

  logic           bus_pending;
  index_t         bus_index;
  logic           bus_snapshot;

  logic           walk_active;
  logic [1:0]     walk_lane;
  logic [3:0]     walk_local;
  logic [5:0]     walk_link;

  index_t         sweep_index;

  logic [COUNTERS-1:0] snap_pending;
  logic [COUNTERS-1:0] snap_zero;
  logic [COUNTERS-1:0] cleared;

  // ==========================================================================
  // Choice of the next operation
  // ==========================================================================

  index_t         next_index;
  logic           choose;

  function automatic index_t next_sweep(input index_t index);
    if (index[7])
      return (index[4:0] == 5'd4) ? 8'h00 : index + 1'b1;
    else if (index[4:0] == 5'd7)
      return {1'b0, index[6:5], 5'd16};
    else if (index[4:0] == 5'd24)
      return (index[6:5] == 2'(LANES - 1)) ? 8'h80 : {1'b0, index[6:5] + 2'd1, 5'd0};
    else
      return index + 1'b1;
  endfunction

  // A request that arrives in the choosing cycle is taken at once
  logic   next_bus;
  logic   next_bus_snapshot;

  assign next_bus          = bus_pending || read_request;
  assign next_bus_snapshot = bus_pending ? bus_snapshot : read_snapshot;

  always_comb begin
    if (bus_pending)
      next_index = bus_index;
    else if (read_request)
      next_index = read_index;
    else if (walk_active)
      next_index = {1'b0, walk_lane, 5'd16 + 5'(walk_local)};
    else
      next_index = sweep_index;
  end

  assign choose = (step == STEP_UPDATE && !op_snap_write) || step == STEP_SNAP;

  // ==========================================================================
  // Selects, decoded from the next index and registered with it
  // ==========================================================================

  logic [COUNTERS-1:0] counter_select;
  logic [UNITS-1:0]    unit_select;
  logic [AMOUNTS-1:0]  amount_select;
  logic                capture;

  assign capture = step == STEP_CAPTURE;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      counter_select <= COUNTERS'(1);
      unit_select    <= UNITS'(1);
      amount_select  <= '0;
    end else if (choose)
      for (int n = 0; n < COUNTERS; n++) begin
        counter_select[n] <= next_index == counter_index(n);
        for (int u = 0; u < UNITS; u++)
          if (counter_index(n) == unit_index(u))
            unit_select[u] <= next_index == counter_index(n);
        for (int a = 0; a < AMOUNTS; a++)
          if (counter_index(n) == amount_index(a))
            amount_select[a] <= next_index == counter_index(n);
      end

  logic pending_selected;
  logic snap_zero_selected;
  logic cleared_selected;
  logic snap_read;
  logic visit;

  assign pending_selected = |(snap_pending & counter_select);
  assign snap_zero_selected = |(snap_zero & counter_select);
  assign cleared_selected = |(cleared & counter_select);

  // A snapshot read takes the snapshot half when it is up to date, and
  // otherwise the live word plus the frozen pre-counter
  assign snap_read = op_bus && op_bus_snapshot && !pending_selected;
  assign visit     = capture && !op_bus;

  // ==========================================================================
  // Pre-counters
  // ==========================================================================

  logic [UNITS-1:0][UNIT_WIDTH-1:0] unit_count;
  logic [UNITS-1:0][UNIT_WIDTH-1:0] unit_frozen;
  amount_t [AMOUNTS-1:0]            amount_count;
  amount_t [AMOUNTS-1:0]            amount_frozen;
  logic [UNITS-1:0]                 unit_increment;
  amount_t [AMOUNTS-1:0]            amount_increment;
  logic [AMOUNTS-1:0]               amount_carry;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      unit_increment[k*6 +: 6] = lane_event[k];
      amount_increment[2*k]     = amount_t'(retire_count[k]);
      amount_increment[2*k + 1] = amount_t'(flush_count[k]);
      amount_carry[2*k]         = retire_stale[k];
      amount_carry[2*k + 1]     = 1'b0;
    end
    for (int g = 0; g < 5; g++)
      unit_increment[LANES*6 + g] = global_event[g];
  end

  // The visited pre-counter restarts from zero, and the event of its visit
  // cycle travels with the captured value instead. The restart, CLEAR and
  // power-up are synchronous resets, so that they map onto the flop's own
  // reset input. A stale merge head adds to RETIRE as the carry into the
  // pre-counter's adder, so that no second adder lies in front of it.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++)
      if (por || clear || (visit && unit_select[u]))
        unit_count[u] <= '0;
      else
        unit_count[u] <= unit_count[u] + UNIT_WIDTH'(unit_increment[u]);
    for (int a = 0; a < AMOUNTS; a++)
      if (por || clear || (visit && amount_select[a]))
        amount_count[a] <= '0;
      else
        amount_count[a] <= amount_t'(({amount_count[a], 1'b1} + {amount_increment[a], amount_carry[a]}) >> 1);

    if (por) begin
      unit_frozen   <= '0;
      amount_frozen <= '0;
    end else if (snapshot) begin
      unit_frozen   <= unit_count;
      amount_frozen <= amount_count;
    end
  end

  // ==========================================================================
  // Captured value of the operation
  // ==========================================================================

  // A unit's one-bit event and a stale head both enter the update as the
  // adder's carry, which keeps them out of the wide select of the amounts.
  // At most one counter is selected, so the two never meet.
  amount_t selected_count;
  amount_t selected_frozen;
  amount_t selected_event;
  logic    selected_carry;

  always_comb begin
    selected_count  = '0;
    selected_frozen = '0;
    selected_event  = '0;
    selected_carry  = |(amount_carry & amount_select) || |(unit_increment & unit_select);
    for (int u = 0; u < UNITS; u++) begin
      selected_count  |= amount_t'(unit_count[u])  & {AMOUNT_WIDTH{unit_select[u]}};
      selected_frozen |= amount_t'(unit_frozen[u]) & {AMOUNT_WIDTH{unit_select[u]}};
    end
    for (int a = 0; a < AMOUNTS; a++) begin
      selected_count  |= amount_count[a]     & {AMOUNT_WIDTH{amount_select[a]}};
      selected_frozen |= amount_frozen[a]    & {AMOUNT_WIDTH{amount_select[a]}};
      selected_event  |= amount_increment[a] & {AMOUNT_WIDTH{amount_select[a]}};
    end
    if (op_walk) begin
      selected_event = amount_t'(discard_count[op_link]);
      selected_carry = 1'b0;
    end
  end

  // ==========================================================================
  // RAM and update arithmetic
  // ==========================================================================

  (* no_rw_check *) logic [31:0] memory [512];

  logic [31:0] ram_word;
  logic [31:0] read_word;
  logic [31:0] base;
  logic [32:0] sum;
  logic [31:0] saturated;
  logic        snap_step;

  always_ff @(posedge clk) begin
    if (capture)
      ram_word <= memory[{snap_read, op_index}];
    if (step == STEP_HOLD)
      read_word <= ram_word;
  end

  // One adder serves the live word in STEP_UPDATE and the snapshot in STEP_SNAP
  assign snap_step = step == STEP_SNAP;
  assign base      = (snap_step ? op_snap_base_zero : op_base_zero) ? 32'd0 : read_word;
  assign sum       = {1'b0, base} + 33'(snap_step ? op_snap_add : op_add);
  assign saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  always_ff @(posedge clk)
    if (step == STEP_UPDATE && !op_bus)
      memory[{1'b0, op_index}] <= saturated;
    else if (snap_step)
      memory[{1'b1, op_index}] <= saturated;

  // Values of the operation, loaded through the enable alone so that the
  // wide selects reach their flops without the step's multiplexer. A
  // snapshot read takes the frozen pre-counter, which add_frozen marks a
  // cycle ahead.
  logic    add_frozen;
  amount_t captured_add;
  amount_t captured_event;
  logic    captured_carry;

  always_ff @(posedge clk)
    if (capture) begin
      captured_add   <= add_frozen ? selected_frozen : selected_count;
      captured_event <= selected_event;
      captured_carry <= selected_carry;
      op_snap_add    <= snapshot ? selected_count : selected_frozen;
    end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk or posedge por)
    if (por) begin
      step            <= STEP_CAPTURE;
      op_index        <= '0;
      op_bus          <= 1'b0;
      op_bus_snapshot <= 1'b0;
      add_frozen      <= 1'b0;
      op_walk         <= 1'b0;
      op_link         <= '0;
      op_base_zero    <= 1'b0;
      op_snap_base_zero <= 1'b0;
      op_snap_write   <= 1'b0;
      op_add          <= '0;
      op_pending      <= 1'b0;
      bus_pending     <= 1'b0;
      bus_index       <= '0;
      bus_snapshot    <= 1'b0;
      read_done       <= 1'b0;
      read_data       <= '0;
      walk_active     <= 1'b0;
      walk_lane       <= '0;
      walk_local      <= '0;
      walk_link       <= '0;
      sweep_index     <= 8'h01;
    end else begin
      read_done <= 1'b0;
      read_data <= '0;

      if (read_request) begin
        bus_pending  <= 1'b1;
        bus_index    <= read_index;
        bus_snapshot <= read_snapshot;
      end

      if (discard_start) begin
        walk_active <= 1'b1;
        walk_lane   <= '0;
        walk_local  <= '0;
        walk_link   <= '0;
      end

      case (step)
        STEP_CAPTURE: begin
          step       <= STEP_HOLD;
          op_pending <= pending_selected;
          if (op_bus) begin
            op_base_zero  <= op_bus_snapshot ? pending_selected && snap_zero_selected : cleared_selected;
            op_snap_write <= 1'b0;
          end else begin
            op_base_zero      <= cleared_selected;
            op_snap_base_zero <= snapshot ? cleared_selected : snap_zero_selected;
            op_snap_write     <= pending_selected || snapshot;
          end
        end

        // A snapshot read adds the frozen pre-counter only while the
        // counter's snapshot is pending. That flag is applied here, a cycle
        // after the capture, to keep the OR over every mark off the capture.
        STEP_HOLD: begin
          step   <= STEP_UPDATE;
          if (add_frozen && !op_pending)
            op_add <= '0;
          else
            op_add <= amount_t'(({captured_add, 1'b1} + {op_bus ? amount_t'(0) : captured_event,
                                                          !op_bus && captured_carry}) >> 1);
        end

        STEP_UPDATE: begin
          step <= step_t'(op_snap_write ? STEP_SNAP : STEP_CAPTURE);
          if (op_bus) begin
            read_done <= 1'b1;
            read_data <= saturated;
          end
        end

        default:
          step <= STEP_CAPTURE;
      endcase

      // Next operation, in the last step of this one
      if (choose) begin
        op_index        <= next_index;
        op_bus          <= next_bus;
        op_bus_snapshot <= next_bus_snapshot;
        add_frozen      <= next_bus && next_bus_snapshot;
        op_walk         <= !next_bus && walk_active;
        op_link         <= walk_link;
        if (next_bus)
          bus_pending <= bus_pending && read_request;
        else if (walk_active) begin
          walk_link <= walk_link + 1'b1;
          if (walk_local == 4'(LINKS - 1)) begin
            walk_local  <= '0;
            walk_lane   <= walk_lane + 1'b1;
            walk_active <= walk_lane != 2'(LANES - 1);
          end else
            walk_local <= walk_local + 1'b1;
        end else
          sweep_index <= next_sweep(sweep_index);
      end

      if (clear)
        walk_active <= 1'b0;
    end

  // ==========================================================================
  // Marks of every counter
  // ==========================================================================

  // CLEAR and power-up act as synchronous resets, so that each mark needs one
  // LUT for its update. Power-up leaves a pending snapshot of zero, so that
  // the snapshot half is written before it is read.
  always_ff @(posedge clk) begin
    if (por)
      snap_pending <= '1;
    else
      snap_pending <= ~(counter_select & {COUNTERS{visit}}) & (snap_pending | {COUNTERS{snapshot}});

    if (por)
      snap_zero <= '1;
    else if (snapshot)
      snap_zero <= cleared;

    if (por || clear)
      cleared <= '1;
    else
      cleared <= cleared & ~(counter_select & {COUNTERS{visit}});
  end

  assign discard_busy = walk_active;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!por) begin
      for (int u = 0; u < UNITS; u++)
        assert (!(unit_increment[u] && unit_count[u] == '1))
          else $error("counter_bank unit pre-counter %0d overflows", u);
      for (int a = 0; a < AMOUNTS; a++)
        assert (33'(amount_count[a]) + 33'(amount_increment[a]) + 33'(amount_carry[a]) < 33'(2**AMOUNT_WIDTH))
          else $error("counter_bank amount pre-counter %0d overflows", a);
      assert (add_frozen == (op_bus && op_bus_snapshot))
        else $error("counter_bank frozen select disagrees with the operation");
      assert (!(read_request && bus_pending))
        else $error("counter_bank read request while one is pending");
      assert (!(capture && $countones(counter_select) != 1))
        else $error("counter_bank visit of undecoded index %0h", op_index);
    end
`endif

endmodule
