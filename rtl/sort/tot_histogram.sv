// ============================================================================
// tot_histogram.sv
// Time-over-threshold histograms of the 36 links
// ============================================================================

module tot_histogram
  import sorter_pkg::*;
#(
  parameter int VALUE_WIDTH = 32,
  parameter int HOLD_DEPTH  = 2
)
(
  input  logic                  clk,
  input  logic                  por,

  // Hits written at S3, one per lane and cycle
  input  logic [LANES-1:0]      write_valid,
  input  link_t [LANES-1:0]     write_link,
  input  logic [LANES-1:0][4:0] write_bin,
  input  logic                  write_flush,

  input  logic                  snapshot,
  input  logic                  clear,

  // Register read
  input  logic                  read_request,
  input  logic                  read_snapshot,
  input  logic [5:0]            read_link,
  input  logic [4:0]            read_bin,
  output logic                  read_done,
  output logic [31:0]           read_data
);

  localparam int BINS       = LINKS * 32;
  localparam int ROWS       = 16;
  localparam int COLUMNS    = 2 * LINKS;
  localparam int HOLD_WIDTH = $clog2(HOLD_DEPTH + 1);

  if (HOLD_DEPTH < 2) begin : depth_check
    $error("tot_histogram needs HOLD_DEPTH of 2 or more");
  end

  typedef logic [8:0]             bin_index_t;
  typedef logic [VALUE_WIDTH-1:0] value_t;
  typedef logic [COLUMNS-1:0]     flag_row_t;

  // ==========================================================================
  // Flag banks
  // ==========================================================================

  // Each bin has three flags, kept in rows of 18 bins: touched since the last
  // SNAPSHOT, and touched since the last CLEAR in each of two banks. A row
  // flag per row and bank makes a whole bank read as clear in one cycle. The
  // clear bank counts touches since the last CLEAR. At a SNAPSHOT the
  // snapshot bank becomes the clear bank, and at the first CLEAR after a
  // SNAPSHOT the clear bank moves to the other bank, so the snapshot bank
  // keeps telling which bins held a count at the SNAPSHOT.
  logic clear_q;
  logic clear_bank;
  logic snapshot_bank;
  logic flash_bank;

  // A CLEAR acts in the cycle after its request, ahead of a SNAPSHOT there
  assign flash_bank = (clear_q && snapshot_bank == clear_bank) ? !clear_bank : clear_bank;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      clear_q       <= 1'b0;
      clear_bank    <= 1'b0;
      snapshot_bank <= 1'b0;
    end else begin
      clear_q    <= clear;
      clear_bank <= flash_bank;
      if (snapshot)
        snapshot_bank <= flash_bank;
    end

  // ==========================================================================
  // Register read request
  // ==========================================================================

  logic [LANES-1:0]       read_pending;
  bin_index_t [LANES-1:0] read_index;
  logic                   read_from_snapshot;
  logic [LANES-1:0]       read_taken;

  function automatic logic [1:0] lane_of(input logic [5:0] link);
    if (link >= 6'(3 * LINKS))
      return 2'd3;
    else if (link >= 6'(2 * LINKS))
      return 2'd2;
    else if (link >= 6'(LINKS))
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic link_t local_of(input logic [5:0] link);
    case (lane_of(link))
      2'd3:    return link_t'(link - 6'(3 * LINKS));
      2'd2:    return link_t'(link - 6'(2 * LINKS));
      2'd1:    return link_t'(link - 6'(LINKS));
      default: return link_t'(link);
    endcase
  endfunction

  // The pending read and its bin are held in the lane that takes it, next
  // to that lane's take logic
  always_ff @(posedge clk or posedge por)
    if (por) begin
      read_pending       <= '0;
      read_index         <= '0;
      read_from_snapshot <= 1'b0;
    end else begin
      read_pending <= read_pending & ~read_taken;
      if (read_request) begin
        read_from_snapshot <= read_snapshot;
        for (int k = 0; k < LANES; k++)
          if (lane_of(read_link) == 2'(k)) begin
            read_pending[k] <= 1'b1;
            read_index[k]   <= {local_of(read_link), read_bin};
          end
      end
    end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]         answer_valid;
  logic [LANES-1:0]         answer_from_word;
  value_t [LANES-1:0]       answer_value;
  logic [LANES-1:0][VALUE_WIDTH:0] answer_word;

  for (genvar k = 0; k < LANES; k++) begin : lane

    // ------------------------------------------------------------------------
    // Write tap
    // ------------------------------------------------------------------------

    logic       tap_taken;
    logic       tap_valid;
    bin_index_t tap_index;

    always_ff @(posedge clk or posedge por)
      if (por)
        tap_taken <= 1'b0;
      else
        tap_taken <= write_valid[k];

    // The datapath reset that follows an S3 write clears the lane's fate
    // register, so that hit counts in FLUSH. The tap drops it in the same
    // cycle to keep the bins equal to WRITES.
    assign tap_valid = tap_taken && !write_flush;

    always_ff @(posedge clk)
      tap_index <= {write_link[k], write_bin[k]};

    // ------------------------------------------------------------------------
    // Take: a read, else the oldest held write, else the tap
    // ------------------------------------------------------------------------

    // A read takes the lane for one cycle. The write of that cycle is held
    // and every later write follows it in order, so the held writes drain
    // only in a cycle without a new write. A read waits while taking it
    // would hold any write for more than HOLD_DEPTH cycles.
    bin_index_t                held [HOLD_DEPTH];
    logic [HOLD_WIDTH:0]       held_age [HOLD_DEPTH];
    logic [HOLD_WIDTH-1:0]     held_count;
    logic [HOLD_WIDTH:0]       held_age_next [HOLD_DEPTH];
    logic [HOLD_WIDTH-1:0]     held_count_next;
    logic                      holding;
    logic                      held_blocked;
    logic                      blocked_next;
    logic                      take_read;
    logic                      take_valid;
    bin_index_t                take_index;
    logic                      push;
    logic                      pop;

    always_comb begin
      held_count_next = held_count + HOLD_WIDTH'(push) - HOLD_WIDTH'(pop);
      for (int i = 0; i < HOLD_DEPTH; i++)
        if (push && i == int'(held_count) - int'(pop))
          held_age_next[i] = '0;
        else if (pop && i < HOLD_DEPTH - 1)
          held_age_next[i] = held_age[(i < HOLD_DEPTH - 1) ? i + 1 : i] + 1'b1;
        else
          held_age_next[i] = held_age[i] + 1'b1;
    end

    // The age of a held write counts from zero in the cycle after its push.
    // The age plus the place never rises from the head to the tail, so only
    // the write at the head can block a read, a full queue is blocked, and
    // the next block follows from the take alone. The tap stays out of the
    // take, because its flag comes from the far end of the lane and its
    // flush from the whole domain.
    assign blocked_next = take_read ? holding && int'(held_age[0]) + 2 >= HOLD_DEPTH
                        :             held_count >= HOLD_WIDTH'(2) && int'(held_age[1]) + 2 >= HOLD_DEPTH;

    assign take_read  = read_pending[k] && !held_blocked;
    assign take_valid = take_read || holding || tap_valid;
    assign take_index = take_read ? read_index[k]
                      : holding   ? held[0]
                      :             tap_index;
    assign push       = tap_valid && (take_read || holding);
    assign pop        = !take_read && holding;
    assign read_taken[k] = take_read;

    always_ff @(posedge clk or posedge por)
      if (por) begin
        held_count   <= '0;
        holding      <= 1'b0;
        held_blocked <= 1'b0;
      end else begin
        held_count   <= held_count_next;
        holding      <= held_count_next != '0;
        held_blocked <= blocked_next;
      end

    always_ff @(posedge clk)
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        held_age[i] <= held_age_next[i];
        if (push && i == int'(held_count) - int'(pop))
          held[i] <= tap_index;
        else if (pop && i < HOLD_DEPTH - 1)
          held[i] <= held[(i < HOLD_DEPTH - 1) ? i + 1 : i];
      end

    // Held-write order behind the take
    logic held_expired;

    always_comb begin
      held_expired = 1'b0;
      for (int i = 0; i < HOLD_DEPTH; i++)
        if (i < int'(held_count) && int'(held_age[i]) + i + 2 > HOLD_DEPTH)
          held_expired = 1'b1;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!por) begin
        assert (held_blocked == held_expired)
          else $error("tot_histogram lane %0d blocked %0d, held writes expired %0d", k, held_blocked, held_expired);
        assert (held_count != HOLD_WIDTH'(HOLD_DEPTH) || held_blocked)
          else $error("tot_histogram lane %0d full and not blocked", k);
      end
`endif

`ifdef FORMAL
    always_ff @(posedge clk)
      if (!por)
        assert (held_blocked == held_expired && (held_count != HOLD_WIDTH'(HOLD_DEPTH) || held_blocked));
`endif

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    // The snapshot word holds the count at the last SNAPSHOT below a zero
    // flag. Read-during-write order is free, because the update forwards
    // the two writes still in flight.
    (* no_rw_check *) value_t                 value_memory [BINS];
    (* no_rw_check *) logic [VALUE_WIDTH:0]   snapshot_memory [BINS];
    logic [3*COLUMNS-1:0]                     flags [ROWS];

    value_t               stored_value;
    logic [VALUE_WIDTH:0] stored_word;
    value_t               read_value;

    // ------------------------------------------------------------------------
    // Lookup: flags of the bin, row update
    // ------------------------------------------------------------------------

    logic                 lookup_valid;
    logic                 lookup_read;
    bin_index_t           lookup_index;
    logic [ROWS-1:0]      lookup_row;
    flag_row_t            lookup_column;
    logic                 lookup_write;
    logic [3:0]           row;
    flag_row_t            hit;
    flag_row_t            since_snapshot;
    flag_row_t            since_clear [2];
    logic [ROWS-1:0]      snapshot_rows;
    // Bank b of clear_rows sits at bits b * ROWS + r, flat because Icarus 13
    // cannot select a packed array with two variable indices.
    logic [2*ROWS-1:0]    clear_rows;
    logic                 row_since_snapshot;
    logic [1:0]           row_since_clear;
    logic                 bin_since_snapshot;
    logic [1:0]           bin_since_clear;
    logic                 touched_since_snapshot;
    logic                 touched_since_clear;
    logic                 touched_before_snapshot;
    flag_row_t            next_since_snapshot;
    flag_row_t            next_since_clear [2];

    always_ff @(posedge clk or posedge por)
      if (por) begin
        lookup_valid <= 1'b0;
        lookup_read  <= 1'b0;
      end else begin
        lookup_valid <= take_valid;
        lookup_read  <= take_read;
      end

    // The row and the column are also held one-hot, so that the flags of
    // the bin are picked by AND-OR trees instead of multiplexers behind the
    // distributed RAM. Both are decoded from every source of the take, which
    // the take decision then selects.
    always_ff @(posedge clk) begin
      lookup_index  <= take_index;
      lookup_row    <= take_read ? ROWS'(1) << read_index[k][3:0]
                     : holding   ? ROWS'(1) << held[0][3:0]
                     :             ROWS'(1) << tap_index[3:0];
      lookup_column <= take_read ? flag_row_t'(1) << read_index[k][8:4]
                     : holding   ? flag_row_t'(1) << held[0][8:4]
                     :             flag_row_t'(1) << tap_index[8:4];
      stored_value  <= value_memory[take_index];
    end

    assign lookup_write = lookup_valid && !lookup_read;
    assign row          = lookup_index[3:0];
    assign hit          = lookup_column;

    assign {since_clear[1], since_clear[0], since_snapshot} = flags[row];

    always_comb begin
      row_since_snapshot = |(snapshot_rows & lookup_row);
      bin_since_snapshot = |(since_snapshot & lookup_column);
      for (int b = 0; b < 2; b++) begin
        row_since_clear[b] = |(clear_rows[b*ROWS +: ROWS] & lookup_row);
        bin_since_clear[b] = |(since_clear[b] & lookup_column);
      end
    end

    assign touched_since_snapshot  = row_since_snapshot && bin_since_snapshot;
    assign touched_since_clear     = row_since_clear[clear_bank] && bin_since_clear[clear_bank];
    assign touched_before_snapshot = row_since_clear[snapshot_bank] && bin_since_clear[snapshot_bank];

    always_comb begin
      next_since_snapshot = (row_since_snapshot ? since_snapshot : '0) | hit;
      for (int b = 0; b < 2; b++)
        next_since_clear[b] = (b != int'(clear_bank)) ? since_clear[b]
                            : ((row_since_clear[b] ? since_clear[b] : '0) | hit);
    end

    always_ff @(posedge clk)
      if (lookup_write)
        flags[row] <= {next_since_clear[1], next_since_clear[0], next_since_snapshot};

    // An event wins over a touch in the same cycle, so the touch counts
    // as before it. Power-up and the events are synchronous resets, so that
    // each row flag takes one LUT.
    logic [ROWS-1:0] row_select;

    assign row_select = lookup_write ? lookup_row : '0;

    always_ff @(posedge clk)
      for (int r = 0; r < ROWS; r++) begin
        if (por || snapshot)
          snapshot_rows[r] <= 1'b0;
        else if (row_select[r])
          snapshot_rows[r] <= 1'b1;
        for (int b = 0; b < 2; b++)
          if (por || (clear_q && flash_bank == 1'(b)))
            clear_rows[b*ROWS + r] <= 1'b0;
          else if (row_select[r] && clear_bank == 1'(b))
            clear_rows[b*ROWS + r] <= 1'b1;
      end

    // ------------------------------------------------------------------------
    // Update: count, snapshot word, forwarding
    // ------------------------------------------------------------------------

    logic       update_valid;
    logic       update_read;
    bin_index_t update_index;
    value_t     update_base;
    logic       update_snapshot_read;
    logic       update_touched;
    logic       update_clear_since;
    logic       update_clear_before;
    logic       update_zero;
    logic       update_save;
    logic       update_from_word;
    logic       update_write;
    logic       forward_first;
    logic       forward_second;
    value_t     updated;
    logic [VALUE_WIDTH:0] incremented;

    logic       written_read;
    logic       written_from_word;
    value_t     written_first_value;

    always_ff @(posedge clk or posedge por)
      if (por) begin
        update_valid <= 1'b0;
        update_read  <= 1'b0;
        update_write <= 1'b0;
      end else begin
        update_valid <= lookup_valid;
        update_read  <= lookup_read;
        update_write <= lookup_write;
      end

    // The count before the update is chosen at the lookup, from the update
    // in progress, the one before it or the block RAM, so that the carry
    // chain starts at a register. The block RAM returns the old word for a
    // write in the cycle of its read. Whether the bin is that of the lookup
    // or the update ahead is found at the take, from every source of it.
    logic [2:0] same_lookup;
    logic [2:0] same_update;

    assign same_lookup = {tap_index == lookup_index, held[0] == lookup_index, read_index[k] == lookup_index};
    assign same_update = {tap_index == update_index, held[0] == update_index, read_index[k] == update_index};

    always_ff @(posedge clk) begin
      forward_first  <= lookup_write && (take_read ? same_lookup[0] : holding ? same_lookup[1] : same_lookup[2]);
      forward_second <= update_write && (take_read ? same_update[0] : holding ? same_update[1] : same_update[2]);
    end

    always_ff @(posedge clk) begin
      update_index         <= lookup_index;
      update_base          <= forward_first  ? updated
                            : forward_second ? written_first_value
                            :                  stored_value;
      update_snapshot_read <= lookup_read && read_from_snapshot;
      update_touched       <= touched_since_snapshot;
      update_clear_since   <= !touched_since_clear;
      update_clear_before  <= !touched_before_snapshot;
      update_save          <= lookup_write && !touched_since_snapshot;
      update_from_word     <= read_from_snapshot && touched_since_snapshot;
    end

    // A snapshot read of a bin untouched since the SNAPSHOT takes the count,
    // zeroed when a CLEAR came between its last touch and the SNAPSHOT. A
    // zeroed count is chosen behind the carry chain.
    assign update_zero  = (update_snapshot_read && !update_touched) ? update_clear_before : update_clear_since;

    // A full count keeps its value through the carry out of the increment,
    // so that no wide AND lies in front of the carry chain
    assign incremented  = {1'b0, update_base} + (VALUE_WIDTH+1)'(update_write);
    assign updated      = update_zero ? value_t'(update_write)
                        : incremented[VALUE_WIDTH-1:0] | {VALUE_WIDTH{incremented[VALUE_WIDTH]}};

    always_ff @(posedge clk) begin
      if (update_write)
        value_memory[update_index] <= updated;
      if (update_save)
        snapshot_memory[update_index] <= {update_clear_before, update_base};
    end

    // The answers of the lanes that are not read are zero, so that an OR
    // selects the lane. The snapshot word zero maps onto the block RAM's
    // output reset.
    always_ff @(posedge clk)
      if (update_valid && update_read) begin
        stored_word <= snapshot_memory[update_index];
        read_value  <= updated;
      end else begin
        stored_word <= '0;
        read_value  <= '0;
      end

    always_ff @(posedge clk or posedge por)
      if (por) begin
        written_read      <= 1'b0;
        written_from_word <= 1'b0;
      end else begin
        written_read      <= update_valid && update_read;
        written_from_word <= update_valid && update_read && update_from_word;
      end

    always_ff @(posedge clk)
      written_first_value <= updated;

    assign answer_valid[k]     = written_read;
    assign answer_from_word[k] = written_from_word;
    assign answer_value[k]     = read_value;
    assign answer_word[k]      = stored_word;

  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic                 answer_ready;
  logic                 answer_use_word;
  value_t               answer_count;
  logic [VALUE_WIDTH:0] answer_snapshot;

  always_ff @(posedge clk or posedge por)
    if (por) begin
      answer_ready <= 1'b0;
      read_done    <= 1'b0;
      read_data    <= '0;
    end else begin
      answer_ready <= answer_valid != '0;
      read_done    <= answer_ready;
      read_data    <= '0;
      if (answer_ready)
        read_data <= 32'(answer_use_word ? (answer_snapshot[VALUE_WIDTH] ? '0 : answer_snapshot[VALUE_WIDTH-1:0])
                                         : answer_count);
    end

  value_t               any_value;
  logic [VALUE_WIDTH:0] any_word;

  always_comb begin
    any_value = '0;
    any_word  = '0;
    for (int k = 0; k < LANES; k++) begin
      any_value |= answer_value[k];
      any_word  |= answer_word[k];
    end
  end

  always_ff @(posedge clk) begin
    answer_use_word <= answer_from_word != '0;
    answer_count    <= any_value;
    answer_snapshot <= any_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic [2:0] read_flight;

  always_ff @(posedge clk or posedge por)
    if (por)
      read_flight <= '0;
    else
      read_flight <= 3'(read_flight + 3'(read_request) - 3'(read_done));

  always_ff @(posedge clk)
    if (!por) begin
      assert (!(read_request && read_flight != '0))
        else $error("tot_histogram read request while a read is in flight");
      assert (!(read_request && read_link >= 6'(LANES * LINKS)))
        else $error("tot_histogram read of link %0d", read_link);
      for (int k = 0; k < LANES; k++)
        assert (!(write_valid[k] && write_link[k] >= link_t'(LINKS)))
          else $error("tot_histogram write of lane %0d local link %0d", k, write_link[k]);
    end
`endif

endmodule
