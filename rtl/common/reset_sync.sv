// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
  parameter int SOURCES = 1,
  parameter int STAGES  = 2,
  // Identical copies of the last stage, each for a share of the loads
  parameter int COPIES  = 1
) (
  input  logic               clk,
  input  logic [SOURCES-1:0] reset_in,
  output logic [COPIES-1:0]  reset_out
);

  if (STAGES < 2) begin : stages_check
    $error("reset_sync needs STAGES of at least 2");
  end
  if (COPIES < 1) begin : copies_check
    $error("reset_sync needs COPIES of at least 1");
  end

  logic any_reset;

  assign any_reset = |reset_in;

  // Kept so that the synchronizer names survive synthesis for the crossing check
  (* keep *)
  logic [STAGES-2:0] sync_reset_stages;
  (* keep *)
  logic [COPIES-1:0] sync_reset_stages_last;

  always_ff @(posedge clk or posedge any_reset)
    if (any_reset) sync_reset_stages <= '1;
    else           sync_reset_stages <= sync_reset_stages << 1;

  // The copies are kept apart in synthesis, so that no reset net has to
  // reach every register of a domain.
  for (genvar k = 0; k < COPIES; k++) begin : last
    (* keep *)
    always_ff @(posedge clk or posedge any_reset)
      if (any_reset) sync_reset_stages_last[k] <= 1'b1;
      else           sync_reset_stages_last[k] <= sync_reset_stages[STAGES-2];
  end

  assign reset_out = sync_reset_stages_last;

endmodule
