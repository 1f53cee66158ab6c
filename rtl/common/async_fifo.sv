// ============================================================================
// async_fifo.sv
// Dual-clock FIFO in block RAM with Gray pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                write_clk,
  input  logic                write_reset,
  input  logic                write_hold,
  input  logic                write_enable,
  input  logic [WIDTH-1:0]    write_data,
  output logic                full,
  output logic [DEPTH_LOG2:0] write_level,

  input  logic                read_clk,
  input  logic                read_reset,
  input  logic                read_hold,
  input  logic                read_enable,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] read_level,
  input  logic                discard,
  output logic                discard_done,
  output logic [DEPTH_LOG2:0] discard_count
);

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("async_fifo needs DEPTH_LOG2 of at least 2");
  end

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return pointer_t'(gray_pkg::to_gray(gray_pkg::word_t'(binary)));
  endfunction

  function automatic pointer_t to_binary(input pointer_t gray);
    return pointer_t'(gray_pkg::to_binary(gray_pkg::word_t'(gray)));
  endfunction

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // Registers sampled by the other clock
  pointer_t write_pointer_gray;
  pointer_t release_pointer_gray;
  logic     hold_request;

  // Synchronizers, kept so that their names survive synthesis for the
  // crossing check
  (* keep *) pointer_t sync_release_gray_first;
  (* keep *) pointer_t sync_release_gray;
  (* keep *) logic     sync_hold_request_first;
  (* keep *) logic     sync_hold_request;
  (* keep *) pointer_t sync_write_gray_first;
  (* keep *) pointer_t sync_write_gray;
  (* keep *) logic     sync_hold_ack_first;
  (* keep *) logic     sync_hold_ack;

  // ===========================================================================
  // Write side
  // ===========================================================================

  pointer_t write_pointer;
  logic     write_accept;

  // Full when the pointers differ by the depth, which inverts the top two Gray bits
  assign full         = write_pointer_gray == {~sync_release_gray[DEPTH_LOG2 -: 2],
                                               sync_release_gray[DEPTH_LOG2-2:0]};
  assign write_accept = write_enable && !write_hold && !full;
  assign write_level  = write_pointer - to_binary(sync_release_gray);

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer      <= write_pointer + 1'b1;
      write_pointer_gray <= to_gray(write_pointer + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (write_accept)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  // Read pointer synchronizer, second stage held while a discard jump crosses
  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      sync_hold_request_first <= 1'b0;
      sync_hold_request       <= 1'b0;
      sync_release_gray_first <= '0;
      sync_release_gray       <= '0;
    end else begin
      sync_hold_request_first <= hold_request;
      sync_hold_request       <= sync_hold_request_first;
      sync_release_gray_first <= release_pointer_gray;
      if (!sync_hold_request)
        sync_release_gray <= sync_release_gray_first;
    end

  // ===========================================================================
  // Read side
  // ===========================================================================

  // A hold is a domain reset that clears the logic driving the enables. The
  // clear reaches them through a path that is not timed, so the enables are
  // taken only through the hold, whose own path is.
  logic take;
  logic drop;

  assign take = read_enable && !read_hold;
  assign drop = discard && !read_hold;

  pointer_t read_address;
  pointer_t read_address_gray;
  pointer_t read_address_increment;
  pointer_t read_address_increment_gray;
  pointer_t write_pointer_synced;
  pointer_t read_available;
  logic     empty;
  logic     fetch;

  assign write_pointer_synced        = to_binary(sync_write_gray);
  assign read_available              = write_pointer_synced - read_address;
  assign read_level                  = read_available + pointer_t'(read_valid);
  assign read_address_increment      = read_address + 1'b1;
  assign read_address_increment_gray = to_gray(read_address_increment);
  assign empty                       = read_address_gray == sync_write_gray;

  assign fetch = !empty && (!read_valid || take) && !drop;

  // ---------------------------------------------------------------------------
  // Write pointer synchronizer
  // ---------------------------------------------------------------------------

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      sync_write_gray_first <= '0;
      sync_write_gray       <= '0;
    end else begin
      sync_write_gray_first <= write_pointer_gray;
      sync_write_gray       <= sync_write_gray_first;
    end

  // ---------------------------------------------------------------------------
  // Head register and discard
  // ---------------------------------------------------------------------------

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_address      <= '0;
      read_address_gray <= '0;
      read_valid        <= 1'b0;
      discard_done      <= 1'b0;
      discard_count     <= '0;
    end else begin
      discard_done <= drop;

      if (drop) begin
        read_address      <= write_pointer_synced;
        read_address_gray <= sync_write_gray;
      end else if (fetch) begin
        read_address      <= read_address_increment;
        read_address_gray <= read_address_increment_gray;
      end

      if (drop) begin
        read_valid    <= 1'b0;
        discard_count <= read_available + pointer_t'(read_valid && !take);
      end else if (fetch) begin
        read_valid    <= 1'b1;
      end else if (take) begin
        read_valid    <= 1'b0;
      end
    end

  always_ff @(posedge read_clk)
    if (fetch)
      read_data <= memory[read_address[DEPTH_LOG2-1:0]];

  // ---------------------------------------------------------------------------
  // Release pointer and discard handshake
  // ---------------------------------------------------------------------------

  // The release pointer is the read pointer seen by the write side. It
  // copies the read address one cycle late, so it moves by one count per
  // cycle. A discard moves the read address by many counts, so the release
  // pointer is frozen and jumps only after the write side acknowledges that
  // it holds its synchronized copy. The request is dropped with the jump, and
  // the write side samples the settled value again two cycles after it sees
  // the request fall.

  logic release_frozen;
  logic freeze;
  logic hold_jump;

  assign freeze    = drop && !empty;
  assign hold_jump = hold_request && sync_hold_ack;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      sync_hold_ack_first  <= 1'b0;
      sync_hold_ack        <= 1'b0;
      hold_request         <= 1'b0;
      release_frozen       <= 1'b0;
      release_pointer_gray <= '0;
    end else begin
      sync_hold_ack_first <= sync_hold_request;
      sync_hold_ack       <= sync_hold_ack_first;

      if (!release_frozen || hold_jump)
        release_pointer_gray <= read_address_gray;

      if (hold_request) hold_request <= !sync_hold_ack;
      else              hold_request <= (release_frozen || freeze) && !sync_hold_ack;

      if (freeze)         release_frozen <= 1'b1;
      else if (hold_jump) release_frozen <= 1'b0;
    end

endmodule
