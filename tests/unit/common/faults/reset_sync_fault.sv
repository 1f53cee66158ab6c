// ============================================================================
// reset_sync_fault.sv
// Planted fault around the reset synchronizer
// ============================================================================

module reset_sync #(
  parameter int SOURCES = 1,
  parameter int STAGES  = 2,
  parameter int COPIES  = 1
) (
  input  logic               clk,
  input  logic [SOURCES-1:0] reset_in,
  output logic [COPIES-1:0]  reset_out
);

  logic [COPIES-1:0] original_out;

  reset_sync_original #(
    .SOURCES (SOURCES),
    .STAGES  (STAGES),
    .COPIES  (COPIES)
  ) original (
    .clk       (clk),
    .reset_in  (reset_in),
    .reset_out (original_out)
  );

  // Release as soon as the sources fall, without the clock
`ifdef FAULT_RESET_SYNC_ASYNC_RELEASE
  assign reset_out = original_out & {COPIES{|reset_in}};
`else
  assign reset_out = original_out;
`endif

endmodule
