// ============================================================================
// merge_node.sv
// Two-input bucket-ordered merge with a two-entry output buffer
// ============================================================================

// Input a holds the lower lanes, so it goes first within a bucket. Each input
// shows its head item and the oldest bucket it may still deliver after the
// head (busy). An input is taken only when the other one can deliver nothing
// older, or nothing as old for input b. The busy bucket of every input only
// moves forward, except that an idle input gets the bucket just passed by the
// frontier, which is newer than any hit in flight; a busy bucket that is a
// cycle or two old therefore never lets a younger hit overtake an older one.

module merge_node
  import sorter_pkg::*;
(
  input  logic    clk,
  // The reset is also sampled by the simulation assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic    rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic    a_valid,
  input  item_t   a_item,
  input  logic    a_busy_valid,
  input  bucket_t a_busy_bucket,
  output logic    a_pop,

  input  logic    b_valid,
  input  item_t   b_item,
  input  logic    b_busy_valid,
  input  bucket_t b_busy_bucket,
  output logic    b_pop,

  output logic    valid,
  output item_t   item,
  output logic    busy_valid,
  output bucket_t busy_bucket,
  input  logic    pop
);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bucket_t bucket_of_item(input item_t value);
    return value.hit[BUCKET_TOP:BUCKET_LOW];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Nonzero when bucket x is older than bucket y
  function automatic logic older(input bucket_t x, input bucket_t y);
    return signed'(bucket_t'(x - y)) < 0;
  endfunction

  // ==========================================================================
  // Choice
  // ==========================================================================

  logic    a_oldest_valid;
  bucket_t a_oldest;
  logic    b_oldest_valid;
  bucket_t b_oldest;
  logic    room;
  logic    take_a;
  logic    take_b;
  logic    take;
  item_t   incoming;

  assign a_oldest_valid = a_valid || a_busy_valid;
  assign a_oldest       = a_valid ? bucket_of_item(a_item) : a_busy_bucket;
  assign b_oldest_valid = b_valid || b_busy_valid;
  assign b_oldest       = b_valid ? bucket_of_item(b_item) : b_busy_bucket;

  logic [1:0] count;
  item_t      buffer [2];

  // The head and busy buckets are compared in parallel and the valid flags
  // only select the result, so that no multiplexer lies in front of a carry
  // chain
  logic b_head_older;
  logic b_busy_older;
  logic b_head_older_than_busy;

  assign b_head_older           = older(bucket_of_item(b_item), bucket_of_item(a_item));
  assign b_busy_older           = older(b_busy_bucket, bucket_of_item(a_item));
  assign b_head_older_than_busy = older(bucket_of_item(b_item), a_busy_bucket);

  // The room test uses the buffer level only, so that no decision waits for
  // the node above
  assign room     = count != 2'd2;
  assign take_a   = room && a_valid && !(b_oldest_valid && (b_valid ? b_head_older : b_busy_older));
  assign take_b   = room && b_valid && !take_a
                 && !(a_oldest_valid && !(a_valid ? b_head_older : b_head_older_than_busy));
  assign take     = take_a || take_b;
  assign incoming = take_a ? a_item : b_item;
  assign a_pop    = take_a;
  assign b_pop    = take_b;

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst)
      count <= '0;
    else
      count <= count + 2'(take) - 2'(pop);

  // An input's item is written to the first free entry in every cycle with
  // room, taken or not, and an entry beyond the count is never read. The
  // pop from above then only reaches the enable, and input a's take, which
  // implies room, only the last select of each data bit.
  always_ff @(posedge clk) begin
    if (pop || count == 2'd0)
      buffer[0] <= take_a ? a_item : room ? b_item : buffer[1];
    if (count == 2'd1)
      buffer[1] <= incoming;
  end

  assign valid = count != '0;
  assign item  = buffer[0];

  // ==========================================================================
  // Oldest bucket behind the buffer
  // ==========================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy_valid  <= 1'b0;
      busy_bucket <= '0;
    end else begin
      busy_valid  <= a_oldest_valid || b_oldest_valid;
      busy_bucket <= (!b_oldest_valid || (a_oldest_valid && !older(b_oldest, a_oldest))) ? a_oldest : b_oldest;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(pop && count == '0))
        else $error("merge_node pop while empty");
      assert (!(count == 2'd2 && older(bucket_of_item(buffer[1]), bucket_of_item(buffer[0]))))
        else $error("merge_node buffer out of order");
    end
`endif

endmodule
