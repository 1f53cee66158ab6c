// ============================================================================
// sorter_copies_harness.sv
// Sorter with free inputs, reset in the first cycle
// ============================================================================

module sorter_copies_harness
  import sorter_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          por,
  input  logic [15:0]                   now,
  input  logic                          now_epoch,
  input  logic                          now_young,
  input  logic                          now_valid,
  input  logic                          snapshot,
  input  logic [LANES*LINKS-1:0]        in_valid,
  input  hit_t [LANES*LINKS-1:0]        in_data,
  input  logic [LANES*LINKS-1:0]        in_discard_done,
  input  logic [LANES*LINKS-1:0][9:0]   in_discard_count,
  input  logic [9:0]                    out_free,
  input  logic                          tx_in_reset,
  input  logic                          bus_request,
  input  logic                          bus_write,
  input  logic [14:0]                   bus_address,
  input  logic [31:0]                   bus_write_data
);

  logic [LANES*LINKS-1:0] in_pop;
  logic [LANES*LINKS-1:0] in_discard;
  logic                   out_write;
  logic [HIT_WIDTH-1:0]   out_data;
  logic                   bus_done;
  logic [31:0]            bus_read_data;

  sorter dut (.*);

  // Both resets are asserted in the first cycle and may come again at any
  // time. The properties are the assertions under FORMAL in the sorter and
  // the read sequencer.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst && por);

endmodule
