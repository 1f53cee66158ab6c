// ============================================================================
// histogram_take_harness.sv
// Histograms with free inputs, power-up in the first cycle
// ============================================================================

module histogram_take_harness
  import sorter_pkg::*;
#(
  parameter int HOLD_DEPTH = 2
)
(
  input  logic                  clk,
  input  logic                  por,
  input  logic [LANES-1:0]      write_valid,
  input  link_t [LANES-1:0]     write_link,
  input  logic [LANES-1:0][4:0] write_bin,
  input  logic                  write_flush,
  input  logic                  snapshot,
  input  logic                  clear,
  input  logic                  read_request,
  input  logic                  read_snapshot,
  input  logic [5:0]            read_link,
  input  logic [4:0]            read_bin
);

  logic        read_done;
  logic [31:0] read_data;

  tot_histogram #(.HOLD_DEPTH(HOLD_DEPTH)) dut (.*);

  // Power-up is asserted in the first cycle and may come again at any time.
  // The property is the assertion under FORMAL in each lane.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (por);

endmodule
