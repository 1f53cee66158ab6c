// ============================================================================
// time_copies_harness.sv
// Time receiver with free inputs, reset in the first cycle
// ============================================================================

module time_copies_harness #(
  parameter int WIDTH  = 16,
  parameter int COPIES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] time_gray,
  input  logic        time_hold,
  input  logic        time_epoch,
  input  logic        time_young,
  input  logic        snapshot_toggle
);

  logic [COPIES-1:0][WIDTH-1:0] now;
  logic [COPIES-1:0]            now_epoch;
  logic [COPIES-1:0]            now_young;
  logic [COPIES-1:0]            now_valid;
  logic                         snapshot;

  time_receiver #(
    .WIDTH  (WIDTH),
    .COPIES (COPIES)
  ) dut (.*);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst);

endmodule
